# Faulted GDS copies for the mask comparison

import os
import re
import shutil
import sys

import klayout.db as db

source, top_name, target = sys.argv[1], sys.argv[2], sys.argv[3]
site_um = 0.054
m3_track_um = 0.036
gate_shift_um = 0.004

shutil.rmtree(target, ignore_errors=True)
os.makedirs(target)
layout = db.Layout()
layout.read(source)
top = layout.cell(top_name)
if top is None:
    sys.exit(f"masks_fault: no cell {top_name} in {source}")


def units(microns):
    return round(microns / layout.dbu)


def write(name, text):
    path = os.path.join(target, name)
    layout.write(path)
    print(f"masks_fault: {path}: {text}")


# Find the spare cell with the lowest name
spares = sorted((instance.property(1), instance) for instance in top.each_inst()
                if instance.has_prop_id() and str(instance.property(1)).startswith("spare_"))
if not spares:
    sys.exit(f"masks_fault: no spare cell in {source}")
spare_name, spare = spares[0]
spare_cell = spare.cell

# Move the spare by one placement site
shift = db.Trans(db.Vector(units(site_um), 0))
spare.transform(shift)
write("cell_moved.gds", f"{spare_name} ({spare_cell.name}) moved east by {site_um} um")
spare.transform(shift.inverted())

# Move the SRAM macro with the lowest name, whose cell is blank in the stream
macros = sorted((instance.property(1), instance) for instance in top.each_inst()
                if instance.has_prop_id() and instance.cell.name.startswith("fakeregfile_"))
if not macros:
    sys.exit(f"masks_fault: no SRAM macro in {source}")
macro_name, macro = macros[0]
macro.transform(shift)
write("macro_moved.gds", f"{macro_name} ({macro.cell.name}) moved east by {site_um} um")
macro.transform(shift.inverted())

# Move the longest M3 wire of the top cell by one track
m3 = layout.find_layer(30, 0)
if m3 is None:
    sys.exit(f"masks_fault: no M3 (30/0) in {source}")
wires = [shape for shape in top.shapes(m3).each() if shape.is_path()]
if not wires:
    sys.exit(f"masks_fault: no M3 wire in {top_name}")
wire = max(wires, key=lambda shape: shape.path.length())
text = f"M3 wire at {wire.dbbox()} moved east by {m3_track_um} um"
shift = db.Trans(db.Vector(units(m3_track_um), 0))
wire.transform(shift)
write("wire_moved.gds", text)
wire.transform(shift.inverted())

# Move a placement blockage, which def2stream writes on 31/0, a layer that
# the kit's layer properties do not name
blockage_layer = layout.find_layer(31, 0)
blockages = list(top.shapes(blockage_layer).each()) if blockage_layer is not None else []
if not blockages:
    sys.exit(f"masks_fault: no placement blockage (31/0) in {top_name}")
text = f"blockage at {blockages[0].dbbox()} on 31/0 moved east by {site_um} um"
shift = db.Trans(db.Vector(units(site_um), 0))
blockages[0].transform(shift)
write("blockage_moved.gds", text)
blockages[0].transform(shift.inverted())

# Move one gate shape inside the spare's cell definition
gate = layout.find_layer(7, 0)
gates = list(spare_cell.shapes(gate).each()) if gate is not None else []
if not gates:
    sys.exit(f"masks_fault: {spare_cell.name} draws no Gate (7/0)")
shift = db.Trans(db.Vector(units(gate_shift_um), 0))
gates[0].transform(shift)
write("cell_redrawn.gds", f"first Gate shape of {spare_cell.name} moved east by {gate_shift_um} um")
gates[0].transform(shift.inverted())

# Rename the top cell
top.name = f"{top_name}_renamed"
write("no_top.gds", f"top cell renamed {top.name}")
top.name = top_name

# Halve the database unit without scaling the coordinates
dbu = layout.dbu
layout.dbu = dbu / 2
write("dbu.gds", f"database unit {layout.dbu} um instead of {dbu} um")
layout.dbu = dbu

# Cut the stream in half
path = os.path.join(target, "truncated.gds")
with open(source, "rb") as handle:
    data = handle.read()
with open(path, "wb") as handle:
    handle.write(data[: len(data) // 2])
print(f"masks_fault: {path}: first {len(data) // 2} of {len(data)} bytes of {source}")

# Name a file that is not there
print(f"masks_fault: {os.path.join(target, 'missing.gds')}: left absent")

# Spoil copies of the kit's layer properties
if "FLOW_HOME" not in os.environ:
    sys.exit("masks_fault: FLOW_HOME is not set")
lyp = os.path.join(os.environ["FLOW_HOME"], "platforms/asap7/KLayout/asap7.lyp")
with open(lyp) as handle:
    text = handle.read()
spoilt, count = re.subn(r"<source>19/0@1</source>", "<source>M1 drawing</source>", text)
if count != 1:
    sys.exit(f"masks_fault: no single M1 source in {lyp}")
with open(os.path.join(target, "unparsed.lyp"), "w") as handle:
    handle.write(spoilt)
print(f"masks_fault: {os.path.join(target, 'unparsed.lyp')}: M1's source written as a name")
spoilt, count = re.subn(r"(<name>\d+\s*/\s*\d+\s+)M1\b", r"\1Metal1", text)
if not count:
    sys.exit(f"masks_fault: no M1 names in {lyp}")
with open(os.path.join(target, "no_m1.lyp"), "w") as handle:
    handle.write(spoilt)
print(f"masks_fault: {os.path.join(target, 'no_m1.lyp')}: {count} M1 names changed to Metal1")
print(f"masks_fault: {os.path.join(target, 'missing.lyp')}: left absent")
