# Timing model area

import re
import sys

if len(sys.argv) < 3:
    sys.exit("usage: model_area.py ABSTRACT.lef MODEL.lib ...")
lef, libraries = sys.argv[1], sys.argv[2:]

# Read the block's footprint from its abstract
with open(lef) as handle:
    text = handle.read()
macro = re.search(r"^MACRO (\S+)\s*$(.*?)^END \1\s*$", text, re.M | re.S)
if not macro:
    sys.exit(f"model_area: no MACRO in {lef}")
name = macro.group(1)
size = re.search(r"^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)\s*;", macro.group(2), re.M)
if not size:
    sys.exit(f"model_area: no SIZE for {name} in {lef}")
width, height = float(size.group(1)), float(size.group(2))
footprint = width * height

# Set the cell's area in each model
# write_timing_model gives the sum of the cell areas, and the block takes its
# whole outline at the chip level. The attribute is written back with its
# semicolon, which the writer leaves out.
cell_pattern = re.compile(r'\bcell\s*\(\s*"?%s"?\s*\)\s*\{' % re.escape(name))
area_pattern = re.compile(r"^(\s*)area\s*:\s*([0-9.eE+-]+)\s*;?[ \t]*$", re.M)
for path in libraries:
    with open(path) as handle:
        text = handle.read()
    cell = cell_pattern.search(text)
    if not cell:
        sys.exit(f"model_area: no cell {name} in {path}")
    area = area_pattern.search(text, cell.end())
    first_group = re.compile(r"^\s*(pin|bus|bundle|timing)\s*\(", re.M).search(text, cell.end())
    if not area or (first_group and first_group.start() < area.start()):
        sys.exit(f"model_area: no area attribute for cell {name} in {path}")
    text = text[: area.start()] + f"{area.group(1)}area : {footprint:.3f};" + text[area.end():]
    with open(path, "w") as handle:
        handle.write(text)
    print(f"model_area: {path} cell {name} area {float(area.group(2)):.3f} -> {footprint:.3f} um2, "
          f"the outline of {lef} ({width:.3f} x {height:.3f} um)")
