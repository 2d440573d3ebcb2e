#!/bin/sh
# Builds the top with the generated cases bench and runs the named cases (all of them by default).
# FILES may name another file list; extra plusargs go in ARGS.
set -e
cd "$(dirname "$0")/../.."
BUILD=${BUILD:-build/unit/cases}
FILES=${FILES:-rtl/files.f}
CELLS=$PDK_ROOT/sky130A/libs.ref/sky130_fd_sc_hd/verilog
MACROS=$PDK_ROOT/sky130A/libs.ref/sky130_sram_macros/verilog
mkdir -p "$BUILD"
verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style --timescale 1ns/1ps -O2 \
  --top-module lugworm_cases_tb -Mdir "$BUILD" -DFUNCTIONAL -DUNIT_DELAY= \
  "$CELLS/primitives.v" "$CELLS/sky130_fd_sc_hd.v" "$MACROS/sky130_sram_1kbyte_1rw1r_32x256_8.v" \
  -f "$FILES" tests/unit/lugworm_cases_tb.sv > "$BUILD/build.log" 2>&1 || { tail -20 "$BUILD/build.log"; exit 1; }

CASES=${*:-$(ls tests/cases | grep -v README | grep -v '_pre$\|_post$')}
status=0
for name in $CASES; do
  # The macro models print every access
  timeout 600 "$BUILD/Vlugworm_cases_tb" +case=tests/cases/$name $ARGS | grep -v 'Reading\|Writing' > "$BUILD/$name.log" 2>&1 || true
  grep '^CASE' "$BUILD/$name.log" || echo "CASE $name did not finish"
  grep -qx 'BENCH PASS' "$BUILD/$name.log" || status=1
done
exit $status
