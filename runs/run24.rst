Run 24: run 23 built again from an empty build folder, and its sign-off
=======================================================================

Run 24 is ``make gds CLOCK_TREE=trunk`` on commit 68e94db from an empty build folder on a new machine (15 cores, 47 GB, a 40 GB swap file), synthesis included: the stages and scripts of run 23 (runs/run22.rst), which had taken run 22's routed database through a new ECO stage. Stages ran at 8 threads, the detailed route at 12. The local CI run (``.ci/run`` on a clean clone, 19:09 to 19:27) ran beside synthesis and the stages up to placement, which slowed them.

Stages
------

==================  ===========  ===================================================================================
stage               time         result, against runs 22 and 23
==================  ===========  ===================================================================================
synthesis           8 min        131,582 cells in Yosys's count
scan, floorplan     1 min
grid                4 min
global placement    4 min
placement           14 min       SS setup +10.3 ps, FF hold -13.5 ps before the tree, as run 22
tree                12 min       FF hold -91.8 ps after the tree, as run 22
tree repair         25 min       SS setup +8.5 ps, SS hold -11.3 ps, FF hold -46.4 ps (TNS -897) in func, as run 22
global route        19 min       before repair SS setup -144.0 ps, SS hold -19.6 ps; after +5.7, +9.1 and +9.5 ps (FF hold), as run 22
detailed route      3 h 44 min   8 passes: 39,045, 4,189, 2,265, 64, 8, 7, 7, 0 violations, as run 22; peak 47.7 GB
ECO                 7 min        before its swaps SS setup +29.8 ps, SS hold +0.3 ps, FF hold -5.8 ps (TNS -19.7); 50 swaps for hold, 4 for slew, as run 23
final and GDS       10 min       the GDS passes ``scripts/check_stream.py``
==================  ===========  ===================================================================================

The routed wire is 901,731 um, layer by layer the figures of run 22 (M6 56,203 um, M7 1,892 um): the route repeated exactly at 12 threads. It took 19 minutes longer than run 22's, with the router from 44 to 47.7 GB on the machine's 47 GB and up to 3 GB in the swap file.

Sign-off
--------

``signoff run signoff/snipefly_enc.toml -j 14 --record`` ran on run 24's final database and GDS from 00:36 and was stopped at 02:40, at the end of a working session, while its routing check was still running; the routing check and the record had not reported, so there is no verdict and nothing was written to runs/signoff.csv. The 26 checks that had reported all passed: lock, size, bench, design, structure, coverage, equiv, mutants (6, 26, 93 and 100 survive, as in run 21), gatesim, lvs, drc, placement, rtl, power, crossings, electrical, parasitics, slack, corners, constrained, exceptions, clocks, sdc, grid, macros and ir. Sign-off's timing reports give hold in func of +10.3 ps at SS, +9.8 ps at TT and +5.1 ps at FF.

The project's own checks on run 24's final database, beside the sign-off run: ``make check`` passes (utilization 53.7%, SLVT 0.7% of 149,841 cells, 8 chains of 3,546, one of 3,547 and 41 flip-flops), ``make scan-flush`` passes on all 8 chains, ``make trunk-layers`` passes (1,120.3 um on M6, 400.8 um on M7), ``make views`` passes, and ``make clock-report`` with the views' SPEF gives run 23's figures to the last digit (runs/run22.rst): skew 108, 94 and 98 ps at SS, FF and TT, memory lead 42 to 66 ps at FF, TT clock pin slew 43.3 ps.

Open
----

- A whole sign-off run on run 24 to its verdict (about 2 h 10 min at 14 cores); if it passes, ``CLOCK_TREE=trunk`` becomes the flow's default.
- The open items of runs 22 and 23 (runs/run22.rst) stand.
