Views with resolved constraints and supply pins
===============================================

The views of run 24 carried constraint files that call ``at_mean_arrival`` from the sign-off command's SDC library, which a chip team does not have, and Liberty models with VDD and VSS as plain input pins. ``flow/views.tcl`` now writes one constraint file for each mode and corner with every port delay as a number, and Liberty models with VDD and VSS as pg_pin groups and a voltage_map per corner. The scripts ran on run 24's final database and GDS in a scratch build folder, by ``make <folder>/views/snipefly_enc.gds`` at 4 threads (50 min 33 s, exit status 0).

Results
-------

All six constraint files passed the command check (SDC commands alone), and OpenSTA, reading each with the kit's Liberty files and the views' netlist and SPEF, gave all 322 signal ports the setup and hold slack that the project's constraints give on the final database, the largest difference 0.0010 ps. All three models read back with their pg pins at 0.63, 0.7 and 0.77 V. The func files count from the same reference register as sign-off at every corner. At SS ``clk_pix`` reaches it 546.927 ps late and 472.698 ps early, so ``pix_*`` is written with ``-max 991.927`` and ``-min 472.698``.

The checks were seen to fail on bad inputs:

===============================================================  =============================================
input                                                            result
===============================================================  =============================================
constraints/func.sdc as written by hand                          fails, names at_mean_arrival
an added ``report_checks``                                       fails, invalid command name
a Tcl variable ``$load``                                         fails, can't read "load"
``pix_*`` delays 1 ps later                                      fails, 67 port slacks differ
``set_propagated_clock`` dropped                                 fails, 544 port slacks differ
run 24's model with plain VDD and VSS pins                       fails, 324 pins for 322 ports
VDD at 0.7 V at SS, VSS typed primary_power, a missing
``related_power_pin``                                            each fails
an unknown pg_type, a lost bus bit                               OpenSTA Error 1291, Warning 1294
===============================================================  =============================================

Open
----

- In the shift mode OpenSTA passes no clock through the gates held open by ``scan_en``, so the shift files count from an ungated register, 1.4/2.1 ps (SS), 2.2/1.4 ps (TT) and 2.3/0.9 ps (FF, late/early) later than the register that sign-off names. The slack comparison passes because both sides read through OpenSTA.
- ``VIEW_FUNC_SDC`` is not in the views stamp, so a change to it alone does not rebuild the views.
- A written file that fails its check stays in ``views/``, though the target is not made.
- No signed-off database has these views yet: ``build/flow/views`` of run 24 holds the earlier copies.
