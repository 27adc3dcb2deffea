#!/usr/bin/env bash
# -----------------------------------------------------------------------------
# run_xcheck.sh
# Icarus four-state reset runs of top and lane
# -----------------------------------------------------------------------------

set -u -o pipefail

usage() {
  echo "usage: $0 [--out DIR] [--case FILE] [--damage top|lane]" >&2
  exit 2
}

out_dir=build/checks/xcheck
case_file=tests/cases/basic.in.hex
damage=none

while [ $# -gt 0 ]; do
  case "$1" in
    --out)    out_dir=$2; shift 2 ;;
    --case)   case_file=$2; shift 2 ;;
    --damage) damage=$2; shift 2 ;;
    *)        usage ;;
  esac
done

case "$damage" in
  none|top|lane) ;;
  *)             usage ;;
esac

for tool in iverilog vvp; do
  if ! command -v $tool > /dev/null; then
    echo "XCHECK FAIL: $tool is not installed"
    exit 1
  fi
done

if [ ! -f "$case_file" ]; then
  echo "XCHECK FAIL: $case_file is missing"
  exit 1
fi

# The folder is emptied first, so it must lie in the build area
case "$out_dir" in
  build/?*) ;;
  *)        echo "XCHECK FAIL: --out must name a folder under build/"; exit 2 ;;
esac
rm -rf "$out_dir"
mkdir -p "$out_dir"

# =============================================================================
# Sources
# =============================================================================

top_rtl=rtl
lane_rtl=rtl

# A damaged copy loses the reset of one control register: m_axis_tlast in
# the top, or the output credit counter in the lane. Only the named level
# runs on it, so the other level still gives the lane its commands.
if [ "$damage" != none ]; then
  cp -r rtl "$out_dir/rtl"
  if [ "$damage" = top ]; then
    damaged_file=top/vr_output_stage.v
    sed -i '/m_axis_tlast  <= 1.b0;/d' "$out_dir/rtl/$damaged_file"
    top_rtl=$out_dir/rtl
  else
    damaged_file=lane/vr_out_buffer.v
    sed -i '/credits     <= 2.d2;/d' "$out_dir/rtl/$damaged_file"
    lane_rtl=$out_dir/rtl
  fi
  if diff -u "rtl/$damaged_file" "$out_dir/rtl/$damaged_file" > "$out_dir/damage.diff"; then
    echo "XCHECK FAIL: the damage did not apply to $damaged_file"
    exit 2
  fi
fi

top_sources=(checks/xcheck/icg_model.v checks/xcheck/xcheck_top_tb.v
             $top_rtl/common/*.v $top_rtl/lane/*.v $top_rtl/top/*.v $top_rtl/macros/*.v)
lane_sources=(checks/xcheck/icg_model.v checks/xcheck/xcheck_lane_tb.v
              $lane_rtl/common/vr_clock_gate.v $lane_rtl/lane/*.v)

# =============================================================================
# Runs
# =============================================================================

# A level passes only on its own PASS line, a clean exit and no failed RTL
# assertion, so a crash or a time-out cannot pass.
judge() {
  local name=$1 log=$2 status=$3
  grep -E "^XCHECK" "$log"
  grep -A1 -E "^(ERROR|FATAL):" "$log" | head -n 20
  if [ "$status" -ne 0 ]; then
    echo "XCHECK FAIL $name: simulation exit status $status, see $log"
    return 1
  fi
  if grep -q -E "^(ERROR|FATAL):" "$log"; then
    echo "XCHECK FAIL $name: RTL assertions failed, see $log"
    return 1
  fi
  grep -q "^XCHECK PASS $name\$" "$log"
}

result=0

# -g2012 is needed for the immediate assertions with an else branch in the RTL
iverilog -g2012 -o "$out_dir/top.vvp" -s xcheck_top_tb "${top_sources[@]}" \
  > "$out_dir/top_compile.log" 2>&1
status=$?
if [ $status -eq 0 ]; then
  timeout 600 vvp -n "$out_dir/top.vvp" +case="$case_file" +record="$out_dir/lane_commands.txt" \
    > "$out_dir/top.log" 2>&1
  status=$?
else
  cp "$out_dir/top_compile.log" "$out_dir/top.log"
fi
judge itapua_vr "$out_dir/top.log" $status || result=1

# The lane replays the broadcast commands that lane 0 received in the top run
iverilog -g2012 -o "$out_dir/lane.vvp" -s xcheck_lane_tb "${lane_sources[@]}" \
  > "$out_dir/lane_compile.log" 2>&1
status=$?
if [ $status -eq 0 ]; then
  timeout 600 vvp -n "$out_dir/lane.vvp" +commands="$out_dir/lane_commands.txt" \
    > "$out_dir/lane.log" 2>&1
  status=$?
else
  cp "$out_dir/lane_compile.log" "$out_dir/lane.log"
fi
judge vr_lane "$out_dir/lane.log" $status || result=1

if [ $result -eq 0 ]; then
  echo "XCHECK PASS: no control output of itapua_vr or vr_lane is unknown after reset"
else
  echo "XCHECK FAIL: see $out_dir"
fi
exit $result
