#!/usr/bin/env bash
# Scan flush simulation

set -euo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
here=$root/tests/scan_flush
fail() {
  echo "scan_flush: $1"
  echo "SCAN_FLUSH FAIL"
  exit 1
}

[ $# -ge 1 ] || fail "usage: run.sh NETLIST [BUILD_DIR] [CHAIN_LIST]"
netlist=$(realpath -m "$1")
build=$(realpath -m "${2:-$root/build/scan_flush}")
chain_list=$(realpath -m "${3:-$root/build/flow/reports/asap7/alic/base/scan_chains.txt}")
lib_dir=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/lib/NLDM
[ -f "$netlist" ] || fail "netlist $netlist missing"
[ -f "$chain_list" ] || fail "chain list $chain_list missing"
for tool in yosys iverilog vvp timeout; do
  command -v "$tool" > /dev/null || fail "$tool not found"
done

out=$build/$(basename "$netlist" .v)
mkdir -p "$build/models" "$out"
echo "scan_flush: netlist $netlist"
echo "scan_flush: chains $chain_list"

# Read the chain lengths
# Positions must run from 0 in every chain, and chains 0 to 6 are on clk and chain 7 on ring_clk.
lengths=$(awk '
  /^#/ { next }
  NF != 4 || $1 !~ /^[0-7]$/ { print "line " NR " unparsed: " $0; bad = 1; exit }
  $2 != count[$1] + 0 { print "line " NR " out of order: " $0; bad = 1; exit }
  $4 != ($1 < 7 ? "clk" : "ring_clk") { print "line " NR " on the wrong clock: " $0; bad = 1; exit }
  { count[$1]++ }
  END { if (!bad) for (chain = 0; chain < 8; chain++) printf "+length%d=%d ", chain, count[chain] }
' "$chain_list")
[[ $lengths == +length* ]] || fail "bad chain list, $lengths"
listed=$(grep -vc '^#' "$chain_list")
flops=$(grep -cE '^ *SDFH[A-Za-z0-9_]+ ' "$netlist" || true)
[ "$listed" -eq "$flops" ] || fail "chain list has $listed flops, netlist has $flops scan flops"
listed_spares=$(grep -v '^#' "$chain_list" | awk '$3 ~ /^spare_/' | wc -l)
spares=$(grep -cE '^ *SDFH[A-Za-z0-9_]+ +spare_' "$netlist" || true)
[ "$listed_spares" -eq "$spares" ] || fail "chain list has $listed_spares spare flops, netlist has $spares"
echo "scan_flush: $flops scan flops ($spares of them spares), $lengths"

# Build the cell models from the Liberty
# Every corner has the same functions, so the TT files of the three VTs are enough. The SRAMs are
# read as black boxes, so their outputs float, which no scan path can see. opt_clean drops the
# unused second state register that yosys builds for each flop, which cuts the run time.
libs=$(ls "$lib_dir"/asap7sc7p5t_{AO,OA,INVBUF,SIMPLE,SEQ}_{RVT,LVT,SLVT}_TT_nldm_2*.lib*) ||
  fail "standard cell Liberty missing in $lib_dir"
srams=$(ls "$lib_dir"/{fakeram_256x128,fakeram_256x64,fakeram7_256x32}.lib) || fail "SRAM Liberty missing in $lib_dir"
script=""
for lib in $libs; do script+="read_liberty -ignore_miss_func $lib; "; done
for lib in $srams; do script+="read_liberty -lib $lib; "; done
echo "scan_flush: building cell models from $(echo $libs $srams | wc -w) Liberty files"
script+="opt_clean -purge; write_verilog -noattr $build/models/cells.v; write_verilog -noattr -blackboxes $build/models/srams.v"
yosys -q -l "$build/models/yosys.log" -p "$script" > /dev/null || fail "yosys failed, see $build/models/yosys.log"

# Compile
echo "scan_flush: compiling"
start=$SECONDS
iverilog -g2012 -s scan_flush_tb -o "$out/scan_flush.vvp" \
  "$here/scan_flush_tb.sv" "$here/extra_cells.v" "$build/models/cells.v" "$build/models/srams.v" "$netlist" \
  > "$out/compile.log" 2>&1 || { tail -5 "$out/compile.log"; fail "iverilog failed, see $out/compile.log"; }
echo "scan_flush: compiled in $(( SECONDS - start )) s"

# Simulate
echo "scan_flush: simulating"
start=$SECONDS
status=0
timeout 1200 vvp -n "$out/scan_flush.vvp" $lengths 2>&1 | tee "$out/sim.log" || status=$?
echo "scan_flush: simulated in $(( SECONDS - start )) s"

# Judge from the exit status and the verdict line
[ "$status" -eq 0 ] || fail "vvp exited with $status"
grep -q '^SCAN_FLUSH FAIL$' "$out/sim.log" && exit 1
grep -q '^SCAN_FLUSH PASS$' "$out/sim.log" || fail "no verdict in $out/sim.log"
