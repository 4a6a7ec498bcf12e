#!/bin/bash
# Runs clock_skew.tcl on one level's database at every mode and corner
#   clock_skew.sh LEVEL DATABASE OUTDIR
set -o pipefail

level=$1
database=$2
outdir=$3
if [ -z "$level" ] || [ -z "$outdir" ]; then
    echo "usage: clock_skew.sh LEVEL DATABASE OUTDIR"
    exit 2
fi
for name in CHECK_TIMER CHECK_LIBS_SLOW CHECK_LIBS_FAST SKEW_LIMIT PORT_WINDOW CHECK_RC_TCL; do
    if [ -z "${!name}" ]; then
        echo "FAIL $name is not set"
        echo "CLOCK SKEW FAIL: $level"
        exit 1
    fi
done
if [ ! -f "$database" ]; then
    echo "FAIL $level has no database after the clock tree ${database:+($database)}"
    echo "CLOCK SKEW FAIL: $level"
    exit 1
fi

script=$(dirname "$(realpath "$0")")/clock_skew.tcl
constraints=$(dirname "$(realpath "$0")")/../constraints
mkdir -p "$outdir"
rm -f "$outdir"/*.txt "$outdir"/*.log "$outdir"/*.latency "$outdir"/extracted.spef

failed=0
for mode in ${MODES:-func shift capture}; do
    for corner in slow fast; do
        libs=CHECK_LIBS_${corner^^}
        run=$outdir/${mode}_${corner}
        CHECK_LEVEL=$level CHECK_MODE=$mode CHECK_CORNER=$corner CHECK_DB=$database \
        CHECK_LIBS="${!libs}" CHECK_SDC=$constraints/$level.$mode.sdc \
        CHECK_REPORT=$run.txt CHECK_LATENCY_OUT=$run.latency CHECK_SPEF=$outdir/extracted.spef \
            $CHECK_TIMER -exit "$script" > "$run.log" 2>&1
        status=$?
        if ! grep -q "^CLOCK SKEW" "$run.txt" 2>/dev/null; then
            grep "^FAIL" "$run.log"
            echo "FAIL $mode $corner: no verdict (exit $status), see $run.log"
            tail -3 "$run.log"
            failed=1
            continue
        fi
        cat "$run.txt"
        if ! grep -q "^CLOCK SKEW PASS" "$run.txt"; then
            failed=1
        fi
    done
done

cat "$outdir"/*.latency > "$outdir/latency.txt" 2>/dev/null
if [ $failed -ne 0 ]; then
    echo "CLOCK SKEW FAIL: $level"
    exit 1
fi
echo "CLOCK SKEW PASS: $level"
