import fnmatch
import os
import sys

import klayout.db as db

def env_list(name):
    return os.environ[name].split()

tech = db.Technology()
tech.load(os.environ["KLAYOUT_TECH"])
options = tech.load_layout_options
lefdef = options.lefdef_config

# the technology's own LEF paths count from the DEF's folder, so every LEF is
# given here in full
lefdef.lef_files = [os.environ["TECH_LEF"]] + env_list("SC_LEF") + [os.environ["MACRO_LEF"]]
lefdef.read_lef_with_def = False
lefdef.paths_relative_to_cwd = True

# cells come from the kit's GDS; a LEF macro without a drawn view stays an
# empty cell and is accepted only where GDS_ALLOW_EMPTY names it
cell_layouts = []
for path in env_list("GDS_FILES"):
    cell_layout = db.Layout()
    cell_layout.read(path)
    cell_layouts.append(cell_layout)
lefdef.macro_layouts = cell_layouts
lefdef.macro_resolution_mode = 2

layout = db.Layout()
layout.read(os.environ["GDS_DEF"], options)
top = layout.top_cell()
if top is None or top.name != os.environ["DESIGN_NAME"]:
    sys.exit("gds: the DEF gave no single top cell named %s" % os.environ["DESIGN_NAME"])

allowed_empty = env_list("GDS_ALLOW_EMPTY")
empty = []
for cell in layout.each_cell():
    if cell.cell_index() == top.cell_index():
        continue
    if cell.is_empty() and cell.child_cells() == 0:
        if not any(fnmatch.fnmatch(cell.name, pattern) for pattern in allowed_empty):
            empty.append(cell.name)
if empty:
    sys.exit("gds: %d cells have no drawn view: %s" % (len(empty), " ".join(sorted(empty)[:20])))

instances = sum(1 for _ in top.each_inst())
layout.write(os.environ["GDS_OUT"])
print("gds: %s, %d instances, %d cells, empty as allowed: %s" % (
    os.environ["GDS_OUT"], instances, layout.cells(),
    " ".join(sorted(c.name for c in layout.each_cell() if c.is_empty() and c.child_cells() == 0))))
