# Ortanique-HSC hand-off reports against the sign-off run

import argparse
import hashlib
import json
import os
import re
import sys


ROLES = {"max": ("setup", "output_setup", "recovery"), "min": ("hold", "output_hold", "removal")}


def fail(message):
    sys.exit(f"handoff report: {message}")


def fmt(value, form):
    return "none" if value is None else format(value, form)


def digest(path):
    summer = hashlib.sha256()
    with open(path, "rb") as source:
        for block in iter(lambda: source.read(1 << 20), b""):
            summer.update(block)
    return summer.hexdigest()


# Read the sign-off run and make sure that it timed the same layout
def signoff_run(folder, layout):
    report_path = os.path.join(folder, "report.json")
    if not os.path.isfile(report_path):
        fail(f"no sign-off report {report_path}")
    with open(report_path) as source:
        report = json.load(source)
    layout_digest = digest(layout)
    read = [name for name, value in report.get("inputs", {}).items() if value == layout_digest]
    if not read:
        fail(f"the sign-off run in {folder} read another layout than {layout}; run sign-off on it first")
    return report, read[0]


# Worst slack of each check of the sign-off run, by mode and corner
def signoff_items(report):
    items = {}
    for item in report["checks"]["slack"]["items"]:
        match = re.match(r"^(\w+)/(\w+)/(\w+)$", item["name"])
        value = re.match(r"^(-?[0-9.]+(?:e-?[0-9]+)?) ns", item["text"])
        if not match or not value:
            fail(f"unparsed sign-off slack item {item['name']}: {item['text']}")
        items[match.groups()] = float(value.group(1))
    return items


# Worst slack at each port of the sign-off run, from its endpoint table
def signoff_ports(folder, mode, corner):
    path = os.path.join(folder, "timing", mode, corner, "sta.tsv")
    if not os.path.isfile(path):
        fail(f"no endpoint table {path}")
    ports = {}
    with open(path) as source:
        for number, line in enumerate(source, 1):
            if not line.startswith("slack\t"):
                continue
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 7:
                fail(f"{path}:{number}: unparsed slack line")
            side, slack, endpoint, startpoint = fields[1], float(fields[4]), fields[5], fields[6]
            for port in (endpoint, startpoint):
                key = (port, side)
                if "/" not in port and (key not in ports or slack < ports[key]):
                    ports[key] = slack
    if not ports:
        fail(f"{path} has no slack at a port")
    return ports


# Rows of a session's figures table
def figures(path):
    rows = {"worst": [], "group": [], "port": []}
    widths = {"worst": 6, "group": 6, "port": 8}
    with open(path) as source:
        for number, line in enumerate(source, 1):
            fields = line.rstrip("\n").split("\t")
            if fields[0] not in widths or len(fields) != widths[fields[0]]:
                fail(f"{path}:{number}: unparsed line")
            rows[fields[0]].append(fields[1:])
    for kind in ("worst", "group", "port"):
        if not rows[kind]:
            fail(f"{path} has no {kind} lines")
    return rows


def slack_report(arguments):
    report, layout_name = signoff_run(arguments.signoff, arguments.layout)
    items = signoff_items(report)
    lines = [
        "Ortanique-HSC aged-corner slack report",
        "",
        f"Layout: {arguments.layout} (sha256 {digest(arguments.layout)[:12]}), as routed in the final stage",
        "Grade: the long-life graded Liberty views of build/grade and the constraints' derates, which carry",
        "on-chip variation and the end-of-life derate. Setup is given at the slow corner, hold at the fast",
        "and the slow corner, each corner in a session of its own. The report gives figures only and no verdict.",
        "",
    ]
    comparison = []
    port_comparison = []
    for part in arguments.parts:
        mode, corner, text_path, figures_path = part.split(",")
        with open(text_path) as source:
            text = source.read()
        if not text.strip():
            fail(f"{text_path} is empty")
        rows = figures(figures_path)
        lines += ["=" * 100, text.rstrip("\n"), ""]

        # Worst slack of each check against sign-off's
        mine = {row[1]: float(row[2]) for row in rows["worst"]}
        sides = {row[1] for row in rows["group"]}
        for side in ("max", "min"):
            if side not in sides:
                continue
            for role in ROLES[side]:
                ours = mine.get(role)
                theirs = items.get((role, mode, corner))
                if ours is None and theirs is None:
                    continue
                difference = f"{1000 * (ours - theirs):>+9.1f}" if None not in (ours, theirs) else f"{'-':>9}"
                comparison.append(f"  {mode:<6} {corner:<13} {role:<13} {fmt(ours, '.4f'):>10} "
                                  f"{fmt(theirs, '.5g'):>10} {difference}")
        for side, name in (("max", "setup"), ("min", "hold")):
            figure = f"{name}_slack_{mode}_{corner}_ns"
            if side not in sides:
                continue
            if figure not in report["figures"]:
                fail(f"the sign-off run has no figure {figure}")
            ours = min(mine[role] for role in ROLES[side] if role in mine)
            theirs = report["figures"][figure]
            comparison.append(f"  {mode:<6} {corner:<13} {name + ' figure':<13} {ours:>10.4f} "
                              f"{theirs:>10.6f} {1000 * (ours - theirs):>+9.1f}")

        # Slack at each port against sign-off's
        ports = signoff_ports(arguments.signoff, mode, corner)
        differences = []
        unlisted = []
        for port, direction, side, slack, at, slew, clock in rows["port"]:
            if (port, side) not in ports:
                unlisted.append(f"{port} ({side})")
                continue
            differences.append((abs(float(slack) - ports[(port, side)]), port, side))
        if not differences:
            fail(f"no port of {mode} at {corner} is in sign-off's endpoint table")
        largest = max(differences)
        port_comparison.append(f"  {mode:<6} {corner:<13} {len(differences):>5} port slacks, largest difference "
                               f"{1000 * largest[0]:.1f} ps at {largest[1]} ({largest[2]})")
        if unlisted:
            port_comparison.append(f"  {'':<20} not in sign-off's table: {', '.join(unlisted)}")

    lines += ["=" * 100, f"Comparison with the sign-off run in {arguments.signoff}, verdict {report['verdict']}, "
              f"which read this layout as {layout_name}", ""]
    lines.append(f"  {'mode':<6} {'corner':<13} {'check':<13} {'report':>10} {'sign-off':>10} {'diff (ps)':>9}")
    lines += comparison
    lines += ["", "  Slack at the ports (setup and hold of every port path) against sign-off's endpoint table"]
    lines += port_comparison
    write(arguments.output, lines)


# Slow view's slack at the stream and APB ports against sign-off's
def view_report(arguments):
    report, layout_name = signoff_run(arguments.signoff, arguments.layout)
    ports = signoff_ports(arguments.signoff, "func", "ss_100C_1v60")
    rows = []
    with open(arguments.view_ports) as source:
        header = source.readline().rstrip("\n").split("\t")
        if header != ["port", "direction", "side", "flat_slack", "view_slack"]:
            fail(f"{arguments.view_ports} has an unknown header")
        for number, line in enumerate(source, 2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 5:
                fail(f"{arguments.view_ports}:{number}: unparsed line")
            port, direction, side, flat, view = fields
            if (port, side) not in ports:
                fail(f"{port} ({side}) is not in sign-off's endpoint table")
            rows.append((port, direction, side, float(flat), float(view), ports[(port, side)]))
    if not rows:
        fail(f"{arguments.view_ports} has no port")

    lines = [
        "Slow timing view against sign-off at the stream and APB ports, functional mode, ss_100C_1v60",
        "",
        "The view is timed on a top with one instance, its clock pins driven as in the flat run, the clocks",
        "propagated, and the block's uncertainty and cell derates on the instance. Each input arrives at the time",
        "and slew of the flat run, and each output is held to the flat run's required time. apb_presetn is left",
        "out, because the view does not hold its set_max_delay. Slack in ns; a positive difference means that",
        "the view is optimistic.",
        "",
        f"  {'interface':<22} {'side':<4} {'ports':>5} {'sign-off worst':>14} {'view worst':>10} "
        f"{'difference range (ps)':>24}",
    ]
    groups = {}
    for port, direction, side, flat, view, theirs in rows:
        interface = re.match(r"^(s_axis|m_axis|apb)_", port).group(1)
        groups.setdefault((f"{interface} {direction}s", side), []).append((view - theirs, view, theirs, port))
    for (interface, side), entries in sorted(groups.items()):
        low = min(entries)
        high = max(entries)
        lines.append(f"  {interface:<22} {side:<4} {len(entries):>5} {min(e[2] for e in entries):>14.4f} "
                     f"{min(e[1] for e in entries):>10.4f} {1000 * low[0]:>+8.0f} ({low[3]}) to "
                     f"{1000 * high[0]:+.0f} ({high[3]})")
    lines += ["", f"  {'port':<18} {'side':<4} {'sign-off':>9} {'flat':>9} {'view':>9} {'diff (ps)':>9}"]
    for port, direction, side, flat, view, theirs in rows:
        lines.append(f"  {port:<18} {side:<4} {theirs:>9.4f} {flat:>9.4f} {view:>9.4f} {1000 * (view - theirs):>+9.0f}")
    write(arguments.output, lines)


def write(path, lines):
    with open(path + ".new", "w") as target:
        target.write("\n".join(lines) + "\n")
    os.replace(path + ".new", path)
    print(f"handoff report: wrote {path}")


parser = argparse.ArgumentParser()
parser.add_argument("--signoff", required=True, help="folder of the sign-off run")
parser.add_argument("--layout", required=True, help="DEF of the layout")
parser.add_argument("--output", required=True)
commands = parser.add_subparsers(dest="command", required=True)
slack_parser = commands.add_parser("slack")
slack_parser.add_argument("parts", nargs="+", help="MODE,CORNER,TEXT,FIGURES of each session")
view_parser = commands.add_parser("views")
view_parser.add_argument("view_ports", help="slack of the view at each port")
arguments = parser.parse_args()
if arguments.command == "slack":
    slack_report(arguments)
else:
    view_report(arguments)
