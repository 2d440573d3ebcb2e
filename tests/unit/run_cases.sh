#!/bin/sh
# Builds the top with the generated cases bench and runs the named cases, or all of them and the injected faults.
# FILES may name another file list; extra plusargs go in ARGS.
set -e
cd "$(dirname "$0")/../.."
BUILD=${BUILD:-build/unit/cases}
FILES=${FILES:-rtl/files.f}
CELLS=$PDK_ROOT/sky130A/libs.ref/sky130_fd_sc_hd/verilog
MACROS=${SRAM_VIEWS:-build/lugworm/sram}
mkdir -p "$BUILD"
verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style --timescale 1ns/1ps -O2 \
  --top-module lugworm_cases_tb -Mdir "$BUILD" -DFUNCTIONAL -DUNIT_DELAY= \
  "$CELLS/primitives.v" "$CELLS/sky130_fd_sc_hd.v" "$MACROS/sky130_sram_1kbyte_1rw1r_32x256_8.v" \
  -f "$FILES" tests/unit/lugworm_cases_tb.sv > "$BUILD/build.log" 2>&1 || { tail -20 "$BUILD/build.log"; exit 1; }

CASES=${*:-$(ls tests/cases | grep -v README | grep -v '_post$' | sed 's/_pre$//')}
status=0
for name in $CASES; do
  # The macro models print every access
  if [ -d "tests/cases/${name}_pre" ]; then
    folders="+case=tests/cases/${name}_pre +post=tests/cases/${name}_post"
  else
    folders="+case=tests/cases/$name"
  fi
  timeout 600 "$BUILD/Vlugworm_cases_tb" $folders $ARGS | grep -v 'Reading\|Writing' > "$BUILD/$name.log" 2>&1 || true
  grep '^CASE' "$BUILD/$name.log" || echo "CASE $name did not finish"
  grep -qx 'BENCH PASS' "$BUILD/$name.log" || status=1
done
# Each review assertion must fire on its injected fault
if [ -z "$*" ]; then
  for fault in r7 r8 r10; do
    timeout 600 "$BUILD/Vlugworm_cases_tb" +case=tests/cases/latency_m4 +fault=$fault 2>&1 | grep -v 'Reading\|Writing' > "$BUILD/fault_$fault.log" || true
    if grep -q 'Assertion failed' "$BUILD/fault_$fault.log"; then
      echo "FAULT $fault caught: $(grep -m1 -o 'Assertion failed.*' "$BUILD/fault_$fault.log")"
    else
      echo "FAULT $fault missed"
      status=1
    fi
  done
fi
exit $status
