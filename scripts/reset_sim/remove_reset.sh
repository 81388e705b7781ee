#!/usr/bin/env bash
# ============================================================================
# remove_reset.sh
# RTL copy with the sym_valid reset removed
# ============================================================================
set -euo pipefail

out=$1
rm -rf "$out"
mkdir -p "$out"
cp -r rtl/. "$out"/

# ---------------------------------------------------------------- one edit a level
# Each register then holds its power-up X, which the reset simulation must
# report at the port.
remove() {
  local file=$out/$1
  local line=$2
  local count
  count=$(grep -cxF "$line" "$file" || true)
  if [[ $count != 1 ]]; then
    echo "RESET FAIL: expected one line '$line' in $1, found $count"
    exit 1
  fi
  local kept=${line%%<=*}
  local signal=${kept//[[:space:]]/}
  sed -i "s/^\\(${kept}\\)<= 1'b0;\$/\\1<= ${signal};/" "$file"
  if grep -qxF "$line" "$file"; then
    echo "RESET FAIL: could not edit $1"
    exit 1
  fi
}

remove top/acq_symbol_arbiter.sv "      sym_valid <= 1'b0;"
remove lane/acq_symbol_packer.sv "      sym_valid      <= 1'b0;"
