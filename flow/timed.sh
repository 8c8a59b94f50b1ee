#!/bin/sh
# -----------------------------------------------------------------------------
# timed.sh : run a stage and append its wall time and peak memory
# -----------------------------------------------------------------------------

log=$1
stage=$2
shift 2
peak=$(mktemp)
start=$(date +%s)
/usr/bin/time -f %M -o "$peak" "$@"
status=$?
echo "$stage $(( $(date +%s) - start )) s, peak $(( $(tail -1 "$peak") / 1024 )) MB" >> "$log"
rm -f "$peak"
exit $status
