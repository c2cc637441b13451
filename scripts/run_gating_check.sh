#!/usr/bin/env bash
set -euo pipefail
cd "$(dirname "$0")/.."

work=build/tb/gating
mkdir -p "$work"

for tool in verilator make timeout; do
  if ! command -v "$tool" > /dev/null; then
    echo "gating check failed: $tool not found" >&2
    exit 1
  fi
done

# The RTL instantiates the LVT clock gate, and the PDK ships its model only in the RVT
# file, so a renamed copy is made for this run and kept out of the repository.
platform=${PLATFORM_DIR:-/opt/orfs/flow/platforms/asap7}
sed 's/_ASAP7_75t_R\b/_ASAP7_75t_L/g' \
  "$platform/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v" > "$work/asap7_seq_lvt.v"

rtl=${RTL_DIR:-rtl}
if [ ! -f "$rtl/kkr_lane.sv" ]; then
  echo "gating check failed: no kkr_lane.sv in $rtl" >&2
  exit 1
fi
sources=("$rtl/kkr_pkg.sv" "$rtl/kkr_tables_pkg.sv")
for file in "$rtl"/*.sv; do
  case "$file" in
    *_pkg.sv) ;;
    *) sources+=("$file") ;;
  esac
done

# BUILD
rm -rf "$work/obj"
if ! timeout 900 verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
    --top-module kkr_gating_top --Mdir "$work/obj" -o gating -j "${THREADS:-4}" \
    "$work/asap7_seq_lvt.v" "${sources[@]}" \
    tb/kkr_lane_tb.sv tb/kkr_gating_monitor.sv tb/kkr_gating_top.sv > "$work/build.log" 2>&1; then
  echo "gating check failed: the build did not finish, see $work/build.log" >&2
  exit 1
fi

# RUNS
failed=0
for test in registers gaps core_reset; do
  log="$work/$test.log"
  if ! timeout 300 "$work/obj/gating" +test="$test" +period_ns=0.8888 "$@" > "$log" 2>&1; then
    echo "$test: the run stopped or timed out, see $log"
    failed=1
    continue
  fi
  grep -m 3 "^GATING FAIL at" "$log" || true
  grep "^GATING \(PASS\|FAIL\):" "$log" || echo "$test: no gating summary"
  if grep -qx "BENCH PASS" "$log" && grep -q "^GATING PASS:" "$log" && ! grep -q "GATING FAIL" "$log"; then
    echo "$test: pass"
  else
    echo "$test: fail, see $log"
    failed=1
  fi
done

if [ "$failed" -ne 0 ]; then
  echo "gating check failed" >&2
  exit 1
fi
