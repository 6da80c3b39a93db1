Final stage and GDS stream
==========================

The final stage (``flow/final.tcl``) reads the routed database, fills every gap in the rows, connects the new cells to the supplies and writes ``final.odb``, ``final.def`` and ``final.v``. The database it reads is ``$FLOW_DIR/$ROUTED.odb``, with ``ROUTED`` set to ``route`` unless the environment names another (``eco`` for the ECO revision). Fill is the kit's ``DECAPx10`` to ``DECAPx1``, ``FILLER`` and ``FILLERxp5`` in all three Vt flavours, because ``filler_placement`` fills each gap with the flavour of its neighbours and stops with ``DPL-0050 No fillers found for RVTN`` when one flavour is missing. The netlist leaves out fill, decap and taps.

``scripts/stream_gds.sh`` then streams ``final.def`` to ``final.gds`` with the platform's ``def2stream.py`` and ``generate_klayout_tech.py``, both called where they lie. The technology file is a run-time copy of the platform's ``asap7.lyt`` whose LEF paths count from the DEF's folder, with the technology LEF, the three cell LEFs and the memory LEF. The kit's three cell GDS files are merged, and only ``fakeregfile_128x64``, which ships without layout, may stay empty. The GDS is written under a temporary name and takes the name ``final.gds`` only after these checks pass:

- the merge reports no ``[ERROR]`` and exits with 0. Its exit status is its error count modulo 256, so the log is read as well.
- the merge gives no warning other than the DEF's 1 nm units against the kit's 0.25 nm grid.
- ``scripts/check_stream.py``: one top cell ``snipefly_enc``, the count of each placed master equal to the DEF's, no empty cell other than the memory, cuts present on V1 to V7, and at least as many instances of each signal-net via as the DEF's ``NETS`` section uses (none used fails).

Runs
----

No routed database existed yet, so both stages ran on copies in ``build/gdsdev`` with ``FLOW_DIR=build/gdsdev``: first on the placed database of run 11 and then on the clock tree stage's ``cts.odb``, each copied to ``route.odb``. The commands were::

    FLOW_DIR=build/gdsdev openroad -no_init -exit -threads 4 flow/final.tcl
    FLOW_DIR=build/gdsdev scripts/stream_gds.sh

``flow/setup.tcl`` sets eight threads, but the stage ran on one core (99% CPU), since fill, ``check_placement``, ``check_power_grid`` and the writers are serial.

==============================  ===================  ===================
figure                          placed (run 11)      clock tree
==============================  ===================  ===================
fill and decap cells placed     207,635              204,994
check_placement                 clean                clean
check_power_grid VDD, VSS       connected            connected
final stage, wall time          4 min 57 s           4 min 32 s
final stage, peak memory        not measured         2.9 GB
stream and checks, wall time    21 s                 24 s
stream, peak memory             not measured         0.76 GB
placed cells in the GDS         347,129              347,054
GDS size                        44.6 MB              44.8 MB
signal vias in the DEF          0                    0
stream result                   fail (no signal via) fail (no signal via)
==============================  ===================  ===================

The clock tree database holds 135,763 logic cells, 6,277 taps, 20 memories and, after the stage, 204,994 fill and decap cells (203,447 LVT, 1,111 RVT, 436 SLVT). Most fill is ``FILLERxp5`` (48,182) and ``DECAPx10`` (46,661). Every placed cell of the DEF is in the GDS, and the only empty cell is the memory. The cuts in the GDS all belong to the supply grid (V1 4,835,760, V2 52,128, V3 52,128, V4 52,741, V5 26,374, V6 52,741, V7 52,741). Neither database has signal routing, so the stream fails on its last check, as it must:

.. code-block:: none

   stream: 0 signal vias of 0 kinds in the DEF
   check: the DEF has no signal vias

The path through a routed net was run on a copy of the placed ``final.def`` with one hand-routed net (``axis_tdata[0]``, one each of ``VIA12``, ``VIA23``, ``VIA34`` and ``VIA45``). It passed with four signal vias of four kinds, one more cut on V1 to V4 each, and ``final.gds`` written. That DEF was a scratch input for this run and is not kept.

Failures on bad inputs
----------------------

The R-VT cell GDS left out of the merge (a copy of the script with only the L and SL files). The merge flagged 15 empty cells and the script stopped before the checks, leaving no ``final.gds``. ``check_stream.py`` run alone on that merge's output listed the same 15 cells::

    [ERROR] LEF Cell 'INVx2_ASAP7_75t_R' has no matching GDS/OAS cell. Cell will be empty.
    stream: FAIL, the merge reported errors (status 15)
    check: INVx2_ASAP7_75t_R is empty
    check: 15 faults in missing/final.streamed.gds

The technology file's LEF paths counted from the wrong folder (the hand-routed DEF one folder below them). ``def2stream.py`` exits with 0 here, since each missing macro becomes a dummy cell that the GDS then fills, but KLayout warns of every missing macro and of the DEF's own vias whose layers it cannot find. The routed net's four vias are lost, and seven of the grid's V4 cuts with them. Both the warning check and ``check_stream.py`` fail::

    Warning: Macro not found in LEF file: DECAPx10_ASAP7_75t_L - creating dummy macro
    check: via VIA12: 0 in the GDS, 1 on signal nets in the DEF

A wrong top name and a DEF of another stage (25 masters with other counts) also failed ``check_stream.py``.

Not run
-------

- ``signoff run signoff/snipefly_enc.toml --only drc`` was not run. ``-D stage=`` moves only ``files.odb``, while ``files.gds`` is fixed at ``build/flow/final.gds``, so the check cannot be pointed at a development folder without writing into the flow's own folder.
- No routed database has been streamed yet. The signal-via check has seen only the hand-routed net.
- Fill goes in after detailed routing, as in the stock flow. The decap cells carry M1 obstructions, and decap added after routing can break spacing to the router's M1 access shapes. The sign-off routing check on the first routed ``final.odb`` will show this. If it does, decap goes in before detailed routing and only ``FILLER`` and ``FILLERxp5`` stay in this stage.

Since these runs, the final stage reads ``eco`` unless ``ROUTED`` names another database, and it places ``FILLER`` and ``FILLERxp5`` only (all three flavours). Sign-off's routing check states that decap added after routing can break spacing to the wires, so decap was taken out before the first routed database rather than after it. The runs above, with decap, have not been repeated with fill alone.
