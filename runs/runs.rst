Runs
====

Every figure below is at the SS corner with the flow's own timer (5% derates, 27 ps of
setup uncertainty, scan flops and clock gates in place) unless the row says sign-off.
Placement figures are after the flow's repair at placement, with estimated wires.

======= ============= ==================== ======== ======== ========= ======== ======= ========================
run     level         stage reached        WNS (ps) TNS (ns) hold (ps) overflow DRC     cells (area)
======= ============= ==================== ======== ======== ========= ======== ======= ========================
trial-0 kkr_tile N=31 global placement     -525     -77.9    not run   not run  not run 60,402 (7,478 um2)
trial-1 kkr_tile N=23 detailed placement   -282     -59.9    not run   not run  not run 58,472 (7,201 um2)
trial-2 kkr_tile      detailed placement   -58.4    -0.50    not run   not run  not run 57,447 (7,216 um2)
trial-3 kkr_tile      detailed placement   -2.6     -0.03    not run   not run  not run 58,807 (7,398 um2)
trial-3 kkr_lane      global route         -414     -11.7    not run   0        not run 20,007 placed
tile-1  kkr_tile      routed, sign-off     +8.7     0        -6.6      0        0       62,754 placed, 8,416 um2
trial-4 kkr_tile      detailed placement   -3.1     -0.03    not run   not run  not run 62,532 placed
trial-4 kkr_lane      detailed placement   -209.9   -3.22    not run   not run  not run 21,806 placed
trial-4 kkr_lane      global route         -311     -6.97    not run   0        not run 21,806 placed
tile-2  kkr_tile      routed, sign-off     +7.5     0        +9.9      0        0       8,605 um2 cells
lane-1  kkr_lane      routed (GRT timing)  -225     -1.34    +10.0     0        1       21,806 placed
lane-1  kkr_lane      routed, sign-off     -80.2    -0.27    -15.3     0        1       V6 spacing in DRC
lane-2  kkr_lane      detailed route,      -202.9   -1.05    +5.9      0        41      22,351 placed
                      killed (GRT timing)
tile-3  kkr_tile      routed, sign-off     +7.5     0        +9.9      0        0       68,605 placed, 8,605 um2
lane-4  kkr_lane      detailed route,      -224.6   -2.14    -32.3     0        not run 27,284 at GRT
                      stopped (GRT timing)
lane-5  kkr_lane      global route (trial) -305.6   -4.56    +10.0     0        not run 26,968 at GRT
lane-6  kkr_lane      global route         -222.7   -2.07    -64.5     0        not run lane-4's placement
lane-7  kkr_lane      global route         -227.6   -2.15    +10.0     0        not run lane-4's placement
lane-9  kkr_lane      global route (trial) -183.2   -0.97    +7.2      0        not run own placement
lane-10 kkr_lane      global route (trial) -122.9   -0.39    -18.4     0        not run own placement
lane-11 kkr_lane      global route (trial) -293.9   -0.30    +10.0     0        not run own floorplan
lane-12 kkr_lane      tree (trial)         -6.9     -0.02    +10.0     not run  not run lane-11's placement
======= ============= ==================== ======== ======== ========= ======== ======= ========================

Synthesis counts are from the flow's hierarchical statistics (``make tile-synth``,
``synth_unit_cells.txt``). The lane row counts the top's own cells; its tiles are macros.

Trial synthesis
---------------

Cells per unit at the first synthesis and at trial-3, against the plan's estimate:

============ ============ ============ ============ ========
unit         N = 31       N = 23       trial-3      estimate
============ ============ ============ ============ ========
log          6,324        6,324        6,035        2,700
Hilbert      12,431       9,747        9,770        11,400
phasor       34,111       33,579       34,122       9,000
carrier      7,426        8,712        8,770        2,100
tile own     110          110          110          800
tile         60,402       58,472       58,807       26,000
============ ============ ============ ============ ========

The tile is more than twice its planned size at every N. The phasor alone is 3.7 times
its estimate: three quadratic table evaluations and two split multipliers per lane map to
about 5,600 ASAP7 cells. N was set to 23, the allowed length nearest 26,000 cells, and the
tile is still off its planned size by about 32,800 cells with its sizing parameter set.

The top's own logic measured 8,394 mapped cells in a unit synthesis with the tile as a
black box (spine and transports about 3,700, estimator 4,228, register port 659) against
the plan's 12,000. Placed with repair, the top holds 20,007 cells (trial-3 lane), because
placement adds buffers on the channel's long nets and the scan port buffers.

Trial-2: repair and SLVT at placement
-------------------------------------

Trial-1 missed by 282 ps. Its worst paths ran from the ``cfg_amp`` port into the
carrier's 887 X tree, and through the phasor's table stages (edges 13 and 14), whose
paths were chains of MAJ cells behind an SDFHx1 with 129 ps of clock-to-output. Nothing
could resize those flops, because the platform's dont-use list bars every SDF* and ICG*
cell in every stage, and the stock flow repairs setup only after the tree.

* Synthesis keeps LVT and RVT only. From the floorplan on, SLVT, the larger scan flops
  and the clock gates are free to repair.
* The place stage repairs setup after detailed placement (``place_repair.tcl``).
* ABC maps against 620 ps, the logic's share of the period.
* The phasor's outer terms leave edge 14 in carry-save form, and the adder moves into the
  clamp stage at edge 15, which had almost no logic.
* The spine's last configuration register moves into the tile's carrier.

Trial-2 placed with WNS -58.4 ps and TNS -0.50 ns, and 6.3% SLVT cells. Only the path
from ``cfg_amp`` through the new 887 A adder was beyond 44 ps.

Trial-3: 887 A in carry-save form
---------------------------------

887 A is now kept as two rows at the configuration register, and both enter the carrier's
real tree (seven rows in place of six). The placed tile met the 44 ps bar:

======================== ========= =========
figure                   trial-1   trial-3
======================== ========= =========
WNS (ps)                 -282      -2.6
TNS (ns)                 -59.9     -0.03
SLVT share               0%        1.85%
synthesized cells        58,472    58,807
tile side                129.6 um  131.76 um
======================== ========= =========

The lane was then floorplanned at 712.8 x 356.4 um (82.9 um channel, 142.6 um keep-out)
and placed with the placed tile's views. Without repair at placement it missed by 585 ps
on ``scan_en``, which is held low in func and shifts at 10 ns, and by 316 ps in the
estimator. With repair, and no setup check on ``scan_en`` in the flow only, it missed by
195 ps on ``cfg_amp`` from one spine register to the far tiles and by 237 ps on the
``fld_*`` ports. The fixes were one configuration register per tile and a fence for the
output registers along the east edge (see the lane record below).

Global route of the lane (``5_1_grt_placed.log``, ``channel_cut.rpt``): no overflow on
any layer, M2 busiest at 26.0%, and 1,254 nets at the worst column cut of the channel
(x = 420 um), against 2,118, 1,721 and 1,290 tracks on M2, M4 and M6.

Tile-1: the first routed tile and its sign-off run
--------------------------------------------------

Trial-3 went on through the tree, global and detailed routing and GDS (no overflow, M2 at
35.3%, 0 router violations after 1,296 s of detailed routing) and a whole
``signoff run signoff/kkr_tile.toml``. It passed 21 checks, setup slack +8.7 ps, and
failed these:

* parasitics and, through them, power and IR: 16 scan port buffers and their 32 nets
  had brackets in their names, which the netlist and SPEF quote differently. Fixed in
  ``scan_stitch.tcl``.
* slack: hold missed by up to 6.6 ps at six ``halo_next`` inputs, in both modes and every
  corner. The tree's hold margin rises from 10 to 20 ps.
* mutants: 10 of 20 in the control draw, against 70%. The spine takes ``fld_valid`` from
  tile 0 only, so a broken valid chain in another tile shows only in the saturation
  count. A per-tile saturation test is being added.
* record: no row in ``runs/signoff.csv`` yet.

Utilization (review finding 7): 8,416 um2 of cells and taps in a 16,796 um2 core, 50.1%
against 58%. The plan's growth of 1.3 over the synthesized area was too generous. The
measured growth is 1.14, which gives a 123.12 um tile (trial-4).

Trial-4: the tile at its measured size
--------------------------------------

At 123.12 um the placed tile has WNS -3.1 ps, TNS -0.03 ns and 1.54% SLVT cells, with
57.6% planned utilization.

The lane at the new tile side
-----------------------------

With 123.12 um tiles the lane is 669.6 x 334.8 um, with a 78.6 um channel and a 133.9 um
keep-out (``floorplan_size.txt``). Two fixes went in before this placement:

* Each tile gets its own configuration register at its column (``kkr_config_reg``, kept
  as separate instances so synthesis cannot merge them). The ``cfg_amp`` misses are gone.
* After global placement the output registers, with the inverter between each one and its
  pin, are moved level with their pins 12 um inside the east edge. A region fence for
  them made the global placer diverge (GPL-0305, after it set a target density of -0.05
  for the region), and an earlier attempt that moved the flops alone left the inverters
  behind and made the port paths worse (-408 ps). The ``fld_*`` ports now meet.

===================== ============== ===============
figure                trial-3        trial-4
===================== ============== ===============
die (um)              712.8 x 356.4  669.6 x 334.8
placed WNS (ps)       -195           -209.9
placed TNS (ns)       -2.14          -3.22
worst endpoints       cfg_amp, fld_* estimator accum
global-route WNS (ps) -414           -311
overflow              0              0
busiest layer         M2 26.0%       M2 27.5%
worst column cut      1,254 nets     1,283 nets
SLVT share            3.85%          2.71%
===================== ============== ===============

What is left is the estimator. Its update stage (``accum``, -210 ps) starts at
``cycle_mean`` across about 280 ps of wire: the estimator's first stages sit near the
input registers at the west, while the update is pulled to the register port in the
north-east slot. This is the lane's next fix. The floorplan and scan check passes 92
items on both levels, after two fixes to the check itself: the placed-utilization target
now follows the flow's growth setting, and the keep-out test allows 0.01 um for
rounding (an endcap exactly on the keep-out's edge was flagged).

.. image:: lane_place.png

Tile-2: the tile at 123.12 um, routed and signed off but for two items
----------------------------------------------------------------------

Trial-4 went on through the tree (hold margin 20 ps), routing (0 router violations after
2,058 s for the route stage) and GDS, and ``signoff run signoff/kkr_tile.toml`` passed 25
checks. Against tile-1:

========================== ============== ==============
figure                     tile-1         tile-2
========================== ============== ==============
tile side                  131.76 um      123.12 um
utilization (cells, taps)  50.1%          58.8%
setup slack, worst corner  +8.7 ps        +7.5 ps
hold slack, worst corner   -6.6 ps        +9.9 ps
parasitics                 32 nets open   pass
power (virus, TT)          not run        39.3 mW
IR (static, M6 pins)       not run        pass
wire length                218,560 um     213,990 um
failed checks              5              mutants, record
========================== ============== ==============

The project's own checks on the routed tile: ``check_floorplan.py --level tile --stage
routed`` passes 31 items (utilization 59.2% by its count of cells and taps), and
``vt_share.tcl`` on ``6_final.odb`` counts 3,034 SLVT cells of 68,605 (4.42%). With the
limit set to 0% the Vt check fails, as it should. The record check needs a ``--record``
run, made after this one; it ended SIGNOFF OPEN with only the mutants item open. The mutants' control
draw is still 10 of 20: with every tile mutated at once, the survivors change only
clock-gate enables (see ``runs/mutants.rst``), and the tool's proof cannot show them
equivalent because it cuts out the ICG cell. The item stands in ``signoff/pending`` with
a ``tool:`` reason, and ``scripts/run_gating_check.sh`` stands in for it. IR here is the
tile alone, fed over its M6 pin shapes; the drop at each tile placement with the real
bumps belongs to the lane's run.

CI time
-------

``.ci/run`` from a fresh clone of a1d0e95 with an empty HOME took 1,492 s (24.9 min),
while a lane route ran beside it on six threads: model tests, lock, the lane's bench and
mutants (532 s), the four-state run, both levels through placement, both early runs and
the floorplan check (92 items). The clock-gating check (about 90 s) joined CI after that
run. The 20-minute aim is missed because the lane's global placement and the mutants
each take about nine minutes.

A fresh clone of 67ad683 with an empty HOME passed ``.ci/run`` in 2,200 s (36.7 min),
with coverage now in the lane's run, while a lane sign-off run and a lane placement
shared the machine.

A fresh clone of c933335 with an empty HOME passed ``.ci/run`` in 2,534 s (42.2 min),
while the lane's tree stage and global route (lane-6 and lane-7, eight threads) and a
tile virus ranking shared the machine.

Scan shift check
----------------

``scripts/run_scan_shift.sh`` simulates a shift through every chain of the routed tile
(``6_final.v``, top ``kkr_tile``) in Icarus with the PDK's cell models. The bench holds
``scan_en`` high and ``core_rst_n`` inactive, ties the other inputs low and clocks
``core_clk`` at 10 ns. Each chain gets its own pseudo-random pattern of 668 bits, which is
the longest chain plus 100. The run passes when every chain meets all of these:

- ``scan_out`` repeats the pattern after exactly the listed number of clocks, with the
  polarity given by the inverting stages on the path (one per SDFH, since it has only QN),
- every flop holds its own pattern bit at the end, in the order of ``scan_chains.txt``,
- each SI traces through buffers and inverters to the flop listed before it, and every
  scan flop of the netlist is on a listed chain.

``NETLIST``, ``CHAINS``, ``TOP`` and ``HOLDS`` select another netlist. Results on tile-2:

===== ======= ======= ========= ======= ======
chain listed  shifted polarity  states  result
===== ======= ======= ========= ======= ======
0     567     567     inverted  567     pass
1     568     568     true      568     pass
2     567     567     inverted  567     pass
3     568     568     true      568     pass
4     568     568     true      568     pass
5     567     567     inverted  567     pass
6     568     568     true      568     pass
7     568     568     true      568     pass
===== ======= ======= ========= ======= ======

The run takes 65 to 95 s on a loaded machine: about 1 s to write the bench, 6 s to
compile and 50 s or more to simulate. No chain has an inverter on its links, so the
polarity is that of the chain length.

The scan flop models get 10 ps on QN in the run-time copies, because the clock tree is
zero-delay and a flop behind a deeper branch could otherwise take its neighbour's new
value. Icarus gave the same result without the delay on this netlist.

The first version of the bench seeded its pattern generator again for every bit, so every
chain shifted all ones, and a swap of two SI nets between chains at the same position
passed the shift and only the structural trace caught it. With one generator per chain
the same netlist fails both. Three altered copies of ``6_final.v``, made under
``build/tb/scan_shift/cases/``, all fail as they should:

================================================ ======= ======= ===========
change                                           chain   shifted states
================================================ ======= ======= ===========
SI of flop 100 swapped between chains 2 and 5    2, 5    none    302 of 567
SI of flops 10 and 12 of chain 3 swapped         3       566     315 of 568
SI of flop 200 of chain 6 tied to ``1'b0``       6       none    385 of 568
================================================ ======= ======= ===========

For example, ``NETLIST=build/tb/scan_shift/cases/cross.v WORK=build/tb/scan_shift/cross
scripts/run_scan_shift.sh`` ends with::

    2 core_clk      567    none -           302/567    FAIL
      u_hilbert.g_lane[2].difference[3][1]$_DFF_P_.SI comes from u_hilbert.log_tree[44]$_DFF_P_.QN, listed after u_hilbert.next_arrival[34]$_DFF_P_.QN
    SCAN SHIFT FAIL

Not checked: the lane, which has no final netlist yet and whose chains 0 to 7 pass
through the tiles (``block`` lines in its listing, which the bench generator rejects),
and capture mode. The check is not yet in the Makefile or CI.

Lane-1: the first routed lane
-----------------------------

The lane was floorplanned and placed again against the routed tile's views
(``make lane-final LANE_TILE_VIEWS=views``), then built its tree, routed and streamed out
with the tile's GDS merged. Stage times: floorplan 58 s, placement 239 s, tree 310 s,
routing 7,270 s and finish 634 s. Detailed routing went from 13,276 violations after the
first pass to 1,611, 74 and 34, and ended at the 64th pass with one M3 metal-spacing
marker left.

* Global route: no overflow, with repair after it.
* Setup at global route: WNS -225 ps, TNS -1.34 ns. The worst path is the ``core_rst_n``
  pin into the reset synchronizer's first stage, which the flow bounds by one core period
  from the pin, and then the estimator's update stage, as at placement.
* Hold after repair: met with the 10 ps margin.

The lane's whole sign-off run (``signoff run signoff/kkr_lane.toml``, ``build/signoff/lane``)
was started on this database at the end of the session. These checks had reported when
the session's work was landed:

=============== ============ =============================================================
check           verdict      detail
=============== ============ =============================================================
lock, size,     pass         also placement, equiv, rtl, bench, parasitics, corners,
design                       coverage, gatesim, constrained, exceptions, macros, sdc, lvs
power           pass         each tile counted at its own run's 39.34 mW
mutants         pass
slack           fail         setup -99.7 ps at SS from ``core_rst_n`` into the reset
                             synchronizer (9 endpoints, 0.37 ns in all); hold -15.3 ps at
                             FF (20 endpoints) on spine paths into scan inputs
electrical      fail         139 pins over the 320 ps slew limit at SS, worst 604 ps on a
                             placement buffer
clocks          fail         port-register skew 94 ps against 44 ps at SS (626 of 1,346
                             port registers); clock slew 129 ps against 60 ps at 7 pins
crossings       fail         535 crossings have no ``[[crossing]]`` entry (the reset
                             synchronizers and the register handshake)
grid, ir        fail, error  no ``power.sources``: ``lane_bumps.tcl`` writes the bump feed
                             points to ``power_sources.toml`` in the lane's results, but
                             they are not yet carried into the configuration
routing, drc,   not read     still running
record
=============== ============ =============================================================

The estimator paths that missed at placement and global route meet after routing at
sign-off. Not run yet: IR with the bumps, flat timing across both levels, skew across the
levels, and the scan shift through the lane's chains.

.. image:: lane_routed.png

Lane-1: the whole sign-off run
------------------------------

The whole run was repeated on a copy of lane-1's database (``-D lane=build/snap/lane-1``,
``build/signoff/lane-1``) with the crossings listed, the bump feed points as
``power.sources`` (``signoff/kkr_lane.sources.toml``) and the reset pins' input delay
counted from the ideal clock edge. The earlier reset miss came from that constraint. A
``-reference_pin`` input delay carried the tree's 0.69 ns latency into a
``set_max_delay`` that ignores clock latency, so the 99.7 ps miss was not in the wire.
The run took 3,753 s, most of it in routing and DRC, and ended SIGNOFF FAIL with 22
checks passed:

=============== ======= ===================================================================
check           verdict detail
=============== ======= ===================================================================
crossings       pass    7 of 7 items: the handshake's two synchronizers, the held command
                        and read words, and both reset synchronizers
grid, ir        pass    static drop within 1.8% per rail at the bump sources (158 VDD and
                        157 VSS points); the ``ir`` row in ``signoff/pending`` was stale
lvs, power      pass    virus power 359.6 mW, of which 314.7 mW is the eight tiles
slack           open    setup -80.2 ps at SS, ``smp_valid`` into the input clock gate's
                        enable (8 endpoints); hold -15.3 ps at FF (20 endpoints)
clocks          open    port-register skew 94 ps against 44 ps at SS, 65 ps at TT, 47 ps
                        at FF; clock slew 129 ps against 60 ps at 7 pins
electrical      open    139 pins over 320 ps at SS, worst 604 ps
routing         fail    1 M3 spacing marker (VSS and a signal net at 229.1, 183.1 um)
drc             fail    237,281 V6 spacing markers (45 nm) in the 456 of 2,278 windows
                        drawn, from pdngen's default via arrays in the M2-M7 stacks
levels          fail    the tile's recorded run predates the lane's RTL change below
record          open    no lane row in ``runs/signoff.csv`` yet
=============== ======= ===================================================================

The input gate's enable path shows the clock structure's cost. The single gate drove
384 flops down the west edge, and the tree builder balanced that deep branch by clocking
the gate 320 ps ahead of the port registers, which left 209 ps from the ``smp_valid``
pin's 360 ps budget to the gate's setup. The same depth spreads ``in_data`` from 549 to
659 ps, the worst part of the port skew. The fixes for lane-2:

* One input gate per tile's 48 bits (``g_input`` in ``kkr_lane.sv``). The bench passes
  its 12 runs unchanged.
* A buffer beside every clock sink more than 50 um of wire from its leaf
  (``lane_cts.tcl``). All seven pins over the clock slew limit were beyond 50 um (a tile
  pin at 124 um, ``in_valid`` at 112 um). A ``-macro_clustering_size`` of 1, tried first
  to give each tile its own leaf, crashed the tree builder in ``writeClockNetsToDb``.
* Repair at placement and global route aims 30% under the slew limit and 20% under the
  capacitance limit, the hold margin rises from 10 to 30 ps, and the router stops at 30
  passes (lane-1 spent its last 40 minutes on two markers).
* A cut pitch of 0.078 um on the grid's M2-M7 stacks, as the tile pins' M6-M7 connection
  already had.
* An ECO stage (``make lane-eco``) that repairs on extracted wires after routing. Its repair
  part alone, run on lane-1, inserted 376 hold buffers and left hold at -20.9 ps on the
  ``smp_data`` inputs, whose registers the tree clocks late (the port skew above).

Lane-2: the fixes at global route, and a router killed for memory
-----------------------------------------------------------------

Lane-2 carried the fixes listed above, with the input registers on eight gates. It was
started again five times before its route. The tile's synthesis stamp was missing in the
build folder (the stage's outputs were current, so the stamp was written by hand). The
input gates were split after its placement had started, and the grid's cut pitch fixed
after its tree. The tree builder crashed with ``-macro_clustering_size 1``, and a hold
margin of 30 ps ran the repair out of buffers (RSZ-0060, 7,646 buffers). With 10 ps it
went through:

=============================== ============= =============
figure                          lane-1        lane-2
=============================== ============= =============
placed WNS (ps)                 -209.9        -45.8
SLVT share, placed              2.71%         2.55%
clock sinks given a buffer      none          55
hold buffers after the tree     3,517         4,334
global-route overflow           0             0
busiest layer                   M2 27.5%      M2 28.6%
setup at global route (ps)      -225 (reset)  -202.9 (input gate enable)
hold after repair (ps)          +10.0         +5.9
=============================== ============= =============

The split input gates made the gating check worse, not better. The enable from
``smp_valid`` now fans out to eight gates along the 335 um west edge, and 49 endpoints
missed after repair, the worst at ``g_input[7]`` by 202.9 ps. The RTL went back to one
gate. The path needs a different structure, such as input registers on the free clock
like the spine's, and that is the next lane change.

Detailed routing went from 14,538 violations to 3,050, 2,295, 49 and 41 in its first
seven passes (64 minutes on eight threads). In the eighth pass, the first on stubborn
tiles, its memory rose from 18 to 46 GB and the kernel's OOM killer stopped it
(``Out of memory: Killed process ... openroad.bin``, anon-rss 46,058,452 kB). Lane-1's
router had peaked at 36 GB in the same kind of pass. The next route runs on fewer threads.
No sign-off run was made on lane-2, so lane-1 stays the lane's routed database.

ECO stage, first attempt
------------------------

``make lane-eco`` was tried once on a copy of lane-1's database, with the router capped
at five passes. Its repair on extracted wires matched sign-off's figures (604 ps of slew
at ``place14675/A``, as sign-off reads it), inserted 376 hold buffers, and left hold at
-20.9 ps on ``smp_data`` inputs and setup at -51 ps. Repair of the long slew nets mostly
failed (RSZ-0075, ``makeBufferedNet failed``) because the new nets had no parasitics
(EST-0027). 1,866 nets lost their wires and were routed again, but the detailed router
counted 138,383 violations a tenth of the way through its first pass and 355,414 at a
fifth, far beyond the 14,538 of a whole first pass from scratch. It was stopped there. The
stage is not used for hand-off until the rerouted nets keep their guides, as the
sign-off tool's notes on closing (section ECOs) describe.

Scan shift through the lane
---------------------------

``make scan-shift-lane`` (``LEVEL=lane``) expands each tile block of the lane's chain list
into that tile's own chain from the tile netlist, and checks that chain j of every tile
sits on lane chain j in ring order. On lane-1 with the routed tile (1 h 26 min of Icarus,
4,644 shift cycles, 2.9 GB):

===== ========= ====== ======= ========= =========== ======
chain clock     listed shifted polarity  flop states result
===== ========= ====== ======= ========= =========== ======
0     core_clk  4536   4536    true      4536/4536   pass
1     core_clk  4544   4544    true      4544/4544   pass
2     core_clk  4536   4536    true      4536/4536   pass
3     core_clk  4544   4544    true      4544/4544   pass
4     core_clk  4544   4544    true      4544/4544   pass
5     core_clk  4536   4536    true      4536/4536   pass
6     core_clk  4544   4544    true      4544/4544   pass
7     core_clk  4544   4544    true      4544/4544   pass
8     core_clk  4098   4098    true      4098/4098   pass
9     mgmt_clk  47     47      inverted  47/47       pass
===== ========= ====== ======= ========= =========== ======

Chains 0 to 7 hold no flop of the top, since the stitch joins them tile to tile. A copy of
the netlist with tiles 1 and 2 swapped in chain 0, chains 2 and 5 crossed at tile 3 and
one scan input of tile 5 tied low fails on exactly chains 0, 2, 5 and 6. In chain 0 the
output stream still looks right, because the tiles are identical, and only the per-flop
states and the structure trace catch the order. Capture mode is not checked, and both
clocks come from one bench clock.

Flat timing across both levels
------------------------------

``scripts/flat_timing.sh`` on lane-1 with the routed tile in all eight instances (576,501
cells, each copy's SPEF, one ``sta`` session per mode and corner, 1,443 s):

====== ====== ========= ========= ======== ======== ============== =========
mode   corner setup WNS setup TNS hold WNS hold TNS core_clk skew  mgmt skew
====== ====== ========= ========= ======== ======== ============== =========
func   SS     -86.5     -466.4    -19.3    -71.6    243.6          1.4
func   FF     +106.8    0         -15.0    -144.7   162.4          1.5
func   TT     +39.7     0         -6.5     -14.3    193.2          1.4
shift  SS     +226.0    0         +5.0     0        243.6          1.4
====== ====== ========= ========= ======== ======== ============== =========

Times are in ps. Skew is the spread of clock arrival over all 40,426 core registers,
midway between early and late. Both ends lie in the top (``in_data[295]`` at 549 ps and
the estimator's ``cycle_mean[12]`` at 793 ps at SS), and the tiles' own registers span
582 to 705 ps, so the tiles alone would miss 100 ps. In shift the slack leaves out the
33,886 registers behind clock gates, which OpenSTA does not clock there (sign-off times
them), and only SS was run again after the fix that measures their arrival. The worst flat setup path is
``scan_in[1]`` into tile 0, which only flat timing sees.

Lane-3 trial: input registers on the free clock
-----------------------------------------------

To judge the next RTL change before making it, a separate checkout of 761e8c5 had its
input registers moved to the free clock (``in_data <= smp_data`` on ``core_clk``, the
input gate removed) and was taken to global route with the routed tile's views. The
change is not committed, so the run is a trial and no database of it is kept. The bench
passed its 12 runs with it.

=============================== ============= =============
figure                          lane-2        lane-3 trial
=============================== ============= =============
placed WNS (ps)                 -45.8         -20.4
SLVT share, placed              2.55%         2.29%
global-route overflow           0             0
setup at global route (ps)      -202.9        -76.6 (estimator ``cycle_mean``)
endpoints missing setup         49            12
hold at global route (ps)       +5.9          -104.0, not repairable
=============================== ============= =============

Without the gate the enable path is gone, and setup at global route is back to the
estimator alone. Hold repair then stalled at ``in_data[344]``'s scan input at -104 ps
(-118 ps before repair, 558 endpoints), and it was stopped. On the free clock the input
registers sit on the register tree, which arrives late against the mean arrival that the
port budgets count from, so a port path cannot take the hold delay without losing setup.
The lane's next run has to balance its port registers against that mean, whichever clock
the input registers use.

Lane-5 trial: port registers and tile pins balanced against the mean
--------------------------------------------------------------------

A worktree of 40be243 with the tree-stage additions of ``clock_branches.tcl`` was taken
through placement (with views of the placed tile of signoff-1), the tree and global route
(with views written from that tile's tree stage, each corner in a session of its own),
on four threads beside signoff-1. No database of it is kept for hand-off. Arrivals are
midway between early and late at SS, with the tree stage's wire estimates, from
``make lane-clock-report`` or the tree stage's own report.

=================================== ============== ============== ============== ==============
figure                              A: builder's   A: leaf        B: builder's   B: leaf and
                                    tree           balancing      tree           tile balancing
=================================== ============== ============== ============== ==============
placed WNS (ps)                     -335.3         -335.3         -319.3         -319.3
top registers, mean (ps)            753.2          777.6          757.2          779.3
top registers, earliest to latest   684.3-890.1    740.5-890.1    695.6-879.9    745.2-879.9
port registers beyond 44.4 ps       669 of 1,346   2              690            1
input gate branch (384 registers)   684.3-768.4    764.8-837.3    700.1-786.4    771.1-837.9
output gate branch (960 registers)  693.6-763.5    763.7-822.5    695.6-720.6    766.5-785.2
tile clock pins                     445.4-499.5    not balanced   445.5-536.2    514.2-540.9
delay buffers added                 none           243            none           162 + 12
hold buffers after the tree         not run        3,558          not run        303
setup after the tree (ps)           not run        -347.8         not run        -302.2
=================================== ============== ============== ============== ==============

Placements A and B differ only in B's input gate move (below), which the tree undid.

Before our additions the tile clock pins spread over 54 to 91 ps and the gated branches
sat 35 to 49 ps early on average. A first version moved whole gates, one BUFx2 a round: it converged in six rounds,
but each gated branch spreads over 70 to 84 ps, so a branch centred on the mean still
left its ends outside 44.4 ps. Balancing the leaves that clock port registers left only
``in_data[290]``, behind a sink buffer 114 um from its leaf, 58 ps late. Balancing the
tile pins as well brought them within 27 ps, and hold repair after the tree needed 303
buffers instead of 3,558. The worst setup path stays the estimator's update stage, from
``cycle_mean`` into ``accum`` through about 400 ps of wire, and the input gate's enable
(``smp_valid`` into ``u_input_gate``) misses by about 30 ps once the input delay counts
from a register at the mean: the pin is 225 um of wire from the gate.

Placement B was then routed globally with the flow's repair, beside signoff-1's lane
(lane-4), which has the builder's tree alone, on the same tile:

=============================== ================== ==================
figure                          lane-4 (signoff-1) lane-5 trial (B)
=============================== ================== ==================
placed WNS (ps)                 -357.3             -319.3
hold buffers after the tree     3,367              303
global-route overflow           0 (M2 28.0%)       0 (M2 28.0%)
setup at global route (ps)      -224.6 (32 ends)   -305.6 (29 ends)
setup TNS at global route (ns)  -2.14              -4.56
hold at global route (ps)       -32.3, not         +10.0 (306
                                repairable         buffers)
=============================== ================== ==================

Lane-4's hold repair stopped at ``in_data[380]`` (-32.3 ps after 700 buffers): an input
register that the builder's tree clocks late against the mean, as in the lane-3 trial.
Both runs miss setup in the estimator's update stage, by amounts that follow its
placement. In the trial the input gate's enable misses by 259 ps at global route: the
gate is clocked 365 ps before the register at the mean, and the path from ``smp_valid``
takes 354 ps, most of it wire. Delaying the gate instead of its leaves would move its
registers' late end beyond the mean, so the gate needs to stand beside the pin, with a
buffer re-driving its branch where it stood; that is not yet done.

The tree-stage additions were committed as the lane's flow on this evidence (port
registers within 44.4 ps at the tree, hold met at global route with a tenth of the
buffers). Lane-6 below, on lane-4's placement with the routed tile's views, did not
repeat the hold result. Neither has been routed.

Two attempts at those paths were tried on the same trial and dropped:

* The estimator's cells drawn together after global placement (the registers by name,
  the gates as their fan-in cones): drawn to their own median, which lay by the register
  port, the sums from ``group_rows`` into ``cycle_sum`` missed by 626 ps; drawn to the
  first stage in the west, with the configuration registers that feed the estimator,
  ``accum`` missed by 817 ps through a 434 ps wire to a far load. A first version moved
  only the gates, because names with indices did not match (-1,511 ps).
* The input gate moved beside ``smp_valid`` after global placement: the tree builder
  put it back among its registers, at the same point as before.

Signoff-1: ``make signoff`` from a clean checkout
-------------------------------------------------

``make signoff`` (``scripts/signoff_all.sh``, eight threads) was started on a fresh
checkout of 40be243 with an empty build folder, at the start of a session. The sign-off
runs and the project's scripts now run side by side once both levels are built, so that
the whole run fits in a session. It did not finish: the lane's detailed router was
stopped by hand in its second pass, after 65 minutes, to make room for the lane with the
new tree stage (lane-6 below), which that session could not have routed and signed off in
time either. The steps that had ended:

================= ======== ======= ==============================================
step              result   time    notes
================= ======== ======= ==============================================
fourstate         pass     54 s    beside the tile build
gating            pass     203 s   beside the tile build
tile-build        pass     7,184 s synthesis 404 s, floorplan 82 s, placement
                                   525 s, tree 544 s, routing 5,137 s, finish
                                   317 s, views 175 s (tile-3)
scan-shift        pass     147 s   the tile's 8 chains, on tile-3
virus-rank-tile   pass     10,082  one slot of four cores, 13 runs of about 13 min
lane-build        stopped          synthesis 59 s, floorplan 97 s, placement
                                   714 s, tree 289 s, global route about 23 min,
                                   detailed route stopped (lane-4)
================= ======== ======= ==============================================

The tile's routing took 5,137 s, against about 40 minutes expected, because the lane-5
trial (four threads) ran beside it. The time of a whole ``make signoff`` is therefore
still not measured; from the steps above it is the tile's 2 hours, the lane's build of
about 2.5 hours, and about 1.5 hours of sign-off runs and scripts side by side, the
lane's scan shift (86 minutes of Icarus on lane-1) being the longest of those.

The time of virus-rank-tile is in seconds. Tile-3 is the tile of this run, built afresh
from the committed files. The virus ranking prints the same SHA-256 prefix for its routed
database as for tile-2's (ef50b50ed28f), and repeated tile-2's figures to the microwatt (virus
39.336 mW, 4.8% above the workload's 37.535 mW), and so did its sign-off run. Its SLVT
share after routing is 4.42% (68,605 cells: LVT 18,946, RVT 46,625, SLVT 3,034).

Lane-6: lane-4's placement with the committed tree stage
---------------------------------------------------------

With lane-4's router stopped, the lane was taken on from lane-4's placement (same stamp)
through the tree stage of 0459bea, on eight threads with the routed tile's views
(``make lane-final LANE_TILE_VIEWS=views``). Arrivals at SS, tree-stage estimates:

=================================== ================ ================
figure                              builder's tree   after balancing
=================================== ================ ================
top registers, mean (ps)            721.9            742.9
top registers, earliest to latest   648.5 to 836.3   698.7 to 836.3
port registers beyond 44.4 ps       581 of 1,346     3
input gate branch (384 registers)   648.5 to 775.8   731.3 to 824.7
output gate branch (960 registers)  664.3 to 729.8   729.0 to 787.7
tile clock pins                     442.9 to 506.3   504.2 to 537.7
delay buffers added                 none             240 + 11
hold buffers after the tree         3,367 (lane-4)   2,750
setup after the tree (ps)           -336.1 (lane-4)  -336.1
=================================== ================ ================

On this placement the hold buffers fell by a fifth, not to a tenth as in the lane-5
trial; the trial's tile views came from the tile's tree stage rather than from the
routed tile, so the two are not the same experiment. The estimator's registers (latest
836.3 ps) remain the late end, 93 ps after the mean.

Global route with the flow's repair (28 min, after the tree stage's 887 s, beside the CI
check): no overflow (M2 28.1%), setup -222.7 ps
(``accum[27]``, 34 endpoints, TNS -2.07 ns), no antenna violation, and hold -64.5 ps at
``in_data[380]``, which repair could not fix after 637 buffers. That register is the one
that lane-4 also left at -32.3 ps: it hangs on a sink buffer (a long leaf wire) below a
leaf whose other registers were early, and the leaf balancing delayed the whole leaf, so
its late end moved 49 ps later still (775.8 to 824.7 ps at the tree). The balancing has
to weigh a leaf's latest register, through its sink buffers, before it adds delay. That
is the next change to the tree stage; the detailed route of lane-6 was stopped at its
start, since it could not have ended in the session.

Lane-7: the leaf delay bounded by the leaf's latest register
------------------------------------------------------------

The tree stage was changed so that a leaf's delay is bounded by the latest register
below its driver, sink buffers included: that register may end at most 12 ps after the
mean. Lane-7 is lane-4's placement again with that tree (971 s for the tree stage):

=================================== ================ ================
figure                              lane-6           lane-7
=================================== ================ ================
top registers, mean (ps)            742.9            741.9
top registers, earliest to latest   698.7 to 836.3   680.4 to 836.3
port registers beyond 44.4 ps       3 of 1,346       35 of 1,346
input gate branch (384 registers)   731.3 to 824.7   684.7 to 766.3
output gate branch (960 registers)  729.0 to 787.7   680.4 to 755.5
tile clock pins                     504.2 to 537.7   504.2 to 537.7
delay buffers added                 240 + 11         229 + 11
hold buffers after the tree         2,750            2,747
setup after the tree (ps)           -336.1           -336.1
=================================== ================ ================

The late input register no longer moves (the input branch now ends at 766.3 ps), and in
exchange six leaves that share a driver with a late register stay early, so 35 port
registers lie beyond 44.4 ps, the earliest (``fld_q[255]``) 61.5 ps before the mean.
At global route with the flow's repair (run as the route's first step, without the
detailed route): no overflow, setup -227.6 ps (``accum[27]``, 28 endpoints, TNS
-2.15 ns), no antenna violation, and hold met at +10.0 ps after 325 buffers, against
lane-6's -64.5 ps after 637 and lane-4's -32.3 ps after 700. So on this placement the
committed tree meets hold at global route and leaves the estimator's setup, the input
gate's enable and 35 early port registers open. It has not been routed in detail.

Lane-9 to lane-12: estimator stages, sample pins and the input gate's enable
-----------------------------------------------------------------------------

These trials ran the lane from its floorplan through global route in a scratch work
area, against tile-3's final views, at three or four threads beside signoff-2, with the
flow of b5c29e3 plus the changes below. Lane-7's update stage missed because the
estimator's registers sat where the placer left them: ``group_rows`` and ``cycle_sum``
by the input registers (x = 203 and 258 um), ``accum`` and the root by the register
port (549, 303), and ``cycle_mean`` split between the two, so one stage carried 400 um
of wire on top of about 610 ps of logic.

* Lane-9: the ``cycle_mean`` registers moved 100 um of wire from the accumulator after
  global placement, and the scale stage's gates laid out between ``cycle_sum`` and them
  by logic depth. The OR that forms the input gate's enable moved beside the gate after
  the tree.
* Lane-10: the ``cycle_sum`` registers also moved, halfway between the group sums and
  ``cycle_mean``, which now stands 60 um from the accumulator, with both stages' gates
  laid out by depth.
* Lane-11: lane-10, with the timing-driven placer's buffers after ``cycle_mean`` pulled
  beside it (lane-10's path to ``accum[27]`` ran through two of them left 130 um off the
  way), and the sample pins confined to the west edge between the keep-out and the top
  row. In lane-10, ``in_data[380]`` stood in the 5 um strip beside tile 0, and its clock
  wire went round the tile (186 ps behind its leaf at FF), so hold missed by 18.4 ps.
* Lane-12: lane-11's placement, with the enable's OR and the buffer after it both moved
  beside the gate and the OR fed from ``smp_valid``'s first buffer. In lane-11 only the
  buffer had moved, leaving the OR 220 um away among ``smp_valid``'s other loads.

=================================== ========== ========== ========== ========== ==========
figure                              lane-7     lane-9     lane-10    lane-11    lane-12
=================================== ========== ========== ========== ========== ==========
setup at placement (ps)             -357.3     -166.6     -129.7     -14.2      as lane-11
setup after the tree (ps)           -336.1     -91.7      -42.4      -344.2     -6.9
port registers beyond 44.4 ps       35         34         60         1          1
setup at global route (ps)          -227.6     -183.2     -122.9     -293.9     see below
worst endpoint at global route      accum[27]  accum[27]  ENA        ENA
failing endpoints at global route   28         21         26         3
hold at global route (ps)           +10.0      +7.2       -18.4      +10.0
hold buffers at global route        325        438        676        589
=================================== ========== ========== ========== ========== ==========

Lane-11's three failing endpoints at global route are the enable (-293.9 ps) and two
that miss by 5.3 ps together. None has global-route overflow (M2 at 28.4 to 29.5%).
These changes are the committed flow after b5c29e3. None of the trials was routed in
detail, so signoff-2 below still shows lane-7's flow.

