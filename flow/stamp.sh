#!/bin/sh
# Input stamp of a flow stage

stamp=$1
text=$2
shift 2
mkdir -p "$(dirname "$stamp")"

# Sum the text and the content of every input
# The new sum has a name of its own in each call, so that make runs side by side on other flow folders,
# which stamp the shared grade and synthesis too, never read one another's half-written sums.
new="$stamp.new.$$"
{
    printf '%s\n' "$text"
    sha256sum "$@"
} > "$new" || { rm -f "$new"; echo "stamp: cannot read the inputs of $stamp" >&2; exit 1; }

# Replace the stamp only on a change
# An unchanged stamp keeps its date, so make does not redo the stage for a new date alone.
if cmp -s "$new" "$stamp"; then
    rm -f "$new"
else
    mv "$new" "$stamp"
    echo "stamp: inputs of $stamp changed"
fi
