#!/usr/bin/env python3
"""Copy a final DEF with its first placed standard cell moved by one site."""

import re
import sys

source, target = sys.argv[1], sys.argv[2]
moved = None
in_components = False
with open(source) as infile, open(target, "w") as outfile:
    for line in infile:
        if line.startswith("COMPONENTS "):
            in_components = True
        elif line.startswith("END COMPONENTS"):
            in_components = False
        elif in_components and moved is None:
            match = re.match(r"(\s*- (\S+) \S+ .*\+ (?:PLACED|FIXED) \( )(-?\d+) (-?\d+)( \).*)", line, re.S)
            if match and "TAP" not in line and "fakeregfile" not in line:
                line = f"{match.group(1)}{int(match.group(3)) + 54} {match.group(4)}{match.group(5)}"
                moved = match.group(2)
        outfile.write(line)
if moved is None:
    sys.exit("base_fault: no placed cell found in " + source)
print(f"base_fault: {moved} moved by 54 database units in {target}")
