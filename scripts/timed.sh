#!/usr/bin/env bash
# timed.sh LOG PART COMMAND...: runs COMMAND and appends the part's name,
# wall time and exit status to LOG; exits with the command's status
set -uo pipefail
log=$1 part=$2
shift 2
mkdir -p "$(dirname "$log")"
start=$(date +%s)
"$@"
status=$?
end=$(date +%s)
printf '%s %s %d s %d min status %d\n' "$(date -u +%FT%TZ)" "$part" $((end - start)) $(((end - start + 30) / 60)) $status >> "$log"
exit $status
