#!/usr/bin/env python3
# Lane faults for the unit bench

import re
import sys

# Each fault: edits of the lane's source as (pattern, replacement, matches), and the bench message that must stop it
FAULTS = {
    "none": ([], "BENCH PASS"),
    "cycles_valid_stuck": (
        [
            (r"cycles_valid <= 1'b0;", "cycles_valid <= 1'b1;", 1),
            (r"cycles_valid <= last_push;", "cycles_valid <= 1'b1;", 1),
        ],
        "cycles_valid high while the lane is idle|lane_clk pulses while the lane is idle",
    ),
    "clock_enable_open": (
        [(r"\|\| cycles_valid \|\|", "|| 1'b1 ||", 1)],
        "lane_clk pulses while the lane is idle",
    ),
    "clear_pops_queue": (
        [
            (
                r"(end else if \(clearing && clear_more\) begin\n\s*port0_en <= 1'b1;\n\s*port0_we <= 1'b1;\n\s*)"
                r"port0_queue <= 1'b0;",
                r"\g<1>port0_queue <= 1'b1;",
                1,
            )
        ],
        "write queue holds [0-9]+ entries during the slot clear",
    ),
}


def main():
    if len(sys.argv) != 4 or sys.argv[1] not in FAULTS:
        print("usage: lane_fault.py {%s} SOURCE COPY" % "|".join(FAULTS), file=sys.stderr)
        return 2
    name, source, copy = sys.argv[1:]
    edits, message = FAULTS[name]
    with open(source) as handle:
        text = handle.read()

    # Apply each edit and stop when it does not match exactly as often as expected
    for pattern, replacement, matches in edits:
        found = len(re.findall(pattern, text))
        if found != matches:
            print("lane_fault: %s: '%s' matches %d times in %s, expected %d" % (name, pattern, found, source, matches),
                  file=sys.stderr)
            return 1
        text = re.sub(pattern, replacement, text)

    with open(copy, "w") as handle:
        handle.write(text)
    print(message)
    return 0


if __name__ == "__main__":
    sys.exit(main())
