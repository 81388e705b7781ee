#!/usr/bin/env bash
# ============================================================================
# run_reset_sim.sh
# Builds and runs one four-state reset simulation
# ============================================================================
set -euo pipefail

if (( $# < 3 )); then
  echo "RESET FAIL: usage: run_reset_sim.sh BENCH_TOP OUT_DIR FILE..."
  exit 2
fi

bench=$1
out=$2
shift 2

for file in "$@"; do
  if [[ ! -f $file ]]; then
    echo "RESET FAIL $bench: missing input $file"
    exit 1
  fi
done

mkdir -p "$out"

# ---------------------------------------------------------------- compile
if ! timeout 600 iverilog -g2012 -o "$out/$bench.vvp" -s "$bench" "$@" > "$out/compile.log" 2>&1; then
  echo "RESET FAIL $bench: iverilog stopped, see $out/compile.log"
  exit 1
fi

# ---------------------------------------------------------------- run
status=0
timeout 3600 vvp -n "$out/$bench.vvp" > "$out/sim.log" 2>&1 || status=$?

verdict=$(grep -E '^RESET (PASS|FAIL)' "$out/sim.log" | tail -n 1 || true)
if (( status != 0 )); then
  echo "RESET FAIL $bench: vvp exited with $status, see $out/sim.log"
  exit 1
fi
if [[ -z $verdict ]]; then
  echo "RESET FAIL $bench: no verdict in $out/sim.log"
  exit 1
fi

# A failed immediate assertion in the design is a failure too, because the
# bench would otherwise pass a design that breaks its own phase rules.
if grep -qiE 'assertion|^error' "$out/sim.log"; then
  echo "RESET FAIL $bench: assertion failed, see $out/sim.log"
  exit 1
fi

echo "$verdict"
[[ $verdict == "RESET PASS"* ]]
