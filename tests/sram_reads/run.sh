#!/bin/sh
# Stale SRAM read check: the bench's runs with the read model in place of the wrapper, then with the clock check
# bound into the macros. RTL_DIR names another copy of rtl/ to run instead, and BENCHES one of the two.
set -e
cd "$(dirname "$0")/../.."
BUILD=${BUILD:-build/sram_reads}
RTL_DIR=${RTL_DIR:-rtl}
HERE=tests/sram_reads
BENCHES=${BENCHES:-model clock}
mkdir -p "$BUILD"

# File lists
sed "s|^rtl/|$RTL_DIR/|" rtl/files.f > "$BUILD/design.f"
if ! grep -qx "$RTL_DIR/lugworm_sram.sv" "$BUILD/design.f"; then
  echo "FAIL sram reads: no wrapper in $BUILD/design.f"
  exit 1
fi
sed "s|^$RTL_DIR/lugworm_sram.sv\$|$HERE/lugworm_sram.sv|" "$BUILD/design.f" > "$BUILD/model.f"
{ echo "$HERE/lugworm_sram_clock_state.sv"; cat "$BUILD/design.f"; echo "$HERE/lugworm_sram_clock_check.sv";
  echo "$HERE/lugworm_sram_clock_binds.sv"; } > "$BUILD/clock.f"

# Both benches, side by side on one thread each
status=0
pids=""
for run in $BENCHES; do
  FILES="$BUILD/$run.f" BUILD="$BUILD/$run" JOBS=1 sh tb/run.sh > "$BUILD/$run.log" 2>&1 &
  pids="$pids $!"
done
for pid in $pids; do
  wait "$pid" || status=1
done

# Every run must have had the model in all ten places, or the clock check bound into all ten macros
for run in $BENCHES; do
  sed "s/^/$run: /" "$BUILD/$run.log"
  case $run in
    model) pattern='^sram read model: [0-9]+ reads' ;;
    clock) pattern='^sram clock check: port clocks' ;;
  esac
  logs=$(ls "$BUILD/$run"/test=*.log 2>/dev/null || true)
  if [ -z "$logs" ]; then
    echo "FAIL sram reads: no run of the $run bench"
    status=1
  fi
  for log in $logs; do
    count=$(grep -Ec "$pattern" "$log" || true)
    if [ "$count" -ne 10 ]; then
      echo "FAIL sram reads: $count of 10 macros reported in $log"
      status=1
    fi
    grep -Eho '^sram clock check: port clocks (gated|follow clk)' "$log" | sort | uniq -c \
      | sed "s|^ *|$run $(basename "$log" .log): |"
  done
done

if [ $status -ne 0 ]; then
  echo "FAIL sram reads"
  exit 1
fi
echo "PASS sram reads"
