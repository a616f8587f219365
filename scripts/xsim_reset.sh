#!/usr/bin/env bash
# Four-state reset simulation of mandrel_chip in Icarus
set -u

root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root"

PDK_ROOT=${PDK_ROOT:-/opt/pdk}
kit=$PDK_ROOT/ihp-sg13g2/libs.ref
work=${XSIM_WORK:-build/checks/xsim}
case_dir=${XSIM_CASE:-tests/cases/latency}
lines=${XSIM_LINES:-10}
seconds=${XSIM_TIMEOUT:-900}
defines=${XSIM_DEFINES:-}

fail() {
  echo "XSIM FAIL: $*"
  exit 1
}

# sources
if [ -n "${XSIM_RTL:-}" ]; then
  read -r -a rtl <<< "$XSIM_RTL"
else
  mapfile -t rtl < <(python3 -c 'import json; print("\n".join(json.load(open("design.json"))["files"]))') \
    || fail "cannot read the RTL list from design.json"
fi
models=(
  "$kit/sg13g2_stdcell/verilog/sg13g2_udp.v"
  "$kit/sg13g2_stdcell/verilog/sg13g2_stdcell.v"
  "$kit/sg13g2_io/verilog/sg13g2_io.v"
  "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v"
  "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_512x64_c2_bm_bist.v"
  "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_512x16_c2_bm_bist.v"
  "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_256x32_c2_bm_bist.v"
)
for file in tests/xsim/xsim_tb.sv "${rtl[@]}" "${models[@]}" \
            "$case_dir/params.hex" "$case_dir/lengths.hex" "$case_dir/pixels.hex" \
            "$case_dir/table.hex" "$case_dir/events.hex"; do
  [ -f "$file" ] || fail "missing input $file"
done

mkdir -p "$work"
log=$work/xsim.log

# compile
define_flags=()
for define in $defines; do
  define_flags+=("-D$define")
done
# The kit models' conditional specify paths draw a "sorry" per cell from
# Icarus. Without -gspecify they are not used, so those lines are dropped.
if ! iverilog -g2012 -DFUNCTIONAL "${define_flags[@]}" -s xsim_tb -o "$work/xsim.vvp" \
       tests/xsim/xsim_tb.sv "${rtl[@]}" "${models[@]}" > "$work/compile.log" 2>&1; then
  grep -v "ifnone with an edge-sensitive path" "$work/compile.log" | head -20
  fail "iverilog stopped, see $work/compile.log"
fi

# simulate
timeout "$seconds" vvp -n "$work/xsim.vvp" "+case=$case_dir" "+lines=$lines" > "$log" 2>&1
status=$?
if [ $status -eq 124 ]; then
  fail "time-out after $seconds s, see $log"
fi
[ $status -eq 0 ] || fail "vvp exited with $status, see $log"

result=$(grep -E '^XSIM (PASS|FAIL)' "$log" | tail -1)
[ -n "$result" ] || fail "no result in $log"
case $result in
  "XSIM PASS"*)
    echo "$result"
    exit 0
    ;;
esac
first=$(grep -m1 '^XSIM unknown' "$log" | sed 's/^XSIM unknown/first/')
echo "$result${first:+, $first}"
exit 1
