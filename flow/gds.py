# zrop GDS merge
#
# Run in KLayout: klayout -zz -r flow/gds.py -rd def_file=... -rd out_file=...
# -rd tech_file=... -rd lef_files="..." -rd gds_files="..." -rd allow_empty=...

import re
import sys

import klayout.db as db


def fail(message):
    print(f"gds: {message}")
    sys.exit(1)


# Take the layer map and reader options from the kit's technology, with
# absolute LEF paths, because the technology's own paths count from the
# DEF's folder
technology = db.Technology()
technology.load(tech_file)
options = technology.load_layout_options
lefdef = options.lefdef_config
lefdef.lef_files = lef_files.split()
lefdef.read_lef_with_def = False
lefdef.macro_resolution_mode = 2

# Read the routed design with every cell empty, named as its master
layout = db.Layout()
layout.read(def_file, options)
tops = layout.top_cells()
if len(tops) != 1:
    fail(f"{def_file} gives {len(tops)} top cells")
top = tops[0]
masters = {layout.cell(index).name for index in top.called_cells()}
print(f"gds: {top.name} from {def_file}, {len(masters)} masters and vias")

# Fill the masters from the cell libraries. Cells of the same name merge,
# and the libraries' unused cells are dropped afterwards.
for gds_file in gds_files.split():
    layout.read(gds_file)
    print(f"gds: read {gds_file}")
unused = [cell.cell_index() for cell in layout.top_cells() if cell.cell_index() != top.cell_index()]
for index in unused:
    layout.delete_cell_rec(index)

# Fail on a master that is still empty, unless it may be
allowed = re.compile(allow_empty)
empty = sorted(layout.cell(index).name for index in top.called_cells() if layout.cell(index).is_empty())
left_empty = [name for name in empty if allowed.fullmatch(name)]
missing = [name for name in empty if not allowed.fullmatch(name)]
if left_empty:
    print(f"gds: left empty as allowed: {' '.join(left_empty)}")
if missing:
    fail(f"no layout for {len(missing)} masters: {' '.join(missing[:20])}")

layout.write(out_file)
print(f"gds: wrote {out_file}")
