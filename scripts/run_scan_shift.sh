#!/usr/bin/env bash
set -euo pipefail
cd "$(dirname "$0")/.."

tile_results=build/flow/tile/results/asap7/kkr_tile/base
level=${LEVEL:-tile}
blocks=()
case $level in
  tile)
    results=$tile_results
    top=${TOP:-kkr_tile}
    holds=${HOLDS:-core_rst_n=1\'b1}
    build_limit=900
    run_limit=300
    ;;
  lane)
    results=build/flow/lane/results/asap7/kkr_lane/base
    top=${TOP:-kkr_lane}
    holds=${HOLDS:-core_rst_n=1\'b1 mgmt_rst_n=1\'b1}
    tile_netlist=${TILE_NETLIST:-$tile_results/6_final.v}
    tile_chains=${TILE_CHAINS:-$tile_results/scan_chains.txt}
    blocks=(--block kkr_tile "$tile_netlist" "$tile_chains")
    build_limit=1800
    run_limit=600
    ;;
  *)
    echo "scan shift check failed: LEVEL must be tile or lane, not $level" >&2
    exit 1
    ;;
esac
netlist=${NETLIST:-$results/6_final.v}
chains=${CHAINS:-$results/scan_chains.txt}
work=${WORK:-build/tb/scan_shift/$top}
mkdir -p "$work"

for tool in yosys verilator python3 timeout flock; do
  if ! command -v "$tool" > /dev/null; then
    echo "scan shift check failed: $tool not found" >&2
    exit 1
  fi
done
for file in "$netlist" "$chains" ${tile_netlist:+"$tile_netlist" "$tile_chains"}; do
  if [ ! -f "$file" ]; then
    echo "scan shift check failed: $file not found" >&2
    exit 1
  fi
done

# Two runs in one work directory would write into the same simulation log, so a second
# run is refused.
exec 9> "$work/lock"
if ! flock -n 9; then
  echo "scan shift check failed: another run is using $work" >&2
  exit 1
fi

# TILE ORDER
# The lane chains must pass the tiles in the order the stitch was configured with, which
# the listing alone cannot show, so the order is taken from the flow settings.
through=()
if [ "$level" = lane ]; then
  read -r -a through <<< "$(sed -n 's/^export SCAN_THROUGH_INSTS *= *//p' flow/lane/config.mk)"
  if [ "${#through[@]}" -eq 0 ]; then
    echo "scan shift check failed: no SCAN_THROUGH_INSTS in flow/lane/config.mk" >&2
    exit 1
  fi
fi

# CELL MODELS
# Yosys writes two-state models of the TT libraries for every flavour, which Verilator
# compiles (the PDK's own models are built on UDPs). The bench writer adds the clock gates.
# The clock tree has no delay, which is safe here because Verilator settles every derived
# clock before any flop takes its new value.
platform=${PLATFORM_DIR:-/opt/orfs/flow/platforms/asap7}
libraries=()
for group in AO INVBUF OA SEQ SIMPLE; do
  for flavour in RVT LVT SLVT; do
    found=("$platform"/lib/NLDM/asap7sc7p5t_${group}_${flavour}_TT_nldm_*.lib*)
    if [ ! -f "${found[0]}" ]; then
      echo "scan shift check failed: no TT library for $group $flavour in $platform/lib/NLDM" >&2
      exit 1
    fi
    libraries+=("${found[@]}")
  done
done
models=$work/cells.v
if ! yosys -q -l "$work/models.log" -p "read_liberty -ignore_miss_func ${libraries[*]}; write_verilog -noattr $models" \
    > /dev/null 2>&1; then
  echo "scan shift check failed: yosys did not write the cell models, see $work/models.log" >&2
  exit 1
fi

# BENCH
read -r -a hold_list <<< "$holds"
python3 scripts/scan_shift_bench.py write --netlist "$netlist" --chains "$chains" --top "$top" \
  --work "$work" --models "$models" --hold "${hold_list[@]}" "${blocks[@]}" --through "${through[@]}"

# BUILD
# The dataflow optimizer on the scoped design took 561 of the 690 s that Verilator spent
# on the lane, where every tile is scoped eight times, so it is turned off. Releases
# without that pass reject the option, so it is only given where a trial accepts it.
printf 'module probe;\nendmodule\n' > "$work/probe.v"
scoped=()
if verilator --lint-only -fno-dfg-scoped "$work/probe.v" > /dev/null 2>&1; then
  scoped=(-fno-dfg-scoped)
fi
# The model shifts in seconds, so the C++ is compiled at -O0, which saves about two
# thirds of the compile.
jobs=${THREADS:-4}
if ! timeout "$build_limit" verilator --binary --timing --timescale 1ns/10ps --x-initial unique \
    "${scoped[@]}" -Wno-fatal -Wno-lint -Wno-style -j "$jobs" --build-jobs "$jobs" -MAKEFLAGS OPT_FAST=-O0 \
    --output-split 20000 --output-split-cfuncs 5000 --top-module kkr_scan_shift_tb -Mdir "$work/obj" -o shift \
    "$models" "$work/extra_cells.v" ${tile_netlist:+"$tile_netlist"} "$netlist" "$work/kkr_scan_shift_tb.sv" \
    > "$work/build.log" 2>&1; then
  echo "scan shift check failed: the build did not finish, see $work/build.log" >&2
  exit 1
fi

# SIMULATION
# Two-state simulation has no unknown to betray a flop that never clocked, so the model
# runs twice, with every register starting at 0 and then at 1, and must pass both.
pids=()
for fill in 0 1; do
  timeout "$run_limit" "$work/obj/shift" "+verilator+rand+reset+$fill" > "$work/shift_$fill.log" 2>&1 &
  pids+=($!)
done
for fill in 0 1; do
  if ! wait "${pids[$fill]}"; then
    echo "scan shift check failed: the simulation from $fill stopped or timed out, see $work/shift_$fill.log" >&2
    exit 1
  fi
done

# CHECK
status=0
python3 scripts/scan_shift_bench.py check --expectation "$work/expectation.json" \
  --log "0:$work/shift_0.log" "1:$work/shift_1.log" > "$work/result.log" || status=$?
cat "$work/result.log"
if [ "$status" -ne 0 ] || ! grep -qx "SCAN SHIFT PASS" "$work/result.log"; then
  echo "scan shift check failed" >&2
  exit 1
fi
