#!/bin/sh
# Scan shift simulation of the ncm_engine netlist in Icarus
#
# Usage: tests/scan_shift/run.sh [DATABASE.odb | NETLIST.v]
# Without an argument the final database is used, or the placed one before
# routing exists. SCAN_BUILD names the scratch folder (build/scan_shift/run) and
# SCAN_TIMEOUT the limit of the simulation in seconds (1800).

set -u
cd "$(dirname "$0")/../.."

HERE=tests/scan_shift
BUILD=${SCAN_BUILD:-build/scan_shift/run}
KIT=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/verilog/stdcell
SIM_TIMEOUT=${SCAN_TIMEOUT:-1800}

fail() {
  echo "SCAN FAIL: $*"
  exit 1
}

# pick the input
INPUT=${1:-}
if [ -z "$INPUT" ]; then
  if [ -f build/flow/final.odb ]; then
    INPUT=build/flow/final.odb
  else
    INPUT=build/flow/ncm_engine.place.odb
  fi
fi
[ -f "$INPUT" ] || fail "input $INPUT not found"

# check the tools and the kit
for tool in python3 iverilog vvp timeout; do
  command -v $tool >/dev/null || fail "$tool not found"
done
for group in AO_RVT_TT_201020 INVBUF_RVT_TT_201020 OA_RVT_TT_201020 SEQ_RVT_TT_220101 SIMPLE_RVT_TT_201020; do
  [ -f "$KIT/asap7sc7p5t_$group.v" ] || fail "kit model $KIT/asap7sc7p5t_$group.v not found"
done
rm -rf "$BUILD"
mkdir -p "$BUILD/models"
start=$(date +%s)

# write the netlist from a database
case "$INPUT" in
  *.odb)
    command -v openroad >/dev/null || fail "openroad not found"
    NETLIST=$BUILD/ncm_engine.v
    echo "SCAN writing the netlist of $INPUT"
    SCAN_DATABASE=$INPUT SCAN_NETLIST=$NETLIST \
      openroad -exit -no_splash -threads 1 $HERE/write_netlist.tcl > "$BUILD/write_netlist.log" 2>&1
    status=$?
    cat "$BUILD/write_netlist.log"
    [ $status -eq 0 ] || fail "openroad exit status $status"
    grep -q '^\[ERROR' "$BUILD/write_netlist.log" && fail "openroad reported an error"
    [ -s "$NETLIST" ] || fail "no netlist written"
    ;;
  *)
    NETLIST=$INPUT
    ;;
esac
echo "SCAN netlist $NETLIST"

# Copy the kit's cell models for each threshold voltage, since the kit has only the
# RVT names. Flop outputs get a 50 ps delay: the clock tree and the clock gates have
# none, so every flop samples before any chain input moves.
# The timing section of each model (timing-check gates and specify block) is dropped
# and the checks' delayed inputs become the pins themselves, which is what Icarus does
# without -gspecify. The run is much shorter without the timing-check gates.
echo "SCAN preparing cell models in $BUILD/models"
MODELS=""
for group in AO_RVT_TT_201020 INVBUF_RVT_TT_201020 OA_RVT_TT_201020 SEQ_RVT_TT_220101 SIMPLE_RVT_TT_201020; do
  for vt in R L SL; do
    model=$BUILD/models/${group}_$vt.v
    sed -e "s/_ASAP7_75t_R\b/_ASAP7_75t_$vt/g" \
        -e '/^[[:space:]]*\/\/ Timing/,/^[[:space:]]*endspecify/d' \
        -e 's/delayed_//g' \
        -e 's/^\([[:space:]]*\)buf (QN, int_fwire_IQN);/\1buf #(0.05) (QN, int_fwire_IQN);/' \
        -e 's/^\([[:space:]]*\)buf (Q, int_fwire_IQ);/\1buf #(0.05) (Q, int_fwire_IQ);/' \
        "$KIT/asap7sc7p5t_$group.v" > "$model"
    [ "$(grep -c '^module' "$model")" -eq "$(grep -c '^module' "$KIT/asap7sc7p5t_$group.v")" ] \
      || fail "modules lost from $model"
    MODELS="$MODELS -l $model"
  done
done

# check the edits on the scan flop models
for vt in R L SL; do
  model=$BUILD/models/SEQ_RVT_TT_220101_$vt.v
  delayed=$(grep -c 'buf #(0.05) (QN, int_fwire_IQN);' "$model")
  [ "$delayed" -ge 4 ] || fail "flop output delay not added to the $vt scan flop models"
  grep -q 'specify\|adacond' "$model" && fail "timing section left in $model"
  grep -q '^primitive altos_dff ' "$model" || fail "flop primitive lost from $model"
  sed -n "/^module SDFHx1_ASAP7_75t_$vt /,/^endmodule/p" "$model" | grep -q 'altos_dff (int_fwire_IQN, notifier, CLK, int_fwire_d, xcr_0);' \
    || fail "unexpected SDFHx1_ASAP7_75t_$vt model in $model"
done

# trace the chains
echo "SCAN tracing the chains"
python3 $HERE/scan_chains.py trace --netlist "$NETLIST" \
  --model "$KIT/asap7sc7p5t_AO_RVT_TT_201020.v" --model "$KIT/asap7sc7p5t_INVBUF_RVT_TT_201020.v" \
  --model "$KIT/asap7sc7p5t_OA_RVT_TT_201020.v" --model "$KIT/asap7sc7p5t_SEQ_RVT_TT_220101.v" \
  --model "$KIT/asap7sc7p5t_SIMPLE_RVT_TT_201020.v" \
  --macro-model $HERE/sram_stubs.v --macro-model sim/fakeregfile_64x64.sv \
  --table "$BUILD/chains.txt" --trace "$BUILD/trace.json" > "$BUILD/trace.log" 2>&1
status=$?
cat "$BUILD/trace.log"
[ $status -eq 0 ] || fail "chain trace exit status $status"
[ -s "$BUILD/chains.txt" ] || fail "no chain could be traced"

# compile
echo "SCAN compiling"
iverilog -g2012 -o "$BUILD/scan_shift.vvp" -s scan_shift_tb \
  $HERE/scan_shift_tb.sv $HERE/sram_stubs.v sim/fakeregfile_64x64.sv "$NETLIST" $MODELS \
  > "$BUILD/compile.log" 2>&1
status=$?
cat "$BUILD/compile.log"
[ $status -eq 0 ] || fail "compile error ($status)"
echo "SCAN compiled after $(( $(date +%s) - start )) s"

# simulate
echo "SCAN simulating"
timeout "$SIM_TIMEOUT" vvp -n "$BUILD/scan_shift.vvp" +table="$BUILD/chains.txt" > "$BUILD/sim.log" 2>&1
status=$?
grep -v '^SCAN_TB chain [0-9]* compared' "$BUILD/sim.log" | head -n 100
[ $status -eq 124 ] && fail "simulation timed out after $SIM_TIMEOUT s"
[ $status -eq 0 ] || fail "simulator exit status $status"
grep -q 'SCAN_TB FAIL' "$BUILD/sim.log" && fail "see $BUILD/sim.log"
echo "SCAN finished in $(( $(date +%s) - start )) s"

# one line per chain and the summary
python3 $HERE/scan_chains.py report --trace "$BUILD/trace.json" --log "$BUILD/sim.log"
