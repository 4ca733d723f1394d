#!/bin/sh
# Icarus runs: the abutted pair and the four-state check after reset
cd "$(dirname "$0")/.." || exit 1
out=build/tb/icarus
mkdir -p "$out"
cells="${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v"
status=0

for bench in smvd_pair_tb smvd_xcheck_tb; do
  if ! iverilog -g2012 -o "$out/$bench.vvp" -s "$bench" "tb/$bench.v" rtl/*.v sim/*.v "$cells" > "$out/$bench.build.log" 2>&1; then
    echo "$bench: does not build, see $out/$bench.build.log"
    status=1
    continue
  fi
  vvp -n "$out/$bench.vvp" > "$out/$bench.log" 2>&1
  grep -E "PASS|FAIL" "$out/$bench.log"
  if grep -q "FAIL" "$out/$bench.log" || ! grep -q "PASS" "$out/$bench.log"; then
    echo "$bench: failed, see $out/$bench.log"
    status=1
  fi
done

exit $status
