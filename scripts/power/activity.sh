#!/bin/sh
# Switching activity of a final netlist for the power table, one SAIF for each pacing named (period, back_to_back, idle)
cd "$(dirname "$0")/../.."
NETLIST=${NETLIST:?NETLIST names the final netlist}
SRAM_VIEWS=${SRAM_VIEWS:?SRAM_VIEWS names the folder of the SRAM views}
SIMULATE_ACTIVITY=${SIMULATE_ACTIVITY:?SIMULATE_ACTIVITY names the simulator command}
OUT=${OUT:-build/power/activity}
CASE=${CASE:-workload_m16}
IDLE_CYCLES=${IDLE_CYCLES:-20000}
PACES=${PACES:-period back_to_back idle}
JOBS=${JOBS:-2}
CELLS=$PDK_ROOT/sky130A/libs.ref/sky130_fd_sc_hd/verilog

# The window opens on the 81st rising edge of clk, after the resets and the configuration. The power top checks
# that this time is a rising edge and comes after the configuration.
WINDOW_PS=${WINDOW_PS:-1006250}

fail() {
  echo "FAIL power activity: $*"
  exit 1
}

mkdir -p "$OUT" || fail "cannot make $OUT"
for file in "$NETLIST" "$SRAM_VIEWS/sky130_sram_1kbyte_1rw1r_32x256_8.v"; do
  test -s "$file" || fail "missing $file"
done

# Netlist and SRAM model
# Decap and fill cells have no ports, and leaving them out saves a fifth of the elaboration. Every other cell
# takes the kit's model, four-state and event driven, as in the scan shift and x propagation checks.
grep -Ev '^ *sky130_fd_sc_hd__(decap|fill)_[0-9]+ [^ ]+ \(\);$' "$NETLIST" > "$OUT/netlist.v" || fail "cannot copy $NETLIST"
sed 's/parameter VERBOSE = 1/parameter VERBOSE = 0/' "$SRAM_VIEWS/sky130_sram_1kbyte_1rw1r_32x256_8.v" \
  > "$OUT/sram_model.v"
grep -q 'parameter VERBOSE = 0' "$OUT/sram_model.v" || fail "the SRAM model has no VERBOSE parameter to clear"
cat > "$OUT/files.f" <<EOF
+define+FUNCTIONAL
+define+UNIT_DELAY=
$CELLS/primitives.v
$CELLS/sky130_fd_sc_hd.v
$OUT/sram_model.v
$OUT/netlist.v
tb/lugworm_tb_pkg.sv
tb/lugworm_tb_source.sv
tb/lugworm_tb_sink.sv
scripts/power/lugworm_power_tb.sv
EOF

# One simulation for each pacing, JOBS at a time
rm -f "$OUT"/*.saif "$OUT"/*.log
for pace in $PACES; do
  echo "$pace"
done | xargs -P "$JOBS" -I PACE sh -c '
  start=$(date +%s)
  timeout "${SIMULATION_SECONDS:-14400}" "$1" "$2/files.f" lugworm_power_tb "$2/PACE.nets.saif" lugworm_power_tb.dut "$3" \
    +pace=PACE +case="$4" +idle_cycles="$5" +window_ps="$3" > "$2/PACE.log" 2>&1
  echo "exit $? after $(( $(date +%s) - start )) s" >> "$2/PACE.log"
' run "$SIMULATE_ACTIVITY" "$OUT" "$WINDOW_PS" "$CASE" "$IDLE_CYCLES"

# Each run must pass, with its window where the SAIF starts, and every pin of the netlist gets its net's activity
status=0
window_ns=$(echo "$WINDOW_PS" | awk '{ printf "%.1f", $1 / 1000 }')
for pace in $PACES; do
  log="$OUT/$pace.log"
  grep -E '^(window|tones|POWER RUN|exit)' "$log" | sed "s/^/$pace: /"
  if ! grep -q '^POWER RUN PASS' "$log"; then
    echo "FAIL $pace: the run did not pass (log in $log)"
    status=1
  elif ! grep -q "^window: .* from $window_ns ns," "$log"; then
    echo "FAIL $pace: the window did not open at $window_ns ns"
    status=1
  elif ! grep -q '^exit 0 ' "$log" || ! grep -q '^(DURATION [1-9]' "$OUT/$pace.nets.saif" 2>/dev/null; then
    echo "FAIL $pace: no activity written to $OUT/$pace.nets.saif"
    status=1
  elif ! python3 scripts/power/saif_pins.py "$NETLIST" "$OUT/$pace.nets.saif" "$OUT/$pace.saif" > "$OUT/$pace.pins.log"; then
    sed "s/^/$pace: /" "$OUT/$pace.pins.log"
    rm -f "$OUT/$pace.saif"
    status=1
  else
    sed "s/^/$pace: /" "$OUT/$pace.pins.log"
  fi
done
exit $status
