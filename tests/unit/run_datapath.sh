#!/bin/sh
# Builds and runs the directed benches of the input stage and the data buffer, and checks that each fails on
# corrupted expectations.
set -e
cd "$(dirname "$0")/../.."
BUILD=${BUILD:-build/unit/datapath}
CELLS=$PDK_ROOT/sky130A/libs.ref/sky130_fd_sc_hd/verilog
MACROS=${SRAM_VIEWS:-build/lugworm/sram}
VERILATOR="verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style --timescale 1ns/1ps -O2"
mkdir -p "$BUILD"

$VERILATOR --top-module lugworm_input_tb -Mdir "$BUILD/input" rtl/lugworm_pkg.sv rtl/lugworm_input.sv \
  tests/unit/lugworm_input_tb.sv > "$BUILD/input.build.log" 2>&1 || { tail -20 "$BUILD/input.build.log"; exit 1; }
$VERILATOR --top-module lugworm_data_buffer_tb -Mdir "$BUILD/data_buffer" -DFUNCTIONAL -DUNIT_DELAY= \
  "$CELLS/primitives.v" "$CELLS/sky130_fd_sc_hd.v" "$MACROS/sky130_sram_1kbyte_1rw1r_32x256_8.v" \
  rtl/lugworm_clock_gate.sv rtl/lugworm_sram.sv rtl/lugworm_data_buffer.sv tests/unit/lugworm_data_buffer_tb.sv \
  > "$BUILD/data_buffer.build.log" 2>&1 || { tail -20 "$BUILD/data_buffer.build.log"; exit 1; }

status=0
for bench in input data_buffer; do
  # The macro models print every access
  "$BUILD/$bench/Vlugworm_${bench}_tb" | grep -v 'Reading\|Writing' > "$BUILD/$bench.log" 2>&1 || true
  if grep -qx 'BENCH PASS' "$BUILD/$bench.log"; then
    echo "$bench: BENCH PASS"
  else
    echo "$bench: BENCH FAIL"
    status=1
  fi
  "$BUILD/$bench/Vlugworm_${bench}_tb" +corrupt | grep -v 'Reading\|Writing' > "$BUILD/$bench.corrupt.log" 2>&1 || true
  if grep -qx 'BENCH FAIL' "$BUILD/$bench.corrupt.log"; then
    echo "$bench: corrupted run fails as it should"
  else
    echo "$bench: corrupted run passed"
    status=1
  fi
done
exit $status
