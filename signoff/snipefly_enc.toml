include = ["signoff/snipefly_enc.limits.toml", "signoff/snipefly_enc.block.toml"]
design = "design.json"

# 150,000 placed cells, flat
patience = 3

[vars]
stage = "final"

[files]
synth = "build/flow/synth.v"
odb = "build/flow/$stage.odb"
gds = "build/flow/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

