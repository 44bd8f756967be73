# GDS layer comparison

import argparse
import os
import sys
import time
import xml.etree.ElementTree as ElementTree

import klayout.db as db

# Classify layers by the kit's layer name
# Local interconnect and the metal stack with their cuts make up the metal masks. Wells, diffusion, implants,
# poly and its contacts are base layers, and so are markers, boundaries and the kit's mask add and drop layers,
# because a metal-only change leaves every one of them alone.
METAL = {"li1", "mcon", "met1", "via", "met2", "via2", "met3", "via3", "met4", "via4", "met5"}
BASE = {
    "nwell", "pwell", "dnwell", "pwelliso",
    "diff", "tap", "poly", "licon1", "npc",
    "nsdm", "psdm", "hvtp", "hvtr", "lvtn", "ldntm", "hvi", "hvntm", "tunm", "vhvi",
    "cfom", "cp1m",
    "areaid", "prBoundary", "boundary", "text",
}

# Name the layers outside the kit's map
# The DEF reader of the GDS merge writes the placement blockages to 15/0 and the regions to 16/0. They are
# not masks, but they move only with the placement, so they count as base.
EXTRA = {(15, 0): "placement blockage", (16, 0): "region"}
EXTRA_CLASS = "base"

TEXTS = db.Shapes.STexts


# Stop on an input that cannot be read
# Exit 2 tells this apart from a comparison that finds a base layer changed
def stop(message):
    print(message, flush=True)
    sys.exit(2)


# Read the kit's layer names
def kit_names():
    root = os.environ.get("PDK_ROOT")
    kit = os.environ.get("PDK", "sky130A")
    if not root:
        stop("gds layers: PDK_ROOT is not set")
    path = os.path.join(root, kit, "libs.tech", "klayout", "tech", kit + ".lyp")
    try:
        tree = ElementTree.parse(path)
    except (OSError, ElementTree.ParseError) as error:
        stop(f"gds layers: cannot read the layer map {path}: {error}")
    names = {}
    for entry in tree.getroot().iter("properties"):
        source = entry.findtext("source") or ""
        name = (entry.findtext("name") or "").split(" - ")[0].strip()
        if "/" not in source or not name:
            continue
        number, datatype = source.split("@")[0].split("/")
        names.setdefault((int(number), int(datatype)), name)
    if not names:
        stop(f"gds layers: no layers in {path}")
    print(f"gds layers: {len(names)} layer names from {path}", flush=True)
    return names


# Name and classify one layer
def classify(key, names):
    if key in names:
        name = names[key]
        base_name = name.split(".")[0]
        if base_name in METAL:
            return name, "metal"
        if base_name in BASE:
            return name, "base"
        return name, "unknown"
    if key in EXTRA:
        return EXTRA[key], EXTRA_CLASS
    return "unnamed", "unknown"


# Read one GDS and count its flat shapes and texts per layer
def read_gds(path, top_name):
    if not os.path.isfile(path):
        stop(f"gds layers: no file {path}")
    print(f"gds layers: reading {path}", flush=True)
    layout = db.Layout()
    try:
        layout.read(path)
    except Exception as error:
        stop(f"gds layers: cannot read {path}: {error}")
    top = layout.cell(top_name)
    if top is None:
        stop(f"gds layers: {path} has no cell {top_name}")
    others = [cell.name for cell in layout.top_cells() if cell.name != top_name]
    if others:
        print(f"gds layers: {path} also holds the top cells {' '.join(others)}, which are left out", flush=True)

    # Count placements of each cell under the top
    placements = {top.cell_index(): 1}
    for index in layout.each_cell_top_down():
        count = placements.get(index, 0)
        if count == 0:
            continue
        for instance in layout.cell(index).each_inst():
            child = instance.cell_index
            placements[child] = placements.get(child, 0) + count * instance.size()

    # Multiply each cell's own shapes by its placements
    counts = {}
    for layer in layout.layer_indexes():
        info = layout.get_info(layer)
        shapes = 0
        texts = 0
        for index, count in placements.items():
            cell_shapes = layout.cell(index).shapes(layer)
            if cell_shapes.is_empty():
                continue
            shapes += count * cell_shapes.size()
            texts += count * sum(1 for _ in cell_shapes.each(TEXTS))
        if shapes:
            counts[(info.layer, info.datatype)] = (layer, shapes - texts, texts)
    print(f"gds layers: {path} has {len(placements)} cells under {top_name} and {len(counts)} layers with shapes",
          flush=True)
    return layout, top, counts


# Sum a digest of the flat texts of one layer
# The digest is a sum of hashes, so it does not depend on the order in which the texts are found.
def text_digest(top, layer):
    digest = 0
    count = 0
    for text in db.Texts(top.begin_shapes_rec(layer)).each():
        digest = (digest + hash((text.string, text.x, text.y))) & 0xFFFFFFFFFFFFFFFF
        count += 1
    return count, digest


# XOR one layer of the two flat top cells, tile by tile
def xor_layer(before, after, layer_before, layer_after, arguments):
    processor = db.TilingProcessor()
    processor.input("before", before.layout(), before.cell_index(), layer_before)
    processor.input("after", after.layout(), after.cell_index(), layer_after)
    processor.dbu = before.layout().dbu
    processor.tile_size(arguments.tile, arguments.tile)
    processor.threads = arguments.threads
    difference = db.Region()
    processor.output("difference", difference)
    processor.queue("_output(difference, before ^ after)")
    processor.execute("gds layers")
    difference.merge()
    return difference


# List layers by name and number
def listed(entries):
    return ", ".join(f"{name} {key[0]}/{key[1]}" for key, name, _ in entries) or "none"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--table", required=True, help="layer table to write")
    parser.add_argument("--top", default="hsc", help="top cell")
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--tile", type=float, default=50.0, help="tile edge in um")
    parser.add_argument("before", help="GDS of the earlier release")
    parser.add_argument("after", help="GDS of the later release")
    arguments = parser.parse_args()
    start = time.time()

    # Read the layer map and both layouts
    names = kit_names()
    layout_before, top_before, counts_before = read_gds(arguments.before, arguments.top)
    layout_after, top_after, counts_after = read_gds(arguments.after, arguments.top)
    if layout_before.dbu != layout_after.dbu:
        stop(f"gds layers: database units differ, {layout_before.dbu} and {layout_after.dbu} um")
    print(f"gds layers: read in {time.time() - start:.0f} s", flush=True)

    # Classify every layer before the long part
    keys = sorted(set(counts_before) | set(counts_after))
    classes = {key: classify(key, names) for key in keys}
    unknown = [key for key in keys if classes[key][1] == "unknown"]
    for key in unknown:
        print(f"gds layers: layer {key[0]}/{key[1]} ({classes[key][0]}) is in neither class", flush=True)

    # Compare layer by layer
    dbu = layout_before.dbu
    header = (f"{'layer':<8} {'name':<20} {'class':<8} {'shapes before':>14} {'shapes after':>14} "
              f"{'texts before':>13} {'texts after':>13} {'xor um2':>14} {'result':<13} xor box")
    rows = [header]
    print(header, flush=True)
    differing = []
    for number, key in enumerate(keys, 1):
        name, layer_class = classes[key]
        layer_before, shapes_before, texts_before = counts_before.get(key, (None, 0, 0))
        layer_after, shapes_after, texts_after = counts_after.get(key, (None, 0, 0))
        if layer_before is None:
            layer_before = layout_before.layer(*key)
        if layer_after is None:
            layer_after = layout_after.layer(*key)
        print(f"gds layers: layer {number} of {len(keys)}, {key[0]}/{key[1]} {name}, "
              f"{shapes_before} and {shapes_after} shapes", flush=True)
        layer_start = time.time()

        # XOR the shapes
        xor_area = 0
        box = "-"
        if shapes_before or shapes_after:
            difference = xor_layer(top_before, top_after, layer_before, layer_after, arguments)
            xor_area = difference.area()
            if not difference.is_empty():
                bounds = difference.bbox().to_dtype(dbu)
                box = f"({bounds.left:.3f} {bounds.bottom:.3f}) ({bounds.right:.3f} {bounds.top:.3f})"

        # Compare the texts
        texts_differ = False
        if texts_before or texts_after:
            texts_differ = text_digest(top_before, layer_before) != text_digest(top_after, layer_after)

        result = "differs" if xor_area or texts_differ else "same"
        if result == "differs":
            differing.append((key, name, layer_class))
        label = f"{key[0]}/{key[1]}"
        row = (f"{label:<8} {name:<20} {layer_class:<8} {shapes_before:>14} "
               f"{shapes_after:>14} {texts_before:>13} {texts_after:>13} {xor_area * dbu * dbu:>14.4f} "
               f"{result + (' texts' if texts_differ else ''):<13} {box}")
        rows.append(row)
        print(row, flush=True)
        print(f"gds layers: {key[0]}/{key[1]} took {time.time() - layer_start:.1f} s", flush=True)

    # Give the verdict
    elapsed = time.time() - start
    base_differing = [entry for entry in differing if entry[2] == "base"]
    metal_differing = [entry for entry in differing if entry[2] == "metal"]
    verdict = [
        f"gds layers: {arguments.before} against {arguments.after}, top cell {arguments.top}, "
        f"{len(keys)} layers in {elapsed:.0f} s with {arguments.threads} threads",
        f"gds layers: metal layers that differ: {listed(metal_differing)}",
        f"gds layers: base layers that differ: {listed(base_differing)}",
    ]
    if unknown:
        verdict.append("gds layers: FAIL, layers in neither class: "
                       + listed([(key, classes[key][0], "unknown") for key in unknown]))
    if base_differing:
        verdict.append(f"gds layers: FAIL, base layers differ: {listed(base_differing)}")
    if not unknown and not base_differing:
        verdict.append("gds layers: PASS, no base layer differs")
    print("\n".join(verdict), flush=True)

    # Write the table
    os.makedirs(os.path.dirname(os.path.abspath(arguments.table)), exist_ok=True)
    with open(arguments.table, "w") as table:
        table.write("\n".join(rows + [""] + verdict) + "\n")
    print(f"gds layers: wrote {arguments.table}", flush=True)
    sys.exit(1 if unknown or base_differing else 0)


if __name__ == "__main__":
    main()
