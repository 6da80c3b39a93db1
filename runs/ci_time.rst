CI run time
===========

``.ci/run`` was run in a fresh clone (/tmp/ci_clone) with an empty HOME, CI=true and no stdin, on commit 8f2c501. It passed (exit status 0) in 23 min 38 s. The bench (``signoff run --only lock,design,bench``, lock not applicable outside the project's workspace) ran beside synthesis and took under a minute.

==========================================  ==========
step                                        time
==========================================  ==========
Liberty copy and synthesis                  8 min 22 s
scan swap and floorplan                     0 min 52 s
grid, with check_power_grid on both nets    3 min 51 s
global placement and chain stitching        5 min 14 s
``signoff run --early``                     4 min 20 s
floorplan and scan check                    0 min 30 s
==========================================  ==========

``check_power_grid -floorplanning`` takes about 88 s a net on this grid, and the global placement stage ran it again although the grid had not changed. It now runs after the grid is built and after legalization only, and the stages between count the supply pins on each net, which saves about 3 minutes.

A second run of ``.ci/run`` in a fresh clone of commit 376b0c5 passed in 24 min 17 s, on a machine that was running the place stage of run 10 at the same time. Its bench step now also runs coverage and mutants (7 minutes, beside synthesis). Synthesis took 9 min 39 s, the grid 3 min 42 s, global placement 4 min 33 s and the early sign-off run 4 min 14 s. A run on an idle machine has not been timed since the change, so the saving of the repeated grid check is not yet measured.

A third run, of commit 983c1fe, passed in 22 min 59 s while run 11 placed on the same machine: synthesis 9 min 5 s, scan swap and floorplan 43 s, grid 3 min 36 s, global placement 4 min 16 s, and the early sign-off run, the check script and the four-state check together 5 min 19 s. CI therefore stays about 3 minutes over its 20-minute aim; synthesis, mostly ABC's delay mapping, is the largest share.
