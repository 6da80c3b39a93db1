include = ["signoff/snipefly_enc.limits.toml", "signoff/snipefly_enc.block.toml"]
name = "snipefly_enc_eco"
design = "design.json"

# 150,000 placed cells, flat
patience = 3

[files]
synth = "build/flow/synth.v"
odb = "build/eco/final.odb"
gds = "build/eco/final.gds"

# the I/O ECO on the signed-off base database: the stream pins move, the
# cells on the port nets follow them, and the port paths are repaired, so
# cells move and the placement is not kept
[frozen]
start = "build/flow/final.odb"
keep = ["ports", "clock_tree", "logic", "outline"]
reason = "the specification's I/O ECO moves the axis_* pins and keeps the clock tree, the ports, the outline and the logic"

# the specification's bound on the cells that the ECO adds or moves
[[goal]]
figure = "cells_disturbed"
value = "cells_added + cells_moved"
max = 1500

[[mode]]
name = "func"
sdc = ["constraints/func.sdc", "eco/budgets.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# The after-ECO budgets (535 and 580 ps) come from eco/budgets.sdc in the
# func mode. A [[timing.port]] entry here cannot set them: the first matching
# entry binds and the locked pix_* and axis_* entries (0.445 ns) come first,
# so the sdc check holds the ECO's constraints to those.
