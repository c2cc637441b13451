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
92  control ``kkr_hilbert``: the unit's reset stuck at 0. That net drives only the OR
            terms of its gate enables, so the gates stay shut during a reset without
            valid cycles.
97  control ``kkr_phasor``: the reset term of a stage gate's enable inverted.
102 control ``kkr_phasor``: the same, in another stage.
106 control ``kkr_carrier``: the amplitude gate's valid term stuck at 1.
=== ======= ============================================================================

Mutants 90, 92, 97, 102 and 106 change only when flops without reset load. Every such
flop is loaded again by its own valid before its value is used, so the only differences
at the pins fall in ``fld_i`` and ``fld_q`` between a core reset and the first valid
output, which the interface specification leaves undefined. Pin traces with and without
each mutant were compared on ``test=core_reset`` and ``test=registers``, and every
difference lay in that window.

A white-box check of the clock-gating rule (every gate quiet once the pipeline is idle,
every gate pulsing during a core reset) caught all four gate mutants in an RTL
simulation. The sign-off bench may not reach inside the design, and its netlist
simulations have no tile hierarchy, so the check is not part of the bench. It could run
as a project script on the RTL alone, and is not written yet.

The tile's mutants check, run through this lane bench, fails its control draw (10 of 20,
against 70%) in run tile-1. Most survivors break the valid chain of one tile. The spine
takes ``fld_valid`` from tile 0 only, so such a break shows only in the saturation count,
and the bench saturated too few tiles one at a time to see it.
