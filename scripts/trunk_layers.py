# wire length per layer on the clk_pix trunk and branch nets of a routed
# database (flow/cts_trunk.tcl names their buffers). The specification's
# clock plan puts the trunk on M6; runs below M6 longer than LOW_LIMIT um
# (pin stacks and short jogs) fail the check.
#   DATABASE=build/flow/final.odb [LOW_LIMIT=2.0] \
#     openroad -python -no_init -exit scripts/trunk_layers.py
import os
import re
import sys

import odb

database = os.environ.get("DATABASE")
low_limit = float(os.environ.get("LOW_LIMIT", "2.0"))
if not database or not os.path.isfile(database):
    print(f"trunk_layers: FAIL: database {database!r} is missing")
    sys.exit(1)

db = odb.dbDatabase.create()
odb.read_db(db, database)
block = db.getChip().getBlock()
dbu = block.getDbUnitsPerMicron()

pattern = re.compile(r"^clk_pix_(trunk_[0-3]|branch_1_[01]|branch_2_[0-3])_[0-9]+$")
nets = []
for inst in block.getInsts():
    if pattern.match(inst.getName()):
        nets.append(inst.findITerm("Y").getNet())
if len(nets) != 10:
    print(f"trunk_layers: FAIL: {len(nets)} trunk and branch buffers found, 10 expected")
    sys.exit(1)
nets.append(block.findBTerm("clk_pix").getNet())

failed = False
total = {}
for net in nets:
    wire = net.getWire()
    if wire is None:
        print(f"trunk_layers: FAIL: {net.getName()} has no routed wire")
        failed = True
        continue
    per_layer = {}
    longest_low = 0.0
    itr = odb.dbWirePathItr()
    itr.begin(wire)
    path = odb.dbWirePath()
    while itr.getNextPath(path):
        item = odb.dbWirePathShape()
        while itr.getNextShape(item):
            shape = item.shape
            if shape.isVia():
                continue
            layer = shape.getTechLayer().getName()
            width = min(shape.getDX(), shape.getDY())
            length = (max(shape.getDX(), shape.getDY()) - width) / dbu
            per_layer[layer] = per_layer.get(layer, 0.0) + length
            total[layer] = total.get(layer, 0.0) + length
            if layer not in ("M6", "M7", "M8", "M9"):
                longest_low = max(longest_low, length)
    text = " ".join(f"{layer} {per_layer[layer]:.1f}" for layer in sorted(per_layer))
    status = "ok"
    if longest_low > low_limit:
        status = f"FAIL (a run of {longest_low:.1f} um below M6)"
        failed = True
    print(f"trunk_layers: {net.getName():28s} {text}  {status}")

print("trunk_layers: total " + " ".join(f"{layer} {total[layer]:.1f}" for layer in sorted(total)) + " um")
if failed:
    print(f"trunk_layers: FAIL: trunk runs below M6 longer than {low_limit} um or unrouted")
    sys.exit(1)
print(f"trunk_layers: PASS: no run below M6 longer than {low_limit} um")
