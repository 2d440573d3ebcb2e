#!/bin/sh
# Tree trials on a copy of one build's placed database: BUILD_COPY NAME TRIAL_SCRIPT SPARE_KIND TREE_OPTIONS
# ROUTER is the place-and-route program of the tools' make include; the log goes to BUILD_COPY/trials/NAME.log.
set -e
copy=$1
name=$2
results=$copy/results/sky130hd/lugworm/base
kit=$PDK_ROOT/sky130A/libs.ref/sky130_fd_sc_hd/lib
sram=$copy/sram/sky130_sram_1kbyte_1rw1r_32x256_8
test -n "$ROUTER" || { echo "FAIL ROUTER is not set"; exit 1; }
test -r "$results/3_place.odb" || { echo "FAIL no placed database in $copy"; exit 1; }
mkdir -p "$copy/trials"
PROJECT=${PROJECT:-$(pwd)} PLACED_DB=$results/3_place.odb PLACED_SDC=$results/3_place.sdc \
    SLOW_LIB_FILES="$kit/sky130_fd_sc_hd__ss_100C_1v60.lib ${sram}_ss_100C_1v60.lib" \
    FAST_LIB_FILES="$kit/sky130_fd_sc_hd__ff_n40C_1v95.lib ${sram}_ff_n40C_1v95.lib" \
    RC_SCRIPT=$FLOW_HOME/platforms/sky130hd/setRC.tcl TRIAL=$3 SPARE_KIND=$4 TREE_OPTIONS=$5 \
    "$ROUTER" -threads 2 -no_splash -exit scripts/clock_trace/tree_trial.tcl > "$copy/trials/$name.log" 2>&1 \
    || { tail -5 "$copy/trials/$name.log"; echo "FAIL trial $name"; exit 1; }
printf '%s ' "$name"
grep '^trial' "$copy/trials/$name.log" | tr '\n' ' '
echo
