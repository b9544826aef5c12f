#!/bin/sh
# deliberate test bug: the signed-off base's func model of the fast corner is written
# from the slow corner's parasitics, so scripts/check_models.py must fail on func fast
set -eu
build=${FAULT_BUILD:-build/rdp}
scratch=$build/fault_model

# a build folder whose fast parasitics are the slow ones
rm -rf "$scratch"
mkdir -p "$scratch/views" "$scratch/logs"
ln -s ../6_final.odb "$scratch/6_final.odb"
ln -s ../../views/rdp_slow.spef "$scratch/views/rdp_fast.spef"
ln -s ../../views/rdp_func.sdc "$scratch/views/rdp_func.sdc"

BUILD_DIR=$scratch MODE=func CORNER=fast THREADS=${THREADS:-8} \
  openroad -no_init -no_splash -exit -threads "${THREADS:-8}" flow/rdp/views.tcl > "$scratch/logs/views.log" 2>&1
cp "$scratch/views/rdp_func_fast.lib" "$build/views/rdp_func_fast.lib"
rm -rf "$scratch"
