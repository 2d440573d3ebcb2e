#!/bin/sh
# Builds the configuration fetch bench and runs each case after its reference run
set -e
cd "$(dirname "$0")/../.."
BUILD=${BUILD:-build/config_fetch}
FILES=${FILES:-rtl/files.f}
CELLS=$PDK_ROOT/sky130A/libs.ref/sky130_fd_sc_hd/verilog
MACRO=${SRAM_VIEWS:-build/lugworm/sram}/sky130_sram_1kbyte_1rw1r_32x256_8.v
mkdir -p "$BUILD"

sed 's/parameter VERBOSE = 1/parameter VERBOSE = 0/' "$MACRO" > "$BUILD/sram_model.v"
verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style --timescale 1ns/1ps -O0 -j "${JOBS:-2}" \
  --top-module config_fetch_tb -Mdir "$BUILD/obj" -o config_fetch_tb -DFUNCTIONAL -DUNIT_DELAY= \
  "$CELLS/primitives.v" "$CELLS/sky130_fd_sc_hd.v" "$BUILD/sram_model.v" -f "$FILES" \
  tests/config_fetch/config_fetch_tb.sv > "$BUILD/build.log" 2>&1 || {
  tail -30 "$BUILD/build.log"
  echo "config fetch: FAIL (build)"
  exit 1
}

# A case that leaves no result line, or whose reference run failed, counts as failed
status=0
for name in A B C; do
  record="$BUILD/reference_$name.txt"
  rm -f "$record"
  for side in reference case; do
    timeout 300 "$BUILD/obj/config_fetch_tb" +case=$name +side=$side +record="$record" \
      > "$BUILD/${side}_$name.log" 2>&1 || true
    grep -E '^(ERROR|case |  (reference )?event|reference|config fetch reference)' "$BUILD/${side}_$name.log" | sed "s/^/$side $name: /"
  done
  result=$(grep -E "^config fetch case $name: (PASS|FAIL)" "$BUILD/case_$name.log" | tail -1)
  echo "${result:-config fetch case $name: FAIL (no result)}"
  echo "$result" | grep -q PASS || status=1
done
exit $status
