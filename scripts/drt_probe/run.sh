#!/bin/sh
# Usage: scripts/drt_probe/run.sh WINDOW VARIANT, from the top of the repository.
set -eu
window=$1
variant=$2
probe=build/drt-probe
folder=$probe/$window/$variant
mkdir -p "$folder"

case $window in
  w1) area="45.0 0.0 97.0 50.0" ;;
  w2) area="104.5 88.0 154.5 138.24" ;;
  w3) area="40.0 40.0 90.0 90.0" ;;
  *) echo "unknown window $window" >&2; exit 1 ;;
esac

export FLOW_HOME=${FLOW_HOME:-/opt/orfs/flow}
export NUM_THREADS=3

if [ ! -f "$probe/crop_$window.odb" ]; then
  CROP_INPUT=$probe/5_1_grt.odb CROP_OUTPUT=$probe/crop_$window.odb CROP_WINDOW="$area" \
    openroad -no_init -no_splash -threads 1 -exit scripts/drt_probe/crop.tcl > "$probe/crop_$window.log" 2>&1
fi

PROBE_INPUT=$probe/crop_$window.odb PROBE_REPORTS=$folder PROBE_VARIANT=$variant \
  /usr/bin/time -v -o "$folder/time.txt" \
  openroad -no_init -no_splash -threads 3 -exit scripts/drt_probe/variant.tcl > "$folder/route.log" 2>&1
grep -E "^probe:" "$folder/route.log"
