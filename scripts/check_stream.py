import argparse
import collections
import re
import sys

import klayout.db as db

parser = argparse.ArgumentParser()
parser.add_argument("gds")
parser.add_argument("def_file")
parser.add_argument("--top", required=True)
parser.add_argument("--allow-empty", required=True)
arguments = parser.parse_args()

# placed masters and signal vias of the database
def_masters = collections.Counter()
def_vias = collections.Counter()
declared = None
section = None
not_vias = {"MASK", "RECT", "VIRTUAL", "NEW"}
with open(arguments.def_file) as source:
    for line in source:
        found = re.match(r"(COMPONENTS|NETS)\s+(\d+)\s*;", line)
        if found:
            section = found.group(1)
            if section == "COMPONENTS":
                declared = int(found.group(2))
            continue
        if line.startswith("END "):
            section = None
        elif section == "COMPONENTS" and line.lstrip().startswith("- "):
            def_masters[line.split()[2]] += 1
        elif section == "NETS":
            for name in re.findall(r"\)\s+([A-Za-z_][^\s;()]*)", line):
                if name not in not_vias:
                    def_vias[name] += 1

faults = []
if declared is None:
    sys.exit(f"check: no COMPONENTS section in {arguments.def_file}")
if sum(def_masters.values()) != declared:
    faults.append(f"{arguments.def_file} declares {declared} components and lists {sum(def_masters.values())}")

layout = db.Layout()
layout.read(arguments.gds)

# one top cell of the design's name
tops = [cell.name for cell in layout.top_cells()]
if tops != [arguments.top]:
    sys.exit(f"check: top cells {tops}, expected [{arguments.top}]")
top = layout.top_cell()

# placed cells against the database
placed = collections.Counter()
for instance in top.each_inst():
    placed[layout.cell(instance.cell_index).name] += instance.size()
for master in sorted(set(def_masters) | {name for name in placed if not name.startswith("VIA_")}):
    if placed[master] != def_masters[master]:
        faults.append(f"{master}: {placed[master]} placed in the GDS, {def_masters[master]} in the DEF")

# no empty cell but the macros that ship without layout
allowed = re.compile(arguments.allow_empty)
empty = [cell.name for cell in layout.each_cell() if cell.cell_index() != top.cell_index() and cell.is_empty()]
for name in empty:
    if not allowed.fullmatch(name):
        faults.append(f"{name} is empty")
print(f"stream: {len(tops)} top cell {arguments.top}, {sum(placed[name] for name in def_masters)} placed cells "
      f"of {len(def_masters)} masters, {layout.cells()} cells in all, empty: {' '.join(empty) or 'none'}")

# cuts of the routing vias, flat, on V1 to V7
cut_layers = {f"V{level}": layout.find_layer(number, 0)
              for level, number in zip(range(1, 8), (21, 25, 35, 45, 55, 65, 75))}
cuts = collections.Counter()
for name, count in placed.items():
    if name.startswith("VIA_"):
        cell = layout.cell(name)
        for label, index in cut_layers.items():
            if index is not None:
                cuts[label] += count * cell.shapes(index).size()
for label, index in cut_layers.items():
    if index is not None:
        cuts[label] += top.shapes(index).size()
print("stream: cuts " + " ".join(f"{label} {cuts[label]}" for label in cut_layers))
if sum(cuts.values()) == 0:
    faults.append("no cuts on V1 to V7")

# every via of the signal nets in the stream
print(f"stream: {sum(def_vias.values())} signal vias of {len(def_vias)} kinds in the DEF")
if not def_vias:
    faults.append("the DEF has no signal vias")
for name, count in sorted(def_vias.items()):
    if placed["VIA_" + name] < count:
        faults.append(f"via {name}: {placed['VIA_' + name]} in the GDS, {count} on signal nets in the DEF")

for fault in faults:
    print(f"check: {fault}")
if faults:
    sys.exit(f"check: {len(faults)} faults in {arguments.gds}")
print(f"stream: {arguments.gds} passes")
