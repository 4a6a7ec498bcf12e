#!/bin/bash
# Top bench reset run from three random start states of the design
set -uo pipefail

cd "$(dirname "$0")/.."
out=build/tb_top/random_start
mkdir -p "$out"

# Simulator command and options come from the tool settings.
tool_setting() {
  make -s --no-print-directory -f tools/tools.mk -f - show NAME="$1" SIM_SEED="$2" <<'EOF'
show: ; @echo $($(NAME))
EOF
}

sim=$(tool_setting SIM 1)
note_prefix=$(tool_setting SIM_NOTE_PREFIX 1)
if [ -z "$sim" ]; then
  echo "random_start: no simulator command in tools/tools.mk"
  exit 1
fi

failed=0
for seed in 11 22 33; do
  log="$out/reset_seed$seed.log"
  opts=$(tool_setting SIM_RANDOM_START_OPTS "$seed")
  $sim -f tb/gemshorn_src_tb.f --top gemshorn_src_tb $opts gemshorn_src \
    +test=reset +seed=$seed +period_ns=0.678168 > "$log" 2>&1
  status=$?

  # The simulator may add notes of its own after the bench's last line.
  last=$(grep -v "^$note_prefix" "$log" | grep -v '^\s*$' | tail -n 1)
  if [ $status -eq 0 ] && [ "$last" = "BENCH PASS" ] && ! grep -q "BENCH FAIL" "$log"; then
    echo "seed $seed: pass"
  else
    echo "seed $seed: fail (exit $status, last line: $last), see $log"
    grep -m 5 -E "BENCH FAIL|ERROR|Error" "$log"
    failed=1
  fi
done

if [ $failed -ne 0 ]; then
  echo "random_start: FAIL"
  exit 1
fi
echo "random_start: PASS"
