"""Faulted copy of the hand-off constraints: a budget moved by 20 ps, an SRAM
derate left out, a line that sources the sign-off's helper, and, when a
sign-off report is given, a copy of it with one worst slack moved by 2 ps."""

import json
import os
import re
import shutil
import sys

source, target = sys.argv[1], sys.argv[2]
report = sys.argv[3] if len(sys.argv) > 3 else None

# Link the netlist and the extraction
shutil.rmtree(target, ignore_errors=True)
os.makedirs(target)
for name in ("final.v", "final.spef"):
    os.symlink(os.path.abspath(os.path.join(source, name)), os.path.join(target, name))
with open(os.path.join(source, "func.sdc")) as handle:
    func = handle.read()
with open(os.path.join(source, "shift.sdc")) as handle:
    shift = handle.read()

# Tighten the resolve_ready output budget by 20 ps
pattern = r"^(set_output_delay )([\d.]+)( .*-max .*\[get_ports \{resolve_ready\}\])$"
match = re.search(pattern, func, re.M)
if not match:
    sys.exit("sdc_fault: no -max output delay on resolve_ready in func.sdc")
budget = float(match.group(2))
func = func[: match.start()] + f"{match.group(1)}{budget + 20:.4f}{match.group(3)}" + func[match.end():]

# Leave out the late derate of the larger SRAM
derate = re.search(r"^set_timing_derate -cell_delay -late \S+ \[get_lib_cells \{fakeregfile_128x64/\S+\}\]\n", func, re.M)
if not derate:
    sys.exit("sdc_fault: no late derate on fakeregfile_128x64 in func.sdc")
func = func[: derate.start()] + func[derate.end():]

# Source the helper in the shift file, as the project constraints do
units = re.search(r"^set_units .*\n", shift, re.M)
if not units:
    sys.exit("sdc_fault: no set_units line in shift.sdc")
shift = shift[: units.end()] + "source /opt/signoff/sdc.tcl\n" + shift[units.end():]

with open(os.path.join(target, "func.sdc"), "w") as handle:
    handle.write(func)
with open(os.path.join(target, "shift.sdc"), "w") as handle:
    handle.write(shift)
print(f"sdc_fault: {target}/func.sdc has resolve_ready at {budget + 20:.1f} ps against {budget:.1f} ps"
      " and no late derate on fakeregfile_128x64, and shift.sdc sources the sign-off's helper")

# Move the sign-off's functional setup slack at SS by 2 ps
if report:
    with open(report) as handle:
        data = json.load(handle)
    figure = "setup_slack_func_SS_ns"
    if figure not in data.get("figures", {}):
        sys.exit(f"sdc_fault: {report} has no figure {figure}")
    data["figures"][figure] += 0.002
    with open(os.path.join(target, "report.json"), "w") as handle:
        json.dump(data, handle, indent=1)
    print(f"sdc_fault: {target}/report.json has {figure} 2 ps above the sign-off's")
