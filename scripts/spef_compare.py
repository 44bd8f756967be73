# SPEF totals of two extractions

import argparse
import math
import sys

UNITS = {"F": 1e15, "PF": 1e3, "NF": 1e6, "FF": 1.0}


# Sum one SPEF's ground and coupling capacitance and its resistance
# A coupling is listed under each of its two nets, so the coupling sum counts it twice, as the timer sees it.
def totals(path):
    scale = None
    nets = 0
    declared = 0.0
    ground = 0.0
    coupling = 0.0
    resistance = 0.0
    section = None
    with open(path) as spef:
        for number, line in enumerate(spef, 1):
            fields = line.split()
            if not fields or fields[0].startswith("//"):
                continue
            keyword = fields[0]
            if keyword == "*C_UNIT":
                scale = float(fields[1]) * UNITS[fields[2].upper()]
            elif keyword in ("*D_NET", "*R_NET"):
                if scale is None:
                    sys.exit(f"spef compare: {path} has no *C_UNIT before its first net")
                nets += 1
                declared += float(fields[2]) * scale
                section = None
            elif keyword in ("*CONN", "*CAP", "*RES", "*INDUC"):
                section = keyword
            elif keyword == "*END":
                section = None
            elif section == "*CAP" and len(fields) == 3:
                ground += float(fields[2]) * scale
            elif section == "*CAP" and len(fields) == 4:
                coupling += float(fields[3]) * scale
            elif section == "*RES" and len(fields) == 4:
                resistance += float(fields[3])
            elif section in ("*CAP", "*RES"):
                sys.exit(f"spef compare: {path}:{number}: unparsed line in {section}: {line.strip()}")
    if nets == 0:
        sys.exit(f"spef compare: {path} has no nets")
    total = ground + coupling
    if not math.isclose(total, declared, rel_tol=1e-3):
        sys.exit(f"spef compare: {path}: nets declare {declared:.1f} fF, their capacitors add up to {total:.1f} fF")
    return {"nets": nets, "ground": ground, "coupling": coupling, "total": total, "resistance": resistance}


# Read the pairs
parser = argparse.ArgumentParser()
parser.add_argument("--limit", type=float, default=2.0, help="largest difference of total capacitance, in percent")
parser.add_argument("--output", help="report file")
parser.add_argument("pairs", nargs="+", help="CORNER=TESTED.spef,REFERENCE.spef")
arguments = parser.parse_args()

lines = [
    f"{'corner':<14} {'figure':<14} {'tested':>14} {'reference':>14} {'difference':>11}",
]
failures = []
for pair in arguments.pairs:
    corner, files = pair.split("=", 1)
    tested_path, reference_path = files.split(",")
    print(f"spef compare: reading {tested_path} and {reference_path}", flush=True)
    tested = totals(tested_path)
    reference = totals(reference_path)
    for figure, unit in (("nets", ""), ("ground", "fF"), ("coupling", "fF"), ("total", "fF"), ("resistance", "ohm")):
        share = 100.0 * (tested[figure] - reference[figure]) / reference[figure]
        lines.append(f"{corner:<14} {figure + (' ' + unit if unit else ''):<14} {tested[figure]:>14.1f} "
                     f"{reference[figure]:>14.1f} {share:>+10.2f}%")
        if figure == "total" and abs(share) > arguments.limit:
            failures.append(f"{corner} total capacitance differs by {share:+.2f}%, more than {arguments.limit}%")

# Verdict
if failures:
    lines += [f"spef compare: FAIL {failure}" for failure in failures]
else:
    lines.append(f"spef compare: PASS, total capacitance within {arguments.limit}% at every corner")
report = "\n".join(lines) + "\n"
print(report, end="")
if arguments.output:
    with open(arguments.output, "w") as target:
        target.write(report)
sys.exit(1 if failures else 0)
