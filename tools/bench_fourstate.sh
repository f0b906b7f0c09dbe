#!/usr/bin/env bash
# Runs one krg_top testbench test in poppy, four-state.
#   tools/bench_fourstate.sh CORES TEST PERIOD_NS LOG [PLUSARGS...]
# KRG_RANDOM_START=N starts krg_top from random two-state values drawn with seed N instead of X.
set -euo pipefail

cores=$1
test=$2
period=$3
log=$4
shift 4

cd "$(dirname "$0")/.."
rtl=(rtl/krg_pkg.sv $(ls rtl/*.sv | grep -v '^rtl/krg_pkg.sv$'))
bench=(tb/krg_ref_pkg.sv $(ls tb/krg_*_tb_*.sv 2>/dev/null || true) tb/krg_top_tb.sv)
options=(--timescale 1ns/1ps --threads 4 -Irtl --top krg_top_tb)
if [ "$cores" != 4 ]; then
  options+=(-DKRG_CORES="$cores")
fi
if [ -n "${KRG_RANDOM_START:-}" ]; then
  options+=(--two-state=random:"$KRG_RANDOM_START" --two-state-module krg_top)
fi
# The clock gate and the revision field's tie cells come from the kit
kit=$FLOW_HOME/platforms/asap7/verilog/stdcell
cells=${KRG_CELL_MODELS:-"$kit/asap7sc7p5t_SEQ_RVT_TT_220101.v $kit/asap7sc7p5t_SIMPLE_RVT_TT_201020.v"}
if [ -f tb/macros/ICGx1_ASAP7_75t_R.sv ]; then
  cells=""
fi
cell_libraries=()
for file in $cells; do
  cell_libraries+=(-v "$file")
done

poppy sim "${options[@]}" tb/macros/*.sv "${rtl[@]}" "${bench[@]}" "${cell_libraries[@]}" \
  +test="$test" "$@" +period_ns="$period" > "$log" 2>&1
