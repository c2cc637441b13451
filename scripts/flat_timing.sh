#!/usr/bin/env bash
set -euo pipefail
cd "$(dirname "$0")/.."

lane=${LANE_RESULTS:-build/flow/lane/results/asap7/kkr_lane/base}
tile=${TILE_RESULTS:-build/flow/tile/results/asap7/kkr_tile/base}
platform=${PLATFORM_DIR:-/opt/orfs/flow/platforms/asap7}
limit=${SKEW_LIMIT_PS:-100}
work=${FLAT_WORK:-build/flat}
read -r -a modes <<< "${FLAT_MODES:-func shift}"
read -r -a corners <<< "${FLAT_CORNERS:-SS FF TT}"

fail() {
  echo "flat timing failed: $*" >&2
  exit 1
}

# INPUTS
for tool in sta timeout awk; do
  command -v "$tool" > /dev/null || fail "$tool not found"
done
for file in "$lane/6_final.v" "$lane/6_final.spef" "$tile/6_final.v" "$tile/6_final.spef" \
    flow/sdc/kkr_lane.common.sdc /opt/signoff/sdc.tcl; do
  [ -s "$file" ] || fail "$file not found"
done
for mode in "${modes[@]}"; do
  [ -s "flow/sdc/kkr_lane.$mode.sdc" ] || fail "flow/sdc/kkr_lane.$mode.sdc not found"
done
[[ "$limit" =~ ^[0-9]+([.][0-9]+)?$ ]] || fail "SKEW_LIMIT_PS is not a number: $limit"
mkdir -p "$work"

# SESSIONS
# Each session loads one corner and one mode. With several corners loaded, slews and
# clock latencies are mixed between them, and OpenSTA crashes after an input delay with
# a reference pin is deleted, so a second SDC is never read over the first. Sessions
# run one after another and wait for memory, because other large jobs share the machine.
free_gb() {
  awk '/^MemAvailable:/ { print int($2 / 1048576) }' /proc/meminfo
}

min_free_gb=${FLAT_MIN_FREE_GB:-12}
failed=0
declare -A status
for corner in "${corners[@]}"; do
  for mode in "${modes[@]}"; do
    run="$mode-$corner"
    # FLAT_JUDGE_ONLY=1 judges the figures that an earlier run left in the work folder.
    if [ "${FLAT_JUDGE_ONLY:-0}" = 1 ]; then
      status[$run]="done earlier"
      continue
    fi
    rm -f "$work/$run".{log,rpt,figures,annotation}

    waited=0
    while [ "$(free_gb)" -lt "$min_free_gb" ] && [ "$waited" -lt "${FLAT_MEMORY_WAIT:-1800}" ]; do
      sleep 60
      waited=$((waited + 60))
    done
    if [ "$(free_gb)" -lt "$min_free_gb" ]; then
      status[$run]="not run, less than $min_free_gb GB free"
      echo "$run: ${status[$run]}"
      failed=1
      continue
    fi

    # The sessions run in OpenSTA itself. In openroad the tile can only be kept as a
    # module with link_design -hier, and read_spef -path then leaves the nets through
    # the tile ports unannotated or partly annotated.
    start=$SECONDS
    code=0
    FLAT_MODE=$mode FLAT_CORNER=$corner FLAT_OUT="$work/$run" LANE_RESULTS=$lane TILE_RESULTS=$tile \
      PLATFORM_DIR=$platform timeout "${FLAT_TIMEOUT:-3600}" \
      sta -no_splash -threads "${THREADS:-4}" -exit scripts/flat_timing.tcl > "$work/$run.log" 2>&1 || code=$?
    if [ "$code" -eq 124 ]; then
      status[$run]="timed out"
    elif [ "$code" -ne 0 ]; then
      status[$run]="stopped with exit $code: $(grep -m 1 '^Error' "$work/$run.log" || echo 'no error line')"
    else
      status[$run]="done in $((SECONDS - start)) s"
    fi
    echo "$run: ${status[$run]}"
  done
done

# FIGURES
keys=(setup_wns_ps setup_tns_ps setup_violators hold_wns_ps hold_tns_ps hold_violators
  core_registers core_unclocked mgmt_registers mgmt_unclocked)
clock_keys=(min_ps max_ps skew_ps min_at max_at)
number='^-?[0-9]+([.][0-9]+)?$'
worst_skew=
worst_run=
missed=()
row='%-6s %-6s %9s %10s %5s %9s %9s %5s   %-16s %-16s %9s %9s\n'
echo
printf "$row" mode corner "setup WNS" "setup TNS" viol "hold WNS" "hold TNS" viol \
  "core min at" "core max at" "core skew" "mgmt skew"
for corner in "${corners[@]}"; do
  for mode in "${modes[@]}"; do
    run="$mode-$corner"
    if [[ "${status[$run]}" != done* ]] || [ ! -s "$work/$run.figures" ]; then
      printf '%-6s %-6s %s\n' "$mode" "$corner" "no figures (${status[$run]})"
      failed=1
      continue
    fi
    unset figure
    declare -A figure
    while read -r key value; do
      figure[$key]=$value
    done < "$work/$run.figures"

    wanted=("${keys[@]}")
    for clock in core mgmt; do
      if [ "${figure[${clock}_unclocked]:-1}" = 0 ]; then
        wanted+=("${clock_keys[@]/#/${clock}_}")
      else
        figure[${clock}_skew_ps]="n/a"
        failed=1
      fi
    done
    complete=1
    for key in "${wanted[@]}"; do
      value=${figure[$key]:-}
      if [ -z "$value" ] || [[ "$key" != *_at && ! "$value" =~ $number ]]; then
        complete=0
      fi
    done
    if [ "$complete" -eq 0 ]; then
      printf '%-6s %-6s %s\n' "$mode" "$corner" "figures incomplete in $work/$run.figures"
      failed=1
      continue
    fi

    for check in setup hold; do
      if awk -v slack="${figure[${check}_wns_ps]}" 'BEGIN { exit !(slack < 0) }'; then
        missed+=("$check ${figure[${check}_wns_ps]} ps in $run")
        failed=1
      fi
    done

    core_min="n/a"
    core_max="${figure[core_unclocked]} unclocked"
    if [ "${figure[core_unclocked]}" = 0 ]; then
      core_min="${figure[core_min_ps]} ${figure[core_min_at]}"
      core_max="${figure[core_max_ps]} ${figure[core_max_at]}"
      if [ -z "$worst_skew" ] || awk -v a="${figure[core_skew_ps]}" -v b="$worst_skew" 'BEGIN { exit !(a > b) }'; then
        worst_skew=${figure[core_skew_ps]}
        worst_run=$run
      fi
      if awk -v skew="${figure[core_skew_ps]}" -v limit="$limit" 'BEGIN { exit !(skew > limit) }'; then
        failed=1
      fi
    fi
    printf "$row" "$mode" "$corner" \
      "${figure[setup_wns_ps]}" "${figure[setup_tns_ps]}" "${figure[setup_violators]}" \
      "${figure[hold_wns_ps]}" "${figure[hold_tns_ps]}" "${figure[hold_violators]}" \
      "$core_min" "$core_max" "${figure[core_skew_ps]}" "${figure[mgmt_skew_ps]}"
  done
done
echo
echo "Times in ps. Skew is the spread of clock arrival over every register clock pin in the"
echo "hierarchy, midway between early and late. A register without a rising clock edge"
echo "leaves its clock unmeasured. Reports: $work/MODE-CORNER.rpt"

# VERDICT
if [ -n "$worst_skew" ]; then
  echo "core_clk skew across the hierarchy: at most $worst_skew ps ($worst_run), limit $limit ps"
fi
for miss in "${missed[@]}"; do
  echo "negative slack: $miss"
done
if [ "$failed" -ne 0 ]; then
  echo "FLAT TIMING FAIL"
  exit 1
fi
echo "FLAT TIMING PASS"
