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
sdc = ["constraints/func.sdc", "eco/budgets.sdc", "eco/reset_release.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# The after-ECO budgets (535 and 580 ps) come from eco/budgets.sdc in the
# func mode. A [[timing.port]] entry here cannot set them: the first matching
# entry binds and the locked pix_* and axis_* entries (0.445 ns) come first,
# so the sdc check holds the ECO's constraints to those.

# The chip meets the grid only at the block's edges (only the pad layer lies
# above M9), so each net is fed at the north and south ends of its M9 straps
# alone, 0.4 um inside the die: VSS at x = 1 + 6 k um, VDD at x = 4 + 6 k um.
[power]
sources.VDD = [
  ["M9", 4, 0.4], ["M9", 4, 114.08],
  ["M9", 10, 0.4], ["M9", 10, 114.08],
  ["M9", 16, 0.4], ["M9", 16, 114.08],
  ["M9", 22, 0.4], ["M9", 22, 114.08],
  ["M9", 28, 0.4], ["M9", 28, 114.08],
  ["M9", 34, 0.4], ["M9", 34, 114.08],
  ["M9", 40, 0.4], ["M9", 40, 114.08],
  ["M9", 46, 0.4], ["M9", 46, 114.08],
  ["M9", 52, 0.4], ["M9", 52, 114.08],
  ["M9", 58, 0.4], ["M9", 58, 114.08],
  ["M9", 64, 0.4], ["M9", 64, 114.08],
  ["M9", 70, 0.4], ["M9", 70, 114.08],
  ["M9", 76, 0.4], ["M9", 76, 114.08],
  ["M9", 82, 0.4], ["M9", 82, 114.08],
  ["M9", 88, 0.4], ["M9", 88, 114.08],
  ["M9", 94, 0.4], ["M9", 94, 114.08],
  ["M9", 100, 0.4], ["M9", 100, 114.08],
  ["M9", 106, 0.4], ["M9", 106, 114.08],
  ["M9", 112, 0.4], ["M9", 112, 114.08],
  ["M9", 118, 0.4], ["M9", 118, 114.08],
  ["M9", 124, 0.4], ["M9", 124, 114.08],
  ["M9", 130, 0.4], ["M9", 130, 114.08],
  ["M9", 136, 0.4], ["M9", 136, 114.08],
  ["M9", 142, 0.4], ["M9", 142, 114.08],
  ["M9", 148, 0.4], ["M9", 148, 114.08],
  ["M9", 154, 0.4], ["M9", 154, 114.08],
  ["M9", 160, 0.4], ["M9", 160, 114.08],
  ["M9", 166, 0.4], ["M9", 166, 114.08],
  ["M9", 172, 0.4], ["M9", 172, 114.08],
  ["M9", 178, 0.4], ["M9", 178, 114.08],
  ["M9", 184, 0.4], ["M9", 184, 114.08],
  ["M9", 190, 0.4], ["M9", 190, 114.08],
  ["M9", 196, 0.4], ["M9", 196, 114.08],
  ["M9", 202, 0.4], ["M9", 202, 114.08],
  ["M9", 208, 0.4], ["M9", 208, 114.08],
  ["M9", 214, 0.4], ["M9", 214, 114.08],
  ["M9", 220, 0.4], ["M9", 220, 114.08],
  ["M9", 226, 0.4], ["M9", 226, 114.08],
  ["M9", 232, 0.4], ["M9", 232, 114.08],
  ["M9", 238, 0.4], ["M9", 238, 114.08],
  ["M9", 244, 0.4], ["M9", 244, 114.08],
  ["M9", 250, 0.4], ["M9", 250, 114.08],
  ["M9", 256, 0.4], ["M9", 256, 114.08],
  ["M9", 262, 0.4], ["M9", 262, 114.08],
  ["M9", 268, 0.4], ["M9", 268, 114.08],
  ["M9", 274, 0.4], ["M9", 274, 114.08],
  ["M9", 280, 0.4], ["M9", 280, 114.08],
  ["M9", 286, 0.4], ["M9", 286, 114.08],
  ["M9", 292, 0.4], ["M9", 292, 114.08],
  ["M9", 298, 0.4], ["M9", 298, 114.08],
  ["M9", 304, 0.4], ["M9", 304, 114.08],
  ["M9", 310, 0.4], ["M9", 310, 114.08],
  ["M9", 316, 0.4], ["M9", 316, 114.08],
  ["M9", 322, 0.4], ["M9", 322, 114.08],
  ["M9", 328, 0.4], ["M9", 328, 114.08],
  ["M9", 334, 0.4], ["M9", 334, 114.08],
  ["M9", 340, 0.4], ["M9", 340, 114.08],
  ["M9", 346, 0.4], ["M9", 346, 114.08],
  ["M9", 352, 0.4], ["M9", 352, 114.08],
  ["M9", 358, 0.4], ["M9", 358, 114.08],
  ["M9", 364, 0.4], ["M9", 364, 114.08],
  ["M9", 370, 0.4], ["M9", 370, 114.08],
  ["M9", 376, 0.4], ["M9", 376, 114.08],
  ["M9", 382, 0.4], ["M9", 382, 114.08],
  ["M9", 388, 0.4], ["M9", 388, 114.08],
  ["M9", 394, 0.4], ["M9", 394, 114.08],
  ["M9", 400, 0.4], ["M9", 400, 114.08],
  ["M9", 406, 0.4], ["M9", 406, 114.08],
  ["M9", 412, 0.4], ["M9", 412, 114.08],
  ["M9", 418, 0.4], ["M9", 418, 114.08],
  ["M9", 424, 0.4], ["M9", 424, 114.08],
  ["M9", 430, 0.4], ["M9", 430, 114.08],
  ["M9", 436, 0.4], ["M9", 436, 114.08],
  ["M9", 442, 0.4], ["M9", 442, 114.08],
  ["M9", 448, 0.4], ["M9", 448, 114.08],
  ["M9", 454, 0.4], ["M9", 454, 114.08],
]
sources.VSS = [
  ["M9", 1, 0.4], ["M9", 1, 114.08],
  ["M9", 7, 0.4], ["M9", 7, 114.08],
  ["M9", 13, 0.4], ["M9", 13, 114.08],
  ["M9", 19, 0.4], ["M9", 19, 114.08],
  ["M9", 25, 0.4], ["M9", 25, 114.08],
  ["M9", 31, 0.4], ["M9", 31, 114.08],
  ["M9", 37, 0.4], ["M9", 37, 114.08],
  ["M9", 43, 0.4], ["M9", 43, 114.08],
  ["M9", 49, 0.4], ["M9", 49, 114.08],
  ["M9", 55, 0.4], ["M9", 55, 114.08],
  ["M9", 61, 0.4], ["M9", 61, 114.08],
  ["M9", 67, 0.4], ["M9", 67, 114.08],
  ["M9", 73, 0.4], ["M9", 73, 114.08],
  ["M9", 79, 0.4], ["M9", 79, 114.08],
  ["M9", 85, 0.4], ["M9", 85, 114.08],
  ["M9", 91, 0.4], ["M9", 91, 114.08],
  ["M9", 97, 0.4], ["M9", 97, 114.08],
  ["M9", 103, 0.4], ["M9", 103, 114.08],
  ["M9", 109, 0.4], ["M9", 109, 114.08],
  ["M9", 115, 0.4], ["M9", 115, 114.08],
  ["M9", 121, 0.4], ["M9", 121, 114.08],
  ["M9", 127, 0.4], ["M9", 127, 114.08],
  ["M9", 133, 0.4], ["M9", 133, 114.08],
  ["M9", 139, 0.4], ["M9", 139, 114.08],
  ["M9", 145, 0.4], ["M9", 145, 114.08],
  ["M9", 151, 0.4], ["M9", 151, 114.08],
  ["M9", 157, 0.4], ["M9", 157, 114.08],
  ["M9", 163, 0.4], ["M9", 163, 114.08],
  ["M9", 169, 0.4], ["M9", 169, 114.08],
  ["M9", 175, 0.4], ["M9", 175, 114.08],
  ["M9", 181, 0.4], ["M9", 181, 114.08],
  ["M9", 187, 0.4], ["M9", 187, 114.08],
  ["M9", 193, 0.4], ["M9", 193, 114.08],
  ["M9", 199, 0.4], ["M9", 199, 114.08],
  ["M9", 205, 0.4], ["M9", 205, 114.08],
  ["M9", 211, 0.4], ["M9", 211, 114.08],
  ["M9", 217, 0.4], ["M9", 217, 114.08],
  ["M9", 223, 0.4], ["M9", 223, 114.08],
  ["M9", 229, 0.4], ["M9", 229, 114.08],
  ["M9", 235, 0.4], ["M9", 235, 114.08],
  ["M9", 241, 0.4], ["M9", 241, 114.08],
  ["M9", 247, 0.4], ["M9", 247, 114.08],
  ["M9", 253, 0.4], ["M9", 253, 114.08],
  ["M9", 259, 0.4], ["M9", 259, 114.08],
  ["M9", 265, 0.4], ["M9", 265, 114.08],
  ["M9", 271, 0.4], ["M9", 271, 114.08],
  ["M9", 277, 0.4], ["M9", 277, 114.08],
  ["M9", 283, 0.4], ["M9", 283, 114.08],
  ["M9", 289, 0.4], ["M9", 289, 114.08],
  ["M9", 295, 0.4], ["M9", 295, 114.08],
  ["M9", 301, 0.4], ["M9", 301, 114.08],
  ["M9", 307, 0.4], ["M9", 307, 114.08],
  ["M9", 313, 0.4], ["M9", 313, 114.08],
  ["M9", 319, 0.4], ["M9", 319, 114.08],
  ["M9", 325, 0.4], ["M9", 325, 114.08],
  ["M9", 331, 0.4], ["M9", 331, 114.08],
  ["M9", 337, 0.4], ["M9", 337, 114.08],
  ["M9", 343, 0.4], ["M9", 343, 114.08],
  ["M9", 349, 0.4], ["M9", 349, 114.08],
  ["M9", 355, 0.4], ["M9", 355, 114.08],
  ["M9", 361, 0.4], ["M9", 361, 114.08],
  ["M9", 367, 0.4], ["M9", 367, 114.08],
  ["M9", 373, 0.4], ["M9", 373, 114.08],
  ["M9", 379, 0.4], ["M9", 379, 114.08],
  ["M9", 385, 0.4], ["M9", 385, 114.08],
  ["M9", 391, 0.4], ["M9", 391, 114.08],
  ["M9", 397, 0.4], ["M9", 397, 114.08],
  ["M9", 403, 0.4], ["M9", 403, 114.08],
  ["M9", 409, 0.4], ["M9", 409, 114.08],
  ["M9", 415, 0.4], ["M9", 415, 114.08],
  ["M9", 421, 0.4], ["M9", 421, 114.08],
  ["M9", 427, 0.4], ["M9", 427, 114.08],
  ["M9", 433, 0.4], ["M9", 433, 114.08],
  ["M9", 439, 0.4], ["M9", 439, 114.08],
  ["M9", 445, 0.4], ["M9", 445, 114.08],
  ["M9", 451, 0.4], ["M9", 451, 114.08],
]
