# ==============================================================================
# gds_merge.py
# Routed DEF to GDS with the kit's cell layouts
# ==============================================================================

import fnmatch
import os
import sys

import pya

tech_file = os.environ["KLAYOUT_TECH"]
lef_files = os.environ["TECH_LEF"].split() + os.environ["CELL_LEFS"].split() + os.environ.get("EXTRA_LEFS", "").split()
gds_files = os.environ["CELL_GDS"].split() + os.environ.get("EXTRA_GDS", "").split()
lef_files = [os.path.abspath(path) for path in lef_files]
gds_files = [os.path.abspath(path) for path in gds_files]
def_file = os.environ["LAYOUT_DEF"]
out_file = os.environ["LAYOUT_GDS"]

# The LEF paths of the kit's technology count from the DEF's folder, so they
# are given here in full. The cells take their shapes from the GDS files, not
# from their LEF views.
technology = pya.Technology()
technology.load(tech_file)
options = technology.load_layout_options
config = options.lefdef_config
config.lef_files = lef_files
config.read_lef_with_def = False
config.macro_layout_files = gds_files
config.macro_resolution_mode = 2

layout = pya.Layout()
layout.read(def_file, options)

# Every cell below the top must have taken its shapes from a GDS, but for
# the masters that GDS_ALLOW_EMPTY names, such as SRAMs with abstracts alone
allowed = os.environ.get("GDS_ALLOW_EMPTY", "").split()
top = layout.top_cell()
empty = sorted(
    layout.cell(index).name
    for index in top.called_cells()
    if layout.cell(index).is_empty() and layout.cell(index).child_instances() == 0
    and not any(fnmatch.fnmatch(layout.cell(index).name, pattern) for pattern in allowed)
)
if empty:
    print(f"gds_merge: {len(empty)} cells without a layout, such as {empty[:5]}", file=sys.stderr)
    sys.exit(1)

layout.write(out_file)
print(f"gds_merge: wrote {out_file} with {len(list(top.called_cells()))} cells")
