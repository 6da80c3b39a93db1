Mutants
=======

``signoff run signoff/snipefly_enc.toml --only mutants`` drew 50 mutants on commit 3d9f4d2 and the checks passed their bars with six survivors. Tests were then added for each survivor, and the run on commit d203fea caught 28 of the 30 drawn over all modules and 18 of the 20 in control logic.

=========  =========================================================  =========================================================
survivor   mutant                                                     outcome
=========  =========================================================  =========================================================
3          engine_packets, last word of a row counted one word on     caught by the overflow run: a zero row whose last word takes the region's last free word under a held stall, with drops not allowed
104        engine_replay, queued replay cancel compare inverted       caught by the framing run: a raw row cut while its replay waits behind another, then a dense coded row in the freed space
6          engine_replay, ``started`` set at a finish or cancel        survives: the next row's column 0 is written in the cycle its replay start arrives, after which ``started`` is never read
100        engine_write_queue, commit frontier ``ahead`` always true   survives: the frontier differs only after a replay word is written behind a later row's words, and either the later row's last word restores it before its descriptor leaves or the row is dropped and its words are never read
26         memory write clock gate enabled always                     survives: the memory's own write enable still qualifies every write, and only a raised ``scan_en`` would show it
93         engine front end, abort shift register not reset           survives: a leftover abort bit always meets a row-in-progress flag that is reset, and leaves within 17 cycles; the gate-level simulation from random states is the check for it
=========  =========================================================  =========================================================

The reasons for the four survivors come from reading the RTL and from debug traces in a scratch copy; no proof was run.
