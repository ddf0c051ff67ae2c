# GDS merge

import re
import sys

import pya


def fail(message):
    print(f"gds: FAIL {message}")
    sys.exit(1)


# Read the routed DEF with the technology's layer map
# klayout's -rd options give def_file, out_file, top, tech, lefs and
# gds_files. The LEF files are named with full paths, since the technology
# file would look for them beside the DEF, and a DEF read without the
# technology LEF loses its vias with a warning only.
technology = pya.Technology()
technology.load(tech)
options = technology.load_layout_options
options.lefdef_config.lef_files = lefs.split()
options.lefdef_config.read_lef_with_def = False
layout = pya.Layout()
layout.read(def_file, options)
top_cell = layout.cell(top)
if top_cell is None:
    fail(f"{def_file} holds no cell {top}")
print(f"gds: read {def_file}, {top_cell.child_instances()} instances in {top}")

# Replace the cell abstracts by their layouts
# Every cell below the top but the vias came from a LEF abstract. Each is
# emptied, and the cell and SRAM GDS files then fill it by name.
for cell in layout.each_cell():
    if cell.cell_index() != top_cell.cell_index() and not cell.name.startswith("VIA_"):
        cell.clear()
for path in gds_files.split():
    layout.read(path)
    print(f"gds: merged {path}")

# Copy the top with its tree alone into a clean layout
merged = pya.Layout()
merged.dbu = layout.dbu
merged_top = merged.create_cell(top)
merged_top.copy_tree(top_cell)

# Check that every cell has a layout
empty = [cell.name for cell in merged.each_cell() if cell.is_empty()]
if empty:
    fail(f"{len(empty)} cells have no layout, first {empty[0]}")
print(f"gds: {merged.cells()} cells, none empty")

# Copy the pin shapes to the drawing datatype
# The DEF pins land on datatype 16 only, so a wire of the next level up can
# stop short of them. Each pin shape of the top is drawn on datatype 20 as
# well; the cells' own pins are drawn there already.
for number in (67, 68, 69, 70, 71, 72):
    pins = merged.find_layer(number, 16)
    if pins is None:
        continue
    drawing = merged.layer(number, 20)
    shapes = pya.Region(merged_top.shapes(pins))
    if shapes.is_empty():
        continue
    merged_top.shapes(drawing).insert(shapes)
    print(f"gds: {shapes.count()} pin shapes of {top} copied from {number}/16 to {number}/20")

# Check that every via of the DEF is in the layout
# A via that the reader cannot resolve is dropped with a warning only, so
# the vias in the DEF's wiring, the names that follow a point, are counted
# against the via cells (named VIA_) placed under the top.
def_text = open(def_file).read()
not_vias = {"NEW", "RECT", "MASK", "VIRTUAL", "+", ";"}
placed_vias = 0
for section in ("SPECIALNETS", "NETS"):
    wiring = re.search(rf"^{section} \d+ ;(.*?)^END {section}", def_text, re.M | re.S)
    if wiring:
        placed_vias += sum(1 for name in re.findall(r"\)[ \t]+([^\s()]+)", wiring.group(1)) if name not in not_vias)
via_count = 0
for instance in merged_top.each_inst():
    if instance.cell.name.startswith("VIA_"):
        via_count += instance.size()
if via_count != placed_vias:
    fail(f"{via_count} vias in the layout, {placed_vias} in {def_file}")
print(f"gds: all {via_count} vias of the DEF are in the layout")

# Write
merged.write(out_file)
print(f"gds: wrote {out_file}")
