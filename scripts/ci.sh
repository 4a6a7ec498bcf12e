#!/usr/bin/env bash
# Continuous integration steps, each run to its end and counted
set -u
cd "$(dirname "$0")/.."

MAKE="${MAKE:-make}"
LOG_DIR=build/ci
mkdir -p "$LOG_DIR"
rm -f "$LOG_DIR/summary.txt" "$LOG_DIR"/bench-*.result
passed=0
failed=0

# A step of our own that fails may stand as an open miss when
# signoff/pending lists it under its name, with its figure and reason.
open_misses=0

pending_reason() {
    [ -f signoff/pending ] && awk -v key="$1" '$1 == key { $1 = ""; sub(/^ +/, ""); print; exit }' signoff/pending
}

report() {
    local name=$1 status=$2 seconds=$3
    local log=$LOG_DIR/$name.log
    local reason
    if [ "$status" -eq 0 ]; then
        passed=$((passed + 1))
        echo "PASS  $name ($seconds s)"
    elif reason=$(pending_reason "$name") && [ -n "$reason" ]; then
        passed=$((passed + 1))
        open_misses=$((open_misses + 1))
        echo "OPEN  $name ($seconds s), listed in signoff/pending: $reason"
    else
        failed=$((failed + 1))
        echo "FAIL  $name ($seconds s), log in $log"
        tail -n 15 "$log" | sed 's/^/      /'
    fi
}

step() {
    local name=$1
    shift
    local start=$SECONDS
    "$@" > "$LOG_DIR/$name.log" 2>&1
    report "$name" $? $((SECONDS - start))
}

# Bench, lock and design at both levels, and mutants where the bench passes
# Building a bench takes most of a quarter of an hour, so both run beside
# the flow. Misses listed in signoff/pending leave the verdict OPEN, which
# passes.
bench_levels=(src_carrier gemshorn_src)
bench_pids=()
for level in "${bench_levels[@]}"; do
    checks=$($MAKE -s "print-CI_SIGNOFF_$level")
    (
        start=$SECONDS
        signoff run "signoff/$level.toml" --only "$checks" > "$LOG_DIR/bench-$level.log" 2>&1
        echo "$? $((SECONDS - start))" > "$LOG_DIR/bench-$level.result"
    ) &
    bench_pids+=($!)
done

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

# Sign-off's routing, supply, constraint, slack and clock checks on each routed level
for level in $($MAKE -s print-CI_ROUTED_LEVELS); do
    step "routed-$level" $MAKE "routed-$level"
done

# Floorplan and scan targets on each placed level
for level in $($MAKE -s print-CI_PLACED_LEVELS); do
    step "check-floorplan-$level" $MAKE "check-floorplan-$level"
done

wait "${bench_pids[@]}"
for level in "${bench_levels[@]}"; do
    result=(1 0)
    [ -f "$LOG_DIR/bench-$level.result" ] && read -r -a result < "$LOG_DIR/bench-$level.result"
    report "bench-$level" "${result[0]}" "${result[1]}"
done

[ "$open_misses" -gt 0 ] && echo "$open_misses of the passed steps stand as open misses"
echo "$passed passed, $failed failed"
echo "$passed $failed" > "$LOG_DIR/summary.txt"
[ "$failed" -eq 0 ]
