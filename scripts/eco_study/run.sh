#!/bin/bash
# -----------------------------------------------------------------------------
# run.sh : ECO routing study on the EDC unit
# -----------------------------------------------------------------------------

set -euo pipefail

export BUILD_DIR=${BUILD_DIR:-/var/cache/peridot/eco_study}
export STUDY_DIR=$(cd "$(dirname "$0")" && pwd)
export RTL_DIR=$STUDY_DIR/../../rtl
export PLATFORM_DIR=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7
THREADS=4
OPENROAD="taskset -c ${STUDY_CPUS:-0-3} openroad -exit -no_init -threads $THREADS"
WAYS=${WAYS:-stage no_edit refill_only layers_only kept_fill short ndr_only stage_ndr kept_fill_ndr no_access same_session guides_changed}

mkdir -p $BUILD_DIR/lib $BUILD_DIR/logs

# =============================================================================
# Libraries
# =============================================================================

if [ ! -f $BUILD_DIR/lib/.done ]; then
    for file in $PLATFORM_DIR/lib/NLDM/asap7sc7p5t_{AO,INVBUF,OA,SIMPLE,SEQ}_{L,R,SL}VT_SS_nldm_*.lib*; do
        zcat -f $file > $BUILD_DIR/lib/$(basename $file .gz)
    done
    touch $BUILD_DIR/lib/.done
fi

# =============================================================================
# Unit build
# =============================================================================

step() {
    local name=$1
    shift
    if [ ! -f $BUILD_DIR/$name.done ]; then
        echo "== $name"
        /usr/bin/time -f "$name %e s" -a -o $BUILD_DIR/times.txt "$@" > $BUILD_DIR/logs/$name.log 2>&1 \
            || { status=$?; tail -5 $BUILD_DIR/logs/$name.log; return $status; }
        touch $BUILD_DIR/$name.done
    fi
}

step 1_synth     taskset -c ${STUDY_CPUS:-0-3} yosys -q -c $STUDY_DIR/synth.tcl || exit 1
step 2_floorplan $OPENROAD $STUDY_DIR/floorplan.tcl || exit 1
step 3_place     $OPENROAD $STUDY_DIR/place.tcl || exit 1
step 4_cts       $OPENROAD $STUDY_DIR/cts.tcl || exit 1
step 5_groute    $OPENROAD $STUDY_DIR/global_route.tcl || exit 1
step 6_route     $OPENROAD $STUDY_DIR/detail_route.tcl || exit 1

# =============================================================================
# ECO ways
# =============================================================================

# A way that stops with an error, or runs past 15 minutes, is recorded as failed and the next way still runs.
for way in $WAYS; do
    status=0
    ECO_WAY=$way step eco_$way timeout 900 $OPENROAD $STUDY_DIR/eco.tcl || status=$?
    [ $status -eq 0 ] && continue
    reason=$(grep -m1 -i "error" $BUILD_DIR/logs/eco_$way.log || true)
    [ $status -eq 124 ] && reason="stopped after 15 minutes"
    printf "%-15s failed: %s\n" $way "$reason" > $BUILD_DIR/eco_$way.txt
done
cat $BUILD_DIR/eco_*.txt

# =============================================================================
# Tree without non-default rules
# =============================================================================

if [ -z "${CTS_NDR:-}" ]; then
    BUILD_DIR=$BUILD_DIR/cts_no_ndr CTS_NDR=none WAYS="no_edit stage" $0
fi
