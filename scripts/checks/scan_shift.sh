#!/bin/sh
# Scan shift simulation through every chain of a stitched netlist
cd "$(dirname "$0")/../.."

fail() {
  echo "FAIL scan shift: $*"
  exit 1
}

[ -n "$OUT_DIR" ] || fail "OUT_DIR is not set"
[ -n "$SIMULATE" ] || fail "SIMULATE is not set"
SEED=${SEED:-1}
rm -rf "$OUT_DIR"
mkdir -p "$OUT_DIR"
record="$OUT_DIR/scan_shift.txt"

# Chains traced in the netlist
OUT_DIR="$OUT_DIR" timeout 300 openroad -no_splash -exit scripts/checks/scan_chains.tcl > "$OUT_DIR/trace.log" 2>&1
status=$?
grep -E '^(chains|FAIL)' "$OUT_DIR/trace.log"
[ $status -eq 0 ] || fail "tracing the chains ended with $status (see $OUT_DIR/trace.log)"
[ -s "$OUT_DIR/scan_chains.svh" ] || fail "the tracer wrote no chain table"

# Kit models, the SRAM model without its access messages
cells=$PDK_ROOT/sky130A/libs.ref/sky130_fd_sc_hd/verilog
macro=${SRAM_VIEWS:-build/lugworm/sram}/sky130_sram_1kbyte_1rw1r_32x256_8.v
sed 's/parameter VERBOSE = 1/parameter VERBOSE = 0/' "$macro" > "$OUT_DIR/sram_model.v" || fail "cannot read $macro"
grep -q 'parameter VERBOSE = 0' "$OUT_DIR/sram_model.v" || fail "the SRAM model has no VERBOSE parameter to clear"
cat > "$OUT_DIR/files.f" <<EOF
+define+FUNCTIONAL
+define+UNIT_DELAY=
+incdir+$OUT_DIR
$cells/primitives.v
$cells/sky130_fd_sc_hd.v
$OUT_DIR/sram_model.v
$OUT_DIR/netlist.v
tests/scan/scan_shift_tb.sv
EOF

# Shift
timeout "${SIMULATION_SECONDS:-600}" "$SIMULATE" "$OUT_DIR/files.f" scan_shift_tb "$SEED" > "$OUT_DIR/simulation.log" 2>&1
status=$?
{
  echo "# scan shift, seed $SEED"
  cat "$OUT_DIR/chains.txt"
  grep -E '^chain [0-9]+ |SCAN (PASS|FAIL)' "$OUT_DIR/simulation.log"
} > "$record"
grep -E '^chain [0-9]+ |SCAN (PASS|FAIL)|Error|ERROR' "$OUT_DIR/simulation.log" | head -20
[ $status -eq 0 ] || fail "the simulation ended with $status (see $OUT_DIR/simulation.log)"
grep -q '^SCAN PASS' "$OUT_DIR/simulation.log" || fail "no SCAN PASS in $OUT_DIR/simulation.log"
echo "PASS scan shift: record in $record"
