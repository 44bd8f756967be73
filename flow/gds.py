# Ortanique-HSC GDS merge

import os
import sys

import klayout.db as db

kit = os.path.join(os.environ["PDK_ROOT"], "sky130A", "libs.ref")
platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "sky130hd")
def_file, gds_file = sys.argv[1], sys.argv[2]
runtime = os.path.join("build", "grade", "runtime")
macros = ["sky130_sram_2kbyte_1rw1r_32x512_8", "sky130_sram_1kbyte_1rw1r_8x1024_8"]

lef_files = [
    os.path.join(kit, "sky130_fd_sc_hd", "techlef", "sky130_fd_sc_hd__nom.tlef"),
    os.path.join(kit, "sky130_fd_sc_hd", "lef", "sky130_fd_sc_hd.lef"),
    os.path.join(kit, "sky130_fd_sc_hd", "lef", "sky130_ef_sc_hd.lef"),
] + [os.path.join(runtime, macro + ".lef") for macro in macros]
cell_gds = [os.path.join(kit, "sky130_fd_sc_hd", "gds", "sky130_fd_sc_hd.gds")] + [
    os.path.join(kit, "sky130_sram_macros", "gds", macro + ".gds") for macro in macros
]
for path in lef_files + cell_gds + [def_file]:
    if not os.path.isfile(path):
        sys.exit(f"gds: missing input {path}")

# Read the DEF with the kit's layer map
# Take the layer map and the pin datatypes of the platform's technology, name every LEF by its full path,
# and take each cell's layout from the installed GDS files
technology = db.Technology()
technology.load(os.path.join(platform, "sky130hd.lyt"))
options = technology.load_layout_options
config = options.lefdef_config
config.read_lef_with_def = False
config.lef_files = [os.path.abspath(path) for path in lef_files]
config.macro_layout_files = [os.path.abspath(path) for path in cell_gds]
config.macro_resolution_mode = 2
options.lefdef_config = config
layout = db.Layout()
print(f"gds: reading {def_file}")
layout.read(def_file, options)
top = layout.top_cell()

# Check that every cell has a layout
empty = [cell.name for cell in layout.each_cell() if cell.cell_index() != top.cell_index() and cell.is_empty()]
if empty:
    sys.exit(f"gds: {len(empty)} cells have no layout, first {empty[:5]}")

# Copy pin shapes to drawing
# The top cell's pins lie on datatype 16, which the decks do not read as metal; copy them to datatype 20
copied = 0
for layer_number in range(67, 73):
    pin = layout.find_layer(layer_number, 16)
    if pin is None:
        continue
    drawing = layout.layer(layer_number, 20)
    for shape in top.shapes(pin).each():
        top.shapes(drawing).insert(shape)
        copied += 1
print(f"gds: {copied} pin shapes copied from datatype 16 to 20")

layout.write(gds_file)
print(f"gds: wrote {gds_file} with {layout.cells()} cells")
