make signoff
============

``make signoff`` takes both revisions from the stages whose inputs changed: the base to GDS, its whole sign-off run and the project's own checks (``checks-base``: the floorplan check, the views, the clock report, the scan flush and the trunk layers), then the I/O ECO on the base's final database, its sign-off run and the same checks on the ECO's database (``checks-eco``), and last the four-state reset check. ``make signoff-base`` and ``make signoff-eco`` run each half alone. ``scripts/timed.sh`` appends each part's wall time and exit status to build/flow/signoff_times.txt. ``signoff run`` exits 0 on SIGNOFF OPEN, so ``scripts/verdict.sh`` reads the verdict from the run's report.json and fails on anything but PASS.

``scripts/verdict.sh`` on bad inputs::

   $ scripts/verdict.sh /tmp/v.json          # {"verdict": "OPEN"}
   verdict: /tmp/v.json gives SIGNOFF OPEN, not PASS        (exit status 1)
   $ scripts/verdict.sh /tmp/n.json          # {}
   verdict: /tmp/n.json has no verdict                       (exit status 1)
   $ scripts/verdict.sh /tmp/none.json
   verdict: /tmp/none.json is missing or empty               (exit status 1)
   $ scripts/verdict.sh $RUN24/signoff/snipefly_enc/report.json
   verdict: .../report.json gives SIGNOFF PASS               (exit status 0)

The whole target was run once, at commit 8016adb, on the build folder of runs 30 and 31, where both revisions' stages and views were up to date: it ran both sign-off runs (SIGNOFF PASS, 29 and 30 checks passed), both revisions' checks and the four-state reset check, and passed in 2 h 34 min (runs/run30.rst, Second make). It has not been run from an empty build folder; the README (Use) gives each part's time.
