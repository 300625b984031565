# Usage: klayout -zz -rd design=NAME -rd design_def=DEF -rd lefs="LEF ..." -rd gds="GDS ..."
#   -rd allow_empty=PATTERN -rd tech=LYT -rd out=GDS -r flow/def2gds.py
#
# Every macro of the DEF (standard cells, the tile, the SRAMs) becomes an empty
# cell that the GDS files then fill, so each cell is exactly as its library
# draws it. No LEF geometry is drawn: an abstract's pins, supply strips and
# blockages are no layout. Cells with no layout (the kit's SRAMs, matched by
# allow_empty) stay empty, for the layouts to be merged at assembly.
import fnmatch

import pya

technology = pya.Technology()
technology.load(tech)
options = technology.load_layout_options
options.lefdef_config.macro_resolution_mode = 2
# The technology file's LEF paths count from the DEF's folder, so the LEFs are
# given with absolute paths.
options.lefdef_config.lef_files = lefs.split()

layout = pya.Layout()
layout.read(design_def, options)
if not layout.has_cell(design):
    raise SystemExit("no cell " + design + " in " + design_def)

# The first GDS that holds a cell gives its layout; a later file's copy of the
# same cell (the tile's GDS carries the standard cells too) is skipped, so that
# no shape is drawn twice. The empty cells from the DEF are filled by the
# first copy read.
gds_options = pya.LoadLayoutOptions()
gds_options.cell_conflict_resolution = pya.LoadLayoutOptions.SkipNewCell
for name in gds.split():
    layout.read(name, gds_options)

# The cell libraries bring top cells of their own, so only the design's tree
# is written.
result = pya.Layout()
result.dbu = layout.dbu
top = result.create_cell(design)
top.copy_tree(layout.cell(design))
missing = []
empty = []
for cell in result.each_cell():
    if cell.cell_index() == top.cell_index() or cell.is_proxy() or not cell.is_empty():
        continue
    if fnmatch.fnmatch(cell.name, allow_empty):
        empty.append(cell.name)
    else:
        missing.append(cell.name)
if missing:
    raise SystemExit("cells without layout: " + " ".join(sorted(missing)[:10]))
print("empty cells for assembly: " + (" ".join(sorted(empty)) or "none"))
result.write(out)
