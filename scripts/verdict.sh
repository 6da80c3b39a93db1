#!/usr/bin/env bash
# verdict.sh REPORT: fails unless the sign-off run's report.json gives the
# verdict PASS (an OPEN run exits 0 from the command, but is not signed off)
set -euo pipefail
[ -s "$1" ] || { echo "verdict: $1 is missing or empty"; exit 1; }
verdict=$(python3 -c 'import json, sys; print(json.load(open(sys.argv[1]))["verdict"])' "$1") \
  || { echo "verdict: $1 has no verdict"; exit 1; }
[ "$verdict" = PASS ] || { echo "verdict: $1 gives SIGNOFF $verdict, not PASS"; exit 1; }
echo "verdict: $1 gives SIGNOFF PASS"
