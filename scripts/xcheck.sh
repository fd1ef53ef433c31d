#!/usr/bin/env bash
# ==============================================================================
# xcheck.sh
# Four-state reset check in Icarus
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

iverilog -g2012 -o "$out/cc_top_xcheck.vvp" -s cc_top_xcheck \
  tb/xcheck/cc_top_xcheck.sv "$out/cc_top_elaborated.v"
timeout 600 vvp -n "$out/cc_top_xcheck.vvp" | tee "$out/cc_top_xcheck.log"
grep -q '^XCHECK PASS$' "$out/cc_top_xcheck.log"
