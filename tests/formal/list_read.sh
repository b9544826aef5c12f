#!/bin/sh
# usage: tests/formal/list_read.sh [WORK]
# LIST_READ_PLANTED=1 compares list A's read data in every cycle instead, which must fail.
set -eu
cd "$(dirname "$0")/../.."

work=${1:-build/formal/list_read}
lib=$FLOW_HOME/platforms/ihp-sg13g2/lib
planted=${LIST_READ_PLANTED:-0}
seconds=${LIST_READ_SECONDS:-1800}

fail() {
  echo "list_read: FAIL $*"
  exit 1
}

rtl=$(python3 -c "import json; print(' '.join(json.load(open('design.json'))['files']))") ||
  fail "no file list in design.json"
rm -rf "$work"
mkdir -p "$work"

# nets cut into free inputs in every part: the ring, the sorters, the pair
# checker's phase distance, the detector's magnitudes and threshold
common="req staged sack rst_ring a_count a_key a_idx a_dbin match b_idx sorter_a_busy sorter_b_busy u_checker.distance
  u_detector.centre_mag u_detector.above u_detector.above_left u_detector.above_right u_detector.left
  u_detector.right u_detector.below u_detector.below_left u_detector.below_right u_detector.threshold"

prove() {
  part=$1
  define=$2
  nets="$common $3"
  dir=$work/$part
  mkdir -p "$dir"

  cut=""
  count=0
  for net in $nets; do
    cut="$cut w:dut.$net"
    count=$((count + 1))
  done

  yosys -q -l "$dir/prep.log" -p "
    read_liberty -lib $lib/sg13g2_stdcell_typ_1p20V_25C.lib
    read_liberty -lib $lib/RM_IHPSG13_1P_256x48_c2_bm_bist_typ_1p20V_25C.lib
    read_liberty -lib $lib/RM_IHPSG13_1P_512x64_c2_bm_bist_typ_1p20V_25C.lib
    read_slang --top list_read_check $define $rtl tests/formal/list_read.sv
    hierarchy -top list_read_check
    chformal -remove a:src=rtl/*
    proc
    opt_clean
    select -assert-count $count $cut
    cutpoint $cut
    cutpoint t:RM_IHPSG13_*
    memory_map
    opt_clean
    write_json $dir/cut.json
  " || fail "$part: yosys, see $dir/prep.log"

  python3 tests/formal/gated_flops.py "$dir/cut.json" "$dir/enable.json" list_read_check ||
    fail "$part: clock gates"

  cat > "$dir/list_read.sby" <<SBY
[options]
mode prove

[engines]
abc pdr

[script]
read_json enable.json
prep -top list_read_check
techmap
opt_clean -purge

[files]
$dir/enable.json
SBY

  timeout "$seconds" sby -f "$dir/list_read.sby" > "$dir/sby.log" 2>&1 || true
  status=$(cat "$dir/list_read/status" 2>/dev/null || echo "UNDECIDED (no result in $seconds s)")
  echo "list_read: $part $status"
  case "$status" in
    PASS*) ;;
    *) return 1 ;;
  esac
}

if [ "$planted" = 1 ]; then
  if prove planted "-DEVERY_CYCLE" "eof_accepted detector_idle projector_busy u_map_input.position"; then
    fail "the planted comparison passed"
  fi
  grep "failed assertion" "$work/planted/sby.log" || fail "the planted comparison gave no trace"
  echo "list_read: planted comparison failed as it must"
  exit 0
fi

# the detector part keeps the sequencer's map positions, the sweep part the sweep
missed=""
prove detector "-DPART_DETECTOR" "eof_accepted" || missed="$missed detector"
prove sweep "-DPART_SWEEP" "detector_idle projector_busy u_map_input.position" || missed="$missed sweep"
prove list "" "eof_accepted detector_idle projector_busy u_map_input.position" || missed="$missed list"
[ -z "$missed" ] || fail "not proved:$missed"
echo "list_read: PASS list A's read data is taken only after a read"
