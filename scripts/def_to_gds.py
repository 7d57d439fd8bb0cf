# ------------------------------------------------------------------------------
# def_to_gds.py    Final GDS from the routed DEF and the kit's cells
# ------------------------------------------------------------------------------
"""Run as: klayout -zz -r def_to_gds.py -rd def=DEF -rd out=GDS

Reads the routed DEF with the platform's KLayout technology, replaces every
cell by its layout from the kit's cell GDS files and writes the top cell with
all it instantiates. The SRAM models have no layout and stay empty. The
technology lists its LEF files relative to the platform, so the LEF files are
handed to the reader by absolute path, or the DEF would lose its vias.
"""

import os
import re
import sys

import pya

PLATFORM = os.environ["PLATFORM_DIR"]
TOP = os.environ["DESIGN_TOP"]
TECH_FILE = os.path.join(PLATFORM, "KLayout", "asap7.lyt")
LEF_FILES = [
    "lef/asap7_tech_1x_201209.lef",
    "lef/asap7sc7p5t_28_R_1x_220121a.lef",
    "lef/asap7sc7p5t_28_L_1x_220121a.lef",
    "lef/fakeregfile_64x64.lef",
    "lef/fakeram_256x64.lef",
]
CELL_GDS = [
    "gds/asap7sc7p5t_28_R_220121a.gds",
    "gds/asap7sc7p5t_28_L_220121a.gds",
]
EMPTY_ALLOWED = re.compile(r"fake(ram|regfile)_.*")


# KLayout ends a script with exit code 0 whatever sys.exit was given, so a
# fault leaves the process at once with code 1.
def fail(message):
    print(f"def_to_gds: {message}", file=sys.stderr, flush=True)
    sys.stdout.flush()
    os._exit(1)

# Set by klayout -rd
def_path = globals().get("def")
out_path = globals().get("out")
if not def_path or not out_path:
    fail(__doc__)

# ==============================================================================
# DEF with the technology's layer map
# ==============================================================================

technology = pya.Technology()
technology.load(TECH_FILE)
options = technology.load_layout_options
options.lefdef_config.lef_files = [os.path.join(PLATFORM, name) for name in LEF_FILES]
options.lefdef_config.read_lef_with_def = False

layout = pya.Layout()
layout.read(def_path, options)
top = layout.cell(TOP)
if top is None:
    fail(f"no cell {TOP} in {def_path}")

# Every via of the technology LEF that the DEF's wiring names must come out as
# a cell, or the LEF was not read and the signal vias are lost.
with open(os.path.join(PLATFORM, LEF_FILES[0])) as handle:
    lef_vias = re.findall(r"^VIA (\S+)", handle.read(), re.MULTILINE)
with open(def_path) as handle:
    wiring = handle.read()
used_vias = [name for name in lef_vias if re.search(rf"\s{re.escape(name)}\s", wiring)]
via_cells = {cell.name for cell in layout.each_cell() if cell.name.startswith("VIA_")}
missing = [name for name in used_vias if f"VIA_{name}" not in via_cells]
if not used_vias or missing:
    fail(f"vias of the technology LEF missing from the layout: {missing or 'all'}")

# Cells from LEF carry only outlines and pins: empty them, keeping the vias.
for cell in layout.each_cell():
    if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA_"):
        cell.clear()

for name in CELL_GDS:
    layout.read(os.path.join(PLATFORM, name))

# ==============================================================================
# Top cell and what it instantiates
# ==============================================================================

final = pya.Layout()
final.dbu = layout.dbu
final.create_cell(TOP).copy_tree(top)

errors = []
for cell in final.each_cell():
    if cell.is_empty() and not EMPTY_ALLOWED.match(cell.name):
        errors.append(f"cell {cell.name} has no layout")
    if cell.name != TOP and cell.parent_cells() == 0:
        errors.append(f"cell {cell.name} is not placed in {TOP}")

shapes = sum(final.cell(TOP).shapes(layer).size() for layer in final.layer_indexes())
print(f"def_to_gds: {final.cells()} cells, {len(via_cells)} via cells, {shapes} shapes in {TOP}")
if errors:
    for error in errors[:50]:
        print(f"def_to_gds: {error}")
    fail(f"{len(errors)} faults")

final.write(out_path)
print(f"def_to_gds: wrote {out_path}")
