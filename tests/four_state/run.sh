#!/usr/bin/env bash
# Four-state reset check

set -u -o pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
rtl_dir=$(realpath -ms "${1:-$root/rtl}")
shift $(( $# > 0 ? 1 : 0 ))
cd "$root"

fail() {
  echo "four_state: $1"
  echo "FOUR_STATE FAIL: $1"
  exit 1
}

# Find the tools and the kit models
for tool in iverilog vvp timeout; do
  command -v "$tool" > /dev/null || fail "$tool not found"
done

flow_home=${FLOW_HOME:-/opt/orfs/flow}
kit=$flow_home/platforms/asap7/verilog
kit_models=(
  "$kit/fakeram_256x128.v"
  "$kit/fakeram_256x64.v"
  "$kit/fakeram7_256x32.v"
  "$kit/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v"
)
for model in "${kit_models[@]}"; do
  [ -f "$model" ] || fail "kit model $model missing"
done

rtl_files=("$rtl_dir"/*.sv)
[ -f "${rtl_files[0]}" ] || fail "no RTL in $rtl_dir"

# Run the plain reset, then a beat held on the FFT port from time 0, unless plusargs name one run
variants=("" "+fft_from_start")
if [ $# -gt 0 ]; then
  variants=("$*")
fi

# Name the output after the RTL folder's path in the project
relative=$(realpath -ms --relative-to="$root" "$rtl_dir")
out=build/four_state/runs/${relative//\//_}
rm -rf "$out"
mkdir -p "$out/kit"
echo "four_state: RTL from $rtl_dir, ${#rtl_files[@]} files, output in $out"

# Read the kit models without their edge-sensitive path delays.
# Icarus 13 cannot parse an edge with *> or ifnone on an edge path. Both carry zero delay,
# and the timing checks stay so that the clock gates' delayed nets are still driven.
dropped=0
for model in "${kit_models[@]}"; do
  copy=$out/kit/$(basename "$model")
  sed -E '/ifnone *\( *(posedge|negedge)|\*>/d' "$model" > "$copy"
  dropped=$(( dropped + $(wc -l < "$model") - $(wc -l < "$copy") ))
done
echo "four_state: kit models read into $out/kit, $dropped path delay lines dropped"

# Compile with the bench first so that its timescale covers the RTL
echo "four_state: compiling"
iverilog -g2012 -s four_state_tb -o "$out/four_state.vvp" \
  tests/four_state/four_state_tb.sv "${rtl_files[@]}" "$out"/kit/*.v > "$out/compile.log" 2>&1
compile_status=$?
if [ $compile_status -ne 0 ]; then
  grep -E ': (error|sorry):' "$out/compile.log" | grep -v 'constant selects in always_' |
    while IFS=: read -r file line message; do
      echo "$file:$line:$message"
      [ -f "$file" ] && echo "    $(sed -n "${line}p" "$file" | sed 's/^ *//')"
    done
  fail "iverilog exited with $compile_status, see $out/compile.log"
fi
echo "four_state: compiled, $(grep -c 'warning\|sorry' "$out/compile.log") warnings in $out/compile.log"

for variant in "${variants[@]}"; do
  # Name each log after its plusargs
  name=plain
  [ -n "$variant" ] && name=${variant//[^A-Za-z0-9_=]/}
  log=$out/sim_$name.log

  # Run the bench
  echo "four_state: simulating ${variant:-without plusargs}"
  # shellcheck disable=SC2086
  timeout 60 vvp -n "$out/four_state.vvp" $variant 2>&1 | tee "$log"
  sim_status=${PIPESTATUS[0]}

  # Judge from the verdict line and the exit status
  if grep -q '^FOUR_STATE FAIL' "$log"; then
    echo "four_state: $name failed, vvp exited with $sim_status"
    exit 1
  fi
  if grep -q '^ERROR' "$log"; then
    fail "RTL assertion failed, see $log"
  fi
  if [ $sim_status -ne 0 ]; then
    fail "vvp exited with $sim_status in $name"
  fi
  if ! grep -q '^FOUR_STATE PASS$' "$log"; then
    fail "no verdict line in $log"
  fi
  echo "four_state: $name passed"
done
echo "four_state: passed, ${#variants[@]} runs"
