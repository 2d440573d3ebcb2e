#!/bin/sh
# Latency record: the worst latency that the testbench's latency runs measure at each midamble spacing
cd "$(dirname "$0")/../.."

fail() {
  echo "FAIL latency: $*"
  exit 1
}

[ -n "$OUT_DIR" ] || fail "OUT_DIR is not set"
rm -rf "$OUT_DIR"
mkdir -p "$OUT_DIR"
record="$OUT_DIR/latency.txt"

# The specification's limit, in clock edges
limit=22

BUILD="$OUT_DIR/tb" timeout 600 sh tb/run.sh latency_m4 latency_m8 latency_m16 > "$OUT_DIR/runs.log" 2>&1
status=$?
cat "$OUT_DIR/runs.log"

{
  echo "# Latency from the first midamble tone to the first held tone out, limit $limit cycles"
  printf '%-8s %-14s %-10s %-8s %s\n' spacing run midambles cycles result
} > "$record"
failed=""
for spacing in 4 8 16; do
  log="$OUT_DIR/tb/test=latency_m$spacing.log"
  cycles=$(sed -n 's/^FIGURE latency_cycles \([0-9][0-9]*\)$/\1/p' "$log" 2>/dev/null | tail -1)
  midambles=$(sed -n 's/^pass [0-9]*: worst latency so far [0-9]* over \([0-9]*\) midambles$/\1/p' "$log" 2>/dev/null | tail -1)
  if ! grep -q '^BENCH PASS' "$log" 2>/dev/null; then
    result="bench failed"
  elif [ -z "$cycles" ]; then
    result="no figure"
  elif [ "$cycles" -gt $limit ]; then
    result="over the limit"
  else
    result="met"
  fi
  [ "$result" = met ] || failed="$failed M=$spacing"
  printf '%-8s %-14s %-10s %-8s %s\n' "$spacing" "latency_m$spacing" "${midambles:--}" "${cycles:--}" "$result" >> "$record"
done
cat "$record"
[ $status -eq 0 ] || fail "the latency runs ended with $status"
[ -z "$failed" ] || fail "${failed# } (record in $record)"
echo "PASS latency: record in $record"
