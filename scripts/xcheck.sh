#!/bin/sh
# usage: scripts/xcheck.sh (XCHECK_WORK may override the work folder)
set -eu
cd "$(dirname "$0")/.."

work=${XCHECK_WORK:-build/rdp/xcheck}
cells=$FLOW_HOME/platforms/ihp-sg13g2/verilog/sg13g2_stdcell.v
srams=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog

fail() {
  echo "xcheck: FAIL $*"
  exit 1
}

for file in design.json "$cells" "$srams/RM_IHPSG13_1P_core_behavioral_bm_bist.v"; do
  [ -f "$file" ] || fail "$file is missing"
done
rtl=$(python3 -c "import json; print(' '.join(json.load(open('design.json'))['files']))") ||
  fail "no file list in design.json"
mkdir -p "$work"

# four-state simulation of the RTL, kit cells and SRAM models
# shellcheck disable=SC2086
iverilog -g2012 -DFUNCTIONAL -s xcheck_tb -o "$work/xcheck.vvp" \
  tests/xcheck/xcheck_tb.sv $rtl "$cells" \
  "$srams/RM_IHPSG13_1P_core_behavioral_bm_bist.v" \
  "$srams/RM_IHPSG13_1P_512x64_c2_bm_bist.v" "$srams/RM_IHPSG13_1P_256x48_c2_bm_bist.v" \
  > "$work/compile.log" 2>&1 || { grep -v 'sorry:' "$work/compile.log" | head -20; fail "compile"; }
vvp -n "$work/xcheck.vvp" > "$work/xcheck.log" 2>&1 || true
grep -E '^(FAIL|xcheck:)' "$work/xcheck.log" || true
grep -q '^xcheck: PASS' "$work/xcheck.log" || fail "see $work/xcheck.log"
