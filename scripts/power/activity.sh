#!/bin/sh
# Switching activity of a final netlist for the power table, one SAIF for each pacing named (period, back_to_back, idle)
set -e
cd "$(dirname "$0")/../.."
NETLIST=${NETLIST:?NETLIST names the final netlist}
SRAM_VIEWS=${SRAM_VIEWS:?SRAM_VIEWS names the folder of the SRAM views}
OUT=${OUT:-build/power/activity}
CASE=${CASE:-workload_m16}
IDLE_CYCLES=${IDLE_CYCLES:-20000}
CELLS=$PDK_ROOT/sky130A/libs.ref/sky130_fd_sc_hd/verilog
mkdir -p "$OUT"

for file in "$NETLIST" "$SRAM_VIEWS/sky130_sram_1kbyte_1rw1r_32x256_8.v"; do
  test -s "$file" || { echo "FAIL missing $file"; exit 1; }
done

# Decap and fill cells have no ports, and leaving them out saves most of the build. Flops and clock gates take our
# own models.
grep -Ev '^ *sky130_fd_sc_hd__(decap|fill)_[0-9]+ [^ ]+ \(\);$' "$NETLIST" |
  sed -E -e 's/^( *)sky130_fd_sc_hd__sdfrtp_[0-9]+ /\1lugworm_power_flop_reset /; s/^( *)sky130_fd_sc_hd__sdfstp_[0-9]+ /\1lugworm_power_flop_set /' \
      -e 's/^( *)sky130_fd_sc_hd__sdfxtp_[0-9]+ /\1lugworm_power_flop /; s/^( *)sky130_fd_sc_hd__sdlclkp_[0-9]+ /\1lugworm_power_clock_gate /' \
  > "$OUT/netlist.v"
grep -Eq 'sky130_fd_sc_hd__(sdf|df|sdlclkp|dlclkp)' "$OUT/netlist.v" && { echo "FAIL a flop or clock gate was left to the kit's model"; exit 1; }
sed 's/parameter VERBOSE = 1/parameter VERBOSE = 0/' "$SRAM_VIEWS/sky130_sram_1kbyte_1rw1r_32x256_8.v" \
  > "$OUT/sram_model.v"

# Names that begin with an underscore are traced too, because most of the netlist's nets have them
verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style --timescale 1ns/1ps -O2 -j "${JOBS:-3}" \
  --trace-saif --trace-underscore scripts/power/trace.vlt \
  --top-module lugworm_power_tb -Mdir "$OUT/obj" -o lugworm_power_tb -DFUNCTIONAL -DUNIT_DELAY= \
  "$CELLS/primitives.v" "$CELLS/sky130_fd_sc_hd.v" scripts/power/flop_reset.v scripts/power/flop_set.v scripts/power/flop.v scripts/power/clock_gate.v \
  "$OUT/sram_model.v" "$OUT/netlist.v" \
  tb/lugworm_tb_pkg.sv tb/lugworm_tb_source.sv tb/lugworm_tb_sink.sv scripts/power/lugworm_power_tb.sv \
  > "$OUT/build.log" 2>&1 || { tail -30 "$OUT/build.log"; exit 1; }

status=0
for pace in ${PACES:-period back_to_back idle}; do
  "$OUT/obj/lugworm_power_tb" +pace="$pace" +case="$CASE" +idle_cycles="$IDLE_CYCLES" +saif="$OUT/$pace.saif" \
    > "$OUT/$pace.log" 2>&1 || true
  grep -E '^(window|tones|POWER RUN)' "$OUT/$pace.log" | sed "s/^/$pace: /"
  grep -q '^POWER RUN PASS' "$OUT/$pace.log" && test -s "$OUT/$pace.saif" || status=1
done
exit $status
