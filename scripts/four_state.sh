#!/bin/bash
# Four-state reset simulation

set -u
cd "$(dirname "$0")/.."
work=$(realpath -m "${WORK_DIR:-build/own-checks/four_state}")

# FOUR_STATE_ROOT simulates another tree's design.json, RTL and testbench,
# such as the freeze ECO's patched copy
if [ -n "${FOUR_STATE_ROOT:-}" ]; then
  cd "$FOUR_STATE_ROOT" || { echo "FAIL four_state: no folder $FOUR_STATE_ROOT"; exit 1; }
  echo "four_state: simulating the tree in $FOUR_STATE_ROOT"
fi

fail() {
  echo "FAIL four_state: $*"
  exit 1
}

# Compile and run the testbench on the RTL in $1
simulate() {
  local rtl_dir=$1 sources="" files file status last
  files=$(python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))') \
    || fail "cannot read design.json"
  for file in $files; do
    sources="$sources $rtl_dir/${file#rtl/}"
  done
  echo "four_state: compiling $rtl_dir with Icarus"
  iverilog -g2012 -o "$work/four_state.vvp" -s four_state_tb $sources rtl/models/*.sv tb/models/icg.v \
    tb/four_state_tb.sv > "$work/compile.log" 2>&1 \
    || { grep -v "sorry: constant selects" "$work/compile.log"; fail "compile error"; }
  echo "four_state: simulating"
  vvp -n "$work/four_state.vvp" 2>&1 | tee "$work/run.log"
  status=${PIPESTATUS[0]}
  last=$(grep -E "^(PASS|FAIL) four_state" "$work/run.log" | tail -1)
  [ $status -eq 0 ] && [[ "$last" == PASS* ]]
}

mkdir -p "$work"

# Run on a copy with the reset of output_valid removed, which must fail
if [ "${1:-}" = "--self-test" ]; then
  echo "four_state: self-test on a copy of the RTL with the reset of output_valid removed"
  damaged=$work/damaged_rtl
  rm -rf "$damaged"
  mkdir -p "$damaged"
  cp rtl/*.sv "$damaged"/
  sed -i "/^ *output_valid <= 1'b0;/d" "$damaged"/result_merge.sv
  cmp -s rtl/result_merge.sv "$damaged"/result_merge.sv && fail "the damage was not applied to result_merge.sv"
  simulate "$damaged" && fail "self-test, the damaged RTL passed"
  echo "PASS four_state: self-test, the damaged RTL failed as it must"
  exit 0
fi

simulate rtl || { grep -q "^FAIL four_state" "$work/run.log" || echo "FAIL four_state: simulation ended without a verdict"; exit 1; }
