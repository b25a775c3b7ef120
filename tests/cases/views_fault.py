"""Faulted copy of the hand-off views: one pin gone from the abstract, a
constraint on a port that does not exist, and a fast timing model with the
slow corner's delays."""

import os
import re
import shutil
import sys

source, target = sys.argv[1], sys.argv[2]

# Link the large views and copy the small ones
shutil.rmtree(target, ignore_errors=True)
os.makedirs(target)
for name in os.listdir(source):
    path = os.path.join(source, name)
    if name.endswith((".gds", ".spef", ".v", ".lib")) and not name.endswith("_fast.lib"):
        os.symlink(os.path.abspath(path), os.path.join(target, name))
    else:
        shutil.copy(path, target)

# Remove the first signal pin from the abstract
lef = [name for name in os.listdir(target) if name.endswith(".lef")][0]
with open(os.path.join(target, lef)) as handle:
    text = handle.read()
match = re.search(r"\n  PIN (\S+)\n.*?\n  END \1\n", text, re.S)
with open(os.path.join(target, lef), "w") as handle:
    handle.write(text[: match.start()] + "\n" + text[match.end():])

# Constrain a port that the block does not have
with open(os.path.join(target, "func.sdc"), "a") as handle:
    handle.write("set_input_delay 0 -clock core_clk [get_ports no_such_port]\n")

# Give the fast model the slow corner's delays, as a session with both
# corners loaded does
slow = [name for name in os.listdir(source) if name.endswith("_slow.lib")][0]
fast = slow.replace("_slow.lib", "_fast.lib")
with open(os.path.join(source, slow)) as handle:
    text = handle.read()
with open(os.path.join(target, fast), "w") as handle:
    handle.write(text.replace(slow[: -len(".lib")], fast[: -len(".lib")]))
print(f"views_fault: {target} lacks pin {match.group(1)} in {lef}, constrains no_such_port, and {fast} holds the slow delays")
