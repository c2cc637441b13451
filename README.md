# Sahiwal-KKR lane receiver

Sahiwal-KKR rebuilds the optical field of one single-sideband lane from its detected
intensity by the Kramers-Kronig relation, in ASAP7 at 1.125 GHz. Each core cycle it takes
48 intensity samples (54 GS/s) and returns 48 complex field samples, with no memories. The
lane (`kkr_lane`) is eight identical hardened six-sample tiles (`kkr_tile`) around a top
level. The specification is `doc/plan.rst`, the ports and registers are in
`doc/interface.rst`, and the review of the plan is in `doc/design_review.rst`.

## Release 1.0

Release 1.0 is commit 7548c3d (annotated tag `v1.0`). Both levels are signed off on its
databases, with one qualification: the run was not one uninterrupted `make signoff`.

- Signoff-10 ran `make signoff` on a clean clone of 7548c3d with an empty build folder and
  an empty HOME, from 15:07 UTC. The make took 12,404 s.
- The tile (tile-11) ended SIGNOFF PASS in the make, and `signoff run
  signoff/kkr_tile.toml --release` on it ended SIGNOFF PASS with 28 passed.
- The lane's sign-off run in the make was killed for memory 203 s in, beside flat timing,
  the lane's virus ranking and the tile's release run. Its later steps then failed or were
  not run.
- The same lane sign-off command ran again by hand in the make's build folder and ended
  SIGNOFF PASS with 29 passed, the record written (1,793 s). `signoff run
  signoff/kkr_lane.toml --release` followed and ended SIGNOFF PASS with 30 passed. The
  clock insertion reports, the virus vectors and the IR placements ran after it with the
  make's own commands, and all passed. From the make's start to the last of them took
  15,528 s.
- `make handoff HANDOFF_RUN=signoff-10 LANE_TILE_VIEWS=views` then ended HANDOFF PASS with
  185 files in 1.20 GB (`runs/handoff_manifest.txt`).

Every other step of the make passed on the first attempt (`runs/signoff-10_summary.txt`,
`runs/runs.rst`, Signoff-10). The tile's database is tile-9's byte for byte, and the lane's
is lane-24's, so the figures repeat lane-23b and lane-24.

Signoff-11 ran `make signoff` again on a clean clone of 70e1a80 (the same design), in
14,926 s. Both levels ended SIGNOFF PASS inside the make (tile 1,392 s, lane 2,148 s), and
so did the lane's `--release` run (30 passed). The databases are again tile-9's and
lane-24's byte for byte. The tile's release run and flat timing were killed for memory on
both attempts. Run by hand in the same build folder afterwards, they ended SIGNOFF PASS
(28 passed) and FLAT TIMING PASS (`runs/signoff-11_summary.txt`, `runs/runs.rst`,
Signoff-11). So no `make signoff` has yet run through without a hand step. The second
attempts now wait for the lane's release run as well (aca9928), and that order has only
been tried with stub commands.

What is open is the power-virus hot spots. The IR limit holds with margin at every tile
placement (worst 2.278% of 3%), but the plan's hot-spot rule still finds spots at both
levels. Moving the tile's clock cells onto its strap pairs took a third off the tile's
worst drop (3.207 to 2.061 mV VDD, 2.633 to 1.941 mV VSS), and no clock cell is a peak any
more, but 18 of the tile's 19 spots stand, since their window means follow the logic
density. The lane's 32 spots stand. Of the two wider M7 patterns tried for the lane, the
tiles' own grids starved the channel in an IR trial, and the whole-die pattern ran the
lane's detailed router out of memory in signoff-8. `signoff/pending` lists both levels'
hot spots with their best figures and causes.

![routed lane](runs/lane_routed.png)

The picture shows the routed lane of release 1.0 (lane-25 in signoff-10): the eight tiles in two
rows, the spine channel between them, the PLL keep-out at the south-west corner, and the register port
and estimator in the north-east slot.

## Status

| target | required | measured | run |
|---|---|---|---|
| throughput | 48 samples per cycle | 48 | bench, `test=workload` and `test=virus` |
| latency | at most 28 cycles | 22 | bench, same runs |
| testbench | all runs pass | pass, 16 of 16 bench items at the lane and 15 of 15 at the tile | lane-25 and tile-11 `--release` runs in signoff-10 |
| coverage | 90% of lines and branches | pass, 100% of lines and branches | lane-25 and tile-11 sign-off in signoff-10 |
| mutants, lane | 26 of 30, 14 of 20 | pass, 29 of 30 and 19 of 20; survivors 28 and 105 answered in `runs/mutants.rst` | lane-25 sign-off in signoff-10 |
| mutants, tile | 70% of the control draw | pass, 29 of 30 and 14 of 20; survivors 0, 94, 96, 97, 103, 105 and 106 answered in `runs/mutants.rst` | tile-11 sign-off in signoff-10 |
| four-state power-up | no control output unknown | pass | `scripts/run_fourstate.sh` in signoff-10 |
| clock gating rule | gates quiet when idle, open in reset | pass, 112 gates | `scripts/run_gating_check.sh` in signoff-10 |
| scan shift | every chain shifts in order | tile 8 of 8 chains (668 shift cycles); lane 10 of 10 chains through all eight tiles (in Verilator, 273 s) | `scripts/run_scan_shift.sh` in signoff-10 |
| field accuracy | EVM at most -20 dB | -28.5 dB (N = 23) | model tests, `runs/model_accuracy.rst` |
| tile size | about 26,000 cells | 58,787 at synthesis and 68,788 placed, at N = 23, the allowed length nearest the planned 26,000 cells; off its planned size with its sizing parameter set (`runs/runs.rst`, trial netlist) | tile-11 sign-off in signoff-10 |
| placed cells, whole lane | about 220,000 | 576,924 (8 x 68,788 in the tiles, 26,620 at the top), 2.6 times the plan, for the tile's size above | tile-11 and lane-25 sign-off in signoff-10 |
| top own cells | about 12,000 | 8,394 in a unit synthesis | `runs/runs.rst` |
| tile setup and hold | met at every corner, both modes | pass: setup +15.4 ps at SS (func), hold +9.4 ps at FF; 30 of 30 slack items pass | tile-11 sign-off in signoff-10 |
| tile utilization | 58% | 59.2% at 123.12 um | tile-11 sign-off in signoff-10 |
| lane setup and hold | met at every corner, both modes | pass: setup +1.3 ps at SS (func), hold +4.5 ps at SS, +9.4 ps at TT, +5.2 ps at FF; 30 of 30 slack items pass | lane-25 sign-off in signoff-10 |
| skew across both levels | at most 100 ps | pass, 89.1 ps at SS, 74.7 ps at TT, 72.8 ps at FF; setup and hold pass in both modes at every corner (setup +1.3 ps at SS func, hold +4.5 ps at SS func) | `scripts/flat_timing.sh` in signoff-10 |
| port-register skew, lane | within 44 ps of the mean | pass, at most 34.4 ps; clock slew 51.5 ps against 60 | lane-25 sign-off in signoff-10 |
| SLVT share | at most 25% per level | tile 4.14%, lane 3.66% | `make vt-share` in signoff-10 |
| static IR, tile plus top | at most 3% per rail at 1.25 x virus | pass, worst 2.217% (VDD, u_tile_3), 2.278% (VSS, u_tile_3); tile alone 0.368% and 0.347%, lane's own grid 1.479% and 1.545% at virus power | `scripts/ir_placements.py` in signoff-10 |
| virus power | more than every other bench run | tile 39.617 mW (+4.7% over the workload), lane cells 43.213 mW (+10.3%) | `scripts/virus_rank.py` in signoff-10 (`runs/virus_rank.txt`) |
| lane power, virus | | 360.15 mW, of which 316.9 mW in the tiles | lane-25 sign-off in signoff-10 |
| IR hot spots | cleared in the grid and clock tree | not cleared: 51 by the plan's rule in signoff-6 (tile 19, lane 32); with the clock cells on strap pairs the tile's worst drop fell from 3.207 to 2.061 mV (VDD) and 2.633 to 1.941 mV (VSS), but 18 of its 19 spots stand; the lane's wider M7 patterns failed (channel starved in an IR trial, router out of memory), so its 32 stand | tile-9 in signoff-8 and lane-22, `runs/hot_spots/` |
| die | 2:1 with a keep-out of about 8% | 669.6 x 334.8 um, 133.9 um keep-out (8.0%) | lane floorplan |

## RTL freeze

The RTL is frozen at commit f708a4f. It is the RTL that tile-2 and lane-1 were built and
signed off with. One change after lane-1, an input clock gate per tile, was tried in
lane-2 and taken back (`runs/runs.rst`). From the freeze on, an RTL change needs a reason
from a report, a review finding or a failing test, and the run record names it.

Changes since the freeze:

| change | reason | files |
|---|---|---|
| the tile reset and the tiles' sample valid are registered once for each tile, at its column (`kkr_column_ctrl`), in place of one register each for all eight tiles | signoff-3's lane sign-off: setup -42.7 ps from the one reset register into `u_tile_4/core_rst_n`, against the tile's port budget, which counts from a spine register at the tile's own column, as for the configuration | `rtl/kkr_column_ctrl.sv`, `rtl/kkr_spine.sv`, `rtl/kkr_lane.sv` |
| the running mean's adder is a unit of its own (`kkr_adder`), kept apart in synthesis; the logic is unchanged | signoff-4: the accumulator's update missed setup by 141.0 ps at global route, and on its synthesized netlist, timed without wires, the loop from `accum` to `accum` took 895 ps against the 888.8 ps period; kept apart, 841 ps | `rtl/kkr_adder.sv`, `rtl/kkr_amp_est.sv`, `flow/lane/config.mk` |

## Tools

The project needs the installed OpenROAD-flow-scripts with its ASAP7 platform, Yosys
(with `read_slang`), Verilator, Icarus Verilog, OpenROAD and OpenSTA, KLayout with its
Python module, Python 3 with NumPy, and the machine's `signoff` command, which is the
project's sign-off. Only its SIGNOFF PASS counts as signed off.

## Test

    make test

runs the model's tests, `signoff lock`, the lane's bench, coverage and mutants
(`signoff run signoff/kkr_lane.toml --only lock,design,bench,coverage,mutants`), the
table check of two mutant survivors (`scripts/table_survivors.py`), the four-state Icarus
run, the clock-gating check, both levels' flows through placement, `signoff run --early`
on both placed levels, the floorplan and scan check of both levels, and the ECO guard
check on the placed tile. The steps run in three groups side by side (flow on 8 threads,
sign-off on 5, the short checks on 2), each with its log and result in `build/ci/`, and
the failing steps' log tails are printed at the end. `.ci/run` calls it. A clean clone
passed in 746 s with nothing else on the machine (301612b, `runs/runs.rst`, CI side by side).
On a later machine (Intel Xeon at 2.00 GHz, 15 cores) a clean clone of 885bc2c took
1,822 s, over the 20-minute aim, with the cause not looked into (`runs/runs.rst`, Interface
specification: the register port's clock ratio).

## Back end and sign-off

    make signoff

builds the tile to GDS and writes its views (each corner in a session of its own), builds
the lane to GDS against them and writes its views, then runs `signoff run` on both levels
and the project's own scripts side by side, and ends with one table of results
(`scripts/signoff_all.sh`, logs and `summary.txt` in `build/signoff-all/`). Each level's
sign-off run and scripts start as soon as that level is built, and the steps of a level
that failed to build are not run. After each level's own sign-off, whose record it
compares against, `signoff run --release` judges the same databases with the release bars
(steps `tile-release` and `lane-release`), and after the lane's sign-off the clock
insertion reports and the virus vectors below are written. Signoff-10 (7548c3d), the run of
release 1.0, took 12,404 s: the tile's build 2,551 s on 13 threads, the lane's 8,293 s on
8 beside the tile's sign-off (1,694 s) and virus ranking (6,120 s), then the lane's steps,
of which its sign-off was killed for memory and ran again by hand (see Release 1.0).
Signoff-7, from a clean clone of 6e2d0a8 with an
empty build folder, took 16,321 s on this machine (15 cores), with other runs beside it:
the tile's build 3,314 s on 13 threads, the lane's 7,040 s on 8 beside the tile's sign-off
and virus ranking, then the lane's sign-off, flat timing and the lane's scan shift (5,959 s
of Icarus, the last to end). The tile's sign-off ended SIGNOFF PASS. The lane's was killed
for memory at 1,072 s, while IR trials of 5.7 GB each ran beside it, and the same command
on the make's databases then ended SIGNOFF PASS in 2,393 s. Every other step passed
(`runs/signoff-7_summary.txt`). Signoff-6 (73a68cb) took 14,059 s with nothing else beside
it. Signoff-8 (d7b2286, M7 doubled over the whole die) built and signed off the tile
in 2,929 s and 1,922 s, and stopped when the lane's detailed router was killed for memory
at 49 GB (`runs/signoff-8_summary.txt`). Signoff-9 (3818cba) built and signed off the
tile in 2,814 s and 2,033 s, and its lane's router was killed for memory beside the tile's
virus ranking (`runs/signoff-9_summary.txt`). The steps beside the lane build (the tile's
sign-off, scan shift and virus ranking) yield memory to it: the kernel kills them first,
and one that it killed runs again after the build, with its first log kept as
`NAME.first.log` and named in the summary. In signoff-10 (7548c3d) the lane's sign-off run
was killed in its turn, 203 s in, beside flat timing, the lane's virus ranking and the
tile's release run. The steps beside the lane's sign-off (those three and the lane's scan
shift) now yield to it in the same way. In signoff-11 (70e1a80) the second attempts, which
then started when the lane's sign-off ended, were killed again beside the lane's release
run. A killed step now runs again once the lane's release run has ended too, and the
tile's release run starts as soon as the tile's sign-off has passed, beside the lane's
placement and tree (aca9928). The stages can also be run one by one:

    make tile-final tile-views
    make lane-final lane-views LANE_TILE_VIEWS=views
    make vt-share LANE_TILE_VIEWS=views
    make scan-shift scan-shift-lane
    make lane-clock-report LANE_TILE_VIEWS=views

`make lane-clock-report` prints the lane's clock arrivals at SS by group of registers
(each gate's branch, each hierarchy level), the port registers against the mean arrival
and the tile clock pins, on the tree stage's database (`LANE_CLOCK_ODB` names another).

## Hand-off

    make handoff LANE_TILE_VIEWS=views

`make handoff` copies from a finished `make signoff` build, without running the flow,
both levels' routed databases, GDS, LEF, netlists, SPEF and Liberty per corner, SDC per
mode and corner, the timing reports of every mode and corner at both levels and flat, the
IR tables and maps of each level and each tile placement, the virus activity and the
virus ranking, both release logs, the clock insertion reports and the virus vectors into
`build/handoff/`, with `manifest.txt` (commit, run, stage, size and sha256 of every file).
It fails when a file is missing, when the step that made it failed, or when a view
differs from the one sign-off read. `make signoff` runs the two targets that it needs
first, which can also be run alone. `make clock-insertion` writes the clock insertion
delay of each level alone in every mode and at every corner (`scripts/clock_insertion.sh`,
on the routed netlists with the sign-off SPEF), with the tile clock pins apart at the
lane. `make virus-vectors` writes the virus run's port vectors and register writes from the bench's own generator and checks them
against the bench's counts and the activity that the lane's sign-off used. The
integration notes are `doc/integration.rst`. `make integration-figures` prints the figures
of their sections Resets and Port budgets (worst setup and hold slack of each lane port
group over all corners, the reset pins' bounds, the clock arrival at the core reset
synchronizer, the tile's port slacks) from the timing tables of both sign-off folders
(`scripts/integration_figures.py`; signoff-10's in `runs/integration_figures.txt`). It
judges nothing, and stops on a missing table, an unparsed row or a group without a row.

Between the lane's routing and its finish, `make lane-eco` repairs the routed database.
The threshold pass (`flow/scripts/lane_eco.tcl`, report in `reports/.../5_4_eco.rpt`)
moves no cell and no wire: it takes out the grid's via stacks that the router's last
markers touch, and on the extracted wires it swaps the drivers on failing slew, setup and
hold paths to their faster or slower threshold twins, which share outline and pins. It
proves at its end that it changed nothing but thresholds (`flow/scripts/eco_guard.tcl`),
and `make eco-guard-check`, part of `make test`, feeds that guard good and bad edits.
Then two sessions at the fast corner alone, one for each mode with its sign-off SDC
(`flow/scripts/lane_eco_hold.tcl`), list the endpoints under 5 ps of hold slack (15 ps at
a tile's input pin, where the tile's view reads hold 10 ps better than flat timing). The
buffer pass (`flow/scripts/lane_eco_route.tcl`, report `5_5_eco_route.rpt`) puts a slow
buffer ahead of each listed endpoint and a repeater halfway to the far loads of each net
that fails its slew limit, legalises only the new cells, and routes again from the kept
guides with the touched nets' wires removed. The detailed router sweeps the whole die in
that route, so every wire may change (about 42 minutes on eight threads). The threshold
pass then runs once more on the new wires (`5_6_eco.rpt`).

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file; `kkr_tables_pkg.sv` is generated by `model/gen_tables.py` |
| `tb/` | the self-checking lane testbench and the clock-gating monitor |
| `model/` | the bit-exact Python model and its tests |
| `flow/` | constraints by level and mode, ORFS configurations and hook scripts |
| `signoff/` | sign-off configurations, the locked limits, the bump sources and the pending list |
| `scripts/` | the project's own checks |
| `tests/cases/` | test inputs written by the project |
| `runs/` | the run table, run records, pictures and report excerpts |
