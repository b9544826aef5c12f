#!/bin/sh
# usage: BUILD_DIR=build/rdp POWER_STAGE=4_cts [POWER_SPEF=typ.spef] [POWER_PLUSARGS=...] [THREADS=4] scripts/power_estimate.sh
set -eu
cd "$(dirname "$0")/.."

build=${BUILD_DIR:-build/rdp}
stage=${POWER_STAGE:-4_cts}
spef=${POWER_SPEF:-}
threads=${THREADS:-4}
plusargs=${POWER_PLUSARGS:-+test=workload +seed=1}
database=$build/$stage.odb
work=$build/power_estimate/$stage
report=$build/reports/power_estimate_$stage.txt
liberty=$FLOW_HOME/platforms/ihp-sg13g2/lib/sg13g2_stdcell_typ_1p20V_25C.lib
srams=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
bench=$(python3 -c "import json; print(' '.join(json.load(open('design.json'))['bench']['files']))")

fail() {
  echo "power_estimate: FAIL $*"
  rm -f "$report"
  exit 1
}

rm -f "$report" "$build/reports/power_estimate_$stage.tsv"
# shellcheck disable=SC2086
for file in "$database" "$liberty" "$srams/RM_IHPSG13_1P_core_behavioral_bm_bist.v" $bench ${spef:+"$spef"}; do
  [ -f "$file" ] || fail "$file is missing"
done
rm -rf "$work"
mkdir -p "$work" "$build/reports"
start=$(date +%s)

# netlist of the database
POWER_DB=$database POWER_NETLIST=$work/rdp.v \
  openroad -no_init -no_splash -exit -threads 1 scripts/power_netlist.tcl > "$work/netlist.log" 2>&1 ||
  fail "netlist not written from $database (see $work/netlist.log)"

# cell models from the Liberty functions
yosys -q -l "$work/cells.log" -p "read_liberty -ignore_miss_func $liberty; write_verilog -noattr $work/cells.v" > /dev/null 2>&1 ||
  fail "cell models (see $work/cells.log)"

# gate-level bench
# shellcheck disable=SC2086
verilator --cc --exe --build -j "$threads" --timing --trace-saif --trace-underscore \
  -DFUNCTIONAL --top-module rdp_tb --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-MULTITOP \
  -Mdir "$work/obj" -o rdp_power \
  rtl/rdp_pkg.sv $bench "$work/rdp.v" "$work/cells.v" scripts/power_clock_gate.v \
  "$srams/RM_IHPSG13_1P_core_behavioral_bm_bist.v" \
  "$srams/RM_IHPSG13_1P_512x64_c2_bm_bist.v" "$srams/RM_IHPSG13_1P_256x48_c2_bm_bist.v" \
  "$PWD/scripts/power_bench.cpp" > "$work/compile.log" 2>&1 ||
  { grep '%Error' "$work/compile.log" | head -20; fail "compile (see $work/compile.log)"; }
compiled=$(date +%s)

# workload
# shellcheck disable=SC2086
"$work/obj/rdp_power" $plusargs +saif="$work/activity.saif" > "$work/bench.log" 2>&1 ||
  { tail -5 "$work/bench.log"; fail "simulation stopped (see $work/bench.log)"; }
grep -E '^BENCH (PASS|FAIL)' "$work/bench.log" || true
grep -q '^BENCH FAIL' "$work/bench.log" && fail "the bench failed (see $work/bench.log)"
grep -qx 'BENCH PASS' "$work/bench.log" || fail "no pass line in $work/bench.log"
duration=$(awk '$1 == "(DURATION" { sub(/\)/, "", $2); print $2; exit }' "$work/activity.saif")
[ -n "$duration" ] || fail "no duration in $work/activity.saif"
simulated=$(date +%s)

# power at the typical corner
POWER_STAGE=$stage POWER_SPEF=$spef POWER_SAIF=$work/activity.saif POWER_SCOPE=TOP/rdp_tb/dut \
  POWER_REPORT=$report POWER_DURATION=$duration POWER_WORKLOAD="$plusargs ($(head -1 "$work/bench.log"))" \
  BUILD_DIR=$build THREADS=$threads \
  openroad -no_init -no_splash -exit -threads "$threads" scripts/power_estimate.tcl > "$work/power.log" 2>&1 ||
  { grep -E 'ERROR|Error' "$work/power.log" | head -5; fail "power (see $work/power.log)"; }
[ -f "$report" ] || fail "no report $report"
end=$(date +%s)

echo "run time   netlist and build $((compiled - start)) s, simulation $((simulated - compiled)) s, power $((end - simulated)) s" >> "$report"
cat "$report"
