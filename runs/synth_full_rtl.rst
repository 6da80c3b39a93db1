First synthesis of the full RTL
===============================

The first synthesis of the complete RTL (all units present, engine front and back end included) ran on the tree at commit c7346e9 with the engine back-end edits that were in progress then, with ``make synth`` and with ``SYNTH_PREDICTORS`` at 3 and 5 in folders of their own (``make synth FLOW_DIR=build/flow/predictorsN SYNTH_PREDICTORS=N``). Counts are leaf cells without buffers and without the memories; flip-flops are included in the cells. The plan's figures are 9,000 cells per engine, 8,000 for the merger and 6,000 for the rest, 50,000 in all, with about 9,500 flip-flops.

==================================  ========  ========  ========  =======
unit                                P = 3     P = 4     P = 5     plan
==================================  ========  ========  ========  =======
u_engine0                           27,529    28,410    30,214    9,000
u_engine1 to u_engine3 (each)       27,381    28,247    30,041    9,000
u_merger                            9,582     9,582     9,582     8,000
rest (distributor, registers, top)  1,407     1,400     1,407     6,000
snipefly_enc                        120,661   124,120   131,316   50,000
flip-flops                          24,476    24,544    24,776    9,500
buffers (not counted above)         10,100    10,599    11,191
==================================  ========  ========  ========  =======

All cells are LVT: ABC maps with the LVT libraries only, and the timing repair after placement may move cells to SLVT within the 32% share. The largest engine modules at P = 4 are the write queue (4,985 cells, 1,629 flip-flops), the packet logic (4,839), the statistics loop (2,803), the divider (2,339) and the product (2,129).

The netlist is 2.5 times the plan's size and holds 2.6 times its flip-flops, within the 150,000 cells that the limits allow (1.5 times ``cells = 100000``). PREDICTORS moves the total by about 4% per predictor, far less than the gap to the plan, so the default of 4 was kept. After the scan swap the cells take 20,058 um2, and the floorplan sized from them at 54% with 15% growth is 466.56 by 116.64 um, against the plan's 306 by 76 um.

One fault of the synthesis script showed on this RTL. Register arrays written from separate clock gates (the write queue entries and the packer's partial words) became Yosys memories that ``memory_map`` left unmapped (``check -assert`` found 8 ``$mem_v2`` cells), so ``read_slang`` now runs with ``--no-implicit-memories``. Without it nothing past ``check`` ran. Synthesis takes about 12 minutes, 7 of them in ABC.

On commit 3d9f4d2, where PREDICTORS defaults to 3 and the register block's link modules are kept as modules, the counts were:

==================================  ========  ========  ========  =======
unit                                P = 3     P = 4     P = 5     plan
==================================  ========  ========  ========  =======
u_engine0                           27,391    28,274    29,735    9,000
u_engine1 to u_engine3 (each)       27,537    28,446    29,876    9,000
u_merger                            10,062    10,062    10,062    8,000
rest (distributor, registers, top)  1,416     1,416     1,423     6,000
snipefly_enc                        121,480   125,089   130,820   50,000
flip-flops                          24,868    24,948    25,088    9,500
buffers (not counted above)         10,082    10,379    10,923
==================================  ========  ========  ========  =======

Engines 1 to 3 differ from each other by up to 19 cells at P = 5, since ABC maps each copy of the module on its own.
