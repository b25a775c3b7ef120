# Layer-by-layer mask comparison

import argparse
import collections
import csv
import os
import re
import sys
import time
import xml.etree.ElementTree as ElementTree

import klayout.db as db

EXAMPLES = 10


def fail(text):
    print(f"compare_masks: FAIL {text}")
    sys.exit(1)


def layer_text(key):
    return f"{key[0]}/{key[1]}"


class Stack:
    """Layer names and levels from the kit's KLayout layer properties."""

    def __init__(self, path):
        try:
            root = ElementTree.parse(path).getroot()
        except (OSError, ElementTree.ParseError) as error:
            fail(f"cannot read layer properties {path}: {error}")
        self.names = {}
        self.words = {}
        for entry in root.iter():
            if entry.tag not in ("properties", "group-members"):
                continue
            source = (entry.findtext("source") or "").strip()
            if entry.find("group-members") is not None and not re.match(r"\d", source):
                continue
            match = re.fullmatch(r"(\d+)/(\d+)(@\d+)?", source)
            if not match:
                fail(f"unparsed layer source '{source}' in {path}")
            key = (int(match.group(1)), int(match.group(2)))
            name = re.sub(r"^\d+\s*/\s*\d+\s*", "", (entry.findtext("name") or "").strip())
            self.names[key] = name
            if name:
                self.words.setdefault(key[0], name.split()[0])
        if "M1" not in self.words.values() or "V0" not in self.words.values():
            fail(f"no M1 or V0 in layer properties {path}")

    def name(self, key):
        if key in self.names and self.names[key]:
            return self.names[key]
        if key[0] in self.words:
            return f"{self.words[key[0]]} datatype {key[1]}"
        return "-"

    # Place a layer in the stack by its number, so that the pin, label, net
    # and blockage datatypes of a metal count with that metal. Every named
    # layer outside M1 to V9 is a base layer, markers such as BOUNDARY and
    # the die area included, because a metal-only change moves neither the
    # cells nor the outline.
    def level(self, key):
        word = self.words.get(key[0])
        if word is None:
            return "unnamed"
        match = re.fullmatch(r"[MV](\d+)", word)
        if match and int(match.group(1)) >= 1:
            return "metal"
        return "base"


class Side:
    """One GDS file, read whole, with per-cell summaries made on demand."""

    def __init__(self, label, path, top):
        self.label = label
        self.path = path
        self.layout = db.Layout()
        try:
            self.layout.read(path)
        except RuntimeError as error:
            fail(f"cannot read {path}: {str(error).splitlines()[0]}")
        self.top = self.layout.cell(top)
        if self.top is None:
            fail(f"no cell {top} in {path} (top cells: {', '.join(c.name for c in self.layout.top_cells()) or 'none'})")
        self.names = {cell.cell_index(): cell.name for cell in self.layout.each_cell()}
        self.layers = {index: (self.layout.get_info(index).layer, self.layout.get_info(index).datatype)
                       for index in self.layout.layer_indexes()}
        self.index = {key: index for index, key in self.layers.items()}
        self._placements = {}
        self._children = {}
        self._drawn = {}
        self._shapes = {}

    def cell(self, name):
        return self.layout.cell(name)

    def placements(self, cell):
        """Count the placements of a cell by child name and transformation."""
        index = cell.cell_index()
        if index not in self._placements:
            placements = collections.Counter()
            children = collections.Counter()
            for instance in cell.each_inst():
                array = str(instance.cell_inst)
                child = self.names[instance.cell_index]
                placements[(child, array[array.index(" ") + 1:])] += 1
                children[child] += instance.size()
            self._placements[index] = placements
            self._children[index] = children
        return self._placements[index]

    def children(self, cell):
        self.placements(cell)
        return self._children[cell.cell_index()]

    def drawn(self, name):
        """Layers a cell draws on, its sub-cells included."""
        if name not in self._drawn:
            cell = self.cell(name)
            layers = self.own_layers(cell)
            for child in self.children(cell):
                layers |= self.drawn(child)
            self._drawn[name] = layers
        return self._drawn[name]

    def own_layers(self, cell):
        return {key for index, key in self.layers.items() if not cell.shapes(index).is_empty()}

    def shapes(self, cell, key):
        """Count a cell's own shapes on one layer, each as normalized geometry."""
        if key not in self.index:
            return collections.Counter()
        memo = (cell.cell_index(), key)
        if memo not in self._shapes:
            counts = collections.Counter()
            for shape in cell.shapes(self.index[key]).each():
                if shape.is_text():
                    text = shape.text
                    counts[f"text {text} {text.size}"] += 1
                elif shape.is_box() or shape.is_polygon() or shape.is_simple_polygon() or shape.is_path():
                    counts[str(shape.polygon)] += 1
                else:
                    counts[f"{shape.type()} {shape}"] += 1
            self._shapes[memo] = counts
        return self._shapes[memo]

    def flat_counts(self):
        """Shapes per layer as drawn in the flat top cell."""
        multiplicity = collections.Counter({self.top.cell_index(): 1})
        for index in self.layout.each_cell_top_down():
            if multiplicity[index] == 0:
                continue
            for child, count in self.children(self.layout.cell(index)).items():
                multiplicity[self.layout.cell(child).cell_index()] += multiplicity[index] * count
        counts = collections.Counter()
        for index, times in multiplicity.items():
            cell = self.layout.cell(index)
            for layer, key in self.layers.items():
                counts[key] += times * cell.shapes(layer).size()
        return counts


class Change:
    def __init__(self):
        self.shapes_removed = 0
        self.shapes_added = 0
        self.placements_removed = 0
        self.placements_added = 0
        self.redrawn = set()


def compare_cell(base, new, name, memo):
    """Layers on which a cell of both files draws differently, with counts,
    and the placements of blank cells that changed beneath it."""
    if name in memo:
        return memo[name]
    cell_base, cell_new = base.cell(name), new.cell(name)
    changes = collections.defaultdict(Change)
    blank = collections.Counter()

    # Compare the cell's own shapes
    for key in base.own_layers(cell_base) | new.own_layers(cell_new):
        shapes_base, shapes_new = base.shapes(cell_base, key), new.shapes(cell_new, key)
        if shapes_base != shapes_new:
            changes[key].shapes_removed += sum((shapes_base - shapes_new).values())
            changes[key].shapes_added += sum((shapes_new - shapes_base).values())

    # Charge placements added, removed or moved to the layers of their cell
    # The SRAM macros are blank cells, because the kit has no layout for
    # them. A change to their placements shows on no layer, so it is kept
    # apart and fails the comparison.
    placements_base, placements_new = base.placements(cell_base), new.placements(cell_new)
    for (child, _), count in (placements_base - placements_new).items():
        for key in base.drawn(child):
            changes[key].placements_removed += count
        if not base.drawn(child):
            blank[(child, "removed")] += count
    for (child, _), count in (placements_new - placements_base).items():
        for key in new.drawn(child):
            changes[key].placements_added += count
        if not new.drawn(child):
            blank[(child, "added")] += count

    # Compare the sub-cells placed in both
    for child in set(base.children(cell_base)) & set(new.children(cell_new)):
        child_changes, child_blank = compare_cell(base, new, child, memo)
        for key in child_changes:
            changes[key].redrawn.add(child)
        blank.update(child_blank)

    memo[name] = dict(changes), blank
    return memo[name]


def placement_examples(side, keys):
    """Name a few of the top cell's placements that the other file lacks,
    logic cells first, then fill, decap and tap cells, then vias."""
    remaining = collections.Counter(keys)
    found = {"logic": [], "physical": [], "unnamed": []}
    for instance in side.top.each_inst():
        array = str(instance.cell_inst)
        key = (side.names[instance.cell_index], array[array.index(" ") + 1:])
        if remaining[key] == 0:
            continue
        remaining[key] -= 1
        name = instance.property(1) if instance.has_prop_id() else None
        kind = "unnamed" if not name else "physical" if re.match(r"(FILLER|DECAP|TAPCELL)", key[0]) else "logic"
        found[kind].append(f"{name or '(unnamed)'} {key[0]} at {instance.dcplx_trans}")
    lines = (found["logic"] + found["physical"] + found["unnamed"])[:EXAMPLES]
    return len(found["logic"]), len(found["physical"]), lines


def main():
    parser = argparse.ArgumentParser(description="Compare the masks of two GDS files of one block, layer by layer.")
    parser.add_argument("base", help="GDS of the released layout")
    parser.add_argument("new", help="GDS of the changed layout")
    parser.add_argument("top", help="top cell name")
    parser.add_argument("--table", help="write the per-layer table to this CSV file")
    parser.add_argument("--layers", help="KLayout layer properties (default: the ASAP7 kit's in $FLOW_HOME)")
    arguments = parser.parse_args()

    # Read the kit's layer stack
    lyp = arguments.layers
    if lyp is None:
        if "FLOW_HOME" not in os.environ:
            fail("FLOW_HOME is not set and no --layers was given")
        lyp = os.path.join(os.environ["FLOW_HOME"], "platforms/asap7/KLayout/asap7.lyp")
    stack = Stack(lyp)
    metal = sorted({word for number, word in stack.words.items() if stack.level((number, 0)) == "metal"})
    print(f"compare_masks: {len(stack.names)} layers named in {lyp}, counted as metal: {' '.join(metal)}")

    # Read both files
    for path in (arguments.base, arguments.new):
        if not os.path.isfile(path):
            fail(f"missing file {path}")
    start = time.time()
    base = Side("base", arguments.base, arguments.top)
    new = Side("new", arguments.new, arguments.top)
    if abs(base.layout.dbu - new.layout.dbu) > 1e-12:
        fail(f"database units differ: {base.layout.dbu} um in {base.path}, {new.layout.dbu} um in {new.path}")
    read_seconds = time.time() - start
    for side in (base, new):
        others = [cell.name for cell in side.layout.top_cells() if cell.name != arguments.top]
        note = f", other top cells {', '.join(others)} not compared" if others else ""
        print(f"compare_masks: {side.label} {side.path}: {side.layout.cells()} cells, "
              f"{side.top.child_instances()} placements in {arguments.top}{note}")

    # Compare the hierarchy
    start = time.time()
    print("compare_masks: method hierarchical: the top cell's own shapes, its placements "
          "(cell and transformation) and each cell's definition, per layer")
    print("compare_masks: a changed placement counts on every layer of its cell, even where the merged mask is the same")
    changes, blank = compare_cell(base, new, arguments.top, {})
    flat_base, flat_new = base.flat_counts(), new.flat_counts()
    compare_seconds = time.time() - start

    # Tabulate every layer of either file
    keys = sorted(set(base.layers.values()) | set(new.layers.values()))
    rows = []
    for key in keys:
        change = changes.get(key)
        rows.append({
            "layer": layer_text(key),
            "name": stack.name(key),
            "level": stack.level(key),
            "shapes_base": flat_base[key],
            "shapes_new": flat_new[key],
            "top_removed": change.shapes_removed if change else 0,
            "top_added": change.shapes_added if change else 0,
            "placements_removed": change.placements_removed if change else 0,
            "placements_added": change.placements_added if change else 0,
            "cells_redrawn": len(change.redrawn) if change else 0,
            "result": "differs" if change else "same",
        })
    header = f"{'layer':8} {'name':18} {'level':8} {'shapes base':>12} {'shapes new':>12} " \
             f"{'top -/+':>15} {'placements -/+':>15} {'cells':>6}  result"
    print(f"compare_masks: {header}")
    for row in rows:
        top = f"{row['top_removed']}/{row['top_added']}"
        placed = f"{row['placements_removed']}/{row['placements_added']}"
        print(f"compare_masks: {row['layer']:8} {row['name'][:18]:18} {row['level']:8} {row['shapes_base']:>12} "
              f"{row['shapes_new']:>12} {top:>15} {placed:>15} {row['cells_redrawn']:>6}  {row['result']}")
    if arguments.table:
        with open(arguments.table, "w", newline="") as handle:
            writer = csv.DictWriter(handle, fieldnames=list(rows[0]) if rows else ["layer"])
            writer.writeheader()
            writer.writerows(rows)
        print(f"compare_masks: table written to {arguments.table}")

    # Name the placements and cells behind the differences
    placements_base, placements_new = base.placements(base.top), new.placements(new.top)
    removed, added = placements_base - placements_new, placements_new - placements_base
    if removed or added:
        for side, only in ((base, removed), (new, added)):
            logic, physical, lines = placement_examples(side, only)
            print(f"compare_masks: placements only in {side.label}: {sum(only.values())}, "
                  f"{logic} of them logic cells, {physical} fill, decap or tap cells")
            for line in lines:
                print(f"compare_masks:   {line}")
    redrawn = sorted({cell for change in changes.values() for cell in change.redrawn})
    if redrawn:
        print(f"compare_masks: cells drawn differently: {', '.join(redrawn)}")
    print(f"compare_masks: read in {read_seconds:.1f} s, compared in {compare_seconds:.1f} s")

    # Judge
    differing = [row for row in rows if row["result"] == "differs"]
    listed = ", ".join(f"{row['name'].split()[0] if row['name'] != '-' else 'unnamed'} {row['layer']}"
                       for row in differing) or "none"
    print(f"compare_masks: layers that differ: {listed}")
    base_layers = [f"{row['name']} {row['layer']}" for row in differing if row["level"] == "base"]
    unnamed = [row["layer"] for row in differing if row["level"] == "unnamed"]
    failures = []
    if base_layers:
        failures.append(f"layers below M1 differ: {', '.join(base_layers)}")
    # A layer that the kit does not name cannot be placed in the stack, so a
    # difference on it fails.
    if unnamed:
        failures.append(f"layers outside the kit's layer properties differ: {', '.join(unnamed)}")
    if blank:
        failures.append("placements of blank cells changed: "
                        + ", ".join(f"{cell} {count} {how}" for (cell, how), count in sorted(blank.items())))
    if failures:
        print(f"compare_masks: FAIL {'; '.join(failures)}")
        sys.exit(1)
    count = f"{len(differing)} metal or via layer{'s' if len(differing) != 1 else ''}"
    print(f"compare_masks: pass, no layer below M1 differs, {count} differ{'s' if len(differing) == 1 else ''}")


if __name__ == "__main__":
    main()
