#!/usr/bin/env bash
# Scan shift simulation through every chain of the stitched netlist
set -u

root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root"

PDK_ROOT=${PDK_ROOT:-/opt/pdk}
kit=$PDK_ROOT/ihp-sg13g2/libs.ref
work=${SCAN_WORK:-build/checks/scan}
database=${SCAN_DB:-build/flow/results/ihp-sg13g2/mandrel_chip/base/3_place.odb}
seconds=${SCAN_TIMEOUT:-1800}

fail() {
  echo "SCAN FAIL: $*"
  exit 1
}

mkdir -p "$work"

# netlist
if [ -n "${SCAN_NETLIST:-}" ]; then
  netlist=$SCAN_NETLIST
else
  [ -f "$database" ] || fail "missing input $database"
  netlist=$work/netlist.v
  rm -f "$netlist"
  SCAN_DB=$database SCAN_NETLIST=$netlist \
    openroad -no_init -no_splash -threads 4 -exit tests/scan/write_netlist.tcl > "$work/netlist.log" 2>&1 \
    || fail "openroad could not write the netlist, see $work/netlist.log"
fi
[ -f "$netlist" ] || fail "missing input $netlist"

# chains
kit_cells=$kit/sg13g2_stdcell/verilog/sg13g2_stdcell.v
[ -f "$kit_cells" ] || fail "missing input $kit_cells"
python3 tests/scan/scan_chains.py "$netlist" "$work/chains.txt" "$kit_cells" > "$work/chains.log" 2>&1
traced=$?
[ -s "$work/chains.txt" ] || fail "no chain report, see $work/chains.log"
read -r -a lengths < <(awk 'NR > 1 { printf "%s ", $2 }' "$work/chains.txt")
[ ${#lengths[@]} -eq 4 ] || fail "expected four chains in $work/chains.txt"

# cell models
# In zero-delay simulation a flop's Q can change before a deeper branch of
# the clock tree has delivered the same edge to the next flop, which then
# takes the new bit. Every flop and latch output gets 0.1 ns in a build copy
# of the kit model, and the clock path stays at zero delay.
cells=$work/sg13g2_stdcell_q_delay.v
sed -e 's/^\(\s*\)buf (\(Q\|Q_N\), int_fwire_IQ/\1buf #(0.1) (\2, int_fwire_IQ/' \
  "$kit/sg13g2_stdcell/verilog/sg13g2_stdcell.v" > "$cells" \
  || fail "missing input $kit/sg13g2_stdcell/verilog/sg13g2_stdcell.v"
grep -q 'buf #(0.1) (Q, int_fwire_IQ)' "$cells" || fail "no flop output found in the kit model"

models=(
  "$kit/sg13g2_stdcell/verilog/sg13g2_udp.v"
  "$cells"
  "$kit/sg13g2_io/verilog/sg13g2_io.v"
  "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v"
  "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_512x64_c2_bm_bist.v"
  "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_512x16_c2_bm_bist.v"
  "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_256x32_c2_bm_bist.v"
)
for file in "${models[@]}"; do
  [ -f "$file" ] || fail "missing input $file"
done

# simulate
if ! iverilog -g2012 -DFUNCTIONAL -s scan_tb -o "$work/scan.vvp" \
       tests/scan/scan_tb.sv "$netlist" "${models[@]}" > "$work/compile.log" 2>&1; then
  grep -v "ifnone with an edge-sensitive path" "$work/compile.log" | head -20
  fail "iverilog stopped, see $work/compile.log"
fi
arguments=()
for chain in 0 1 2 3; do
  arguments+=("+length$chain=${lengths[$chain]}")
done
timeout "$seconds" vvp -n "$work/scan.vvp" "${arguments[@]}" > "$work/scan.log" 2>&1
status=$?
[ $status -eq 124 ] && fail "time-out after $seconds s, see $work/scan.log"
[ $status -eq 0 ] || fail "vvp exited with $status, see $work/scan.log"

# report
# A chain that the trace could not follow to its scan_in pad fails whatever
# the simulation shows.
verdict=PASS
while read -r chain length inversions latches first last status; do
  line=$(grep "^SCAN chain $chain " "$work/scan.log")
  [ -n "$line" ] || line="SCAN chain $chain length $length FAIL: no result"
  if [ "$status" != traced ]; then
    line="SCAN chain $chain FAIL: $status, $length flops traced back from scan_out"
  fi
  [ "$inversions" = 0 ] || line="$line, inversions on the way: $inversions"
  echo "$line, $latches lockup latches"
  case $line in
    *" PASS"*) ;;
    *) verdict=FAIL ;;
  esac
done < <(tail -n +2 "$work/chains.txt")
grep -v '^chain' "$work/chains.log"
[ $traced -eq 0 ] || verdict=FAIL
grep -q "^SCAN PASS" "$work/scan.log" || verdict=FAIL
echo "SCAN $verdict: $(basename "$netlist")"
[ $verdict = PASS ]
