#!/bin/sh
# CDC FIFO pair testbench in Icarus
#
# Usage: tests/unit/run_cdc_fifo.sh [REPLACEMENT_DIR]
# A file in REPLACEMENT_DIR takes the place of the RTL file of the same name,
# which is how a deliberately broken copy is tried. SEEDS, FRAMES and RESETS
# can be set in the environment.

set -u
cd "$(dirname "$0")/../.."

BUILD=build/unit/cdc_fifo
KIT=/opt/orfs/flow/platforms/asap7/verilog
REPLACE=${1:-}
SEEDS=${SEEDS:-"1 2 3"}
FRAMES=${FRAMES:-300}
RESETS=${RESETS:-45}

fail() {
  echo "CDC FAIL: $*"
  exit 1
}

# check the tools and the models
command -v iverilog >/dev/null || fail "iverilog not found"
command -v vvp >/dev/null || fail "vvp not found"
[ -f "$KIT/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v" ] || fail "kit cell models not found"
if [ -n "$REPLACE" ]; then
  [ -d "$REPLACE" ] || fail "replacement folder $REPLACE not found"
fi
rm -rf "$BUILD"
mkdir -p "$BUILD"

# units and the wrappers they use, package first
FILES=""
for name in ncm_pkg ncm_sync ncm_reset_sync ncm_clock_gate ncm_rf_64x64 cdc_fifo_write cdc_fifo_read \
            rx_port rx_fifo in_widen tx_fifo tx_port; do
  file=rtl/$name.sv
  if [ -n "$REPLACE" ] && [ -f "$REPLACE/$name.sv" ]; then
    echo "CDC using $REPLACE/$name.sv in place of $file"
    file=$REPLACE/$name.sv
  fi
  [ -f "$file" ] || fail "$file not found"
  FILES="$FILES $file"
done

# Compile twice: with the synchronizer of the RTL, and with a model in which
# each synchronizer bit may take one clock more to capture a change.
echo "CDC compiling"
for sync in rtl tests; do
  if [ $sync = rtl ]; then
    units="$FILES"
  else
    units=$(echo "$FILES" | sed 's# [^ ]*/ncm_sync.sv# tests/unit/cdc_sync_model.sv#')
    echo "$units" | grep -q cdc_sync_model.sv || fail "synchronizer model not placed"
  fi
  iverilog -g2012 -o "$BUILD/cdc_fifo_$sync.vvp" -s cdc_fifo_tb \
    $units sim/fakeregfile_64x64.sv tests/unit/cdc_fifo_tb.sv \
    -l "$KIT/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v" \
    > "$BUILD/compile_$sync.log" 2>&1
  status=$?
  grep -v -e 'sorry: ifnone with an edge-sensitive path' "$BUILD/compile_$sync.log"
  [ $status -eq 0 ] || fail "compile error ($status)"
done

# run the real clock ratio and near-equal clocks, for each seed and synchronizer
for seed in $SEEDS; do
  for sync in rtl tests; do
    for clocks in "909 2560" "1000 1037"; do
      set -- $clocks
      log="$BUILD/sim_${seed}_${sync}_$1_$2.log"
      echo "CDC simulating seed $seed, synchronizer from $sync, core_clk $1 ps, mac_clk $2 ps"
      vvp -n "$BUILD/cdc_fifo_$sync.vvp" +seed=$seed +core_period=$1 +mac_period=$2 \
        +frames=$FRAMES +resets=$RESETS > "$log" 2>&1
      status=$?
      grep -e '^CDC' -e '^FIGURE' "$log"
      [ $status -eq 0 ] || fail "simulator exit status $status"
      grep -q '^CDC FAIL' "$log" && fail "see $log"
      grep -q '^ERROR: ' "$log" && fail "an assertion or \$error fired, see $log"
      grep -q '^CDC PASS$' "$log" || fail "no pass line in $log"
    done
  done
done
echo "CDC PASS"
