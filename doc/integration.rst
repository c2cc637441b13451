Sahiwal-KKR integration notes
=============================

The lane ``kkr_lane`` is one hardened block of 669.6 x 334.8 um in ASAP7. It holds eight
placed instances of the hardened tile ``kkr_tile`` (123.12 um square, ``u_tile_0`` to
``u_tile_7``) and the top's own cells, and it leaves a 133.92 um square at its south-west
corner empty for the lane's receive PLL. The chip places the lane as one macro. The
tiles are already placed, routed and powered inside it, and their views are delivered so
that the lane's timing and power can be read down to the tile.

These notes give what the chip needs to place, connect, time and power the lane. The
ports, registers and handshake are specified in the interface specification, and the
floorplan and clocking are derived in the plan.

The release is 1.0 (tag v1.0, commit 7548c3d). Its databases come from signoff-10, a
``make signoff`` of a clean clone of 7548c3d with an empty build folder, in which the
lane's sign-off was killed for memory and ran again by hand in the same folder. Both
levels ended SIGNOFF PASS there, and again with ``--release``. The tile of signoff-10
(tile-11) is tile-9's database byte for byte, and the lane (lane-25) is lane-24's, whose
sign-off gave lane-23b's figures at every mode and corner. The figures below were read
on tile-9 and lane-23b and each names its run. Signoff-10 gave the same slack at every
mode and corner, clock and port skew, clock slew, power, grid drop, flat skew, clock
insertion means and IR sums at every placement. The reset bounds, the clock arrival at
the core reset synchronizer and the port slacks of sections Resets and Port budgets were
read again on signoff-10's sign-off folders with ``scripts/integration_figures.py``
(``runs/integration_figures.txt``) and equal lane-23b's and tile-9's. The other figures,
such as the lane pin spans, were not read again.

Hand-off
--------

``make handoff`` copies the finished views and reports out of a build folder into
``$(BUILD)/handoff`` and writes ``manifest.txt``, which names the checkout (commit and
whether the tree is dirty), the run, each file with its size and sha256, and the stage and
step that made it. It builds nothing, so the clock insertion reports and the virus vectors
must be written first:

::

    make clock-insertion
    make virus-vectors
    make handoff LANE_TILE_VIEWS=views

The collection fails when an expected file is missing or empty, when the step that made a
file failed, when the insertion summary does not end with CLOCK INSERTION PASS, when the
vector check has no VECTORS PASS, and when a view differs from the one that sign-off read.
The manifest also lists the flow stages of the build that were made from other inputs
than the checkout's. The lane's stage stamps count the tile views that the lane was built
against, so the collection must be given the same setting as ``make signoff``
(``make handoff LANE_TILE_VIEWS=views``). On signoff-10's build folder it ended HANDOFF
PASS with 185 files in 1.20 GB, every stage of both levels from this checkout's inputs.

=================== =========================================================================
folder              contents
=================== =========================================================================
``kkr_tile/`` and   routed database, GDS, LEF abstract, netlist, netlist with supplies,
                    Liberty per corner (slow, typical, fast), SPEF per corner (SS, TT, FF),
                    SDC per mode and corner, scan chains, for each level
``kkr_lane/``
``timing/``         for each level, mode and corner the worst setup and hold paths, slew and
                    capacitance, ``sta.tsv`` with every endpoint's slack and every clock
                    sink's arrival, and ``insertion.rpt`` with the level's clock insertion
                    delay alone (``timing/LEVEL/MODE-CORNER/``), then each level's
                    ``report.json`` and sign-off log, flat timing across both levels per
                    mode and corner with its summary, and ``clock_insertion.txt``
``ir/``             voltage tables and logs per rail and level, the maps drawn from them, the
                    table of every tile placement, and a map and table of each placement
                    and rail
``activity/``       the virus activity that each level's power and IR analysis used, with
                    the log of its run
``power/``          every bench run ranked by power, per level
``vectors/``        the virus run's port vectors, its register writes, the run log and the
                    check (see Virus stimulus)
=================== =========================================================================

The summary of the build's steps (``signoff_summary.txt``) sits beside the folders. The
SPEF of the three corners is one extraction, because one set of RC rules serves the slow
and the fast corner. The Liberty views were written against the flow's constraints, in
which ``scan_en`` is free, so there is no view of shift mode alone.

Placement and pins
------------------

The lane is placed in its own orientation (R0), since its pin edges follow the data flow:
samples from the ADC deserializer on the west, field to the dispersion compensator on the
east, the register port on the north. Every signal pin is 0.4 um deep at the edge. The
spans below are read from lane-23b's LEF.

========= ======== ========================== =================================================
edge      layer    span (um)                  pins
========= ======== ========================== =================================================
west      M4, M6   y 139.02 to 206.60         ``smp_valid``, ``smp_data[383:0]``, alternating
                                              layers, above the keep-out and below the top row
east      M4, M6   y 128.22 to 329.68         ``fld_valid``, then ``fld_i[m]`` (M6) and
                                              ``fld_q[m]`` (M4) side by side for each sample
north     M5       x 7.93 to 125.20           ``scan_en``, ``scan_in[k]`` and ``scan_out[k]``
                                              side by side
north     M5       x 538.86 to 663.23         ``mgmt_clk``, ``mgmt_rst_n``, ``core_rst_n``,
                                              ``reg_req``, ``reg_we``, ``reg_addr``,
                                              ``reg_wdata``, ``reg_ack``, ``reg_rdata``
south     M5       x 136.04                   ``core_clk``, just east of the keep-out
========= ======== ========================== =================================================

The lane routes signals on M2 to M7. M8 and M9 carry only the grid, and the supplies
enter on M9 from the bumps (see Supply and IR drop). The chip routes nothing over the
lane.

The LEF obstructs every layer over the lane's outline but the keep-out, which stays open
for the PLL. ``make lane-views`` carves the keep-out out of the obstructions and fails if
any pin or obstruction shape lies inside it. Lane-23b's LEF passed that check with 16
obstructions carved.

Tile abstract
~~~~~~~~~~~~~

The tile's LEF is needed only to read the lane's database and timing down to the tiles.
The tile routes on M2 to M6, and all its signal pins sit on its north edge on M5 in its
own frame. VDD and VSS are 23 M6 straps each. The spans are read from tile-9's LEF.

=========================================================== ===== ==================
pins                                                        bits  x span (um)
=========================================================== ===== ==================
halo_past                                                   110   3.37 to 29.53
smp_valid                                                   1     29.77
smp_data                                                    48    30.01 to 41.29
log_data                                                    60    41.53 to 55.69
cfg_amp                                                     15    55.93 to 59.29
cfg_lsb, core_rst_n, scan_en, scan_in, core_clk, scan_out   20    59.53 to 64.09
stat_sat, fld_valid, fld_i, fld_q                           122   64.33 to 93.37
halo_next                                                   110   93.61 to 119.77
=========================================================== ===== ==================

The top row is placed MX and the bottom row MY, so that every tile's pins face the spine
channel between the rows:

========== ================== ======
instance   origin (um)        orient
========== ================== ======
u_tile_0   (5.184, 206.550)   MX
u_tile_1   (138.240, 206.550) MX
u_tile_2   (271.296, 206.550) MX
u_tile_3   (404.352, 206.550) MX
u_tile_4   (537.432, 5.130)   MY
u_tile_5   (404.376, 5.130)   MY
u_tile_6   (271.320, 5.130)   MY
u_tile_7   (138.264, 5.130)   MY
========== ================== ======

Clocks and resets
-----------------

============ ========= ================================================================
clock        period    use
============ ========= ================================================================
core_clk     888.8 ps  samples, field, tiles and the register file; 10 ns in shift mode
mgmt_clk     10 ns     port side of the register handshake and scan chain 9
============ ========= ================================================================

The two clocks are asynchronous, and every path between them goes through a synchronizer
bounded by one core period in the SDC. The register port needs ``core_clk`` well faster
than ``mgmt_clk``, by the ratio that the interface specification gives under Lane ports.
Setup uncertainty is 27 ps and hold 8 ps, with 5% OCV derates on cells and nets.

The lane's own tree takes ``core_clk`` from the south pin up the gap beside the keep-out
into the channel. The lane's insertion delay, as the chip sees it, is the mean clock
arrival at the top's registers, and the port budgets count from it.
``make clock-insertion`` measures each level alone in both modes and at every corner,
the tile on its own netlist. On the tile-9 and lane-23b databases its means equal the
arrivals that the two sign-off runs used, and both modes give the same figures (clock
insertion on lane-23b):

====================== ========== ======================= ======================= =======================
sinks                  clock      SS                      TT                      FF
====================== ========== ======================= ======================= =======================
lane, top's registers  core_clk   704.3 (675.2 to 761.6)  543.5 (522.0 to 594.1)  453.5 (432.9 to 501.9)
lane, tile clock pins  core_clk   471.2 (450.1 to 492.9)  370.0 (349.4 to 388.5)  313.0 (293.3 to 329.3)
lane, top's registers  mgmt_clk   52.5 (51.9 to 53.1)     39.1 (38.6 to 39.7)     31.5 (31.0 to 32.2)
tile, its registers    core_clk   265.0 (248.6 to 290.5)  195.4 (182.1 to 215.2)  156.4 (144.3 to 173.0)
====================== ========== ======================= ======================= =======================

Times are in ps from the clock pin, as the mean with the earliest and latest sink, midway
between early and late. The figures at the tile clock pins leave out the tile's own tree,
which lies inside the tile's timing view. In lane-23b's sign-off no port register of
``core_clk`` is more than 34.4 ps from the mean (SS).

Across both levels, the clock arrival at every register of the lane spread over 675.2 to
764.3 ps at SS (skew 89.1 ps), 519.4 to 594.1 ps at TT (74.7 ps) and 429.1 to 501.9 ps at
FF (72.8 ps), against the 100 ps limit (flat timing of lane-23b). The port budgets below
count from the mean arrival, so the chip's tree must deliver the launching and capturing
registers of the neighbouring blocks with the lane's insertion delay at each corner, or
the difference comes out of the budgets.

Resets
~~~~~~

Both resets are active low, asynchronous at the pin, and synchronized inside by two flops
of their own clock. The SDC bounds each reset pin to its first synchronizer stage by one
core period (888.8 ps) and has no hold check on it. In lane-23b's sign-off ``core_rst_n``
kept at least 386.3 ps of that bound and ``mgmt_rst_n`` 593.1 ps, at SS.

The count of dropped cycles after a core reset is exact only when ``core_rst_n`` rises
with setup and hold to ``core_clk`` at the pin. With R the first core edge at which the
pin is sampled high, the first sample cycle that can be accepted is the one offered at
edge R+2. The chip should therefore release ``core_rst_n`` from a flop on ``core_clk``
and time that path itself. The lane's Liberty views give a setup arc on this pin and no
hold arc, and the lane's own sign-off does not check hold there, so hold must be timed on
the lane's netlist and SPEF from the hand-off. The first synchronizer stage
(``u_core_reset_sync.meta``) is clocked 697.8 ps after the ``core_clk`` pin at SS,
534.9 ps at TT and 443.3 ps at FF (lane-23b sign-off). A release without that timing
moves the first accepted cycle by one. Both resets must be asserted at power-up with both
clocks running, as the interface specification states under Resets.

Port budgets
------------

Each budget is the share of the period that lies outside the lane, counted from the mean
clock arrival at the lane's registers (a reference pin at that register). Every input is
driven by a BUFx4_ASAP7_75t_L and every output is loaded with 5 fF. The chip must meet
these budgets with its own launch and capture.

====================================================== ========== ======= ================ ============
ports                                                  clock      outside setup slack      hold slack
====================================================== ========== ======= ================ ============
``smp_valid``, ``smp_data``                            core_clk   360 ps  53.1 ps (SS)     15.5 ps (FF)
``fld_valid``, ``fld_i``, ``fld_q``                    core_clk   400 ps  185.9 ps (SS)    46.4 ps (FF)
``reg_req``, ``reg_we``, ``reg_addr``, ``reg_wdata``   mgmt_clk   5 ns    4,680.4 ps (SS)  10.4 ps (FF)
``reg_ack``, ``reg_rdata``                             mgmt_clk   5 ns    4,769.9 ps (SS)  60.2 ps (FF)
``scan_en``, ``scan_in``                               core_clk   250 ps  137.8 ps (SS)    27.4 ps (FF)
``scan_out``                                           core_clk   250 ps  59.6 ps (SS)     213.5 ps (FF)
``core_rst_n``, ``mgmt_rst_n``                         own clock  250 ps  see Resets       not timed
====================================================== ========== ======= ================ ============

The minimum delay outside is 0 for every port. The slacks are the worst of lane-23b's
sign-off over all corners in func mode, and shift mode gives the same hold slacks. Chain 9
of the scan ports runs on ``mgmt_clk``.

Every lane output comes straight from a flop. The smallest port margins are the hold
slacks at FF of the register inputs (10.4 ps) and the sample inputs (15.5 ps), so clock
skew that the chip adds between a neighbouring block and the lane at FF is taken from
there first. Inside the lane, the tile budgets are 550 ps for the halo inputs, 250 ps for
samples, configuration, reset, field and scan, and 300 ps for ``log_data``, with 10 fF
loads. Tile-9's sign-off met them at every corner, with at least 21.0 ps of setup
(``core_rst_n``, SS) and 13.8 ps of hold (``cfg_amp``, FF).

Field bus while fld_valid is low
--------------------------------

What ``fld_i`` and ``fld_q`` show while ``fld_valid`` is low, from a core reset to the
first valid output and between valid cycles, is specified in the interface specification,
section Sample and field streams. The receiver must qualify the field bus with
``fld_valid``.

Supply and IR drop
------------------

Bumps sit on a 50 um grid of 13 columns and 7 rows, centred on the die (margins 34.80 um
at the west and east edges and 17.40 um at the south and north), in a checkerboard of VDD
and VSS. A bump whose 20 um pad would overlap the keep-out is left out, so the lane has 41
VDD and 41 VSS bumps. Each bump feeds the M9 straps of its net under its pad, and the
sign-off sources are the 158 VDD and 157 VSS points on those straps. The chip's bump map
must put a bump of the same net over each of these places.

The requirement is 3% of VDD per rail at 1.25 times the virus power, and since the drops
of the two levels add, it is shared out between them. At the virus power itself the tile
may drop 0.6% (fed at its M6 pins) and the top 1.8% (from the bumps to the tile pins and
the top's own cells), which gives 3% at 1.25 times. The static analysis ran at the TT
supply of 0.70 V with ideal supplies at the sources, so the package and the chip grid up
to the bumps are not in these figures and must fit in the chip's own budget. The analysis
was not run at the SS supply. Note that the worst sum at 1.25 times the virus power,
15.95 mV (VSS at ``u_tile_3``), is also below 3% of 0.63 V (18.9 mV), but the current at
SS differs from the TT current that produced it.

============================== ================= ================= ==================== ==================
level                          VDD               VSS               limit                run
============================== ================= ================= ==================== ==================
tile, at virus power           0.294% (2.06 mV)  0.277% (1.94 mV)  0.6%                 tile-9 sign-off
top, at virus power            1.479% (10.36 mV) 1.545% (10.82 mV) 1.8%                 lane-23b sign-off
tile plus top, worst placement 2.217% (u_tile_3) 2.278% (u_tile_3) 3% at 1.25 x virus   IR placements of
                                                                                        lane-23b
top cells alone, 1.25 x virus  1.313%            1.242%            3%                   IR placements of
                                                                                        lane-23b
============================== ================= ================= ==================== ==================

The last two rows come from ``scripts/ir_placements.py``, which adds the tile's worst
drop to the top's worst drop at that tile's pins for each of the eight placements, so they
are bounds rather than the drop at one point. The hand-off holds the maps of the tile and
the lane per rail, the table of every placement, and a map and voltage table of each
placement and rail (the tile's own drop moved into the lane, plus the top's drop at that
tile's pins).

The limit holds, but the hot spots that the plan defines are not cleared. Of the tile's
19, 18 stand in tile-9, and the lane's 32 stand in lane-22, whose grid lane-23b keeps with
the same drops of the top's own cells.

Power
-----

Power comes from sign-off's power analysis on the final netlist at TT with extracted
parasitics, with the activity of the bench's virus run, and every bench run is ranked
against it by ``scripts/virus_rank.py``.

============================== ========== ========== ==========
run                            tile       top cells  lane
============================== ========== ========== ==========
virus                          39.62 mW   43.21 mW   360.1 mW
sustained workload             37.82 mW   39.18 mW   341.8 mW
============================== ========== ========== ==========

The tile's figures come from the virus ranking of tile-9 in signoff-8 (virus 4.7% over the
workload), and the top cells' from the virus ranking of lane-23b (10.3% over the
workload). The lane's virus figure is lane-23b's sign-off, with each tile counted at its
own virus run. The workload figure of the lane is the sum of eight tiles and the top cells
at their workload power. At 0.70 V the virus draws about 514 mA, and 1.25 times that power
is 450 mW. The clock tree takes 5.92 mW of each tile (tile-9 sign-off) and 6.99 mW of the
top's cells (lane-23b sign-off), and leakage is below 0.1 mW at each level.

Keep-out
--------

The keep-out is the 133.92 um square at the lane's south-west corner (8.0% of the die),
reserved for the receive PLL. The lane's floorplan blocks it for placement and obstructs
every routing layer in it, the grid included, and its bump map leaves out every bump whose
pad would overlap it. The chip must keep the same rules there: no standard cells, no
routing on any layer and no digital bumps. ``core_clk`` enters at 136.04 um on the south
edge, 2.1 um east of the keep-out, beside the PLL.

Scan
----

The lane has ten chains of scan flops (SDFH), shifted with ``scan_en`` high and both
clocks at 10 ns. ``scan_en`` is also the clock gates' test enable. In functional use it
must be held low, because sign-off times func mode with ``scan_en`` at 0.

====== ========= ================ ============================================================
chain  clock     flops            contents
====== ========= ================ ============================================================
0 to 7 core_clk  4,536 or 4,544   chain k of tiles 0 to 7 in ring order
8      core_clk  4,112            the top's own core flops
9      mgmt_clk  47               the management flops
====== ========= ================ ============================================================

Chains 0, 2 and 5 hold 4,536 flops and the others 4,544, since the tile's chains hold 567
or 568. Note that ``scan_out[9]`` carries the inverse of the data shifted into
``scan_in[9]``, because the scan flop has only an inverted output and chain 9 has an odd
number of flops. A shift simulation of the routed netlists moved data through every chain
in order (tile-9 in signoff-8: 8 of 8 chains, 668 shift cycles; lane-23b: 10 of 10
chains, 4,644 shift cycles). The chain order is in ``scan_chains.txt`` of each level.

Virus stimulus
--------------

``make virus-vectors`` runs the sign-off bench (``+test=virus``) on the RTL beside a
dumper that samples the bench's pins of the lane, and writes three files.

=================== =========================================================================
file                contents, one line per
=================== =========================================================================
virus_core.vec      rising ``core_clk`` edge: cycle, time in ps, ``core_rst_n``,
                    ``smp_valid``, ``smp_data``, and ``fld_valid``, ``fld_i``, ``fld_q`` as
                    they stand just before the edge (buses in hex)
virus_mgmt.vec      rising ``mgmt_clk`` edge: cycle, time, ``mgmt_rst_n``, ``reg_req``,
                    ``reg_we``, ``reg_addr``, ``reg_wdata``, ``reg_ack``, ``reg_rdata``
virus_writes.txt    register write, at the first ``mgmt_clk`` edge that samples its request,
                    with the core cycle at that time
=================== =========================================================================

The run has 2,020 core cycles, 1,600 of them valid, and 14 register writes: ``RATIO`` and
``AVG_SHIFT`` before the stream, then 12 writes of ``CONTROL`` that toggle its ``LSB`` bit
about every 135 core cycles. Every sample is full-scale random data, with seven in eight
bits inverted from one cycle to the next. In the hand-off trial on lane-23b the check that
follows the run found the number of valid cycles equal to the bench's 1,600 compared field
cycles, the first valid output 22 cycles after the first valid input, every valid cycle
equal to the bench's generator, and every one of the 1,349 port bits toggling as often as
in the activity file that lane-23b's sign-off used for power and IR. The hand-off holds
that activity file for each level.

What was not checked
--------------------

* Lane-23b's ECO passes ran by hand on a copy of signoff-8's build folder, so no clean
  ``make signoff`` has yet built the lane that these notes describe. The release will come
  from one that does.
* LVS traces the GDS's metal and vias to the cells' pins, supplies included, with no
  device extracted, since the kit has no LVS deck. At the lane level the tiles are traced
  to their pins and not checked inside.
* DRC ran on sampled windows, 36 of the tile's 169 and 456 of the lane's 2,278.
* DRC leaves unjudged the rule classes that stock blocks of the kit break too: 10,263
  markers in 14 rules on the tile (tile-9) and 1,595,464 markers in 19 rules on the lane
  (lane-23b), in the via enclosure rules V2.M3.AUX.2, V4.M5.AUX.2, V5.M6.AUX.2,
  V6.M7.AUX.2 and V7.M8.AUX.2, the spacing rules M1.S.2, M1.S.4-5, M1.S.6, M4.S.3,
  M4.S.4, M4.S.5, M5.S.5, V0.S.1, V1.S.4, LIG.S.4-5 and LIG.LISD.S.7, the width rule
  M5.W.2 and the gate rules GATE.S.1 and GATE.ACTIVE.S.4. The tile's 14 are among the
  lane's 19.
* Power counts no glitches, because the activity comes from a simulation without cell
  delays.
* IR drop is static, with ideal supplies at the sources. Current density is not judged.
* Equivalence was proved with ``scan_en`` at 0 only, and crossings were not searched in
  shift mode.
* Flat timing of lane-23b cuts the setup checks at all 40,487 scan data pins in func
  mode, where ``scan_en`` is held at 0, and times them in shift mode only.
* Hold is not timed from the lane's ``core_rst_n`` and ``mgmt_rst_n`` pins (see Resets).
