Runs
====

========= ============= ================ ========= ============ ======== ========= =========== =========================
run       level         stage reached    WNS (ps)  TNS (ns)     hold     overflow  DRC         cells (area)
========= ============= ================ ========= ============ ======== ========= =========== =========================
trial-0   kkr_tile N=31 global placement -525      -77.9        not run  not run   not run     60,402 (7,478 um2 synth)
trial-1   kkr_tile N=23 detailed place   -282      -59.9        not run  not run   not run     58,472 (7,201 um2 synth)
trial-1   kkr_lane      synthesis        not run   not run      not run  not run   not run     tile as black box
========= ============= ================ ========= ============ ======== ========= =========== =========================

Trial synthesis
---------------

Cells per unit from the flow's hierarchical statistics (``make tile-synth``), against the
plan's estimate:

============ ============ ============ ========
unit         N = 31       N = 23       estimate
============ ============ ============ ========
log          6,324        6,324        2,700
Hilbert      12,431       9,747        11,400
phasor       34,111       33,579       9,000
carrier      7,426        8,712        2,100
tile own     110          110          800
tile         60,402       58,472       26,000
============ ============ ============ ========

The tile is more than twice its planned size at every N. The phasor alone is 3.7 times
its estimate: three quadratic table evaluations and two split multipliers per lane map to
about 5,600 ASAP7 cells. N was set to 23, the allowed length nearest 26,000 cells, and the
tile is still off its planned size by 32,000 cells with its sizing parameter set. The
carrier grew between the two runs because its 887 X product became a carry-save tree to
shorten the stage (the N = 31 run placed with -525 ps, the N = 23 run with -282 ps).

The tile side follows from 1.3 times the synthesized area at 58%: 129.6 um at N = 23
(``floorplan_size.txt`` of trial-1), against the plan's 80 um. The lane outline therefore
grows to W = 2 x 5 + 5 x 129.6 + 4 x 10 = 698 um by 349 um, not yet built.

The top's own logic measured 8,394 mapped cells in a unit synthesis with the tile as a
black box (spine and transports about 3,700, estimator 4,228, register port 659) against
the plan's 12,000.

Placed tile
-----------

The worst paths of trial-1 run from ``cfg_amp`` and ``scan_in`` ports into the carrier's
first stage and the Hilbert's halo registers, and through the phasor's table stage. They
are the next RTL work. Hold, routing, overflow and DRC were not run.

Lane at N = 31
--------------

Before N was set to 23, the lane was floorplanned from the N = 31 tile (134 um side, a
721 x 361 um die, 83 um channel, 144 um keep-out at 8.0%), placed with placed-tile views
(WNS -738 ps, no repair) and globally routed. The global route had no overflow on any
layer, and the busiest layer was M2 at 27% (``5_1_grt_placed.log``). These figures are
not repeated at N = 23 yet.
