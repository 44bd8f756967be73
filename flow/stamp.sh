#!/bin/sh
# Input stamp of a flow stage

stamp=$1
text=$2
shift 2
mkdir -p "$(dirname "$stamp")"

# Sum the text and the content of every input
{
    printf '%s\n' "$text"
    sha256sum "$@"
} > "$stamp.new" || { rm -f "$stamp.new"; echo "stamp: cannot read the inputs of $stamp" >&2; exit 1; }

# Replace the stamp only on a change
# An unchanged stamp keeps its date, so make does not redo the stage for a new date alone.
if cmp -s "$stamp.new" "$stamp"; then
    rm -f "$stamp.new"
else
    mv "$stamp.new" "$stamp"
    echo "stamp: inputs of $stamp changed"
fi
