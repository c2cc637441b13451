#!/usr/bin/env bash
set -euo pipefail
cd "$(dirname "$0")/.."

results=build/flow/tile/results/asap7/kkr_tile/base
netlist=${NETLIST:-$results/6_final.v}
chains=${CHAINS:-$results/scan_chains.txt}
top=${TOP:-kkr_tile}
holds=${HOLDS:-core_rst_n=1\'b1}
work=${WORK:-build/tb/scan_shift/$top}
mkdir -p "$work/cells"

for tool in iverilog vvp python3 timeout; do
  if ! command -v "$tool" > /dev/null; then
    echo "scan shift check failed: $tool not found" >&2
    exit 1
  fi
done
for file in "$netlist" "$chains"; do
  if [ ! -f "$file" ]; then
    echo "scan shift check failed: $file not found" >&2
    exit 1
  fi
done

# CELL MODELS
# The PDK ships RVT models only, and the netlist also uses the LVT and SLVT cells, so
# renamed copies are made for this run and kept out of the repository. The scan flops
# get 10 ps on QN so that a flop behind a deeper branch of the zero-delay clock tree
# cannot take its neighbour's new value, whatever order the simulator settles events in.
platform=${PLATFORM_DIR:-/opt/orfs/flow/platforms/asap7}
models=()
for file in "$platform"/verilog/stdcell/asap7sc7p5t_*_RVT_*.v; do
  for flavour in R L SL; do
    copy="$work/cells/$(basename "$file" .v)_$flavour.v"
    sed -e "s/_ASAP7_75t_R\b/_ASAP7_75t_$flavour/g" \
      -e '/^module SDFH/,/^endmodule/ s/buf (QN, int_fwire_IQN);/buf #0.01 (QN, int_fwire_IQN);/' \
      "$file" > "$copy"
    models+=("$copy")
  done
done
if [ "$(grep -c 'buf #0.01 (QN' "${models[@]}" | awk -F: '{ total += $2 } END { print total }')" -eq 0 ]; then
  echo "scan shift check failed: no scan flop model took the output delay" >&2
  exit 1
fi

# BENCH
read -r -a hold_list <<< "$holds"
python3 scripts/scan_shift_bench.py write --netlist "$netlist" --chains "$chains" --top "$top" \
  --work "$work" --models "${models[@]}" --hold "${hold_list[@]}"

# SIMULATION
if ! timeout 900 iverilog -g2012 -o "$work/shift.vvp" -s kkr_scan_shift_tb \
    "${models[@]}" "$work/physical_cells.v" "$netlist" "$work/kkr_scan_shift_tb.sv" > "$work/build.log" 2>&1; then
  echo "scan shift check failed: the build did not finish, see $work/build.log" >&2
  exit 1
fi
if ! timeout 1800 vvp -n "$work/shift.vvp" > "$work/shift.log" 2>&1; then
  echo "scan shift check failed: the simulation stopped or timed out, see $work/shift.log" >&2
  exit 1
fi

# CHECK
status=0
python3 scripts/scan_shift_bench.py check --expectation "$work/expectation.json" \
  --log "$work/shift.log" > "$work/result.log" || status=$?
cat "$work/result.log"
if [ "$status" -ne 0 ] || ! grep -qx "SCAN SHIFT PASS" "$work/result.log"; then
  echo "scan shift check failed" >&2
  exit 1
fi
