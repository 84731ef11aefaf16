#!/usr/bin/env bash
# Ring node reset race simulation

set -u -o pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
here=$root/tests/ring_race
rtl_dir=$(realpath -ms "${1:-$root/rtl}")
shift $(( $# > 0 ? 1 : 0 ))
cd "$root"

fail() {
  echo "ring_race: $1"
  echo "RING_RACE FAIL: $1"
  exit 1
}

# Find the tools and the files
for tool in iverilog vvp timeout realpath; do
  command -v "$tool" > /dev/null || fail "$tool not found"
done
tb=$here/ring_race_tb.sv
model=$here/clock_gate_model.sv
for file in "$tb" "$model"; do
  [ -f "$file" ] || fail "$file missing"
done
[ -d "$rtl_dir" ] || fail "RTL folder $rtl_dir missing"
for file in control_unit.sv ring_node.sv async_fifo.sv reset_control.sv core_registers.sv; do
  [ -f "$rtl_dir/$file" ] || fail "$rtl_dir/$file missing"
done

# Every RTL file but the clock gate, which the model replaces
rtl_files=()
for file in "$rtl_dir"/*.sv; do
  [ "$(basename "$file")" = clock_gate.sv ] || rtl_files+=("$file")
done

# Name the output after the RTL folder's path in the project
relative=$(realpath -ms --relative-to="$root" "$rtl_dir")
out=build/ring_race/runs/${relative//\//_}
rm -rf "$out"
mkdir -p "$out" || fail "cannot make $out"
echo "ring_race: RTL from $rtl_dir, ${#rtl_files[@]} files and the clock gate model, output in $out"

# Compile with the bench first so that its timescale covers the RTL
echo "ring_race: compiling"
start=$SECONDS
timeout 120 iverilog -g2012 -s ring_race_tb -o "$out/ring_race.vvp" "$tb" "$model" "${rtl_files[@]}" \
  > "$out/compile.log" 2>&1
compile_status=$?
if [ $compile_status -ne 0 ]; then
  grep -E ': (error|sorry):' "$out/compile.log" | head -20
  fail "iverilog exited with $compile_status, see $out/compile.log"
fi
echo "ring_race: compiled in $(( SECONDS - start )) s, $(grep -c 'warning\|sorry' "$out/compile.log") warnings in $out/compile.log"

# Simulate
echo "ring_race: simulating${*:+ with $*}"
start=$SECONDS
log=$out/sim.log
timeout 120 vvp -n "$out/ring_race.vvp" "$@" 2>&1 | tee "$log"
sim_status=${PIPESTATUS[0]}
echo "ring_race: simulated in $(( SECONDS - start )) s" >> "$log"

# Judge from the verdict line and the exit status
[ $sim_status -eq 124 ] && fail "simulation timed out after 120 s, see $log"
verdict=$(grep -E '^RING_RACE (PASS$|FAIL: )' "$log" | tail -1)
[ -n "$verdict" ] || fail "no verdict line in $log, vvp exited with $sim_status"
[ "$(grep -c '^RING_RACE ' "$log")" -eq 1 ] || fail "more than one verdict line in $log"
if [ "$verdict" = "RING_RACE PASS" ]; then
  if [ $sim_status -ne 0 ]; then
    fail "vvp exited with $sim_status after a pass"
  fi
  exit 0
fi
exit 1
