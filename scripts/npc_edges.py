#!/usr/bin/env python3
"""Cells whose nitride poly cut makes a notch with an abutting cell"""

import os
import sys

import klayout.db as db

# A notch narrower than the npc.2 spacing forms where a cell's NPC shape at its side steps within that
# spacing of the side, or stands apart from the side but within it
SPACING_NM = 270


def prone_sides(layout, cell, npc, boundary):
    shapes = db.Region(cell.begin_shapes_rec(npc)).merged()
    if shapes.is_empty():
        return []
    box = db.Region(cell.begin_shapes_rec(boundary)).bbox()
    sides = []
    for side, edge, inner in (("left", box.left, box.left + SPACING_NM), ("right", box.right, box.right - SPACING_NM)):
        strip = db.Region(db.Box(min(edge, inner), box.bottom, max(edge, inner), box.top))
        for polygon in (shapes & strip).each():
            bound = polygon.bbox()
            if (bound.left if side == "left" else bound.right) != edge:
                sides.append(side)
                break
            steps = [e for e in polygon.each_edge() if e.p1.x == e.p2.x and e.p1.x not in (edge, inner)]
            if steps:
                sides.append(side)
                break
    return sides


def main():
    kit = os.environ["PDK_ROOT"] + "/sky130A/libs.ref/sky130_fd_sc_hd/gds/sky130_fd_sc_hd.gds"
    layout = db.Layout()
    layout.read(kit)
    npc = layout.find_layer(95, 20)
    boundary = layout.find_layer(236, 0)
    if npc is None or boundary is None:
        sys.exit("npc edges: the kit's cell layouts have no NPC or boundary layer")
    count = 0
    for cell in layout.each_cell():
        sides = prone_sides(layout, cell, npc, boundary)
        if sides:
            print(f"npc edges: {cell.name} {' '.join(sides)}")
            count += 1
    print(f"npc edges: {count} cells of {layout.cells()} have a notch-prone side")


if __name__ == "__main__":
    main()
