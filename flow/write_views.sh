#!/bin/bash
# Hand-off views of the routed block
set -euo pipefail

database=${1:?usage: write_views.sh DATABASE GDS VIEWS}
gds=${2:?usage: write_views.sh DATABASE GDS VIEWS}
views=${3:?usage: write_views.sh DATABASE GDS VIEWS}
threads=${ALIC_THREADS:-4}

for file in "$database" "$gds"; do
  if [ ! -f "$file" ]; then
    echo "write_views: FAIL no $file"
    exit 1
  fi
done
mkdir -p "$views"

# Ask make for the corner libraries
eval "$(make --no-print-directory --file="$FLOW_HOME/Makefile" DESIGN_CONFIG=flow/config.mk WORK_HOME=build/flow \
  print-SLOW_LIB_FILES print-FAST_LIB_FILES print-PLATFORM_DIR | sed -n 's/^\([A-Z_]*\): \(.*\)$/export \1="\2"/p')"
export ALIC_VIEWS_DB=$database ALIC_VIEWS_DIR=$views

# Write each corner's timing views in a session of its own
# With both corners loaded, the fast model takes the slow clock-to-output delays.
for corner in slow fast; do
  ALIC_VIEWS_CORNER=$corner openroad -no_init -no_splash -threads "$threads" -exit flow/write_views.tcl \
    > "$views/write_views_$corner.log" 2>&1 || { tail -20 "$views/write_views_$corner.log"; exit 1; }
  grep '^write_views:' "$views/write_views_$corner.log"
done

# Write each mode's constraints
for mode in func shift; do
  ALIC_VIEWS_MODE=$mode openroad -no_init -no_splash -threads "$threads" -exit flow/write_views_mode.tcl \
    > "$views/write_views_$mode.log" 2>&1 || { tail -20 "$views/write_views_$mode.log"; exit 1; }
  grep '^write_views:' "$views/write_views_$mode.log"
done

# Copy the layout
cp "$gds" "$views/alic.gds"

# List the views
for file in alic.gds alic.lef alic_slow.lib alic_fast.lib alic_slow_early.lib alic_fast_early.lib alic.v \
  alic_slow.spef alic_fast.spef alic_func.sdc alic_shift.sdc; do
  if [ ! -s "$views/$file" ]; then
    echo "write_views: FAIL $views/$file is missing or empty"
    exit 1
  fi
  printf 'write_views: %-20s %10d bytes\n' "$file" "$(stat -c %s "$views/$file")"
done
