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

A first ``signoff run signoff/snipefly_enc.toml -j 14 --record`` ran on run 24's final database and GDS from 00:36 and was stopped at 02:40, at the end of a working session, while its routing check was still running. The 26 checks that had reported had all passed.

The whole run was then started again on the same database and GDS, with nothing rebuilt, and ran from 03:00 to 04:59 (1 h 59 min at 14 jobs). It ends::

   PASS  routing      6 of 6 items passed, 7114 s
   figures: ... cell_area_um2=22282 wire_length_um=9.0173e+05 power_mw=148.01 period_ns=1.111 setup_slack_ns=0.006086 hold_slack_ns=0.005105 ...
   SIGNOFF PASS snipefly_enc: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Its figures replace run 21's in runs/signoff.csv.

=========================================  ===================  ===================
figure (sign-off)                          run 21 (builder)     run 24 (trunk)
=========================================  ===================  ===================
setup, func, SS                            +24.6 ps             +6.1 ps
setup, func, TT and FF                     +231.5, +328.3 ps    +220.5, +315.2 ps
hold, func and shift, SS / TT / FF         +9.5 / +5.6 / +3.8   +10.3 / +9.8 / +5.1 ps
setup, shift, SS                           +871.8 ps            +869.5 ps
port register spread, SS / TT / FF         55.0 / 48.8 / 47.0   22.5 / 14.5 / 12.8 ps (at most 55.6)
clock pin slew, TT                         59.3 ps              36.7 ps (at most 60)
clock skew at SS (scripts/clock_report)    130 ps               108 ps (sign-off's figure 108.4)
cell area                                  22,467 um2           22,282 um2
utilization                                54.0%                53.7%
wire length                                908,916 um           901,731 um (M6 56,204, M7 1,893)
static IR drop, VDD / VSS                  0.99% / 0.96%        0.99% / 0.96% (6.95 / 6.72 mV)
power, workload at TT                      148.2 mW             148.0 mW
=========================================  ===================  ===================

The worst setup path at SS runs from ``u_engine1/u_stats/k_21[3]_reg`` to ``u_engine1/u_packets/high_offset_22[5]_reg``, inside an engine, and the worst hold path at FF from ``u_engine1/u_front/pixel_value[4]_reg`` to ``u_engine1/u_stats/value_18[4]_reg``. Both margins are thin but met. The port registers sit much closer to the mean arrival than on the builder's tree, since the trunk's leaves are balanced over the whole strip. The bench, coverage (99.4% of lines, 98.6% of branches) and mutants (6, 26, 93 and 100 survive, as in run 21) are as before.

The project's own checks on run 24's final database, beside the first sign-off run: ``make check`` passes (utilization 53.7%, SLVT 0.7% of 149,841 cells, 8 chains of 3,546, one of 3,547 and 41 flip-flops), ``make scan-flush`` passes on all 8 chains, ``make trunk-layers`` passes (1,120.3 um on M6, 400.8 um on M7), ``make views`` passes, and ``make clock-report`` with the views' SPEF gives run 23's figures to the last digit (runs/run22.rst): skew 108, 94 and 98 ps at SS, FF and TT, memory lead 42 to 66 ps at FF, TT clock pin slew 43.3 ps (on a memory ``wclk`` pin, which sign-off's slew figure leaves out).

With this run ``CLOCK_TREE=trunk`` becomes the flow's default.

Open
----

- The memory lead (42 to 66 ps at FF against the plan's 40 ps) and the gated branches' skew (94 to 108 ps) stand in signoff/pending.
- The router needs the swap file at 12 threads (47.7 GB peak on 47 GB).
- The I/O ECO revision is not built.
