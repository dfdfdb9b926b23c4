# GDS of the final layout: klayout -zz -r flow/stream_gds.py -rd files=FINAL/layout_files.txt
import re
import shlex
import sys

import klayout.db as db

settings = {}
with open(files) as listing:  # noqa: F821, set by klayout -rd
    for line in listing:
        if line.startswith("#") or not line.strip():
            continue
        key, value = shlex.split(line)
        settings.setdefault(key, []).append(value)


def setting(key):
    return settings[key][0]


# The technology gives the layer map. Its LEF paths would count from the DEF's folder, so the
# LEF files are named here in full.
technology = db.Technology()
technology.load(setting("technology"))
options = technology.load_layout_options
lefdef = options.lefdef_config
lefdef.lef_files = settings["lef"]
lefdef.paths_relative_to_cwd = True

# Cells are left as placeholders to be filled from their own layouts, never drawn from LEF.
lefdef.macro_resolution_mode = 2

layout = db.Layout()
layout.read(setting("def"), options)
top = layout.cell(setting("top"))
if top is None:
    sys.exit(f"the DEF holds no cell {setting('top')}")

for path in settings["cells"]:
    layout.read(path)

# Every cell under the top must now hold a layout, except the macros that have none.
allowed = re.compile(setting("allow_empty"))
empty = []
for index in top.called_cells():
    cell = layout.cell(index)
    if cell.is_ghost_cell() or (cell.is_empty() and cell.child_cells() == 0):
        if allowed.fullmatch(cell.name):
            cell.ghost_cell = False
        else:
            empty.append(cell.name)
if empty:
    sys.exit(f"no layout for {len(empty)} cells: {' '.join(sorted(empty)[:20])}")

save = db.SaveLayoutOptions()
save.format = "GDS2"
save.select_cell(top.cell_index())
layout.write(setting("gds"), save)
print(f"wrote {setting('gds')}: {len(top.called_cells())} cells under {top.name}")
