#!/bin/sh
# Runs one mutant test on the RTL as committed and on a patched copy, in two and in four states: run.sh NAME
set -u
cd "$(dirname "$0")/../.."

NAME=${1:?usage: run.sh NAME}
BUILD=${BUILD:-build/mutant_tests}/$NAME
CELLS=$PDK_ROOT/sky130A/libs.ref/sky130_fd_sc_hd/verilog
MACRO=${SRAM_VIEWS:-build/lugworm/sram}/sky130_sram_1kbyte_1rw1r_32x256_8.v
BENCH=tests/mutants/${NAME}_tb.sv
PATCH=tests/mutants/$NAME.patch
EXPECTED=tests/mutants/$NAME.expected

fail() {
  echo "FAIL mutant test $NAME: $*"
  exit 1
}

[ -n "${SIMULATE:-}" ] || fail "SIMULATE, the four-state simulator's script, is not set"
for file in "$BENCH" "$PATCH" "$EXPECTED" "$MACRO" rtl/files.f; do
  [ -r "$file" ] || fail "cannot read $file"
done
rm -rf "$BUILD"
mkdir -p "$BUILD"

# The macro model prints every access unless told otherwise
sed 's/parameter VERBOSE = 1/parameter VERBOSE = 0/' "$MACRO" > "$BUILD/sram_model.v"
grep -q 'parameter VERBOSE = 0' "$BUILD/sram_model.v" || fail "the SRAM model has no VERBOSE parameter to clear"

# Mutated copy of the RTL
mkdir -p "$BUILD/mutant"
cp --parents $(cat rtl/files.f) "$BUILD/mutant/" || fail "cannot copy the RTL"
patch -s -N -p0 -d "$BUILD/mutant" -i "$PWD/$PATCH" < /dev/null || fail "$PATCH does not apply"
sed "s|^|$BUILD/mutant/|" rtl/files.f > "$BUILD/mutant.f"
cp rtl/files.f "$BUILD/clean.f"

# File list of one variant, for either simulator
file_list() {
  echo "+define+FUNCTIONAL"
  echo "+define+UNIT_DELAY="
  echo "$CELLS/primitives.v"
  echo "$CELLS/sky130_fd_sc_hd.v"
  echo "$BUILD/sram_model.v"
  cat "$BUILD/$1.f"
  echo "$BENCH"
}

# One run; its last result line goes to RESULT and the simulator's exit status to EXIT
run() {
  states=$1
  variant=$2
  file_list "$variant" > "$BUILD/${states}_$variant.f"
  if [ "$states" = two_state ]; then
    verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style --timescale 1ns/1ps -O1 -j "${JOBS:-2}" \
      --top-module "${NAME}_tb" -Mdir "$BUILD/${states}_$variant.obj" -o bench -f "$BUILD/${states}_$variant.f" \
      > "$BUILD/${states}_$variant.build.log" 2>&1 \
      || { tail -20 "$BUILD/${states}_$variant.build.log"; fail "$variant bench does not build in two states"; }
    timeout 600 "$BUILD/${states}_$variant.obj/bench" > "$BUILD/${states}_$variant.log" 2>&1
  else
    timeout 600 "$SIMULATE" "$BUILD/${states}_$variant.f" "${NAME}_tb" 1 > "$BUILD/${states}_$variant.log" 2>&1
  fi
  EXIT=$?
  RESULT=$(grep -E '^BENCH (PASS|FAIL)' "$BUILD/${states}_$variant.log" | tail -1)
  echo "$NAME, $variant RTL, $states: ${RESULT:-no result} (exit $EXIT)"
  grep -E '^ERROR' "$BUILD/${states}_$variant.log" | head -5
}

for states in two_state four_state; do

  # The test passes on the RTL as committed
  run "$states" clean
  [ "$RESULT" = "BENCH PASS" ] && [ "$EXIT" -eq 0 ] \
    || fail "the RTL as committed does not pass in $states (log $BUILD/${states}_clean.log)"

  # It fails on the mutant, and for the reason that it was written for
  run "$states" mutant
  case "$RESULT" in
    "BENCH FAIL ("*" errors)") ;;
    *) fail "the mutant did not fail a check in $states (log $BUILD/${states}_mutant.log)" ;;
  esac
  grep -v '^#' "$EXPECTED" | while IFS= read -r line; do
    [ -n "$line" ] || continue
    grep -qF -- "$line" "$BUILD/${states}_mutant.log" || { echo "missing: $line"; exit 1; }
  done || fail "the mutant failed in $states, but not with every line of $EXPECTED"
done
echo "PASS mutant test $NAME"
