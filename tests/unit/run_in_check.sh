#!/bin/sh
# IN checksum verifier testbench in Icarus
#
# Usage: tests/unit/run_in_check.sh [REPLACEMENT_DIR]
# A file in REPLACEMENT_DIR takes the place of the RTL file of the same name,
# which is how a deliberately broken copy is tried. SEEDS and FRAMES can be
# set in the environment.

set -u
cd "$(dirname "$0")/../.."

BUILD=build/unit/in_check
KIT=/opt/orfs/flow/platforms/asap7/verilog
REPLACE=${1:-}
SEEDS=${SEEDS:-"1 2 3"}
FRAMES=${FRAMES:-3000}

fail() {
  echo "IN_CHECK FAIL: $*"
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

# unit and the wrapper it uses, package first
FILES=""
for name in ncm_pkg ncm_clock_gate in_check; do
  file=rtl/$name.sv
  if [ -n "$REPLACE" ] && [ -f "$REPLACE/$name.sv" ]; then
    echo "IN_CHECK using $REPLACE/$name.sv in place of $file"
    file=$REPLACE/$name.sv
  fi
  [ -f "$file" ] || fail "$file not found"
  FILES="$FILES $file"
done

# compile
echo "IN_CHECK compiling"
iverilog -g2012 -o "$BUILD/in_check.vvp" -s in_check_tb \
  $FILES tests/unit/in_check_tb.sv \
  -l "$KIT/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v" \
  > "$BUILD/compile.log" 2>&1
status=$?
grep -v -e 'sorry: ifnone with an edge-sensitive path' "$BUILD/compile.log"
[ $status -eq 0 ] || fail "compile error ($status)"

# simulate each seed
for seed in $SEEDS; do
  log="$BUILD/sim_$seed.log"
  echo "IN_CHECK simulating seed $seed"
  vvp -n "$BUILD/in_check.vvp" +seed=$seed +frames=$FRAMES > "$log" 2>&1
  status=$?
  grep -e '^IN_CHECK' -e '^FIGURE' "$log" | grep -v '^IN_CHECK case'
  [ $status -eq 0 ] || fail "simulator exit status $status"
  grep -q '^IN_CHECK FAIL' "$log" && fail "see $log"
  grep -q '^ERROR: ' "$log" && fail "an assertion or \$error fired, see $log"
  grep -q '^IN_CHECK PASS$' "$log" || fail "no pass line in $log"
done
echo "IN_CHECK PASS"
