#!/bin/sh
# Four-state simulation of a netlist: no control output unknown after reset
cd "$(dirname "$0")/../.."

fail() {
  echo "FAIL x propagation: $*"
  exit 1
}

[ -n "$OUT_DIR" ] || fail "OUT_DIR is not set"
[ -n "$SIMULATE" ] || fail "SIMULATE is not set"
[ -r "$XPROP_NETLIST" ] || fail "cannot read the netlist '$XPROP_NETLIST'"
SEEDS=${SEEDS:-1 2 3}
rm -rf "$OUT_DIR"
mkdir -p "$OUT_DIR"
record="$OUT_DIR/xprop.txt"

# Kit models, the SRAM model without its access messages
cells=$PDK_ROOT/sky130A/libs.ref/sky130_fd_sc_hd/verilog
macro=${SRAM_VIEWS:-build/lugworm/sram}/sky130_sram_1kbyte_1rw1r_32x256_8.v
sed 's/parameter VERBOSE = 1/parameter VERBOSE = 0/' "$macro" > "$OUT_DIR/sram_model.v" || fail "cannot read $macro"
grep -q 'parameter VERBOSE = 0' "$OUT_DIR/sram_model.v" || fail "the SRAM model has no VERBOSE parameter to clear"
cat > "$OUT_DIR/files.f" <<EOF
+define+FUNCTIONAL
+define+UNIT_DELAY=
$cells/primitives.v
$cells/sky130_fd_sc_hd.v
$OUT_DIR/sram_model.v
$XPROP_NETLIST
tests/xprop/xprop_tb.sv
EOF

# One run for each seed, each with its own pclk phase
echo "# x propagation after reset, $XPROP_NETLIST" > "$record"
failed=""
for seed in $SEEDS; do
  log="$OUT_DIR/seed_$seed.log"
  timeout "${SIMULATION_SECONDS:-600}" "$SIMULATE" "$OUT_DIR/files.f" xprop_tb "$seed" > "$log" 2>&1
  status=$?
  result=$(grep -E '^XPROP PASS' "$log")
  if [ $status -ne 0 ] || [ -z "$result" ]; then
    result="XPROP FAIL, exit $status"
    failed="$failed $seed"
  fi
  summary=$(grep -E '^(pclk phase|core outputs|apb outputs)' "$log" | paste -s -d ';' - | sed 's/;/; /g')
  echo "seed $seed: $summary: $result" | tee -a "$record"
done
[ -z "$failed" ] || fail "seeds$failed (logs in $OUT_DIR)"
echo "PASS x propagation: record in $record"
