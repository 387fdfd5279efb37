# GDS from the DEF, the kit's cells and the hardened blocks' own GDS

import re
import sys

import pya

design = design_name  # noqa: F821, given with klayout -rd
cell_files = in_files.split()  # noqa: F821
block_files = block_files.split()  # noqa: F821
empty = re.compile(empty_cells) if empty_cells else None  # noqa: F821

# Read the DEF with the LEFs that the technology file lists
technology = pya.Technology()
technology.load(tech_file)  # noqa: F821
layout = pya.Layout()
layout.read(in_def, technology.load_layout_options)  # noqa: F821
top_index = layout.cell(design).cell_index()

# Drop the abstract shapes of every cell but the vias that the DEF made
for cell in layout.each_cell():
    if cell.cell_index() != top_index and not cell.name.startswith("VIA_"):
        cell.clear()

# Read the kit's cells, then each hardened block over its empty cell
# A block's GDS holds the kit's cells as well, so its cells replace the ones read before instead
# of adding a second copy of their shapes.
for path in cell_files:
    layout.read(path)
block_options = pya.LoadLayoutOptions()
block_options.cell_conflict_resolution = pya.LoadLayoutOptions.CellConflictResolution.OverwriteCell
for path in block_files:
    layout.read(path, block_options)

# Keep only what the top cell uses
streamed = pya.Layout()
streamed.dbu = layout.dbu
streamed.create_cell(design).copy_tree(layout.cell(design))

# Check that every cell has a layout, apart from the black boxes
errors = 0
for cell in streamed.each_cell():
    if cell.is_empty():
        if empty and empty.match(cell.name):
            print(f"stream: {cell.name} has no layout and stays a black box")
        else:
            print(f"stream: ERROR {cell.name} has no layout")
            errors += 1
# Write without time stamps
# KLayout stamps the time of writing into the library and cell headers by default, so two
# streams of one DEF would differ.
options = pya.SaveLayoutOptions()
options.format = "GDS2"
options.gds2_write_timestamps = False
streamed.write(out_file, options)  # noqa: F821
print(f"stream: wrote {out_file} with {streamed.cells()} cells, {errors} errors")  # noqa: F821
sys.exit(1 if errors else 0)
