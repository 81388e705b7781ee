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
simulator=${SIMULATOR:-icarus}
here=$(dirname "$0")

for file in "$chains" "$@"; do
  if [[ ! -f $file ]]; then
    echo "SCAN FAIL $bench: missing input $file"
    exit 1
  fi
done

mkdir -p "$out"

# ---------------------------------------------------------------- chain plusargs
plusargs=()
count=0
while read -r chain length invert; do
  plusargs+=("+length$chain=$length" "+invert$chain=$invert")
  count=$((count + 1))
done < "$chains"

# ---------------------------------------------------------------- compile
case $simulator in
  icarus)
    run=(vvp -n "$out/$bench.vvp")
    if ! timeout 900 iverilog -g2012 -o "$out/$bench.vvp" -s "$bench" "$@" > "$out/compile.log" 2>&1; then
      echo "SCAN FAIL $bench: iverilog stopped, see $out/compile.log"
      exit 1
    fi
    ;;
  verilator)
    # Verilator is two-state, so a cut chain shows as a wrong bit, never as
    # an unknown one. The flop primitive goes ahead of the cell models.
    run=("$out/obj/$bench")
    if ! timeout "${BUILD_TIMEOUT:-2400}" verilator --binary --timing -j 3 \
           -Wno-fatal -Wno-lint -Wno-style -Wno-MULTITOP --timescale 1ns/1ps \
           --top-module "$bench" -Mdir "$out/obj" -o "$bench" \
           "$here/flop_primitive.v" "$@" > "$out/compile.log" 2>&1; then
      echo "SCAN FAIL $bench: verilator stopped, see $out/compile.log"
      exit 1
    fi
    ;;
  *)
    echo "SCAN FAIL $bench: unknown simulator $simulator"
    exit 1
    ;;
esac

# ---------------------------------------------------------------- run
status=0
timeout "${SIM_TIMEOUT:-3600}" "${run[@]}" "${plusargs[@]}" > "$out/sim.log" 2>&1 || status=$?

if (( status != 0 )); then
  echo "SCAN FAIL $bench: $simulator exited with $status, see $out/sim.log"
  exit 1
fi

# ---------------------------------------------------------------- verdict
# The bench gives one line for each chain, and every chain must pass.
grep -E '^SCAN (PASS|FAIL)' "$out/sim.log" || true
passed=$(grep -c '^SCAN PASS' "$out/sim.log" || true)
failed=$(grep -c '^SCAN FAIL' "$out/sim.log" || true)
if (( failed == 0 && passed != count )); then
  echo "SCAN FAIL $bench: $passed of $count chains gave a verdict, see $out/sim.log"
  exit 1
fi
(( failed == 0 ))
