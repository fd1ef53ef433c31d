#!/usr/bin/env bash
# ==============================================================================
# xcheck.sh
# Four-state checks of the top outputs in Icarus
# ==============================================================================
# Icarus reads no concurrent assertions, so the RTL is elaborated by Yosys
# with the own macro models (assertions dropped, processes kept).
set -euo pipefail

out=build/xcheck
mkdir -p "$out"
export TMPDIR=/tmp

rtl=$(python3 -c 'import json; print(" ".join(json.load(open("designs/cc_top.json"))["files"]))')

yosys -q -l "$out/elaborate.log" -p "
  read_slang --top cc_top --ignore-assertions $rtl tb/models/*.sv
  hierarchy -top cc_top
  proc
  opt_clean
  write_verilog -noattr $out/cc_top_elaborated.v
"

# Reset check and traffic check, side by side
checks="cc_top_xcheck cc_top_traffic_xcheck"

run_check() {
  local bench=$1
  local status=0
  rm -f "$out/$bench.log"
  iverilog -g2012 -o "$out/$bench.vvp" -s "$bench" "tb/xcheck/$bench.sv" "$out/cc_top_elaborated.v" \
    > "$out/$bench.compile.log" 2>&1 || status=$?
  if [ "$status" -ne 0 ]; then
    cat "$out/$bench.compile.log" > "$out/$bench.log"
    echo "XCHECK FAIL iverilog ended with status $status" >> "$out/$bench.log"
    return
  fi
  timeout 300 vvp -n "$out/$bench.vvp" > "$out/$bench.log" 2>&1 || status=$?
  if [ "$status" -ne 0 ]; then
    echo "XCHECK FAIL vvp ended with status $status" >> "$out/$bench.log"
  fi
}

for bench in $checks; do
  run_check "$bench" &
done
wait

failed=""
for bench in $checks; do
  echo "=== $bench"
  cat "$out/$bench.log" 2>/dev/null || echo "XCHECK FAIL no log"
  if ! grep -q '^XCHECK PASS$' "$out/$bench.log" 2>/dev/null \
     || grep -q '^XCHECK FAIL' "$out/$bench.log"; then
    failed="$failed $bench"
  fi
done
if [ -n "$failed" ]; then
  echo "xcheck.sh: failed:$failed"
  exit 1
fi
echo "xcheck.sh: every check passed"
