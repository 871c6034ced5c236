#!/bin/sh
set -eu

stage=${1:?usage: tools/pnr.sh STAGE}
export BLOCK=${BLOCK:-tern_cfl}
export BUILD_DIR=${BUILD_DIR:-build/$BLOCK}
threads=${THREADS:-8}
script=flow/lib/$stage.tcl

if [ ! -f "$script" ]; then
    echo "pnr.sh: no stage $stage ($script)" >&2
    exit 2
fi
# laypnr's own settings, which the flow's scripts take through hooks
export PRE_GLOBAL_ROUTE_TCL=${PRE_GLOBAL_ROUTE_TCL:-tools/pre_global_route.tcl}
export KEEP_LOGIC_TCL=${KEEP_LOGIC_TCL:-tools/keep_logic.tcl}
export FINAL_TIMING_TCL=${FINAL_TIMING_TCL:-tools/final_timing.tcl}
export ECO_ROUTING_TCL=${ECO_ROUTING_TCL:-tools/eco_routing.tcl}
export DETAILED_ROUTE_ARGS=${DETAILED_ROUTE_ARGS:--droute_time_limit 3600}

# Notes that may come while the constraints are read, and say nothing of
# them. The fast RVT library gives XOR2 and XNOR2 an unconditional arc beside
# the conditional ones of the slow library, which laypnr passes by when it
# first times both corners (STA-1122). Once the tree is built, the mean
# clock arrival is taken at the first of a mode's corners (STA-1556).
export SDC_EXPECTED_MESSAGES=${SDC_EXPECTED_MESSAGES:-STA-1122 STA-1556}

mkdir -p "$BUILD_DIR/logs"
log=$BUILD_DIR/logs/$stage.log

status=0
laypnr -threads "$threads" -no_init -exit "$script" >"$log" 2>&1 || status=$?
tail -n 20 "$log"
if [ "$status" -ne 0 ]; then
    echo "pnr.sh: $stage failed with status $status, see $log" >&2
fi
exit "$status"
