#!/usr/bin/env bash
# Continuous integration steps, each run to its end and counted
set -u
cd "$(dirname "$0")/.."

MAKE="${MAKE:-make}"
LOG_DIR=build/ci
mkdir -p "$LOG_DIR"
rm -f "$LOG_DIR/summary.txt"
passed=0
failed=0
failures=()

step() {
    local name=$1
    shift
    local log=$LOG_DIR/$name.log
    local start=$SECONDS
    if "$@" > "$log" 2>&1; then
        passed=$((passed + 1))
        echo "PASS  $name ($((SECONDS - start)) s)"
    else
        failed=$((failed + 1))
        failures+=("$name")
        echo "FAIL  $name ($((SECONDS - start)) s), log in $log"
        tail -n 15 "$log" | sed 's/^/      /'
    fi
}

# Bench, lock and design at both levels
# Misses listed in signoff/pending leave the verdict OPEN, which passes.
step bench-src_carrier signoff run signoff/src_carrier.toml --only lock,design,bench
step bench-gemshorn_src signoff run signoff/gemshorn_src.toml --only lock,design,bench

# Synthesis and the flow, partition first
# CI_FLOW_LEVEL names the flow targets that CI runs at each level, as far as
# the level reaches today.
step synth-src_carrier $MAKE synth-src_carrier
for target in $($MAKE -s print-CI_FLOW_src_carrier); do
    step "$target" $MAKE "$target"
done
step synth-gemshorn_src $MAKE synth-gemshorn_src
for target in $($MAKE -s print-CI_FLOW_gemshorn_src); do
    step "$target" $MAKE "$target"
done

# Constraints early, on the placed DEF or the netlist
step early-src_carrier $MAKE early-src_carrier
step early-gemshorn_src $MAKE early-gemshorn_src

# The last netlist of the flow against the RTL
step equiv-src_carrier $MAKE equiv-src_carrier
step equiv-gemshorn_src $MAKE equiv-gemshorn_src

# Floorplan and scan targets on each placed level
for level in $($MAKE -s print-CI_PLACED_LEVELS); do
    step "check-floorplan-$level" $MAKE "check-floorplan-$level"
done

echo "$passed passed, $failed failed"
echo "$passed $failed" > "$LOG_DIR/summary.txt"
[ "$failed" -eq 0 ]
