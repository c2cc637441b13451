Mutants
=======

Both levels pass the mutants check. The bench checks ``fld_i`` and ``fld_q`` in every cycle
from 41ff12c on, including the reset field that a flushing core reset leaves until the
first valid output (interface specification, Sample and field streams). Before that
commit the field bus was undefined in that window, and the survivors that changed only
clock-gate enables could not be caught there.

``make mutant-traces`` compares the pin traces of every survivor of the lane's mutants
group (``scripts/mutant_traces.py``), and ``scripts/table_survivors.py``, part of CI,
repeats the exhaustive table checks below.

The mutants group at 41ff12c
----------------------------

At 41ff12c the bench checks ``fld_i`` and ``fld_q`` in every cycle, the reset field after
a flushing core reset included. We ran the mutants group at 41ff12c on both levels
(``signoff run signoff/kkr_tile.toml --only lock,design,bench,mutants`` and the same with
``signoff/kkr_lane.toml``). The tile is mutated in all eight places and tested through the
lane bench.

===== ========= ============= ====================
level all draw  control draw  mutants step
===== ========= ============= ====================
tile  29 of 30  14 of 20      173 s
lane  29 of 30  19 of 20      815 s
===== ========= ============= ====================

Nine mutants survive. The ``mutants/runs/N.log.cmd`` file of each repeats its last run,
``test=random,seed=2`` for the tile and ``test=random,seed=1`` for the lane. We ran every
one again, and each ends with ``BENCH PASS`` as recorded. None of the survivors changes a
pin value in a cycle that the interface specification defines.

===== ==== ============================== ========================== ============================
level #    change                         pin traces, 12 runs        test tried and its answer
===== ==== ============================== ========================== ============================
tile  0    bit 20 of the sine table's     no pin differs             all 4,096 phase codes
           c2 operand inverted in lane                               through the sine path: no
           0's ``table_sin_inner``                                   (cos, sin) changes
tile  94   phasor stage 2 gate enable,    no pin differs             gating monitor on the
           reset term at 1                                           mutated netlist: fails
                                                                     3 of 3 runs
tile  96   carrier ``reset`` at 1, which  tile ``fld_i`` and         gating monitor: fails 3 of 3
           reaches only the amplitude     ``fld_q`` in 28 to 2,386
           and rotation gate enables      cycles, all with
                                          ``fld_valid`` low; lane
                                          pins only in undefined
                                          cycles
tile  97   phasor stage 3 gate enable,    no pin differs             gating monitor: fails 3 of 3
           reset term at 1
tile  103  log ``segment_valid`` without  4 tile cycles, all before  none: it differs only after
           reset                          the tile samples its       a one-cycle tile reset,
                                          reset or with              which the interface forbids
                                          ``fld_valid`` low; lane
                                          pins only at power-up
tile  105  Hilbert stage 2 gate enable,   1 tile cycle with          gating monitor: fails 3 of 3
           valid term at 1                ``fld_valid`` low; lane
                                          pins 1 power-up edge
tile  106  Hilbert stage 1 gate enable,   as 105                     gating monitor: fails 3 of 3
           reset term at 1
lane  28   carry ``c[5]`` out of          no pin differs             all 1,024 log codes through
           ``a & c`` in tile 3, lane 4,                              the exponential path: no
           exponential tree, level 2                                 magnitude changes
lane  105  tile 0 amplitude gate enable,  lane pins 1 edge in        gating monitor on the lane
           valid term at 1                ``core_reset``, inside a   netlist: fails 3 of 3
                                          40-edge reset before the
                                          reset field
===== ==== ============================== ========================== ============================

No bench change came out of this, because no survivor is visible at a defined pin value.

Table survivors
~~~~~~~~~~~~~~~

``python3 scripts/table_survivors.py`` reads ``sine_coef`` and ``exp_coef`` from the
table package and stops if they differ from the model's tables. It rebuilds the phasor's
inner term, its carry-save rows and the rounding bit for bit, and stops unless the
unchanged path matches the model's ``trig`` and ``magnitude`` for every code. Only then
does it apply each survivor's change. It takes under a second::

    sine, bit 20 of c2 inverted: 4096 phase codes, 1024 arguments; c1 + c2 d changed for 1008, 17-bit inner term for 0, (cos, sin) for 0 phase codes
    exponential, c[5] out of a & c at level 2 group 0: 1024 log codes; carry row changes for 114, magnitude changes for 0
      sum lowered by 64; smallest remainder below bit 14 among those codes 211
    table survivors: no output changes

Survivor 0 inverts bit 20 of the c2 operand, and the phasor keeps only the low 17 bits of
c1 + c2 d, so the inner term is never changed. The netlist agrees, since its product is
already cut to 17 bits. Survivor 28 removes a carry of weight 64 in 114 of the 1,024 log
codes. In those codes the bits of the sum below the rounding position (bit 14) hold at
least 211, more than the 64 taken away, so the rounded magnitude never changes. Both
checks are exhaustive over the inputs that reach the changed bit. The script exits with 1
when an output changes. With ``--sine-bit 3`` it reports 584 of the 4,096 phase codes
changed (phase 33 gives sin 52 for 53), and with ``--exp-cut 2,0,13`` it reports 108 log
codes changed (code 32 gives magnitude 72 for 73).

Pin traces
~~~~~~~~~~

``scripts/mutant_traces.py`` builds a run folder's ``mutated.v`` with the unchanged bench
inside ``kkr_trace_top``. The monitor ``kkr_trace_monitor`` writes every lane output pin at
every falling core edge, and for the tile netlist also ``fld_valid``, ``fld_i``, ``fld_q``,
``log_data`` and ``stat_sat`` of each ``u_tile_k``. The build uses Verilator 5.046 on 4
jobs, with the PDK's ICG model renamed to LVT as in the gating check. All 12 runs of the
bench are made without a mutant and with each one, from the ``+verilator+seed`` and
``+verilator+rand+reset`` settings of the runs' ``.cmd`` files. The two levels took 90 s
and 81 s, most of it the build.

Every difference is then placed in or out of a cycle that the interface specification
leaves undefined:

* Lane ``fld_i`` and ``fld_q``, with A the first edge that samples ``core_rst_n`` low, from
  A to A+19 of a reset of 19 edges or more, and from A to the first valid output after a
  shorter one.
* Every lane pin in that window of the power-up reset. This is stricter than the four
  management cycles of the specification.
* Every pin of a tile until the tile has sampled its reset, and a tile's ``fld_i`` and
  ``fld_q`` while its ``fld_valid`` is low in both runs.

The script exits with 1 if any difference falls outside these cycles, and with 2 if the
build is missing, a run crashes or times out, or a trace line does not parse. Both levels
pass::

    mutant traces: no defined pin value changes

Survivor 96 has the most differences. The carrier's ``reset`` net feeds only the two
carrier gate enables in the netlist, so both gates stay open and the tile's output register
loads in every cycle. The spine holds the lane field, which changes only in undefined
cycles. In ``core_reset`` these are 3 edges at power-up, 3 edges inside a 40-edge reset
before the reset field arrives (A = 2121), and 636 edges after the two-edge resets at
edges 3060, 3465 and 3696, before the first valid output at edge 3765.

The bench cannot see the gate-enable survivors, but the gating rule does. We pointed a
copy of the gating monitor at the netlists' ICG cells (``\u_carrier.u_amplitude_gate.u_icg``
and so on), and ran ``registers``, ``gaps`` and ``core_reset``. The unmutated netlists,
tile survivors 0 and 103 and lane survivor 28 pass. Tile survivors 94, 96, 97, 105 and 106
and lane survivor 105 fail all three runs::

    GATING FAIL at 85.049 ns (core edge 96): u_tile_0.u_carrier.u_amplitude_gate and 15 more gates pulsed with the pipeline idle since edge 70

That copy of the monitor is not in the repository.

Failing inputs of the trace check:

============================================ ==== ==============================================
input                                        exit line
============================================ ==== ==============================================
lane mutant 92 (caught by ``walk``)          1    lane edge 21 (fld_i, fld_q) in all 12 runs
tile mutant 2 (caught), ``walk``             1    lane edge 21, 3,055 defined tile differences
``--no-build`` with no bench                 2    no bench in .../obj/trace
``--timeout 0.2``                            2    test=registers.log: timed out after 0.2 s
a folder without ``runs/96.log.cmd``         2    no .../runs/96.log.cmd
trace cut short, or a line ``L 12 0 0 xx``   2    unparsed line
============================================ ==== ==============================================

Lane survivor 92 of signoff-6
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

In signoff-6 (bench of 73a68cb), lane mutant 92 (``u_tile_2.u_hilbert.reset`` stuck at 0)
survived, although the same net forced to 0 fails ``test=registers``. The mutants check
reads the RTL after Yosys's ``proc`` and ``opt``, and there the synchronous reset of
``exchange_valid`` and ``stage_valid`` has become a multiplexer selected by ``core_rst_n``
itself. The ``reset`` net is left with four readers, the OR gates of the four Hilbert gate
enables, so the mutant only keeps those gates shut in reset. A force in the RTL also
removes the reset of the valid flops, so stale valids reach the saturation count::

    ERROR at 11878.710 ns (core edge 14362): SAT_COUNT_LO is 6 after a core reset and a gap of 1000

With the force applied to the four ``u_gate.enable`` pins alone, which is the mutant's
change, the bench of 73a68cb passes ``registers``, ``walk`` and ``core_reset``, and the
mutated netlist passes all 12 runs of that bench. The only effect is that tile 2's Hilbert
stages are not flushed in reset, so the reset field is wrong until the first valid
output. The bench of 73a68cb did not check ``fld_i`` or ``fld_q`` between a core reset and
the first valid output. The bench of 41ff12c checks the reset field there and catches the
mutant in ``walk``::

    ERROR at 59.268 ns (core edge 1067): fld_i or fld_q differ from the reset field after a flushing core reset

The gating monitor on the lane netlist also fails it (``u_tile_2.u_hilbert.g_gate[0].u_gate
and 3 more gates did not pulse in a tile reset of 67 edges``).

Not checked:

* The tile pins of the lane netlist, which is flattened, so lane survivors are traced at
  the lane pins only.
* Register pins are compared at core falling edges, not at every management edge.
* ``scan_en`` high, which no run drives.
* Survivor 103 after a one-cycle tile reset, which the interface forbids.

Earlier runs, bench of 73a68cb and before
-----------------------------------------

The lane's mutants check (``signoff run signoff/kkr_lane.toml --only
lock,design,bench,mutants``) passed at commit 30a6179 in 527 s, 29 of 30 in the whole
draw and 15 of 20 in the control draw. Six mutants survived. None of them reaches a pin
in any cycle where the interface specification defines the outputs, and each stays listed
here.

=== ======= ============================================================================
#   draw    change and why no pin shows it
=== ======= ============================================================================
25  all     ``kkr_csa_tree``: one carry (weight 64) dropped in tile 3's exponential
            carry-save tree. All 1,024 log codes were run through the table in Python,
            and the rounded magnitude never changes, because the carry lies far below
            the rounding position.
90  control ``kkr_carrier``: the reset term of the amplitude stage's gate enable
            inverted, so the gate opens in every cycle outside reset.
92  control ``kkr_hilbert``: the unit's reset stuck at 0 in tile 2. It survived at
            30a6179 and again with the per-tile saturation bench at 66b66e0, although
            the same net forced to 0 in a simulation fails ``test=registers``. Why the
            check's mutant escapes was not settled.
97  control ``kkr_phasor``: the reset term of a stage gate's enable inverted.
102 control ``kkr_phasor``: the same, in another stage.
106 control ``kkr_carrier``: the amplitude gate's valid term stuck at 1.
=== ======= ============================================================================

With the per-column tile reset and sample valid registers (``kkr_column_ctrl``), the RTL
changed and so did the draw: the same check, run at that commit with two cores in
1,295 s, caught 29 of 30 in the whole draw and 15 of 20 in the control draw (two others
proved equivalent). The survivors are 27 (a carry stuck at 0 in tile 3's exponential
carry-save tree, bit 5 of 22 of a level's ``b`` operand), 90 and 92 (the same texts as
above), 96 and 101 (the phasor's reset term inverted in a stage gate's enable, in tiles 5
and 7, as 97 and 102 were) and 106 (the same text as above). Survivor 27 was not run
through the table in Python as survivor 25 was, so whether its carry can reach the
rounded magnitude is not settled.
With the running mean's adder as a unit of its own (``kkr_adder``), the check ran again
on five cores in 798 s: 29 of 30 and 15 of 20 (two proved equivalent), with the same
survivors renumbered 28, 90, 92, 96, 100 and 105.

Mutants 90, 97, 102 and 106 change only when flops without reset load. Every such
flop is loaded again by its own valid before its value is used, so the only differences
at the pins fall in ``fld_i`` and ``fld_q`` between a core reset and the first valid
output, which the interface specification leaves undefined. Pin traces with and without
each mutant were compared on ``test=core_reset`` and ``test=registers``, and every
difference lay in that window.

The tile's mutants check, run through this lane bench with every tile mutated at once,
fails its control draw (10 of 20, against 70%) in runs tile-1 and tile-2. Adding a test
that saturates one tile at a time changed nothing there. In the mutated netlist, the
nets of survivors 93, 95, 96, 100 and 108 reach only clock-gate enable pins, and 94, 97,
105 and 106 are enable mutants by their own text. Survivor 103 (the log's
``segment_valid`` without reset) differs only after a one-cycle tile reset, which the
interface forbids. The item stands in ``signoff/pending`` with a ``tool:`` reason.

Clock-gating check
------------------

The mutants check cannot prove mutants 90, 97, 102 and 106 equivalent, because its
proof cuts out the ICG cell that ``kkr_clock_gate`` instantiates. We check the gating rule
on the RTL instead. The sign-off bench may not reach inside the design, so a separate top
(``kkr_gating_top``) runs the unchanged bench beside a monitor (``kkr_gating_monitor``)
that watches the gated clock of all 14 gates in each tile, 112 in all.

The monitor models the tile reset from the ``core_rst_n`` pin, three edges late (the
synchronizer and the spine register), and counts a cycle as accepted when ``smp_valid``
is high with the top out of reset. It holds two rules:

* Once the pipeline has had no accepted cycle and no tile reset for 25 edges (the
  22-cycle latency and 3 edges of margin), no tile gate may pulse.
* In every tile reset of two edges or more, every gate must pulse. Pulses count from the
  reset's second edge, because the first can still carry the valid of a cycle in flight.

``bash scripts/run_gating_check.sh`` (or ``make gating``) builds the RTL from
``${RTL_DIR:-rtl}`` with Verilator 5.046 and the PDK's ICG model renamed to LVT, and runs
``test=registers``, ``test=gaps`` and ``test=core_reset`` at 0.8888 ns. It passes only if
every run prints ``BENCH PASS`` and ``GATING PASS`` and no ``GATING FAIL`` line. A failed
build, a crash or a time-out fails it.

Each mutated copy is the current ``rtl/`` with one source line changed, so the change is
in every tile and, for the Hilbert and phasor loops, in every stage. A sign-off mutant
changes one instance. The bench passed on every copy, and the monitor failed all three
runs of each.

======================== ======= ======================================== ===========
RTL                      mutants line changed                             result
======================== ======= ======================================== ===========
``rtl/``                 none                                             pass, 90 s
carrier reset inverted   90      ``kkr_carrier.sv:80`` to                 fail, 78 s
                                 ``product_valid | !reset``
Hilbert reset at 0       92      ``kkr_hilbert.sv:102`` to                fail, 96 s
                                 ``window_valid | 1'b0``
phasor reset inverted    97, 102 ``kkr_phasor.sv:106`` to                 fail, 89 s
                                 ``window_valid | !reset``
carrier valid at 1       106     ``kkr_carrier.sv:80`` to                 fail, 84 s
                                 ``1'b1 | reset``
======================== ======= ======================================== ===========

The clean run ends with::

    GATING PASS: 112 gates, 11715 idle edges and 2 tile resets checked     (registers)
    GATING PASS: 112 gates, 13 idle edges and 1 tile resets checked        (gaps)
    GATING PASS: 112 gates, 3400 idle edges and 9 tile resets checked      (core_reset)

The first failing line of each copy on ``test=registers``::

    carrier reset inverted  GATING FAIL at 62.824 ns (core edge 71): u_tile_0.u_carrier.u_amplitude_gate and 7 more gates did not pulse in a tile reset of 67 edges
    Hilbert reset at 0      GATING FAIL at 62.824 ns (core edge 71): u_tile_0.u_hilbert.g_gate[0].u_gate and 31 more gates did not pulse in a tile reset of 67 edges
    phasor reset inverted   GATING FAIL at 62.824 ns (core edge 71): u_tile_0.u_phasor.g_gate[0].u_gate and 39 more gates did not pulse in a tile reset of 67 edges
    carrier valid at 1      GATING FAIL at 85.049 ns (core edge 96): u_tile_0.u_carrier.u_amplitude_gate and 7 more gates pulsed with the pipeline idle since edge 70

The Hilbert copy is narrower than mutant 92, which holds the unit's whole ``reset`` net
at 0 and so also leaves its valid flops without reset. With that net forced to 0 in tile
2 alone, the current bench fails ``test=registers`` (``SAT_COUNT_LO read 6, expected 0
to 1``), and the monitor fails as well. Mutant 106 forced in tile 0 alone is caught by
the monitor on all three runs, with the bench passing.

Not checked: the top's own gates (input, output, spine and register words), and
``scan_en`` high, which these runs never drive. Icarus was tried first and needed 27 s
for the 512 edges of ``test=gaps`` alone, so the check uses Verilator. Most of the 90 s
is the Verilator build on 4 jobs.
