#!/bin/sh
# usage: scripts/bench_status.sh [design.json] (BENCH_STATUS_WORK may override the work folder)
set -eu
cd "$(dirname "$0")/.."

design=${1:-design.json}
work=${BENCH_STATUS_WORK:-build/rdp/bench_status}
srams=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
models="scripts/power_clock_gate.v $srams/RM_IHPSG13_1P_core_behavioral_bm_bist.v
  $srams/RM_IHPSG13_1P_512x64_c2_bm_bist.v $srams/RM_IHPSG13_1P_256x48_c2_bm_bist.v"

fail() {
  echo "bench_status: FAIL $*"
  exit 1
}

command -v verilator >/dev/null 2>&1 || fail "verilator not found"
for file in "$design" tb/rdp_status_tb.sv $models; do
  [ -f "$file" ] || fail "$file is missing"
done
rtl=$(python3 -c "import json, sys; print(' '.join(json.load(open(sys.argv[1]))['files']))" "$design") ||
  fail "no file list in $design"
period=$(python3 -c "import json, sys; print(json.load(open(sys.argv[1]))['clocks'][0]['period_ns'])" "$design") ||
  fail "no clock period in $design"
rm -rf "$work"
mkdir -p "$work"

# shellcheck disable=SC2086
verilator --binary --timing --timescale 1ns/1ps -j 4 -Wno-fatal -Wno-lint -Wno-style -DFUNCTIONAL \
  --x-initial unique --x-assign unique --MAKEFLAGS "OPT_FAST=-O1 OPT_GLOBAL=-O1" \
  --top-module rdp_status_tb -Mdir "$work/obj" -o rdp_status $models $rtl tb/rdp_status_tb.sv \
  > "$work/compile.log" 2>&1 || { grep '%Error' "$work/compile.log" | head -20; fail "compile (see $work/compile.log)"; }

# both grades, three ring phases each
failed=0
for run_period in "$period" 8.333; do
  for seed in 1 2 3; do
    log="$work/run_${run_period}_${seed}.log"
    timeout 300 "$work/obj/rdp_status" +seed="$seed" +period_ns="$run_period" > "$log" 2>&1 || true
    verdict=$(grep '^BENCH' "$log" | tail -n 1)
    echo "seed $seed, period $run_period ns: ${verdict:-no verdict}"
    [ "$verdict" = "BENCH PASS" ] || failed=$((failed + 1))
  done
done
[ "$failed" -eq 0 ] || fail "$failed of 6 runs (logs in $work)"
echo "bench_status: PASS"
