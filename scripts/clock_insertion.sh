#!/usr/bin/env bash
set -euo pipefail
cd "$(dirname "$0")/.."

lane_results=${LANE_RESULTS:-build/flow/lane/results/asap7/kkr_lane/base}
tile_results=${TILE_RESULTS:-build/flow/tile/results/asap7/kkr_tile/base}
lane_signoff=${LANE_SIGNOFF:-build/signoff/lane}
tile_signoff=${TILE_SIGNOFF:-build/signoff/tile}
tile_views=${TILE_VIEWS:-build/flow/tile/views}
sdc_dir=${SDC_DIR:-flow/sdc}
platform=${PLATFORM_DIR:-/opt/orfs/flow/platforms/asap7}
out=${CLOCK_WORK:-build/clock}
levels=(tile lane)
modes=(func shift)
corners=(SS TT FF)
declare -A view_names=([SS]=slow [TT]=typical [FF]=fast)

fail() {
  echo "clock insertion failed: $*"
  echo "CLOCK INSERTION FAIL"
  exit 1
}

# TOOLS
for tool in sta timeout; do
  command -v "$tool" > /dev/null || fail "$tool not found"
done
[ -s /opt/signoff/sdc.tcl ] || fail "/opt/signoff/sdc.tcl, which the SDC sources, not found"
mkdir -p "$out"
summary=$out/summary.txt
rm -f "$summary"

say() {
  printf "$@" | tee -a "$summary"
}

# SESSIONS
# Each session loads one level, one mode and one corner, as in flat timing. A session
# whose inputs are missing is not run and counts as failed.
failed=0
declare -A status
for level in "${levels[@]}"; do
  mkdir -p "$out/$level"
  for mode in "${modes[@]}"; do
    for corner in "${corners[@]}"; do
      run="$level/$mode-$corner"
      rm -f "$out/$run".{log,rpt,figures,annotation}

      if [ "$level" = lane ]; then
        results=$lane_results
        spef=$lane_signoff/parasitics/$corner.spef
        view=$tile_views/kkr_tile_${view_names[$corner]}.lib
        inputs=("$results/6_final.v" "$spef" "$view")
      else
        results=$tile_results
        spef=$tile_signoff/parasitics/$corner.spef
        view=
        inputs=("$results/6_final.v" "$spef")
      fi
      sdc=$sdc_dir/kkr_$level.$mode.sdc
      inputs+=("$sdc" "$sdc_dir/kkr_$level.common.sdc")

      missing=()
      for file in "${inputs[@]}"; do
        [ -s "$file" ] || missing+=("$file")
      done
      if [ "${#missing[@]}" -gt 0 ]; then
        status[$run]="not run, missing ${missing[*]}"
        echo "$run: ${status[$run]}"
        failed=1
        continue
      fi

      start=$SECONDS
      code=0
      CLOCK_LEVEL=$level CLOCK_MODE=$mode CLOCK_CORNER=$corner CLOCK_RESULTS=$results CLOCK_SPEF=$spef \
        CLOCK_SDC=$sdc CLOCK_TILE_VIEW=$view CLOCK_OUT="$out/$run" PLATFORM_DIR=$platform \
        timeout "${CLOCK_TIMEOUT:-1800}" sta -no_splash -threads "${THREADS:-4}" -exit \
        scripts/clock_insertion.tcl > "$out/$run.log" 2>&1 || code=$?
      if [ "$code" -eq 124 ]; then
        status[$run]="timed out"
        failed=1
      elif [ "$code" -ne 0 ]; then
        status[$run]="stopped with exit $code: $(grep -m 1 '^Error' "$out/$run.log" || echo 'no error line')"
        failed=1
      else
        status[$run]="done in $((SECONDS - start)) s"
      fi
      echo "$run: ${status[$run]}"
    done
  done
done

# SUMMARY
number='^-?[0-9]+([.][0-9]+)?$'
count='^[0-9]+$'
row='%-5s %-6s %-6s %-9s %6s %9s %8s %8s %8s %7s %6s %8s %8s %9s\n'
echo
say '%s\n\n' "Clock insertion delay of kkr_tile and kkr_lane, written by scripts/clock_insertion.sh"
say "$row" level mode corner clock sinks unclocked min mean max skew tiles "tile min" "tile max" \
  "tile skew"
for level in "${levels[@]}"; do
  clocks=(core_clk)
  if [ "$level" = lane ]; then
    clocks+=(mgmt_clk)
  fi
  for mode in "${modes[@]}"; do
    for corner in "${corners[@]}"; do
      run="$level/$mode-$corner"
      if [ ! -s "$out/$run.figures" ]; then
        say '%-5s %-6s %-6s %s\n' "$level" "$mode" "$corner" "no figures (${status[$run]})"
        failed=1
        continue
      fi
      if [[ "${status[$run]}" != done* ]]; then
        failed=1
      fi
      unset figure
      declare -A figure
      while read -r key value; do
        figure[$key]=$value
      done < "$out/$run.figures"

      for clock in "${clocks[@]}"; do
        key=${clock%%_*}
        groups=(registers)
        if [ "$level" = lane ] && [ "$clock" = core_clk ]; then
          groups+=(tile_pins)
        fi
        complete=1
        cells=()
        for group in "${groups[@]}"; do
          prefix=${key}_$group
          sinks=${figure[${prefix}_sinks]:-}
          lost=${figure[${prefix}_unclocked]:-}
          if [[ ! "$sinks" =~ $count || ! "$lost" =~ $count ]] || [ "$sinks" -eq 0 ]; then
            complete=0
            continue
          fi
          [ "$lost" -eq 0 ] || failed=1
          values=()
          for name in min_ps mean_ps max_ps skew_ps; do
            value=${figure[${prefix}_$name]:-}
            if [ "$sinks" -gt "$lost" ] && [[ ! "$value" =~ $number ]]; then
              complete=0
            fi
            values+=("${value:--}")
          done
          if [ "$group" = registers ]; then
            cells+=("$sinks" "$lost" "${values[@]}")
          elif [ "$lost" -eq 0 ]; then
            cells+=("$sinks" "${values[0]}" "${values[2]}" "${values[3]}")
          else
            cells+=("$sinks" "$lost lost" - -)
          fi
        done
        if [ "$complete" -eq 0 ]; then
          say '%-5s %-6s %-6s %-9s %s\n' "$level" "$mode" "$corner" "$clock" "figures incomplete in $out/$run.figures"
          failed=1
          continue
        fi
        if [ "${#groups[@]}" -eq 1 ]; then
          cells+=(- - - -)
        fi
        say "$row" "$level" "$mode" "$corner" "$clock" "${cells[@]}"
      done

      if [[ ! "${figure[no_clock]:-}" =~ $count ]]; then
        say '%-5s %-6s %-6s %s\n' "$level" "$mode" "$corner" "no count of sinks without a clock"
        failed=1
      elif [ "${figure[no_clock]}" -ne 0 ]; then
        say '%-5s %-6s %-6s %s\n' "$level" "$mode" "$corner" "${figure[no_clock]} clock sinks take no clock"
        failed=1
      fi
    done
  done
done
say '\n%s\n' "Times in ps, midway between early and late, from the clock's source port. The sinks are"
say '%s\n' "register clock pins, and at the lane the tile columns give the kkr_tile clock pins, whose"
say '%s\n' "figures leave out the tile's own tree inside its view. The SDC's port budgets count from"
say '%s\n' "the mean of the registers. Reports: $out/LEVEL/MODE-CORNER.rpt"

# VERDICT
for level in "${levels[@]}"; do
  for mode in "${modes[@]}"; do
    for corner in "${corners[@]}"; do
      run="$level/$mode-$corner"
      if [[ "${status[$run]}" != done* ]]; then
        say '%s\n' "$run: ${status[$run]}"
      fi
    done
  done
done
if [ "$failed" -ne 0 ]; then
  say '%s\n' "CLOCK INSERTION FAIL"
  exit 1
fi
say '%s\n' "CLOCK INSERTION PASS"
