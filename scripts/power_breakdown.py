#!/usr/bin/env python3
"""Power breakdown of a sign-off run"""

import argparse
import collections
import re
import sys

SEQUENTIAL = re.compile(r"__(s?df|s?dl[a-z]*x|dfx|edf|sedf)")
GATE = re.compile(r"__s?dlclkp_")
TRUNK = re.compile(r"^(clock_trunk_|clock_tap_|clock_apb_root)")
PAD = re.compile(r"^clock_pad\d+$")
LEAF_PAD = re.compile(r"^clock_skew(_delay)?\d+$")
ANTENNA_LOAD = re.compile(r"^antload\d+$")
TREE = re.compile(r"^clkbuf_")
MACRO_CLOCKS = {"clk0", "clk1"}


def fail(text):
    print(f"power: FAIL {text}")
    sys.exit(1)


# Read the pin directions of every cell from the Liberty views
def read_directions(paths):
    directions = collections.defaultdict(dict)
    for path in paths:
        cell = None
        pin = None
        for line in open(path):
            match = re.match(r"\s*cell\s*\(\s*\"?([^\")]+)\"?\s*\)", line)
            if match:
                cell = match.group(1)
                continue
            match = re.match(r"\s*(pin|bus)\s*\(\s*\"?([^\")]+)\"?\s*\)", line)
            if match:
                pin = match.group(2)
                continue
            match = re.match(r"\s*direction\s*:\s*\"?(\w+)", line)
            if match and cell and pin:
                directions[cell][pin] = match.group(1)
    return directions


# Read the flat netlist into instances with their cell and pin connections
def read_netlist(path):
    text = open(path).read()
    body = text[text.index(";") + 1:]
    instances = {}
    for statement in body.split(";"):
        statement = statement.strip()
        match = re.match(r"(sky130_\S+)\s+(\\\S+|\S+)\s*\((.*)\)\s*$", statement, re.S)
        if not match:
            continue
        cell, name, pins = match.groups()
        connections = {}
        for pin, net in re.findall(r"\.(\w+)\s*\(\s*([^()]*?)\s*\)", pins):
            if net:
                connections[pin] = net.lstrip("\\").strip()
        instances[name.lstrip("\\")] = (cell, connections)
    if not instances:
        fail(f"no instances read from {path}")
    return instances


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("instances", help="sign-off's power/instances.tsv")
    parser.add_argument("groups", help="sign-off's power/clocks.log")
    parser.add_argument("netlist", help="the layout's flat netlist")
    parser.add_argument("liberty", nargs="+")
    arguments = parser.parse_args()

    # Power of each instance, in mW
    power = {}
    with open(arguments.instances) as table:
        header = table.readline().rstrip("\n").split("\t")
        if header[:6] != ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]:
            fail(f"unexpected header in {arguments.instances}: {header}")
        for line in table:
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 6:
                fail(f"unparsed line in {arguments.instances}: {line!r}")
            name, cell, internal, switching, leakage, total = fields
            power[name] = (cell, *(float(value) * 1e3 for value in (internal, switching, leakage, total)))

    # Clock group of the power report
    clock_group = set()
    for line in open(arguments.groups):
        match = re.match(r"GROUP clock (\S+)", line)
        if match:
            clock_group.add(match.group(1))
    if not clock_group:
        fail(f"no clock group in {arguments.groups}")

    directions = read_directions(arguments.liberty)
    instances = read_netlist(arguments.netlist)

    # Fillers and taps are not in the netlist and draw no power
    physical = [name for name in power if name not in instances]
    drawing = [name for name in physical if power[name][4] != 0.0]
    if drawing:
        fail(f"{len(drawing)} instances with power are not in the netlist, first {drawing[0]}")
    for name in physical:
        del power[name]
    print(f"power: {len(power)} instances, {len(physical)} fillers and taps without power left out")

    # Drivers and loads of each net
    loads = collections.defaultdict(list)
    driver_of = {}
    outputs = collections.defaultdict(list)
    for name, (cell, connections) in instances.items():
        for pin, net in connections.items():
            direction = directions.get(cell, {}).get(pin)
            if direction is None:
                base = re.sub(r"\[\d+\]$", "", pin)
                direction = directions.get(cell, {}).get(base)
            if direction is None:
                fail(f"no direction for {cell}/{pin}")
            if direction == "output":
                driver_of[net] = name
                outputs[name].append(net)
            else:
                loads[net].append((name, pin))

    # Leaf nets reach a register's or an SRAM's clock pin
    def is_leaf(net):
        for name, pin in loads[net]:
            cell = instances[name][0]
            if pin in MACRO_CLOCKS or (pin == "CLK" and SEQUENTIAL.search(cell) and not GATE.search(cell)):
                return True
        return False

    # Gated trees lie below a clock gate
    gated = set()
    queue = [name for name in clock_group if GATE.search(power[name][0])]
    while queue:
        name = queue.pop()
        for net in outputs[name]:
            for load, pin in loads[net]:
                if load in clock_group and load not in gated and TREE.match(load):
                    gated.add(load)
                    queue.append(load)

    # Split the clock group
    rows = collections.OrderedDict((key, 0.0) for key in (
        "trunk cells", "trunk wires", "delay cells", "clock gates", "trees behind the gates",
        "trees behind the register taps", "leaf pads", "antenna loads", "leaf nets"))
    counts = collections.Counter()
    for name in clock_group:
        if name not in power:
            fail(f"clock group instance {name} has no power")
        cell, internal, switching, leakage, total = power[name]
        leaf = any(is_leaf(net) for net in outputs[name])
        if PAD.match(name):
            kind, wires = "delay cells", "delay cells"
        elif LEAF_PAD.match(name):
            kind, wires = "leaf pads", "leaf pads"
        elif ANTENNA_LOAD.match(name):
            kind, wires = "antenna loads", "antenna loads"
        elif TRUNK.match(name):
            kind, wires = "trunk cells", "trunk wires"
        elif GATE.search(cell):
            kind, wires = "clock gates", "trees behind the gates"
        elif name in gated:
            kind, wires = "trees behind the gates", "trees behind the gates"
        elif TREE.match(name):
            kind, wires = "trees behind the register taps", "trees behind the register taps"
        else:
            fail(f"clock group instance {name} ({cell}) has no class")
        counts[kind] += 1
        rows[kind] += internal + leakage
        rows["leaf nets" if leaf else wires] += switching

    clock_total = sum(rows.values())
    print("power: clock group split")
    print(f"{'part':34s} {'cells':>6s} {'mW':>8s} {'share':>7s}")
    for key, value in rows.items():
        cells = str(counts[key]) if counts[key] else ""
        print(f"{key:34s} {cells:>6s} {value:8.2f} {100 * value / clock_total:6.1f}%")
    print(f"{'clock group':34s} {len(clock_group):6d} {clock_total:8.2f}")

    # Unit of a named instance
    def unit_of(name):
        match = re.match(r"gen_lane\[(\d+)\]\.u_lane\.(u_\w+)?", name)
        if match:
            return f"lane {match.group(1)}"
        match = re.match(r"(u_\w+)\.", name)
        return match.group(1) if match else None

    # Unnamed cells take the unit of the nearest named instance in their fan-out, else in their fan-in
    units = {}
    for name in instances:
        unit = unit_of(name)
        if unit:
            units[name] = unit

    def search(start, forward):
        seen = {start}
        frontier = [start]
        for _ in range(40):
            following = []
            found = collections.Counter()
            for name in frontier:
                nets = outputs[name] if forward else [net for pin, net in instances[name][1].items()
                                                      if net not in outputs[name]]
                for net in nets:
                    neighbours = [load for load, pin in loads[net]] if forward else [driver_of.get(net)]
                    for other in neighbours:
                        if other is None or other in seen:
                            continue
                        seen.add(other)
                        if other in units:
                            found[units[other]] += 1
                        else:
                            following.append(other)
            if found:
                return found.most_common(1)[0][0]
            frontier = following
            if not frontier:
                return None
        return None

    rest = collections.defaultdict(lambda: [0.0, 0.0, 0.0, 0])
    for name, (cell, internal, switching, leakage, total) in power.items():
        if name in clock_group:
            continue
        unit = units.get(name) or search(name, True) or search(name, False) or "unattributed"
        group = "macros" if cell.startswith("sky130_sram") else ("registers" if SEQUENTIAL.search(cell) else "logic")
        index = {"macros": 0, "registers": 1, "logic": 2}[group]
        rest[unit][index] += total
        rest[unit][3] += 1

    grand = clock_total + sum(sum(values[:3]) for values in rest.values())
    print()
    print("power: the rest by unit")
    print(f"{'unit':20s} {'cells':>7s} {'SRAMs mW':>9s} {'registers mW':>13s} {'logic mW':>9s} {'total mW':>9s}")
    for unit in sorted(rest, key=lambda key: -sum(rest[key][:3])):
        macros, registers, logic, cells = rest[unit]
        print(f"{unit:20s} {cells:7d} {macros:9.2f} {registers:13.2f} {logic:9.2f} {macros + registers + logic:9.2f}")
    print(f"{'clock group':20s} {len(clock_group):7d} {'':9s} {'':13s} {'':9s} {clock_total:9.2f}")
    print(f"{'all':20s} {len(power):7d} {'':9s} {'':13s} {'':9s} {grand:9.2f}")


if __name__ == "__main__":
    main()
