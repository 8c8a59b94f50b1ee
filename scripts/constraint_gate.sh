#!/usr/bin/env bash
# -----------------------------------------------------------------------------
# constraint_gate.sh : the placement stage's gate on the repair constraints
# -----------------------------------------------------------------------------

# Usage: constraint_gate.sh CHECK_SETUP_REPORT LOG...
# Fails where check_setup -verbose reported anything (an unconstrained endpoint, a missing clock, a loop) or
# where a log holds an OpenSTA message that a name in the constraints matched nothing. A missing report or log
# fails too.

set -u
if [ $# -lt 2 ]; then
    echo "constraint gate: usage: $0 CHECK_SETUP_REPORT LOG..."
    exit 1
fi
report=$1
shift
status=0
for file in "$report" "$@"; do
    if [ ! -f "$file" ]; then
        echo "constraint gate: missing $file"
        status=1
    fi
done
[ $status -eq 0 ] || exit 1
if [ -s "$report" ]; then
    echo "constraint gate: check_setup reports in $report:"
    head -5 "$report"
    status=1
fi
if grep -hE "STA-0[0-9]+\] .*not found" "$@"; then
    echo "constraint gate: the constraints name something that does not exist"
    status=1
fi
[ $status -eq 0 ] && echo "constraint gate: pass"
exit $status
