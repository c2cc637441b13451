Model accuracy
==============

The bit-exact model of the lane was checked against a floating-point Kramers-Kronig
receiver, against a cycle-by-cycle simulation of the spine and tile exchange, and on the
estimator's check of scale in Sahiwal-KKR lane receiver, Carrier-amplitude estimator. The
figures come from one run of the model's own tests::

    python3 model/test_model.py -v

It ran 27 tests in about 4 s, and all passed. A first run failed the two estimator
settling tests, which led to a change of the specification (see below).

Field accuracy
--------------

The test signal is single-sideband 16-QAM with raised-cosine pulses (roll-off 0.25) at
fs/4 (13.5 GBd), so the sideband spans 0.010 fs to 0.323 fs around its centre at fs/6. A
real carrier is added at a CSPR of 10 dB, and the intensity is scaled so that its peak is
255 and rounded to 8 bits. The record is 256 cycles and periodic, so the reference's FFT
Hilbert transform has no edge. The lower-sideband case places the spectrum at -fs/6 and
runs with ``LSB`` set.

The model runs with A set to the true carrier amplitude rounded to units of 2^-11 (20234
upper, 19792 lower). The reference takes the FFT Hilbert transform of 0.5 ln I on the same
quantized samples, subtracts the same A, applies the same -60 degree rotation per sample
and, for the lower sideband, conjugates. EVM is the error power over the reference's power
on cycles 1 to 254, since cycles 0 and 255 see the stream's zero intensity in one halo.

======== ============ ============ ============
sideband N = 23 (dB)  N = 31 (dB)  N = 47 (dB)
======== ============ ============ ============
upper    -28.48       -30.57       -32.39
lower    -28.56       -30.88       -33.07
======== ============ ============ ============

::

    EVM of the bit-exact field against the floating-point receiver (dB)
      upper  N = 23: -28.48  N = 31: -30.57  N = 47: -32.39
      lower  N = 23: -28.56  N = 31: -30.88  N = 47: -33.07
    Against the sent field (dB)
      upper  N = 23: -22.54  N = 31: -22.54  N = 47: -22.29  reference: -21.67
      lower  N = 23: -22.72  N = 31: -22.70  N = 47: -22.41  reference: -21.72

The specification's limit of -20 dB at N = 31 holds for both sidebands with about 10 dB
of margin. The error falls with N, so the windowed filter's truncation dominates it.

Note that the floating-point receiver itself recovers the sent field only to about -21.7
dB, and the model to about -22.5 dB at every N. This is the Kramers-Kronig relation
sampled at 54 GS/s with no upsampling, because the log of the intensity is wider than the
sideband and folds back. A one-off check outside the tests, with the unquantized signal
upsampled four times before the log, gave -71 dB for the same reference and is not kept.
The specification's limit compares the model with the reference, not with the sent field,
so it does not see this floor.

Exchange
--------

The tests build the spine's stage-1 and stage-2 selection table from N, hold the past halo
one cycle, use the next halo as registered and delay each tile's own values three cycles,
edge by edge. The assembled windows equal the model's flat windows at N = 23, 31 and 47:

* one full-scale sample walked through all 48 positions, with gaps before and after it
  and full-scale samples in the invalid cycles;
* 120 random cycles with about 30% gaps at each N, and the field from the assembled
  windows equal to the stream model's field.

A tagged run confirms that every window position carries the right cycle and sample and
that the oldest value is four cycles old at its last use. Tiles 3 and 4 wrap from N = 39
on, as stated in Sahiwal-KKR lane receiver, Exchange and stream rule.

Estimator
---------

With every sample at 100 and the reset settings (ratio 59578, ``AVG_SHIFT`` 6), the first
run read the mean as a >> 16, and it settled at 6397, not 6398, and A at 19522, not
19523::

    FAIL: test_mean_settles
    AssertionError: 6397 != 6398
    FAIL: test_amplitude_settles
    AssertionError: 19522 != 19523

The update adds the floor of (2^16 c - a) / 2^shift, so from the reset value of 0 the
accumulator stops between 1 and 2^shift - 1 below 2^16 c, and a truncated read gives
c - 1. The specification now reads the mean rounded, (a + 2^15) >> 16, which equals c for
every shift from 0 to 15 because the shortfall is below 2^15. With that change the mean
settles at 6398 and A at 19523, as the specification's check of scale states.

The outputs are unsaturated for the constant input once A has settled. They saturate in
cycles 0 to 16, where A is still 0 from the reset, and in the last cycle of the stream,
whose next halo is zero.

Cross-check files
-----------------

``model/gen_crosscheck.py`` writes the testbench's stimulus (256 cycles, 241 valid, single
gaps at cycles 31, 97 and 150, cycles 200 to 209 and the last two) and its expected field
(241 words) at N = 31 with ``AMP_OVERRIDE`` = 19520 and ``CONTROL`` = 0x0004. The signal
has its carrier at 19520 in units of 2^-11 and a mean intensity of 99.9 with no clipping.
Invalid cycles carry signal samples, which must not reach the output. Ten output cycles
are saturated, each next to a gap or an end of the stream, where the zero intensity in a
halo gives a large phase. The override must be in place by the 15th edge after the first
stimulus cycle is captured.

Not checked
-----------

* The RTL. The cross-check files are only compared with the model here.
* EVM at N = 27, 35, 39 and 43, and at CSPR values other than 10 dB.
* The edge at which a saturated cycle enters the saturation count, relative to a clear
  of ``SAT_COUNT_LO``. The model counts per output cycle.
* Register port and reset behaviour, which the model does not cover.
