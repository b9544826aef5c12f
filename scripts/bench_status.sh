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
for file in "$design" tb/rdp_status_tb.sv tests/cdc/sync_2ff_late.sv $models; do
  [ -f "$file" ] || fail "$file is missing"
done
rtl=$(python3 -c "import json, sys; print(' '.join(json.load(open(sys.argv[1]))['files']))" "$design") ||
  fail "no file list in $design"
period=$(python3 -c "import json, sys; print(json.load(open(sys.argv[1]))['clocks'][0]['period_ns'])" "$design") ||
  fail "no clock period in $design"
case " $rtl " in
  *" rtl/sync_2ff.sv "*|*"/rtl/sync_2ff.sv "*) ;;
  *) fail "$design lists no rtl/sync_2ff.sv" ;;
esac
late_rtl=$(for file in $rtl; do case $file in */sync_2ff.sv) echo tests/cdc/sync_2ff_late.sv ;; *) echo "$file" ;; esac; done)
rm -rf "$work"
mkdir -p "$work"

# the RTL as it is, and with synchronisers that resolve late
build() {
  # shellcheck disable=SC2086
  verilator --binary --timing --timescale 1ns/1ps -j 2 -Wno-fatal -Wno-lint -Wno-style -DFUNCTIONAL \
    --x-initial unique --x-assign unique --MAKEFLAGS "OPT_FAST=-O1 OPT_GLOBAL=-O1" \
    --top-module rdp_status_tb -Mdir "$work/$1" -o rdp_status $models $2 tb/rdp_status_tb.sv \
    > "$work/$1.log" 2>&1
}
build rtl "$rtl" &
rtl_build=$!
build late "$late_rtl" &
late_build=$!
built=0
wait $rtl_build || built=1
wait $late_build || built=1
for model in rtl late; do
  if [ ! -x "$work/$model/rdp_status" ]; then
    grep '%Error' "$work/$model.log" | head -20
    fail "compile of the $model model (see $work/$model.log)"
  fi
done
[ "$built" -eq 0 ] || fail "compile (see $work/rtl.log and $work/late.log)"

# both grades, each run at its own ring phase
runs="rtl $period 1
rtl $period 2
rtl 8.333 3
late $period 1
late $period 2
late 8.333 3"
while read -r model run_period seed; do
  log="$work/${model}_${run_period}_${seed}.log"
  timeout 300 "$work/$model/rdp_status" +seed="$seed" +period_ns="$run_period" > "$log" 2>&1 &
done <<EOF_RUNS
$runs
EOF_RUNS
wait || true
failed=0
total=0
while read -r model run_period seed; do
  log="$work/${model}_${run_period}_${seed}.log"
  verdict=$(grep '^BENCH' "$log" | tail -n 1)
  echo "$model synchronisers, seed $seed, period $run_period ns: ${verdict:-no verdict}"
  total=$((total + 1))
  [ "$verdict" = "BENCH PASS" ] || failed=$((failed + 1))
done <<EOF_RUNS
$runs
EOF_RUNS
[ "$failed" -eq 0 ] || fail "$failed of $total runs (logs in $work)"
echo "bench_status: PASS"
