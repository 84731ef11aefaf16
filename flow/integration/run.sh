#!/bin/bash
# Integration check of the alic views
set -euo pipefail

views=${1:?usage: run.sh VIEWS DATABASE}
database=${2:?usage: run.sh VIEWS DATABASE}
threads=${ALIC_THREADS:-4}
work=$views/integration
mkdir -p "$work"

# The view carries no on-chip variation, while sign-off derates every cell and net of the block by 5%. Its port
# times may therefore differ by 5% of the longest port path with its clock insertion (800 ps at the slow corner),
# plus 5 ps for the top's own slew and load.
export ALIC_MARGIN_NS=${ALIC_MARGIN_NS:-0.045}
export ALIC_PORTS="fft_i[3] fft_q[9] fft_valid fft_ready eq_ready eq_i[0] eq_valid map_i[2] map_valid map_ready
  tim_word[5] tim_valid tim_ready ring_in_data[10] ring_in_valid ring_out_data[20] ring_out_valid"
export ALIC_VIEWS_DIR=$views ALIC_VIEWS_DB=$database ALIC_TOP=$work/alic_top.v

# Ask make for the kit's files
eval "$(make --no-print-directory --file="$FLOW_HOME/Makefile" DESIGN_CONFIG=flow/config.mk WORK_HOME=build/flow \
  print-SLOW_LIB_FILES print-FAST_LIB_FILES print-PLATFORM_DIR print-TECH_LEF print-SC_LEF \
  | sed -n 's/^\([A-Z_]*\): \(.*\)$/export \1="\2"/p')"

# Generate the top from the abstract
python3 flow/integration/make_top.py "$views/alic.lef" "$ALIC_TOP"

status=0
for corner in slow fast; do
  export ALIC_CORNER=$corner ALIC_BLOCK_TIMES=$work/block_$corner.txt ALIC_BLOCK_OUTPUTS=$work/block_${corner}_outputs.txt

  # Time the named ports and every output on the routed block
  echo "integration: block ports at the $corner corner"
  openroad -no_init -no_splash -threads "$threads" -exit flow/integration/block_ports.tcl \
    > "$work/block_$corner.log" 2>&1 || { tail -20 "$work/block_$corner.log"; exit 1; }

  # Time the top on the views
  echo "integration: top at the $corner corner"
  openroad -no_init -no_splash -threads "$threads" -exit flow/integration/check_top.tcl \
    > "$work/top_$corner.log" 2>&1 || status=1
  grep '^check_top:' "$work/top_$corner.log" || { tail -20 "$work/top_$corner.log"; status=1; }
  if ! grep -q "^check_top: PASS $corner" "$work/top_$corner.log"; then
    status=1
  fi
done

if [ $status -ne 0 ]; then
  echo "integration: FAIL"
  exit 1
fi
echo "integration: PASS"
