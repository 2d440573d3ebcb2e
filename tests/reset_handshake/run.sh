#!/bin/sh
# Builds the reset handshake bench on the RTL file list and runs it with three seeds
set -e
cd "$(dirname "$0")/../.."
BUILD=${BUILD:-build/reset_handshake}
FILES=${FILES:-rtl/files.f}
CELLS=$PDK_ROOT/sky130A/libs.ref/sky130_fd_sc_hd/verilog
MACRO=${SRAM_VIEWS:-build/lugworm/sram}/sky130_sram_1kbyte_1rw1r_32x256_8.v
mkdir -p "$BUILD"

sed 's/parameter VERBOSE = 1/parameter VERBOSE = 0/' "$MACRO" > "$BUILD/sram_model.v"
verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style --timescale 1ns/1ps -O0 -j "${JOBS:-2}" \
  --top-module reset_handshake_tb -Mdir "$BUILD/obj" -o reset_handshake_tb -DFUNCTIONAL -DUNIT_DELAY= \
  "$CELLS/primitives.v" "$CELLS/sky130_fd_sc_hd.v" "$BUILD/sram_model.v" -f "$FILES" \
  tests/reset_handshake/reset_handshake_tb.sv > "$BUILD/build.log" 2>&1 || { tail -30 "$BUILD/build.log"; exit 1; }

status=0
for seed in 1 2 3; do
  "$BUILD/obj/reset_handshake_tb" +verilator+seed+$seed > "$BUILD/seed_$seed.log" 2>&1 || true
  grep -E '^(ERROR|reset handshake:)' "$BUILD/seed_$seed.log" | sed "s/^/seed $seed: /"
  result=$(grep -E '^BENCH (PASS|FAIL)' "$BUILD/seed_$seed.log" | tail -1)
  echo "seed $seed: ${result:-BENCH FAIL (no result)}"
  echo "$result" | grep -q PASS || status=1
done
exit $status
