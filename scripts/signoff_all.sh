#!/usr/bin/env bash
set -uo pipefail
cd "$(dirname "$0")/.."

cores=${NUM_CORES:-8}
# The tile builds with nothing heavy beside it but the two RTL checks, so it takes the
# machine's other cores; the lane builds beside the tile's sign-off run and virus ranking,
# and its detailed router peaks at 44 GB on eight threads, so it keeps eight.
tile_cores=${TILE_CORES:-13}
out=build/signoff-all
rm -rf "$out"
mkdir -p "$out"
summary=$out/summary.txt
start_all=$SECONDS

# Each step runs to its end and leaves its log and a result line; a step that fails stops
# no other. Steps that share no input run side by side (run in the background, then
# collect).
step() {
  local name=$1
  shift
  local start=$SECONDS
  echo "== $name: $*"
  if "$@" > "$out/$name.log" 2>&1; then
    result=pass
  else
    result="FAIL (exit $?)"
  fi
  verdict=$(grep -o 'SIGNOFF [A-Z]*' "$out/$name.log" | tail -1)
  printf '%-18s %-16s %-16s %6d s\n' "$name" "$result" "${verdict:--}" $((SECONDS - start)) \
    > "$out/$name.result"
  cat "$out/$name.result"
}
run() {
  step "$@" &
}
# A step that needs a level which failed to build is not run: make would otherwise start
# that level's build again inside it (signoff-4: lane-views restarted the lane's router
# after the router had been killed for memory). It fails with its reason.
skip() {
  local name=$1 reason=$2
  echo "$reason" > "$out/$name.log"
  printf '%-18s %-16s %-16s %6d s\n' "$name" "FAIL (not run)" "-" 0 > "$out/$name.result"
  cat "$out/$name.result"
}
built() {
  grep -q ' pass ' "$out/$1.result"
}
collect() {
  wait
}

# The lane's detailed router peaked at 45.6 GiB of the machine's 47 on eight threads
# (lane-22), and in signoff-9 it was killed beside the tile's virus ranking. In signoff-10
# the lane's sign-off run (13 GB) was killed in its turn, beside flat timing, the lane's
# virus ranking and the tile's release run. The steps beside the lane build and beside
# the lane's sign-off therefore yield: the kernel kills them first when memory runs out.
# A yielding step that failed without a verdict is run once more, yielding again, once the
# step that it yielded to has ended, and its first log is kept as NAME.first.log and named
# in the summary. A sign-off run that reached a verdict, or a step that was not run, is
# not run again. The virus rankings keep their finished runs (--reuse).
# In signoff-11 the second attempts after the lane's sign-off were killed again, beside
# the lane's release run, which is as large as its sign-off. They now wait for the lane's
# release run as well. The tile's release run starts as soon as the tile's sign-off has
# passed, beside the lane's placement and tree, so that it is mostly done before the
# lane's router and sign-off need the memory.
yielding() {
  echo 1000 > /proc/self/oom_score_adj
  "$@"
}
again_if_killed() {
  local name=$1 after=$2
  shift 2
  while [[ ! -f $out/$name.result || ! -f $out/$after.result ]]; do
    sleep 30
  done
  if ! built "$name" && ! grep -q 'not run' "$out/$name.result" \
    && ! grep -q 'SIGNOFF [A-Z]' "$out/$name.log"; then
    mv "$out/$name.log" "$out/$name.first.log"
    mv "$out/$name.result" "$out/$name.first.result"
    step "$name" yielding "$@"
  fi
  touch "$out/$name.settled"
}
settled() {
  while [[ ! -f $out/$1.settled ]]; do
    sleep 30
  done
}
# A step beside the lane's sign-off
beside_lane_signoff() {
  local name=$1
  shift
  step "$name" yielding "$@"
  again_if_killed "$name" lane-release "$@"
}

# The release runs judge the same databases with the release bars, each after its level's
# own sign-off, whose record they compare against.
release_after() {
  local level=$1
  shift
  if built "$level-signoff"; then
    step "$level-release" "$@"
  else
    skip "$level-release" "not run: the $level's sign-off failed"
  fi
}

# RTL ONLY
run fourstate bash scripts/run_fourstate.sh
run gating bash scripts/run_gating_check.sh

# BUILD, SIGN-OFF AND THE PROJECT'S OWN SCRIPTS
# Each sign-off run and script starts as soon as its level is built, beside the next build
# step. None of them reads the lane's own views.
step tile-build make tile-views NUM_CORES="$tile_cores"
lane_steps="lane-signoff lane-release scan-shift-lane floorplan flat-timing virus-rank-lane lane-sources
  lane-views vt-share clock-insertion virus-vectors ir-placements"
tile_steps="tile-signoff tile-release scan-shift virus-rank-tile lane-build $lane_steps"
if ! built tile-build; then
  for name in $tile_steps; do skip "$name" "not run: the tile did not build"; done
  collect
else
  tile_signoff=(signoff run signoff/kkr_tile.toml -j 3 --record --out build/signoff/tile)
  tile_release=(signoff run signoff/kkr_tile.toml -j 3 --release --out build/signoff/tile-release)
  tile_rank=("${PYTHON_EXE:-python3}" scripts/virus_rank.py --level tile --slots 11-14 --out build/power-rank-tile)
  run tile-signoff yielding "${tile_signoff[@]}"
  run scan-shift bash scripts/run_scan_shift.sh
  run virus-rank-tile yielding "${tile_rank[@]}"
  {
    while [[ ! -f $out/tile-signoff.result ]]; do
      sleep 30
    done
    if built tile-signoff; then
      touch "$out/tile-signoff.settled"
    else
      again_if_killed tile-signoff lane-build "${tile_signoff[@]}"
    fi
    release_after tile yielding "${tile_release[@]}"
    again_if_killed tile-release lane-release "${tile_release[@]}"
  } &
  step lane-build make lane-final LANE_TILE_VIEWS=views NUM_CORES="$cores"
  again_if_killed virus-rank-tile lane-build "${tile_rank[@]}" --reuse &
  if ! built lane-build; then
    for name in $lane_steps; do
      skip "$name" "not run: the lane did not build"
    done
    collect
  else
    # The reports after the lane's sign-off read its SPEF, activity and IR maps.
    {
      step lane-signoff signoff run signoff/kkr_lane.toml --record --out build/signoff/lane
      release_after lane signoff run signoff/kkr_lane.toml --release --out build/signoff/lane-release &
      settled tile-signoff
      step clock-insertion make clock-insertion
      step virus-vectors make virus-vectors
      step ir-placements "${PYTHON_EXE:-python3}" scripts/ir_placements.py --tile build/signoff/tile \
        --lane build/signoff/lane
      wait
    } &
    lane_rank=("${PYTHON_EXE:-python3}" scripts/virus_rank.py --level lane --out build/power-rank-lane)
    beside_lane_signoff scan-shift-lane make scan-shift-lane &
    run floorplan "${PYTHON_EXE:-python3}" scripts/check_floorplan.py --level both --stage routed
    beside_lane_signoff flat-timing bash scripts/flat_timing.sh &
    { step virus-rank-lane yielding "${lane_rank[@]}"
      again_if_killed virus-rank-lane lane-release "${lane_rank[@]}" --reuse; } &
    step lane-sources make lane-sources-check LANE_TILE_VIEWS=views
    step lane-views make lane-views LANE_TILE_VIEWS=views
    step vt-share make vt-share LANE_TILE_VIEWS=views
    collect
  fi
fi

# SUMMARY
# One table in a fixed order; a step without a result line counts as failed.
steps="fourstate gating tile-build scan-shift virus-rank-tile lane-build lane-sources lane-views
  vt-share tile-signoff lane-signoff scan-shift-lane floorplan flat-timing virus-rank-lane ir-placements
  tile-release lane-release clock-insertion virus-vectors"
failed=0
{
  echo "step               result           verdict          time"
  for name in $steps; do
    if [[ -f $out/$name.result ]]; then
      cat "$out/$name.result"
      grep -q ' pass ' "$out/$name.result" || failed=1
    else
      printf '%-18s %-16s\n' "$name" "FAIL (no result)"
      failed=1
    fi
  done
  for first in "$out"/*.first.result; do
    [[ -f $first ]] || continue
    echo "run again, first attempt: $(cat "$first") ($(basename "${first%.result}").log)"
  done
  echo "wall time: $((SECONDS - start_all)) s"
} > "$summary"
echo
cat "$summary"
exit $failed
