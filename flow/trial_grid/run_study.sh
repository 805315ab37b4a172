#!/bin/bash
# IR grid study: rebuild the power grid of a routed database with a candidate grid and
# measure it with sign-off's own ir check. The signal routes stay as they are, so the
# database is for the IR figure only.
#
# usage (from the project's root):
#   flow/trial_grid/run_study.sh FINAL_ODB NAME DIFF [MESH_WIDTH MESH_PITCH]
# DIFF is a patch to flow/pdn.tcl (mesh.diff reads MESH_WIDTH and MESH_PITCH in um).
set -euo pipefail
if [ $# -lt 3 ]; then
  echo "usage: $0 FINAL_ODB NAME DIFF [MESH_WIDTH MESH_PITCH]" >&2
  exit 2
fi
odb=$1
name=$2
diff=$3
out=build/trial_grid/$name
mkdir -p "$out"
patch -s -o "$out/pdn.tcl" flow/pdn.tcl "$diff"
INPUT=$odb OUTPUT=$out/stripped.odb openroad -no_init -no_splash -exit flow/trial_grid/strip.tcl \
  > "$out/strip.log" 2>&1
MESH_WIDTH=${4:-} MESH_PITCH=${5:-} NUM_THREADS=${NUM_THREADS:-4} INPUT=$out/stripped.odb \
  OUTPUT=$out/grid.odb openroad -no_init -no_splash -exit "$out/pdn.tcl" > "$out/pdn.log" 2>&1
grep -E '^pdn: (M6|M7) strap' "$out/pdn.log"
sed "s#^odb = .*#odb = \"$out/grid.odb\"#" signoff/ncm_engine.toml > "$out/ncm_engine.toml"
grep -q "^odb = \"$out/grid.odb\"" "$out/ncm_engine.toml"
signoff run "$out/ncm_engine.toml" --only ir --out "$out/signoff" -j "${NUM_THREADS:-4}"
