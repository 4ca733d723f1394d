#!/bin/sh
# Scan shift simulation of the netlist through every chain, in Icarus
cd "$(dirname "$0")/.." || exit 1
input=$1
chains=$2
out=$3
cells=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/verilog/stdcell
mkdir -p "$out" || exit 1

fail() {
  echo "scan_shift: $*"
  echo "CHECK scan_shift 0 9 FAIL"
  exit 1
}

for file in "$input" "$chains"; do
  [ -s "$file" ] || fail "cannot read $file"
done

# Netlist
case $input in
  *.odb)
    CHECK_DB=$input CHECK_NETLIST=$out/netlist.v openroad -no_init -exit -log "$out/write_netlist.log" \
      checks/write_netlist.tcl > /dev/null 2>&1 || fail "write_verilog failed, see $out/write_netlist.log"
    netlist=$out/netlist.v
    ;;
  *.v)
    netlist=$input
    ;;
  *)
    fail "$input is neither a database nor a netlist"
    ;;
esac

# The kit has models of its RVT cells only. LVT and SLVT cells have the same function, so their
# names are mapped to the RVT models here.
#
# The cell models have no delay, so a scan flip-flop behind a deeper clock branch would take its
# neighbour's new output in the same time step. Each scan flip-flop output therefore drives its
# net through an assignment with 1 ps of delay.
awk '
  BEGIN { print "`timescale 1ns/1ps" }
  /^ *[A-Za-z0-9_]+_ASAP7_75t_S?L / { sub(/_ASAP7_75t_S?L /, "_ASAP7_75t_R ") }
  /^ *SDFH[A-Za-z0-9_]+_ASAP7_75t_R / { scan = 1 }
  scan && index($0, ".QN(") {
    at = index($0, ".QN(")
    rest = substr($0, at + 4)
    if (rest ~ /\)\);$/) { tail = "));" } else if (rest ~ /\),$/) { tail = ")," } else { print "unparsed: " $0 > "/dev/stderr"; exit 1 }
    net = substr(rest, 1, length(rest) - length(tail))
    if (net != "") {
      delayed[++count] = net
      $0 = substr($0, 1, at - 1) ".QN(scan_delay_" count tail
    }
  }
  /\);$/ { scan = 0 }
  /^endmodule/ {
    for (i = 1; i <= count; i++) print "  assign #0.001 " delayed[i] " = scan_delay_" i ";"
    if (count == 0) { print "no scan flip-flop in the netlist" > "/dev/stderr"; exit 1 }
  }
  { print }
' "$netlist" > "$out/netlist_sim.v" || fail "cannot map $netlist"

# Chain list: a header line per chain and one line per flip-flop
awk -v out="$out/plusargs" '
  /^chain [0-9]+ clock [a-z_]+ length [0-9]+ inversions [0-9]+$/ {
    if (chain != "" && count != size) { print "chain " chain " lists " count " flip-flops, not " size; bad = 1 }
    chain = $2; size = $6; count = 0; chains++
    printf "+length%d=%d\n+parity%d=%d\n", $2, $6, $2, $8 % 2 > out
    next
  }
  /^  [^ ]+$/ && chain != "" { count++; next }
  { print "unparsed line " NR ": " $0; bad = 1 }
  END {
    if (chain != "" && count != size) { print "chain " chain " lists " count " flip-flops, not " size; bad = 1 }
    if (chains != 9) { print chains + 0 " chains listed, not 9"; bad = 1 }
    exit bad
  }
' "$chains" || fail "bad chain list $chains"

# Build and run
iverilog -g2012 -o "$out/scan_shift.vvp" -s scan_shift_tb checks/scan_shift_tb.v "$out/netlist_sim.v" sim/*.v \
  "$cells"/asap7sc7p5t_AO_RVT_TT_201020.v "$cells"/asap7sc7p5t_INVBUF_RVT_TT_201020.v \
  "$cells"/asap7sc7p5t_OA_RVT_TT_201020.v "$cells"/asap7sc7p5t_SEQ_RVT_TT_220101.v \
  "$cells"/asap7sc7p5t_SIMPLE_RVT_TT_201020.v "$cells"/empty.v > "$out/build.log" 2>&1 \
  || fail "does not build, see $out/build.log"
vvp -n "$out/scan_shift.vvp" $(cat "$out/plusargs") > "$out/scan_shift.log" 2>&1
grep -E '^chain ' "$out/scan_shift.log"
result=$(grep '^CHECK scan_shift ' "$out/scan_shift.log")
[ -n "$result" ] || fail "no verdict, see $out/scan_shift.log"
echo "$result"
if [ "$result" != "CHECK scan_shift 9 9 PASS" ]; then
  echo "scan_shift: see $out/scan_shift.log"
  exit 1
fi
