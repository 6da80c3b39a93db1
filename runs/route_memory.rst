Detailed router memory
======================

The detailed routes of runs 19 to 24 peaked at 47.7 to 47.8 GB at 12 threads on a machine of 47 GB, and those of runs 22 and 24 ran partly from a swap file that no file of the project creates. The log of run 24 shows where the memory goes. It rises with the work done in the first pass and stays after it::

   [INFO DRT-0267] ... track assignment  memory = 3603.56 (MB)
       Completing 10% ...  elapsed time = 00:02:37, memory = 16072.55 (MB).
       Completing 20% ...  elapsed time = 00:05:53, memory = 28316.90 (MB).
       Completing 30% ...  elapsed time = 00:09:30, memory = 35469.74 (MB).
       Completing 100% ... elapsed time = 00:59:04, memory = 44244.02 (MB).
   [INFO DRT-0267] ... first pass  memory = 44009.56 (MB), peak = 46938.56 (MB)
   [INFO DRT-0267] ... seventh pass  memory = 42120.64 (MB), peak = 47740.04 (MB)

The router's region query reads the grid's fixed shapes once, and one layer stands out::

   [INFO DRT-0033] M1 shape region query size = 3314831.
   [INFO DRT-0033] V1 shape region query size = 5005479.
   [INFO DRT-0033] M2 shape region query size = 204337.

The grid joins the M1 and M2 rails over their whole length, and the grid generator draws the V1 arrays at the cut's minimum pitch of 36 nm: 1,744 arrays, 12,720 cuts in a full-length row, five million cuts in all. Every routing worker reads the cuts in its window.

Trials
------

Each trial took run 24's global route (``build/flow/global_route.odb``) through the first pass of ``flow/detail_route.tcl`` (``DROUTE_END_ITER=0``) in a scratch folder and was stopped after its first progress lines, so its memory is compared at the same share of the first pass. The sparse grid was made by drawing each rail array of that database again with a cut every 0.54 um (309,260 cuts).

=========  ===========================  =========================  =======  =================  =================
trial      rail V1 cuts                 allocator                  threads  memory at 10%      memory at 20%
=========  ===========================  =========================  =======  =================  =================
run 24     every 36 nm (5.0 million)    glibc                      12       16,073 MB          28,317 MB
a          every 36 nm                  glibc, MALLOC_ARENA_MAX=2  12       16,081 MB          not reached
b          every 36 nm                  glibc                      3        11.9 GB resident when stopped before 10%
c          every 0.54 um (309,260)      glibc                      12       11,048 MB          18,307 MB
d          every 0.54 um                jemalloc                   12       10,616 MB          not reached
e          every 0.54 um, no maze log   glibc                      12       not read           18,483 MB
=========  ===========================  =========================  =======  =================  =================

The allocator is not the cause: glibc with two arenas gives the same figure, and jemalloc saves 4%. Neither is the router's maze log. The thread count sets how fast the memory grows with time, not how much is held for the work done (trial b, at a quarter of the threads, had reached 11.9 GB before its first progress line). The rail cuts are the largest single cause that a file of the project sets: with a cut every 0.54 um, 35% less memory is held at 10% and at 20% of the first pass. The rest grows with the routed work, at about 7 GB for each tenth of the first pass in the first fifth. It was not traced further, since the router's sources are not on the machine.

Fix
---

``flow/pdn.tcl`` joins the rails with a cut every 0.54 um (``add_pdn_connect -layers {M1 M2} -cut_pitch {0.54 0.54}``), 848 cuts in a full-length row. The drop along the rails does not change to first order, since M1 and M2 still run in parallel and a cell is never more than 0.27 um of M1 from a cut. Sign-off's IR check on the next routed database gives the figure. The route's peak memory, time and first-pass violations in run 26 are given in its record (runs/run26.rst).
