#!/usr/bin/env bash
set -euo pipefail
cd "$(dirname "$0")/.."

work=build/tb/fourstate
mkdir -p "$work"

# The RTL instantiates the LVT clock gate, and the PDK ships its model only in the RVT
# file, so a renamed copy is made for this run and kept out of the repository.
platform=${PLATFORM_DIR:-/opt/orfs/flow/platforms/asap7}
sed 's/_ASAP7_75t_R\b/_ASAP7_75t_L/g' \
  "$platform/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v" > "$work/asap7_seq_lvt.v"

rtl=${RTL_DIR:-rtl}
sources=("$rtl/kkr_pkg.sv" "$rtl/kkr_tables_pkg.sv")
for file in "$rtl"/*.sv; do
  case "$file" in
    *_pkg.sv) ;;
    *) sources+=("$file") ;;
  esac
done

iverilog -g2012 -o "$work/lane.vvp" -s kkr_lane_tb \
  "$work/asap7_seq_lvt.v" "${sources[@]}" tb/kkr_lane_tb.sv

vvp -n "$work/lane.vvp" +test=power_up +period_ns=0.8888 "$@" | tee "$work/power_up.log"

if ! grep -qx "BENCH PASS" "$work/power_up.log"; then
  echo "four-state check failed" >&2
  exit 1
fi
