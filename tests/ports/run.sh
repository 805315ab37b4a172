#!/bin/bash
# Port figures of ncm_engine: clock ratios with a mac_tx gap monitor, and directed measurements
#
# Usage: tests/ports/run.sh [ratios|figures|all]

set -u
cd "$(dirname "$0")/../.."

PART=${1:-all}
BUILD=build/ports
KIT=/opt/orfs/flow/platforms/asap7/verilog
JOBS=${NUM_THREADS:-4}

fail() {
  echo "PORTS FAIL: $*"
  exit 1
}

mkdir -p "$BUILD"

# Copy the kit's SRAM models with a plain write in place of their OR into the word
for macro in fakeram_256x128 fakeram_256x64; do
  sed -e '/^ *specify/,/^ *endspecify/d' \
      -e 's/mem\[addr_in\] <= (wd_in) | (mem\[addr_in\]);/mem[addr_in] <= wd_in;/' \
      "$KIT/$macro.v" > "$BUILD/$macro.v"
  grep -q 'mem\[addr_in\] <= wd_in;' "$BUILD/$macro.v" || fail "write of $macro model not corrected"
done

RTL=$(sed -n 's/^ *"\(rtl\/[^"]*\.sv\)",\{0,1\}$/\1/p' design.json)
MODELS="tests/ports/cell_models.sv sim/fakeregfile_64x64.sv $BUILD/fakeram_256x128.v $BUILD/fakeram_256x64.v"

# Build one bench: top, binary name, extra options, files
build() {
  top=$1
  name=$2
  options=$3
  shift 3
  echo "PORTS compiling $name"
  verilator --binary --timing --timescale 1ns/1ps -j "$JOBS" -Wno-fatal -Wno-lint -Wno-style \
    -Wno-UNOPTFLAT -Wno-MODDUP -Wno-TIMESCALEMOD -Wno-ZERODLY --x-initial unique --x-assign unique \
    --top-module "$top" -Mdir "$BUILD/$name.obj" -o "$name" $options \
    $MODELS $RTL "$@" > "$BUILD/$name.compile.log" 2>&1 || {
    tail -n 30 "$BUILD/$name.compile.log"
    fail "compile of $name"
  }
}

# Run the top-level bench at one pair of periods, every run of tb/runs.json
ratio() {
  core=$1
  mac=$2
  sed -n 's/^ *"\(+test=[^"]*\)",\{0,1\}$/\1/p' tb/runs.json | while read -r plusargs; do
    tag=$(echo "$plusargs" | sed -e 's/+test=//' -e 's/ .*//')
    log="$BUILD/ratio.$core.$mac.$tag.log"
    # shellcheck disable=SC2086
    "$BUILD/mac_tx_gap.obj/mac_tx_gap" +verilator+seed+1 $plusargs +period_ns=$core +mac_period_ns=$mac > "$log" 2>&1
    verdict=$(grep -c '^BENCH PASS' "$log")
    gaps=$(sed -n 's/^FIGURE mac_tx_gap_cycles //p' "$log")
    figures=$(sed -n 's/^FIGURE \([a-z_]*_cycles\) /\1=/p' "$log" | grep -v mac_tx_gap | tr '\n' ' ')
    if [ "$verdict" = 1 ]; then result=pass; else result=FAIL; fi
    echo "PORTS ratio core_clk $core ns mac_clk $mac ns $tag: $result, mac_tx gap cycles $gaps $figures"
  done
}

if [ "$PART" = ratios ] || [ "$PART" = all ]; then
  build mac_tx_gap_tb mac_tx_gap "" tb/ncm_tb_pkg.sv tb/ncm_engine_tb.sv tests/ports/mac_tx_gap_tb.sv
  # pairs of core_clk and mac_clk periods in ns
  for pair in ${RATIOS:-0.909:2.56 0.909:0.909 2.56:2.56 10:10 0.5:2.56 2.5:1.0 5:1.0 0.909:9 0.909:0.853}; do
    ratio "${pair%:*}" "${pair#*:}" &
    while [ "$(jobs -r | wc -l)" -ge "$JOBS" ]; do sleep 1; done
  done
  wait
fi

# Run one directed case and print its result lines
figure() {
  binary=$1
  shift
  tag=$(echo "$*" | tr -d '+' | tr ' =' ',:')
  log="$BUILD/figure.$binary.$tag.log"
  "$BUILD/$binary.obj/$binary" "$@" > "$log" 2>&1
  grep -q '^BENCH PASS' "$log" && result=pass || result=FAIL
  echo "PORTS $binary $*: $result"
  grep -e '^\[ports\]' -e '^FIGURE' "$log" | grep -v '\] case ' | sed 's/^/  /'
}

if [ "$PART" = figures ] || [ "$PART" = all ]; then
  build port_figures_tb port_figures "-GDESC_DEPTH=16" tb/ncm_tb_pkg.sv tests/ports/port_figures_tb.sv
  build port_figures_tb port_figures_30 "-GDESC_DEPTH=30" tb/ncm_tb_pkg.sv tests/ports/port_figures_tb.sv
  for name in config_hold land_full flush_empty block_length0 flags_high checksum tuser_other in_blocks; do
    figure port_figures +case=$name
  done
  figure port_figures +case=tx_idle +datagrams=1 +fill=1
  figure port_figures +case=tx_idle +datagrams=2 +fill=1
  figure port_figures +case=tx_idle +datagrams=1 +fill=0
  figure port_figures +case=tx_idle +datagrams=1 +fill=1 +pace
  for binary in port_figures port_figures_30; do
    figure $binary +case=timeout
    figure $binary +case=rx_stall +length=14 +limit=1
    figure $binary +case=rx_stall +length=60 +limit=1
    figure $binary +case=rx_stall +length=14 +limit=128
  done
fi

echo "PORTS done"
