# Faulted timing model

import os
import re
import shutil
import sys

source, target = sys.argv[1], sys.argv[2]
setup_port = "request_valid"
setup_shift_ps = 40.0
edge_port = "response_valid"

# Link the views and copy the slow model
shutil.rmtree(target, ignore_errors=True)
os.makedirs(target)
slow = None
for name in sorted(os.listdir(source)):
    if name.endswith("_slow.lib"):
        slow = name
        continue
    os.symlink(os.path.abspath(os.path.join(source, name)), os.path.join(target, name))
if slow is None:
    sys.exit(f"model_fault: no slow model in {source}")
with open(os.path.join(source, slow)) as handle:
    text = handle.read()


def group(text, head, start=0):
    """Return the span of the group that opens with head, braces included."""
    match = re.compile(head).search(text, start)
    if not match:
        sys.exit(f"model_fault: no {head} in {slow}")
    depth = 0
    for index in range(text.index("{", match.start()), len(text)):
        depth += {"{": 1, "}": -1}.get(text[index], 0)
        if depth == 0:
            return match.start(), index + 1
    sys.exit(f"model_fault: {head} is not closed in {slow}")


def shift(match):
    return f'values("{float(match.group(1)) - setup_shift_ps:.5f}")'


# Take 40 ps off the setup arc of one input
# A smaller setup margin makes the model optimistic at the chip level.
pin_start, pin_end = group(text, r'pin\("%s"\)\s*\{' % re.escape(setup_port))
position = pin_start
while True:
    timing_start, timing_end = group(text, r"timing\(\)\s*\{", position)
    if timing_start >= pin_end:
        sys.exit(f"model_fault: no setup arc on {setup_port} in {slow}")
    arc = text[timing_start:timing_end]
    if "timing_type : setup_rising;" in arc:
        break
    position = timing_end
arc, count = re.subn(r'values\("\s*([0-9.eE+-]+)\s*"\)', shift, arc)
if not count:
    sys.exit(f"model_fault: no setup values on {setup_port} in {slow}")
text = text[:timing_start] + arc + text[timing_end:]

# Launch one output from the falling clock edge
pin_start, pin_end = group(text, r'pin\("%s"\)\s*\{' % re.escape(edge_port))
pin = text[pin_start:pin_end]
if pin.count("timing_type : rising_edge;") != 1:
    sys.exit(f"model_fault: {edge_port} has no single rising_edge arc in {slow}")
text = text[:pin_start] + pin.replace("timing_type : rising_edge;", "timing_type : falling_edge;") + text[pin_end:]

# Write the faulted copy
with open(os.path.join(target, slow), "w") as handle:
    handle.write(text)
print(f"model_fault: {target}/{slow} has {count} setup values of {setup_port} {setup_shift_ps:.0f} ps smaller "
      f"and {edge_port} launched from the falling edge of its clock")
