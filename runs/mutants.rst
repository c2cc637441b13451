Mutants
=======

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
