#!/usr/bin/env python3
# Timing arcs of two releases' views

import argparse
import re
import sys


# Read each pin's capacitance and arcs
# An arc table is keyed by its related pin, timing type, table name and its count among like tables, and holds
# the numbers of its quoted values
def read_view(path):
    pins = {}
    pin = arc = table = None
    pin_depth = arc_depth = table_depth = 0
    values = []
    count = {}
    depth = 0
    try:
        with open(path) as handle:
            lines = handle.read().splitlines()
    except (OSError, UnicodeDecodeError) as error:
        raise SystemExit(f"liberty compare: cannot read {path}: {error}")
    for number, line in enumerate(lines, 1):
        stripped = line.strip()
        if pin is None:
            match = re.match(r'pin\s*\(\s*"?([^")]+)"?\s*\)\s*\{', stripped)
            if match:
                pin = match.group(1)
                pins[pin] = {"capacitance": None, "arcs": {}}
                count = {}
                pin_depth = depth
        elif arc is None:
            if re.match(r"timing\s*\(\s*\)\s*\{", stripped):
                arc = {"related": "", "type": ""}
                arc_depth = depth
            cap = re.match(r"capacitance\s*:\s*([-\d.eE]+)\s*;", stripped)
            if cap:
                pins[pin]["capacitance"] = float(cap.group(1))
        elif table is None:
            field = re.match(r'(related_pin|timing_type)\s*:\s*"?([^";]+)"?\s*;', stripped)
            if field:
                arc["related" if field.group(1) == "related_pin" else "type"] = field.group(2)
            start = re.match(r"(\w+)\s*\(\s*[\w]*\s*\)\s*\{", stripped)
            if start:
                table = start.group(1)
                table_depth = depth
                values = []
        if table is not None:
            for quoted in re.findall(r'"([^"]*)"', stripped):
                values.extend(float(v) for v in quoted.split(",") if v.strip())
        depth += line.count("{") - line.count("}")
        if table is not None and depth <= table_depth:
            key = (arc["related"], arc["type"], table)
            count[key] = count.get(key, 0) + 1
            pins[pin]["arcs"][key + (count[key],)] = values
            table = None
        if arc is not None and depth <= arc_depth:
            arc = None
        if pin is not None and depth <= pin_depth:
            pin = None
        if depth < 0:
            raise SystemExit(f"liberty compare: {path}:{number}: more braces closed than opened")
    if depth != 0:
        raise SystemExit(f"liberty compare: {path}: the file ends inside a group")
    if not pins:
        raise SystemExit(f"liberty compare: {path}: no pin found")
    return pins


def main():
    parser = argparse.ArgumentParser(description="Compare the pins and timing arcs of two Liberty views",
                                     epilog="The exit status is 1 where a view cannot be read, or where a pin or an "
                                            "arc is in one view only; changed values and table sizes are listed only.")
    parser.add_argument("--pins", default="*", help="pin name pattern, with * as the wildcard")
    parser.add_argument("first")
    parser.add_argument("second")
    args = parser.parse_args()
    pattern = re.compile("^" + re.escape(args.pins).replace(r"\*", ".*") + "$")

    print(f"liberty compare: reading {args.first}", flush=True)
    first = read_view(args.first)
    print(f"liberty compare: reading {args.second}", flush=True)
    second = read_view(args.second)
    names = sorted(n for n in set(first) | set(second) if pattern.match(n))
    print(f"liberty compare: {len(names)} pins match {args.pins}")

    # Compare each pin's capacitance and the largest change of each arc's values
    changed = 0
    unmatched = 0
    compared = 0
    resized = 0
    moves = []
    print(f"{'pin':<24} {'arc':<40} {'largest change':>15}")
    for name in names:
        if name not in first or name not in second:
            print(f"{name:<24} {'only in ' + ('second' if name in second else 'first'):<40}")
            changed += 1
            unmatched += 1
            continue
        one, two = first[name], second[name]
        if one["capacitance"] != two["capacitance"]:
            print(f"{name:<24} {'capacitance':<40} {two['capacitance'] - one['capacitance']:>+15.5f}")
            changed += 1
        for key in sorted(set(one["arcs"]) | set(two["arcs"])):
            label = f"{key[0]} {key[1]} {key[2]} #{key[3]}"
            if key not in one["arcs"] or key not in two["arcs"]:
                print(f"{name:<24} {label:<40} {'only in ' + ('second' if key in two['arcs'] else 'first'):>15}")
                changed += 1
                unmatched += 1
                continue
            # The timing model's writer picks each table's index points, which a new layout can change
            a, b = one["arcs"][key], two["arcs"][key]
            if len(a) != len(b):
                print(f"{name:<24} {label:<40} {f'size {len(a)} -> {len(b)}':>15}")
                changed += 1
                resized += 1
                continue
            compared += 1
            largest = max((y - x for x, y in zip(a, b)), key=abs, default=0.0)
            if largest != 0.0:
                print(f"{name:<24} {label:<40} {largest:>+15.5f}")
                changed += 1
                moves.append(largest)

    # Summary of the tables found in both views
    # Each table counts once, by its largest change
    up = [move for move in moves if move > 0]
    down = [move for move in moves if move < 0]
    summary = f"liberty compare: {len(moves)} of {compared} arc tables of the same size in both views changed"
    if up:
        summary += f", {len(up)} up by {min(up):+.5f} to {max(up):+.5f} ns"
    if down:
        summary += f", {len(down)} down by {max(down):+.5f} to {min(down):+.5f} ns"
    print(summary)
    print(f"liberty compare: {resized} arc tables with other index points, not compared by value")
    print(f"liberty compare: {changed} differences" if changed else "liberty compare: IDENTICAL")
    if unmatched:
        print(f"liberty compare: FAIL, {unmatched} pins or arcs are in one view only")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
