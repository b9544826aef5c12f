#!/bin/sh
# usage: scripts/scan_shift.sh (PLACED_DB, SCAN_REPORT and SCAN_WORK may override the defaults)
set -eu
cd "$(dirname "$0")/.."

database=${PLACED_DB:-build/rdp/3_place.odb}
report=${SCAN_REPORT:-build/rdp/reports/scan_chains.rpt}
work=${SCAN_WORK:-build/rdp/scan_shift}
cells=$FLOW_HOME/platforms/ihp-sg13g2/verilog/sg13g2_stdcell.v
srams=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog

fail() {
  echo "scan_shift: FAIL $*"
  exit 1
}

for file in "$database" "$report" "$cells" "$srams/RM_IHPSG13_1P_core_behavioral_bm_bist.v"; do
  [ -f "$file" ] || fail "$file is missing"
done
mkdir -p "$work"

# netlist of the placed database
PLACED_DB=$database NETLIST=$work/rdp.v \
  openroad -no_init -no_splash -exit -threads 1 tests/scan/write_netlist.tcl > "$work/netlist.log" 2>&1 ||
  fail "netlist not written from $database (see $work/netlist.log)"

# scan flops take their delayed twins from the testbench
sed -E 's/^( *)sg13g2_(sdfrbpq_[12]|sdfrbp_[12]|sdfbbp_1) /\1scan_flop_\2 /' "$work/rdp.v" > "$work/rdp_scan.v"
flops=$(grep -cE '^ *scan_flop_' "$work/rdp_scan.v" || true)
spares=$(grep -cE '^ *scan_flop_[a-z0-9_]+ +spare_' "$work/rdp_scan.v" || true)
plain=$(grep -cE '^ *sg13g2_(dfrbp|dlh|dll)[a-z_0-9]* ' "$work/rdp_scan.v" || true)

# chain lengths as stitched
lengths=""
total=0
for chain in 0 1 2 3 4 5 6 7; do
  length=$(awk -v chain="$chain" '$1 == "chain" && $2 == chain && $4 == "flops" { print $3 }' "$report")
  [ -n "$length" ] || fail "chain $chain is missing from $report"
  lengths="$lengths +length$chain=$length"
  total=$((total + length))
done
# Spare flops are named as spares, and a chain holds one only where a revision uses it.
used=$((flops - spares))
echo "scan_shift: $used scan flops, $spares spare flops and $plain other storage cells in the netlist, $total in the chains of $report"
[ "$plain" -eq 0 ] || fail "$plain flops or latches without scan"
[ "$total" -ge "$used" ] && [ "$total" -le "$flops" ] || fail "the chains hold $total flops, the netlist $used and $spares spares"

# shift simulation
iverilog -g2012 -DFUNCTIONAL -s scan_shift_tb -o "$work/scan_shift.vvp" \
  tests/scan/scan_shift_tb.sv "$work/rdp_scan.v" "$cells" \
  "$srams/RM_IHPSG13_1P_core_behavioral_bm_bist.v" \
  "$srams/RM_IHPSG13_1P_512x64_c2_bm_bist.v" "$srams/RM_IHPSG13_1P_256x48_c2_bm_bist.v" \
  > "$work/compile.log" 2>&1 || { grep -v 'sorry: ifnone' "$work/compile.log" | head -20; fail "compile"; }
# shellcheck disable=SC2086
vvp -n "$work/scan_shift.vvp" $lengths > "$work/scan_shift.log" 2>&1 || true
grep -E '^(PASS|FAIL|scan_shift)' "$work/scan_shift.log" || true
grep -q '^scan_shift: all 8 chains passed' "$work/scan_shift.log" || fail "see $work/scan_shift.log"
