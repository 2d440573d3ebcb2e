#!/bin/sh
# Builds the one-row bench on the SRAM wrapper and runs each case: the three one-row cases must stop on the
# wrapper's assertion with its message, and the quiet case must pass with no assertion.
set -e
cd "$(dirname "$0")/../.."
BUILD=${BUILD:-build/sram_row}
CELLS=$PDK_ROOT/sky130A/libs.ref/sky130_fd_sc_hd/verilog
MACRO=${SRAM_VIEWS:-build/lugworm/sram}/sky130_sram_1kbyte_1rw1r_32x256_8.v
mkdir -p "$BUILD"

# The macro model prints every access unless VERBOSE is 0
sed 's/parameter VERBOSE = 1/parameter VERBOSE = 0/' "$MACRO" > "$BUILD/sram_model.v"

verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style --timescale 1ns/1ps -O2 \
  --top-module sram_row_tb -Mdir "$BUILD/obj" -o sram_row_tb -DFUNCTIONAL -DUNIT_DELAY= \
  "$CELLS/primitives.v" "$CELLS/sky130_fd_sc_hd.v" "$BUILD/sram_model.v" \
  rtl/lugworm_clock_gate.sv rtl/lugworm_sram.sv tests/sram_row/sram_row_tb.sv \
  > "$BUILD/build.log" 2>&1 || { tail -20 "$BUILD/build.log"; echo "FAIL sram row: bench not built"; exit 1; }

status=0
for name in same_word read_column write_column quiet; do
  timeout 20 "$BUILD/obj/sram_row_tb" +case=$name > "$BUILD/$name.log" 2>&1 || true
  fired=$(grep -c 'Assertion failed' "$BUILD/$name.log" || true)
  if [ "$name" = quiet ]; then
    if [ "$fired" -eq 0 ] && grep -qx 'BENCH PASS' "$BUILD/$name.log"; then
      echo "PASS $name: no assertion on neighbouring rows or one-port cycles"
    else
      echo "FAIL $name: $fired assertions, or no BENCH PASS"
      status=1
    fi
  else
    message=$(grep -o 'sram_row_tb\.dut: port 1 reads row 37 while port 0 selects it' "$BUILD/$name.log" || true)
    if [ "$fired" -eq 1 ] && [ -n "$message" ] && ! grep -q 'end reached' "$BUILD/$name.log"; then
      echo "PASS $name: $message"
    else
      echo "FAIL $name: $fired assertions, the message for row 37 of sram_row_tb.dut not seen, or the run went on"
      status=1
    fi
  fi
done

if [ $status -ne 0 ]; then
  echo "FAIL sram row"
  exit 1
fi
echo "PASS sram row"
