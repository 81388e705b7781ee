#!/usr/bin/env bash
# ============================================================================
# run_scan_sim.sh
# Builds and runs one scan shift simulation
# ============================================================================
set -euo pipefail

if (( $# < 4 )); then
  echo "SCAN FAIL: usage: run_scan_sim.sh BENCH_TOP OUT_DIR CHAINS_FILE FILE..."
  exit 2
fi

bench=$1
out=$2
chains=$3
shift 3

for file in "$chains" "$@"; do
  if [[ ! -f $file ]]; then
    echo "SCAN FAIL $bench: missing input $file"
    exit 1
  fi
done

mkdir -p "$out"

# ---------------------------------------------------------------- chain plusargs
plusargs=()
while read -r chain length invert; do
  plusargs+=("+length$chain=$length" "+invert$chain=$invert")
done < "$chains"

# ---------------------------------------------------------------- compile and run
if ! timeout 900 iverilog -g2012 -o "$out/$bench.vvp" -s "$bench" "$@" > "$out/compile.log" 2>&1; then
  echo "SCAN FAIL $bench: iverilog stopped, see $out/compile.log"
  exit 1
fi

status=0
timeout "${SIM_TIMEOUT:-3600}" vvp -n "$out/$bench.vvp" "${plusargs[@]}" > "$out/sim.log" 2>&1 || status=$?

verdict=$(grep -E '^SCAN (PASS|FAIL)' "$out/sim.log" | tail -n 1 || true)
if (( status != 0 )); then
  echo "SCAN FAIL $bench: vvp exited with $status, see $out/sim.log"
  exit 1
fi
if [[ -z $verdict ]]; then
  echo "SCAN FAIL $bench: no verdict in $out/sim.log"
  exit 1
fi

echo "$verdict"
[[ $verdict == "SCAN PASS"* ]]
