# Pin places of two abstracts

import argparse
import sys
from decimal import Decimal

from lef_compare import ParseError, Reader

EDGES = ("west", "south", "east", "north")
SUPPLY = ("POWER", "GROUND")


class PlaceError(Exception):
    pass


def number(value):
    return format(value, ".3f")


# Box around every shape of a pin, and its layers
def pin_box(name, shapes):
    boxes = []
    layers = set()
    for layer, shape in shapes:
        words = shape.split()
        if words[:1] == ["MASK"]:
            words = words[2:]
        if layer.startswith("VIA ") or words[0] not in ("RECT", "POLYGON"):
            raise PlaceError(f"pin {name} has a shape that is not read: {layer} {shape}")
        coordinates = [Decimal(word) for word in words[1:]]
        boxes.append((min(coordinates[0::2]), min(coordinates[1::2]), max(coordinates[0::2]), max(coordinates[1::2])))
        layers.add(layer)
    if not boxes:
        raise PlaceError(f"pin {name} has no shape")
    box = (min(b[0] for b in boxes), min(b[1] for b in boxes), max(b[2] for b in boxes), max(b[3] for b in boxes))
    return box, "+".join(sorted(layers))


# Edge, place and offset of each signal pin, and the edges of each supply pin's shapes
def read_abstract(path, macro_name):
    print(f"pin places: reading {path}", flush=True)
    try:
        header, macros = Reader(path).library()
    except (OSError, UnicodeDecodeError, ParseError) as error:
        raise PlaceError(f"cannot parse {path}: {error}")
    if macro_name not in macros:
        raise PlaceError(f"{path} has no MACRO {macro_name}")
    macro = macros[macro_name]
    size = macro["fields"].get("SIZE", "").split()
    if len(size) != 3 or size[1] != "BY":
        raise PlaceError(f"{path}: MACRO {macro_name} has no SIZE")
    width, height = Decimal(size[0]), Decimal(size[2])
    origin = macro["fields"].get("ORIGIN", "0 0").split()
    if [Decimal(value) for value in origin] != [0, 0]:
        raise PlaceError(f"{path}: MACRO {macro_name} has its ORIGIN at {' '.join(origin)}, not at 0 0")

    signals = {}
    supplies = {}
    for name, pin in macro["pins"].items():
        if pin["fields"].get("USE") in SUPPLY:
            edges = {}
            for key, count in pin["shapes"].items():
                (x0, y0, x1, y1), layer = pin_box(name, [key])
                touched = [edge for edge, flag in zip(EDGES, (x0 == 0, y0 == 0, x1 == width, y1 == height)) if flag]
                label = "+".join(touched) or "inside"
                edges[label] = edges.get(label, 0) + count
            supplies[name] = edges
            continue
        (x0, y0, x1, y1), layer = pin_box(name, list(pin["shapes"]))
        touched = [edge for edge, flag in zip(EDGES, (x0 == 0, y0 == 0, x1 == width, y1 == height)) if flag]
        if len(touched) != 1:
            raise PlaceError(f"{path}: pin {name} stands on {len(touched)} edges ({', '.join(touched) or 'none'})")
        edge = touched[0]
        centre_x, centre_y = (x0 + x1) / 2, (y0 + y1) / 2
        offset = centre_x if edge in ("south", "north") else centre_y
        signals[name] = {"edge": edge, "layer": layer, "place": (centre_x, centre_y), "offset": offset}
    print(f"pin places: {path} has {macro_name} of {number(width)} x {number(height)} um with {len(signals)} signal "
          f"pins and {len(supplies)} supply pins", flush=True)
    return {"size": (width, height), "signals": signals, "supplies": supplies}


# Names of the pins of one edge, west to east or south to north
def along(pins, edge, names=None):
    chosen = [name for name, pin in pins.items() if pin["edge"] == edge and (names is None or name in names)]
    return sorted(chosen, key=lambda name: (pins[name]["offset"], name))


def main():
    parser = argparse.ArgumentParser(epilog="The exit status is 2 where an abstract cannot be read, and 1 where a "
                                            "signal pin is in one abstract only, stands on another edge, or where "
                                            "the order of the pins along an edge differs.")
    parser.add_argument("--macro", default="hsc", help="macro that both abstracts must hold")
    parser.add_argument("--names", nargs=2, default=("first", "second"), metavar=("FIRST", "SECOND"),
                        help="names of the two abstracts in the table")
    parser.add_argument("--moves", action="store_true",
                        help="also list each pin that moved along its edge, and count them")
    parser.add_argument("first", help="LEF of the earlier release")
    parser.add_argument("second", help="LEF of the new layout")
    arguments = parser.parse_args()
    first_name, second_name = arguments.names

    # Read both abstracts
    try:
        first = read_abstract(arguments.first, arguments.macro)
        second = read_abstract(arguments.second, arguments.macro)
    except PlaceError as error:
        print(f"pin places: cannot run: {error}", flush=True)
        return 2
    old, new = first["signals"], second["signals"]
    faults = []

    # Die sizes
    print()
    for name, abstract in ((first_name, first), (second_name, second)):
        width, height = abstract["size"]
        print(f"Die of {name}: {number(width)} x {number(height)} um")
    print()

    # Pins in one abstract only
    for name in sorted(set(old) - set(new)):
        faults.append(f"{name} is in {first_name}'s abstract only")
    for name in sorted(set(new) - set(old)):
        faults.append(f"{name} is in {second_name}'s abstract only")
    common = set(old) & set(new)

    # Pins on another edge
    for name in sorted(common):
        if old[name]["edge"] != new[name]["edge"]:
            faults.append(f"{name} stands on the {old[name]['edge']} edge in {first_name} and on the "
                          f"{new[name]['edge']} edge in {second_name}")

    # Order along each edge of the pins that stand on it in both
    orders = {}
    for edge in EDGES:
        kept = {name for name in common if old[name]["edge"] == edge and new[name]["edge"] == edge}
        before = along(old, edge, kept)
        after = along(new, edge, kept)
        orders[edge] = before == after
        for position, (one, two) in enumerate(zip(before, after), 1):
            if one != two:
                faults.append(f"the order along the {edge} edge differs from its pin {position}: {first_name} has "
                              f"{one} there, {second_name} {two}")
                break

    # Table of every signal pin, edge by edge in the first abstract's order
    print("Signal pins numbered along each edge of the first abstract, the west and east edges from south to north,")
    print("the south and north edges from west to east. A place is the centre of the pin's shapes and an offset its")
    print("distance along the edge from the edge's south or west end, both in um. A move is the second offset less")
    print("the first.")
    print()
    first_place, second_place = f"{first_name} place", f"{second_name} place"
    first_offset, second_offset = f"{first_name} offset", f"{second_name} offset"
    widths = (len(first_place), len(second_place), len(first_offset), len(second_offset))
    widths = tuple(max(width, 19) for width in widths)
    print(f"{'pin':<18} {'edge':<13} {'#':>3} {'layer':<13} {first_place:>{widths[0]}} {second_place:>{widths[1]}} "
          f"{first_offset:>{widths[2]}} {second_offset:>{widths[3]}} {'move':>9}")
    rows = [(edge, name) for edge in EDGES for name in along(old, edge)]
    rows += [(new[name]["edge"], name) for name in sorted(set(new) - set(old))]
    unmoved = 0
    moved = []
    shifts = []
    layers = []
    for edge, name in rows:
        one, two = old.get(name), new.get(name)
        index = along(old, edge).index(name) + 1 if one else "-"
        edges = edge if not one or not two or one["edge"] == two["edge"] else f"{one['edge']}->{two['edge']}"
        layer = (one or two)["layer"]
        if one and two and one["layer"] != two["layer"]:
            layer = f"{one['layer']}->{two['layer']}"
            layers.append(name)
        places = [f"{number(pin['place'][0])} {number(pin['place'][1])}" if pin else "-" for pin in (one, two)]
        offsets = [number(pin["offset"]) if pin else "-" for pin in (one, two)]
        move = "-"
        if one and two and one["edge"] == two["edge"]:
            change = two["offset"] - one["offset"]
            move = number(change)
            if change:
                moved.append(abs(change))
                shifts.append((name, edge, one["offset"], two["offset"], change))
            else:
                unmoved += 1
        print(f"{name:<18} {edges:<13} {index:>3} {layer:<13} {places[0]:>{widths[0]}} {places[1]:>{widths[1]}} "
              f"{offsets[0]:>{widths[2]}} {offsets[1]:>{widths[3]}} {move:>9}")
    print()

    # Supply pins, listed only
    for name in sorted(set(first["supplies"]) | set(second["supplies"])):
        for label, abstract in ((first_name, first), (second_name, second)):
            edges = abstract["supplies"].get(name)
            shapes = ", ".join(f"{count} on {edge}" for edge, count in sorted(edges.items())) if edges else "none"
            print(f"Supply pin {name} in {label}: shapes {shapes}")
    print()

    # Pins moved along their edge, the largest move first
    if arguments.moves:
        shifts.sort(key=lambda shift: (-abs(shift[4]), shift[0]))
        if not shifts:
            print("No pin moved along its edge")
            print()
        else:
            print("Pins moved along their edge, the largest move first")
            print()
            print(f"{'pin':<18} {'edge':<6} {first_offset:>{widths[2]}} {second_offset:>{widths[3]}} {'move':>9}")
            for name, edge, before, after, change in shifts:
                print(f"{name:<18} {edge:<6} {number(before):>{widths[2]}} {number(after):>{widths[3]}} "
                      f"{number(change):>9}")
            print()

    # Summary and verdict
    for edge in EDGES:
        count = len(along(new, edge))
        print(f"pin places: {edge} edge, {len(along(old, edge))} pins in {first_name}, {count} in {second_name}, "
              f"order {'kept' if orders[edge] else 'changed'}")
    print(f"pin places: {unmoved} of {len(common)} pins at the same offset along the same edge, {len(moved)} moved "
          f"along it" + (f" by up to {number(max(moved))} um" if moved else "") + f", {len(layers)} on another layer")
    if arguments.moves:
        largest = f", the largest {number(shifts[0][4])} um ({shifts[0][0]})" if shifts else ""
        print(f"pin moves: {len(shifts)} of {len(common)} signal pins moved along their edge{largest}")
    for fault in faults:
        print(f"pin places: FAIL {fault}")
    if faults:
        print(f"pin places: FAIL, {len(faults)} faults", flush=True)
        return 1
    print(f"pin places: PASS, {len(common)} signal pins on the same edges in the same order", flush=True)
    return 0


if __name__ == "__main__":
    sys.exit(main())
