#!/bin/sh
# Builds the testbench on the RTL file list and runs every run (or the named tests) from the repository root.
set -e
cd "$(dirname "$0")/.."
BUILD=${BUILD:-build/tb}
FILES=${FILES:-rtl/files.f}
CELLS=$PDK_ROOT/sky130A/libs.ref/sky130_fd_sc_hd/verilog
MACRO=${SRAM_VIEWS:-build/lugworm/sram}/sky130_sram_1kbyte_1rw1r_32x256_8.v
mkdir -p "$BUILD"

# The macro model prints every access unless VERBOSE is 0
sed 's/parameter VERBOSE = 1/parameter VERBOSE = 0/' "$MACRO" > "$BUILD/sram_model.v"

verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style --timescale 1ns/1ps -O2 -j "${JOBS:-4}" \
  --top-module lugworm_tb -Mdir "$BUILD/obj" -o lugworm_tb -DFUNCTIONAL -DUNIT_DELAY= \
  "$CELLS/primitives.v" "$CELLS/sky130_fd_sc_hd.v" "$BUILD/sram_model.v" -f "$FILES" \
  tb/lugworm_tb_pkg.sv tb/lugworm_tb_source.sv tb/lugworm_tb_sink.sv tb/lugworm_tb.sv \
  tb/lugworm_tb_index_check.sv tb/lugworm_tb_index_binds.sv tb/lugworm_tb_word_check.sv tb/lugworm_tb_word_binds.sv \
  > "$BUILD/build.log" 2>&1 || { tail -30 "$BUILD/build.log"; exit 1; }

RUNS="+test=workload
+test=latency_m4
+test=latency_m8
+test=latency_m16
+test=stalls +seed=1
+test=sequence
+test=sequence_stalls +seed=5
+test=apb +seed=2
+test=resets +seed=3 +verilator+rand+reset+2
+test=review +seed=4
+test=stalls +seed=6
+test=osc_limit +seed=7"

rm -f "$BUILD/failed" "$BUILD/loads"
start=$(date +%s)
echo "$RUNS" | while read -r args; do
  name=$(echo "$args" | sed 's/^+//; s/ +/,/g')
  [ -n "$1" ] && ! echo " $* " | grep -q " $(echo "$args" | sed 's/^+test=//; s/ .*//') " && continue
  t0=$(date +%s.%N)
  # shellcheck disable=SC2086
  "$BUILD/obj/lugworm_tb" $args +period_ns=12.5 > "$BUILD/$name.log" 2>&1 || true
  t1=$(date +%s.%N)
  result=$(grep -E '^BENCH (PASS|FAIL)' "$BUILD/$name.log" | tail -1)

  # On the RTL every table index check must be bound and must have seen reads
  if ! grep -Eq '^index checks: ([0-9]+) of \1 bound, [1-9][0-9]* reads' "$BUILD/$name.log"; then
    result="BENCH FAIL (table index checks not bound)"
  fi

  # And the oscillator word's settling check must be bound
  if ! grep -Eq '^word settling check: [0-9]+ loads checked' "$BUILD/$name.log"; then
    result="BENCH FAIL (word settling check not bound)"
  fi
  grep -Eo '^word settling check: [0-9]+' "$BUILD/$name.log" | grep -Eo '[0-9]+$' >> "$BUILD/loads" || true
  figures=$(grep '^FIGURE' "$BUILD/$name.log" | tr '\n' ' ')
  printf '%-46s %-24s %6.1f s  %s\n' "$name" "${result:-BENCH FAIL (no result)}" "$(echo "$t1 - $t0" | bc)" "$figures"
  echo "$result" | grep -q PASS || touch "$BUILD/failed"
done
echo "total $(( $(date +%s) - start )) s"

# Words must have been released for the settling check to have judged any
loads=$(awk '{ total += $1 } END { print total + 0 }' "$BUILD/loads" 2>/dev/null || echo 0)
echo "word settling check: $loads loads checked in all"
if [ "$loads" -eq 0 ]; then
  echo "no oscillator word was released, so the word settling check judged nothing"
  touch "$BUILD/failed"
fi
if [ -e "$BUILD/failed" ]; then
  rm -f "$BUILD/failed"
  exit 1
fi
