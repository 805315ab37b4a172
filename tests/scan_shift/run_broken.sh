#!/bin/sh
# See the scan shift simulation fail on broken copies of the netlist
#
# Usage: tests/scan_shift/run_broken.sh [DATABASE.odb | NETLIST.v]
# run.sh must fail on the broken chain of each copy: chain 5 with a stage's SI tied
# low (no trace), chain 9 with a stage's SE tied low (trace and simulation), and
# chains 14 and 15 with a stage's SI nets swapped (each starts at the other's input).
# A fourth copy with a clock gate's SE tied low is only traced.

set -u
cd "$(dirname "$0")/../.."

HERE=tests/scan_shift
BUILD=build/scan_shift/broken
KIT=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/verilog/stdcell

fail() {
  echo "SCAN_BROKEN FAIL: $*"
  exit 1
}

INPUT=${1:-}
if [ -z "$INPUT" ]; then
  if [ -f build/flow/final.odb ]; then
    INPUT=build/flow/final.odb
  else
    INPUT=build/flow/ncm_engine.place.odb
  fi
fi
[ -f "$INPUT" ] || fail "input $INPUT not found"
rm -rf "$BUILD"
mkdir -p "$BUILD"

# write and trace the intact netlist
case "$INPUT" in
  *.odb)
    command -v openroad >/dev/null || fail "openroad not found"
    NETLIST=$BUILD/ncm_engine.v
    SCAN_DATABASE=$INPUT SCAN_NETLIST=$NETLIST \
      openroad -exit -no_splash -threads 1 $HERE/write_netlist.tcl > "$BUILD/write_netlist.log" 2>&1 \
      || fail "openroad could not write the netlist, see $BUILD/write_netlist.log"
    ;;
  *)
    NETLIST=$INPUT
    ;;
esac
echo "SCAN_BROKEN tracing the intact netlist $NETLIST"
python3 $HERE/scan_chains.py trace --netlist "$NETLIST" \
  --model "$KIT/asap7sc7p5t_AO_RVT_TT_201020.v" --model "$KIT/asap7sc7p5t_INVBUF_RVT_TT_201020.v" \
  --model "$KIT/asap7sc7p5t_OA_RVT_TT_201020.v" --model "$KIT/asap7sc7p5t_SEQ_RVT_TT_220101.v" \
  --model "$KIT/asap7sc7p5t_SIMPLE_RVT_TT_201020.v" \
  --macro-model $HERE/sram_stubs.v --macro-model sim/fakeregfile_64x64.sv \
  --table "$BUILD/chains.txt" --trace "$BUILD/trace.json" > "$BUILD/trace.log" 2>&1 \
  || fail "the intact netlist could not be traced, see $BUILD/trace.log"

# make the broken copies
python3 $HERE/break_chain.py --netlist "$NETLIST" --trace "$BUILD/trace.json" \
  --output "$BUILD/si_tied.v" --fault si-tied --chain 5 || fail "could not make si_tied.v"
python3 $HERE/break_chain.py --netlist "$NETLIST" --trace "$BUILD/trace.json" \
  --output "$BUILD/se_tied.v" --fault se-tied --chain 9 || fail "could not make se_tied.v"
python3 $HERE/break_chain.py --netlist "$NETLIST" --trace "$BUILD/trace.json" \
  --output "$BUILD/si_swapped.v" --fault si-swapped --chain 14 --other-chain 15 || fail "could not make si_swapped.v"
python3 $HERE/break_chain.py --netlist "$NETLIST" --trace "$BUILD/trace.json" \
  --output "$BUILD/gate_se_tied.v" --fault gate-se-tied || fail "could not make gate_se_tied.v"

# Trace the clock gate copy only. Its gate may drive no scan flop, so the simulation
# cannot see the fault and the trace alone must report it.
python3 $HERE/scan_chains.py trace --netlist "$BUILD/gate_se_tied.v" \
  --model "$KIT/asap7sc7p5t_AO_RVT_TT_201020.v" --model "$KIT/asap7sc7p5t_INVBUF_RVT_TT_201020.v" \
  --model "$KIT/asap7sc7p5t_OA_RVT_TT_201020.v" --model "$KIT/asap7sc7p5t_SEQ_RVT_TT_220101.v" \
  --model "$KIT/asap7sc7p5t_SIMPLE_RVT_TT_201020.v" \
  --macro-model $HERE/sram_stubs.v --macro-model sim/fakeregfile_64x64.sv \
  --table "$BUILD/gate_se_tied.txt" --trace "$BUILD/gate_se_tied.json" > "$BUILD/gate_se_tied.log" 2>&1 \
  || fail "the clock gate copy could not be traced, see $BUILD/gate_se_tied.log"
line=$(grep "clock gate .*: SE is not driven from scan_en (tied to 1'b0)" "$BUILD/gate_se_tied.log") \
  || fail "gate_se_tied: the trace did not report the clock gate"
echo "SCAN_BROKEN gate_se_tied: $line"

# run the three copies side by side, one thread each
echo "SCAN_BROKEN running run.sh on the three copies"
SCAN_BUILD=$BUILD/si_tied sh $HERE/run.sh "$BUILD/si_tied.v" > "$BUILD/si_tied.log" 2>&1 &
pid_si_tied=$!
SCAN_BUILD=$BUILD/se_tied sh $HERE/run.sh "$BUILD/se_tied.v" > "$BUILD/se_tied.log" 2>&1 &
pid_se_tied=$!
SCAN_BUILD=$BUILD/si_swapped sh $HERE/run.sh "$BUILD/si_swapped.v" > "$BUILD/si_swapped.log" 2>&1 &
pid_si_swapped=$!
wait $pid_si_tied
status_si_tied=$?
wait $pid_se_tied
status_se_tied=$?
wait $pid_si_swapped
status_si_swapped=$?
echo "SCAN_BROKEN run.sh exit status: si_tied $status_si_tied, se_tied $status_se_tied, si_swapped $status_si_swapped"

# Require each run to fail on the broken chain, for the stated reason, and let the
# other chains pass
failed=0
expect() {
  copy=$1
  chain=$2
  pattern=$3
  line=$(grep "^SCAN chain *$chain " "$BUILD/$copy.log")
  if [ -z "$line" ]; then
    echo "SCAN_BROKEN FAIL: $copy: no result line for chain $chain"
    failed=1
  elif ! echo "$line" | grep -q " FAIL: .*$pattern"; then
    echo "SCAN_BROKEN FAIL: $copy: chain $chain did not fail with '$pattern': $line"
    failed=1
  else
    echo "SCAN_BROKEN $copy: $line"
  fi
}
passing() {
  copy=$1
  count=$2
  found=$(grep -c '^SCAN chain .* PASS$' "$BUILD/$copy.log")
  if [ "$found" -ne "$count" ]; then
    echo "SCAN_BROKEN FAIL: $copy: $found chains passed, $count expected"
    failed=1
  fi
}

[ "$status_si_tied" -ne 0 ] || { echo "SCAN_BROKEN FAIL: si_tied passed"; failed=1; }
expect si_tied 5 "cannot be traced: SI of .* is tied to 1'b0"
passing si_tied 15

[ "$status_se_tied" -ne 0 ] || { echo "SCAN_BROKEN FAIL: se_tied passed"; failed=1; }
expect se_tied 9 "SE is not driven from scan_en"
expect se_tied 9 "bits differ\|unknown bits\|known one cycle before"
passing se_tied 15

[ "$status_si_swapped" -ne 0 ] || { echo "SCAN_BROKEN FAIL: si_swapped passed"; failed=1; }
expect si_swapped 14 "starts at port scan_in\[15\]"
expect si_swapped 15 "starts at port scan_in\[14\]"
passing si_swapped 14

[ $failed -eq 0 ] || fail "see the logs in $BUILD"
echo "SCAN_BROKEN PASS: every broken copy was caught on its broken chain"
