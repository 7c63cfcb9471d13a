import re

import pya

technology = pya.Technology()
technology.load(tech_file)
options = technology.load_layout_options
lefdef = options.lefdef_config
# Absolute LEF paths, since the technology's own count from the DEF's folder and a miss only warns
lefdef.lef_files = lef_files.split()
options.lefdef_config = lefdef

layout = pya.Layout()
layout.read(def_file, options)
top = layout.top_cell()

# CELL LAYOUTS
# Each cell that the DEF places takes its drawn layout from the libraries and stays an instance. Macros without a
# drawn layout keep the pins of their abstract.
library = pya.Layout()
for path in gds_files.split():
    library.read(path)
drawn = {cell.name: cell for cell in library.each_cell()}

# The DEF reader also makes a cell of each via, which keeps its shapes
masters = set()
for path in lef_files.split():
    with open(path) as lef:
        masters.update(re.findall(r"^MACRO\s+(\S+)", lef.read(), re.M))

empty = re.compile(allow_empty)
missing = []
for cell in list(layout.each_cell()):
    if cell.name not in masters:
        continue
    source = drawn.get(cell.name)
    if source is None:
        if not empty.fullmatch(cell.name):
            missing.append(cell.name)
        continue
    cell.clear()
    cell.copy_tree(source)

# KLayout ends a script's sys.exit with status 0, so a fault is raised instead
if missing:
    raise RuntimeError("no layout for the cells " + ", ".join(sorted(missing)))

# Without the time of writing in the headers, a rebuild of the same DEF gives the same file
save = pya.SaveLayoutOptions()
save.gds2_write_timestamps = False
layout.write(gds_out, save)
print(f"merge: {gds_out} from {def_file}, top cell {top.name}, {len(drawn)} library cells")
