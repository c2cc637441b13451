Sahiwal-KKR lane receiver
=========================

Sahiwal-KKR rebuilds the optical field of one single-sideband lane from its detected
intensity by the Kramers-Kronig relation. Each core cycle at 1.125 GHz it takes 48
intensity samples (54 GS/s) and returns 48 complex field samples, with no memories and
no backpressure. The lane is eight identical six-sample tiles (``kkr_tile``, instances
``u_tile_0`` to ``u_tile_7``) around a top level (``kkr_lane``). Both levels are
hardened in ASAP7 and signed off separately. The chip has four lanes.

Port lists, the register map and the handshake are in the interface specification. This
document gives the function, the number formats, the pipeline and the physical plan. A
bit-exact Python model in ``model/`` follows it.

Function
--------

For a field :math:`s = A + E` whose signal part :math:`E` lies on one side of the
carrier, the phase is the Hilbert transform of the log magnitude. With the detected
intensity :math:`I = |s|^2`:

* :math:`\ln|s| = \tfrac12 \ln I`
* :math:`\varphi = \mathcal{H}\{\tfrac12 \ln I\}`, with the kernel :math:`2/(\pi m)` at odd
  offsets :math:`m`
* :math:`E = \sqrt{I}\, e^{j\varphi} - A`, then shifted down by a sixth of the sample rate so
  that the sideband is centred at zero.

Sample index :math:`48t + m` of core cycle :math:`t` is bit field :math:`m` of the bus, so
sample 0 is the earliest in a cycle. Tile :math:`k` handles samples :math:`6k` to
:math:`6k+5`, and lane :math:`i` of a tile is sample :math:`6k+i`. Because 48 is a
multiple of 6, lane :math:`i` of every tile always has the same rotation phase, and the
tiles are identical.

Number formats
--------------

Every quantity is an integer code. Shifts are arithmetic and round toward minus
infinity (floor) unless a rounding constant is added first.

=============== ======== ========== ======================= ===========================
quantity        width    signed     unit                    range used
=============== ======== ========== ======================= ===========================
sample x        8        no         intensity               0 to 255
log L           10       no         :math:`2^{-7}` (ln I)   0 to 709
phase θ         12       modulo     :math:`2^{-12}` turn    full circle
magnitude M     10       no         :math:`2^{-6}`          0 to 1023
trig T          10       no         :math:`2^{-10}`         0 to 1023, sign separate
product I0, Q0  21       yes        :math:`2^{-16}`         :math:`\pm 2^{20}`
field out       10       yes        :math:`2^{-6}`          -512 to 511
mean            14       no         :math:`2^{-6}` (I)      0 to 16316
ratio r         16       no         :math:`2^{-16}`         0 to 65535
amplitude A     15       no         :math:`2^{-11}`         0 to 32767
=============== ======== ========== ======================= ===========================

The magnitude, the amplitude and the field share one scale (field magnitude, where the
square of a magnitude is an intensity).

The coefficient tables named below are least-squares quadratic fits over the integer
points of each segment, computed in double precision and rounded to the nearest
integer. ``model/kkr_tables.py`` computes them, and ``model/gen_tables.py`` writes them
into ``rtl/kkr_tables_pkg.sv``, which is a generated file.

Log unit
~~~~~~~~

For each sample :math:`x`:

#. If :math:`x = 0`, L = 0 (the zero code). Otherwise let :math:`e` be the position of
   the leading one (0 to 7) and :math:`f` the 7 bits below it, left-aligned
   (:math:`x \ll (7-e)` without its top bit).
#. Segment :math:`s = f[6:5]`, offset :math:`d = f[4:0]`.
#. :math:`a = e \cdot 726817 + C_0[s] + C_1[s] d + C_2[s] d^2`, in units of
   :math:`2^{-20}` (726817 is :math:`\ln 2 \cdot 2^{20}` rounded).
#. :math:`L = (a + 2^{12}) \gg 13`.

The table ``LOG_COEF`` fits :math:`\ln(1 + s/4 + d/128)` in units of :math:`2^{-20}`, 4
segments of 32 points. L is within 0.52 LSB of :math:`128 \ln x` for every non-zero
sample. A sample of 1 also gives code 0.

Hilbert filter
~~~~~~~~~~~~~~

The filter is an antisymmetric type III FIR of length :math:`N = 4j+3`, set in package
``kkr_pkg`` (parameter ``N``, allowed 23 to 47). The halo is :math:`H = (N-1)/2` values
on each side. Only odd offsets carry taps, so each output takes :math:`(N+1)/4`
pre-subtractions and constant products:

.. math::

   S_n = \sum_{k = 1, 3, \dots, H} C[k] \, (L_{n-k} - L_{n+k}) \pmod{2^{23}}

   \theta_n = S_n \gg 11 \quad (\text{the top 12 bits of } S_n)

The taps are :math:`C[k] = \mathrm{round}(2^{16} w_k / (2\pi^2 k))` with the Hamming
window :math:`w_k = 0.54 + 0.46 \cos(\pi k / (H+1))`. The factor :math:`1/(2\pi^2 k)`
is the kernel :math:`2/(\pi k)` times :math:`\tfrac12` (log of the magnitude, not the
intensity) times :math:`1/(2\pi)` (turns). The products are in units of
:math:`2^{-23}` turn, so the sum is taken modulo one turn, and the wrap-around of the
adder tree is the phase wrap. The sine stage needs no range reduction.

θ is truncated, so its mean error is half an LSB low. The sine table is evaluated half a
step up (below), which cancels it.

At N = 31 the taps are 3291, 1021, 528, 299, 166, 86, 40 and 20.

Phasor unit
~~~~~~~~~~~

Magnitude, from the lane's own log value L:

* segment :math:`s = L[9:6]`, offset :math:`d = L[5:0]`;
* for :math:`s \ge 12`, M = 1023;
* otherwise :math:`M = \min(1023, (E_0[s] + E_1[s] d + E_2[s] d^2 + 2^{13}) \gg 14)`.

The table ``EXP_COEF`` fits :math:`\exp((64 s + d)/256)` in units of :math:`2^{-20}`,
12 segments of 64 points, so M is :math:`\sqrt{I}` in units of :math:`2^{-6}`.

Sine and cosine, from θ. The quarter-wave function is

.. math::

   Q(v) = \min(1023, (T_0[s] + T_1[s] d + T_2[s] d^2 + 2^{15}) \gg 16),
   \quad s = v[9:6], \; d = v[5:0]

and the table ``SINE_COEF`` fits :math:`\sin(2\pi (v + 0.5)/4096)` in units of
:math:`2^{-26}`, 16 segments of 64 points. With the quadrant :math:`q = \theta[11:10]`,
:math:`u = \theta[9:0]` and :math:`\bar u = 1023 - u` (the bitwise inverse):

= ================== ==================
q cos θ              sin θ
= ================== ==================
0 :math:`+Q(\bar u)` :math:`+Q(u)`
1 :math:`-Q(u)`      :math:`+Q(\bar u)`
2 :math:`-Q(\bar u)` :math:`-Q(u)`
3 :math:`+Q(u)`      :math:`-Q(\bar u)`
= ================== ==================

Products: :math:`I_0 = \pm M \cdot |{\cos}|` and :math:`Q_0 = \pm M \cdot |{\sin}|`, the
sign of the table above applied to the unsigned product.

Carrier stage
~~~~~~~~~~~~~

With the amplitude A in use for the cycle (see the estimator):

#. :math:`X = I_0 - 32 A`, :math:`Y = Q_0`.
#. Rotation of lane :math:`i` by :math:`-60 i` degrees. With :math:`h(v) = v \gg 1` and
   :math:`k(v) = (887 v) \gg 10` (887/1024 stands for :math:`\sqrt{3}/2`):

   = ============================ ============================
   i real part R                  imaginary part J
   = ============================ ============================
   0 :math:`X`                    :math:`Y`
   1 :math:`h(X) + k(Y)`          :math:`h(Y) - k(X)`
   2 :math:`-h(X) + k(Y)`         :math:`-h(Y) - k(X)`
   3 :math:`-X`                   :math:`-Y`
   4 :math:`-h(X) - k(Y)`         :math:`-h(Y) + k(X)`
   5 :math:`h(X) - k(Y)`          :math:`h(Y) + k(X)`
   = ============================ ============================

#. Sideband. With the control bit ``LSB`` set, J is negated, which conjugates the field.
   A lower-sideband signal gives the conjugate of its minimum-phase field, so this
   restores it. Reversing only the rotation does not.
#. Output: :math:`\mathit{fld\_i} = \mathrm{sat}((R + 2^9) \gg 10)` and
   :math:`\mathit{fld\_q} = \mathrm{sat}((\pm J + 2^9) \gg 10)`, where sat clamps to
   -512 to 511.

A tile's ``stat_sat`` is 1 for a valid cycle in which any of its 12 outputs was clamped,
and 0 otherwise, including every invalid cycle.

Accuracy
~~~~~~~~

The model's tests compare its output with a floating-point Kramers-Kronig receiver (FFT
Hilbert transform, exact log, exponential and trigonometry) on a 16-QAM test signal at a
carrier-to-signal power ratio of 10 dB. The error vector magnitude of the bit-exact
field against the floating-point field must be at most -20 dB at every allowed N, and in
particular at the built N = 23, for the upper and for the lower sideband. The model's figures at N = 23, 31 and 47 are kept with the runs.

Exchange and stream rule
------------------------

The filter for cycle :math:`t` needs :math:`H` log values on each side of its six. For
tiles near the ends of the ring some of them belong to cycle :math:`t-1` (past) or
:math:`t+1` (next). Every tile evaluates cycle :math:`t` at the same edge, once cycle
:math:`t+1` can have arrived. Let :math:`E` be the edge at which cycle :math:`t` is in the
log output registers.

* The spine registers every log value twice at its producing column. Stage 1 holds
  cycle :math:`t` after edge :math:`E+1`, stage 2 after :math:`E+2`.
* Halo position :math:`p` (1 to H) of the past halo of tile :math:`k` is sample
  :math:`g = 6k - p`. For :math:`g \ge 0` it is taken from stage 1 of sample :math:`g`,
  otherwise from stage 2 of sample :math:`g + 48`.
* Halo position :math:`q` (0 to H-1) of the next halo is sample :math:`g = 6k + 6 + q`.
  For :math:`g < 48` it is taken from stage 2 of sample :math:`g`, otherwise from stage 1
  of sample :math:`g - 48`.
* In the tile, the halo inputs are registered on arrival. The past halo is held one more
  cycle, the next halo is used as registered, and the tile's own six values are delayed
  three cycles. All :math:`6 + 2H` values of cycle :math:`t` then meet after edge
  :math:`E+3`.

The selection is a wiring table generated from N in ``kkr_spine``. At N = 39 and above
tiles 3 and 4 wrap too. The oldest value is four cycles old at its last use, inside the
4-cycle exchange bound.

Stream rule. Every accepted input cycle leaves exactly 22 core cycles later, so
``fld_valid`` is the accepted ``smp_valid`` delayed by 22 cycles. A cycle with
``smp_valid`` low, and every cycle before the first accepted one after a core reset,
counts as zero intensity (log code 0) in its neighbours' windows. The log output
register loads the zero code for such a cycle and is reset to it. The spine stages and
the tile's halo registers clock every cycle. The same rule covers reset, gaps and the end
of a stream, and the model follows it: the window of the last cycle of a burst sees
zeros as its next halo.

Pipeline and latency
--------------------

Every stage is registered and every tile has the same depth, so the 48 outputs of one
input cycle leave together. Edge 0 is the edge at which the input register captures the
cycle.

================== ====== ======== ==============================================
stage              cycles edges    contents
================== ====== ======== ==============================================
input register     1      0        west edge of the lane
sample transport   1      1        spine register at the tile's column
tile input         1      2
log                3      3 to 5   leading one, segment select, quadratic; E = 5
exchange           3      6 to 8   spine stages, halo and own-value alignment
Hilbert            4      9 to 12  pre-subtract, constant products, adder tree
phasor             5      13 to 17 exp and sine tables, then two multiplier stages
carrier            2      18, 19   amplitude, then rotation and saturation
field transport    1      20       spine register at the tile's column
output register    1      21       east side of the lane
================== ====== ======== ==============================================

``fld_valid`` is high in the cycle after edge 21, so the port-to-port latency is 22
cycles against a limit of 28. A log value reaches the filter inputs of every tile that
needs it within 3 cycles of the log output register, and is last used 4 cycles after,
against the 4-cycle exchange limit. Throughput is 48 samples every cycle, at any N.

Carrier-amplitude estimator
---------------------------

The estimator works from the lane's input register.

#. Cycle sum :math:`S = \sum x_m` over the 48 samples of a valid cycle (0 to 12240).
#. Cycle mean :math:`c = (1365\, S) \gg 10`, in units of :math:`2^{-6}` intensity.
   1365/1024 stands for 64/48 and is formed by shifts and adds.
#. Running mean: a 30-bit accumulator :math:`a` in units of :math:`2^{-22}`, reset to 0,
   updated by :math:`a \leftarrow a + ((2^{16} c - a) \gg \mathit{shift})` for each valid
   cycle while ``FREEZE`` is clear. ``shift`` is ``AVG_SHIFT`` (0 to 15).
   :math:`\mathit{mean} = (a + 2^{15}) \gg 16`. The floor in the update leaves the
   accumulator up to :math:`2^{\mathit{shift}} - 1` below :math:`2^{16} c` for a constant
   input, so the mean is rounded, not truncated, to settle exactly on c.
#. Amplitude: :math:`A_{est} = \lfloor\sqrt{\mathit{mean} \cdot r}\rfloor`, with the ratio
   :math:`r = \mathrm{CSPR}/(1 + \mathrm{CSPR})` from register ``RATIO``. Because mean is
   in :math:`2^{-6}` and r in :math:`2^{-16}`, the root is in :math:`2^{-11}`, the unit
   of A.
#. The amplitude in use is ``AMP_OVERRIDE`` when ``OVERRIDE`` is set, else
   :math:`A_{est}`.

Timing, in core edges. Let :math:`e_t` be the edge at which input cycle :math:`t` is
captured.

* The accumulator update for cycle :math:`t` is made at edge :math:`e_t + 4`, with
  ``FREEZE`` and ``AVG_SHIFT`` as they stand before that edge.
* A 4-bit counter is reset to 0 and counts every edge. At each edge at which it reads 0,
  :math:`A_{est}` takes the root that was started 16 edges earlier (0 after a reset), and
  a new root is started from mean and ``RATIO`` as they stand before that edge. The
  product and the root are worked out over the next 15 edges.
* The field of input cycle :math:`t` subtracts the amplitude in use as it stands just
  after edge :math:`e_t + 15` (``OVERRIDE``, ``AMP_OVERRIDE`` and :math:`A_{est}`
  together), and is conjugated by ``LSB`` as it stands just after that same edge.

As a check of scale: with every sample at 100 and CSPR = 10 (ratio 59578), the mean
settles at 6398 (99.97) and A at 19523 (9.533), against the exact 9.535.

Saturation count
----------------

The top ORs the tiles' ``stat_sat`` into one register, and a 32-bit counter counts the
cycles in which it is set, stopping at :math:`2^{32}-1`. A saturated cycle is counted at
edge 21 of its timeline, the edge at which its field reaches the outputs. The counter is cleared by a
write to ``SAT_COUNT_LO`` and by a core reset. A gap in the stream adds nothing.

Resets
------

Each reset is asserted at its pin and synchronized in its own domain by ``kkr_sync``
(two flops), so it acts two edges after the pin is sampled, on assertion and on
release. ASAP7 scan flops have no asynchronous reset, so the control flops, the
estimator's state and the log output registers use the synchronized reset
synchronously, and other datapath flops have none. The top registers the core reset once
more in the spine before it reaches the tiles, in one copy at each tile's column, beside
that column's copy of the sample valid, since one register cannot drive the whole channel
in a cycle.

Core reset alone
   Let R be the first core edge at which ``core_rst_n`` is sampled high. Input cycles
   offered at edges R and R+1 are dropped, and the first that can be accepted is at edge
   R+2. The count is exact when ``core_rst_n`` rises with setup and hold to ``core_clk``
   at the pin, and it varies by one cycle when the reset is asynchronous. On assertion,
   with A the first edge at which ``core_rst_n`` is sampled low, ``fld_valid`` is low
   from edge A+2 until the first accepted cycle has gone through, and cycles in flight
   are dropped. The register file, the estimator and the saturation count return to
   their reset values. A register request that the core has not yet taken waits and is
   taken once the reset ends. A request already taken keeps its acknowledge and read
   data, and is not performed again.

Management reset alone
   The core keeps streaming. The port stage returns to idle with ``reg_ack`` and
   ``reg_rdata`` at 0. A request that the core had taken completes there, and its
   acknowledge is dropped. ``reg_req`` is level-sensitive, so a request that is high
   when the internal reset ends is taken as a new request and acknowledged. A host that
   holds its request through the reset therefore has it performed, possibly a second
   time.

The interface specification gives both outcomes per port and register.

Clock gating and scan
---------------------

``kkr_clock_gate`` wraps the ASAP7 clock-gate cell (ICGx1) with its test enable on
``scan_en``. The tile input and log stages are gated by the cycle's valid, the stages from
the Hilbert on by their window's valid, and the register words by their write enable.
Every enable is ORed with the domain's synchronous reset, so a reset reaches the flops
behind a gate. Valid bits, state machines, counters, the log output registers, the
spine stages, the halo registers and ``stat_sat`` run on the free clock.

While ``fld_valid`` is low, ``fld_i`` and ``fld_q`` keep the last valid cycle's values.
Because every gate is open in reset, a core reset of at least 19 cycles flushes the
pipeline, and the bus then shows the reset field of the interface specification until the
first valid cycle leaves. The 19 cycles are the tile reset register, the log output
register, the 16 stages from there to the lane output register, and one more for the past
halo of tile 0, which comes from the previous cycle through ``stage_2``.

Flops are swapped for scan flops (SDFH) by script after synthesis. The tile has 8
chains. Lane chain j (0 to 7) threads chain j of tiles 0 to 7 in ring order, chain 8
holds the top's own core flops and chain 9 the management flops. No chain mixes clocks
or ends on a synchronizer's first stage. Shift mode runs both clocks at 10 ns with
``scan_en`` high.

Floorplan
---------

The die is a 2:1 rectangle with the receive PLL's keep-out at its south-west corner. The
tiles sit in two rows of four in five columns of pitch :math:`s + c`, where :math:`s` is
the tile side and :math:`c = 10` um the plain channel. The spine channel of height
:math:`g` runs between the rows.

::

    +--------+--------+--------+--------+-----------------+
    | tile 0 | tile 1 | tile 2 | tile 3 | output regs     |  north: reg_ port
    |  MX    |  MX    |  MX    |  MX    | register port   |
    +--------+--------+--------+--------+-----------------+
    | input regs, estimator    spine channel      field   |  east: fld_
    +--------+--------+--------+--------+-----------------+
    |  PLL   | tile 7 | tile 6 | tile 5 | tile 4          |
    |keep-out|  MY    |  MY    |  MY    |  MY             |
    +--------+--------+--------+--------+-----------------+
      west: smp_ above the keep-out   core_clk at the keep-out's east side

With the edge margin :math:`m = 5` um:

* :math:`W = 2m + 5s + 4c`, :math:`H = W/2`, :math:`g = H - 2m - 2s`, keep-out side
  :math:`k = 0.2 W`;
* at :math:`s = 80` um: a 450 x 225 um die, :math:`g = 55` um, a 90 um keep-out (8.0% of
  the die) and a 5 um gap between the keep-out and tile 7.

The flow rounds :math:`W` up to the 4.32 um pitch of the lane's M7 straps
(``floorplan_size.py``), and the tile columns then share the extra width.

The ring order 0 to 7 is a serpentine, so each tile's halo partners are at most three
columns away (four at N = 39 and above) or across the channel. Tile pins sit on the tile's
north edge in its own frame, so placing the top row MX and the bottom row MY turns them to
the channel, and the past-halo pins face the previous tile in ring order. The turn tiles 0
and 4 are the exception, since all their partners lie on one side.

Tile side. Utilization counts standard cells and taps over the core of the routed tile,
fill and decap excluded, and must be 58%. Scan adds about 10% to the synthesized area and
the clock tree and repair about 16%, so :math:`s` is first set from 1.3 times the
synthesized area at 58% and confirmed on the first routed tile before the lane floorplan
and the bump map are fixed. The first routed tile (131.76 um) held 50.1%, a growth of 1.14
over its 7,398 um2 of synthesized cells, so the side is set from 1.14 times the
synthesized area: 123.12 um at N = 23. :math:`W = 665.6` um rounds up to 669.6 um, so the
die is 669.6 x 334.8 um, with a 133.9 um keep-out. In the routed lane the columns stand
133.056 um apart (:math:`c` = 9.94 um) and the channel is 78.30 um high.

Top placement. The input registers and the estimator belong at the west end, the output
registers and the register port in the north-east slot. Each tile takes its amplitude and
sideband from a configuration register of its own at its column, because one register
cannot drive the whole channel in a cycle. The output registers, with the inverter behind
each, sit level with their pins just inside the east edge. The sample pins sit where the
channel meets the west edge, between the keep-out and the top row, so that no input
register stands in the 5 um strip beside tile 0, whose clock wire would have to go round
the tile.

Estimator placement. The placer puts the estimator's accumulator and root by the
register port, whose configuration they read, and its first stages by the input
registers, about 460 um of wire away along the channel. The accumulator's update has
about 610 ps of logic at SS, so it cannot carry that wire. The flow therefore places the
``cycle_mean`` registers 60 um of wire from the accumulator and the ``cycle_sum``
registers halfway back to the group sums, and lays out each stage's gates between its
registers in order of logic depth (``lane_global_place.tcl``).

Channel. The worst column cut of the channel carries about 1,400 nets at N = 31 (halo
from both stages, samples and field) against about 1,900 tracks on M4 and M6 in 55 um,
before M2. The first global route of the lane measures it.

Layers. Tiles route on M1 to M6 and the top up to M7. M8 and M9 carry power only.

Clocking
--------

``core_clk`` (888.8 ps) enters at the south edge beside the keep-out and climbs the gap
into the channel. The root buffers sit in the channel, not beside the corner tiles, and a
balanced tree there drives the eight tile clock pins and the top's registers. The tiles'
insertion delay is part of the balance, so skew is measured on flat timing across both
levels, against 100 ps. ``mgmt_clk`` (10 ns) is asynchronous to it and clocks only the
port side of the register handshake.

The lane's tree as built is the flow's tree builder with these additions of our own, all
in the tree stage (``lane_cts.tcl``, ``clock_branches.tcl``), judged at the slow corner
with the tree's M5 wire estimate:

* The builder treats the tile clock pins and the clock gates as one tree and the top's
  registers as another, and balances the register tree with a chain of delay buffers
  at its root, using the tiles' insertion delay from their timing views.
* A register more than 50 um of wire from its leaf moves to the nearest leaf of its own
  branch (the same clock gate, or the free clock). A clock sink still beyond 50 um gets
  a buffer beside it, shared by the far sinks of one leaf that lie within 20 um of each
  other, because a long leaf wire broke the 60 ps clock slew limit at tile pins and lone
  port registers. Where the leaf is a buffer, the new buffer takes the leaf's own input,
  one stage earlier, since a buffered sink otherwise arrived last of all the top's
  registers.
* The builder does not balance a gate's own branch against the other registers, so
  gated registers arrive early against the mean arrival, from which the port budgets
  count and about which core skew is judged. Every leaf net more than 12 ps early gets
  BUFx2 delay buffers ahead of its driver, about one for each 25 ps, in rounds, as long
  as no register below that driver ends more than 12 ps after the mean; a gate whose
  whole branch is early gets them ahead of the gate, and a register hung on a net above
  the leaves gets them at its own clock pin.
* Each tile clock pin that is early against the top's mean less the tile's insertion
  delay (midway between the timing view's shortest and longest clock tree path) gets
  delay buffers the same way.

The tile's tree gets the same kind of balance in its own tree stage (``tile_cts.tcl``):
each gate whose latest register is a step or more before the tile's latest register gets
delay buffers ahead of it, then each leaf more than 10 ps before that latest arrival gets
them ahead of its driver, bounded so that no register passes the latest.

The additions were judged at the tree and at global route in trials (lane-13 to
lane-16, and a tile trial) and then routed in lane-17 and later. The root stays where the
tree builder puts it, not in the channel as first planned. Across both levels the routed
lane of signoff-6 has 87.4 ps of core skew at SS (flat timing, ``runs/runs.rst``).

The input registers' clock gate is clocked ahead of its registers, and its enable is
``smp_valid``, late in its port budget. The tree stage therefore moves the OR that forms
the enable, and any buffers after it, beside the gate where the tree left it, and feeds
the OR from the pin's first buffer, ahead of the buffers that carry ``smp_valid`` along
the channel.

Setup is judged at SS 0.63 V 100 C and hold at SS and FF, with 27 ps of setup and 8 ps of
hold uncertainty and 5% OCV derates, scan flops and clock gates in.

Port budgets of the tile follow from the lane floorplan. A halo value leaves a spine
register up to four columns away. At s = 80 um that gave the halo inputs 450 ps. Samples,
configuration and field each cross only their own column, so they get 250 ps, and the log
outputs 300 ps. Derived again at the released
side (s = 123.12 um, c = 10 um), the halo route is about 570 um, which is four column
pitches of 133.12 um and half the spine channel to the tile edge. At SS the halo share
adds up to about 540 ps:

==================================================== ======
part of the halo share                               ps
==================================================== ======
launch register clocked after the capturing tile     46
SDFHx1 stage register, clock to QN                   77
570 um of repeated wire at 0.70 ps/um                400
5% late derate on the wire                           20
total                                                543
==================================================== ======

The wire figure lies between BUFx6f and BUFx4f repeaters at their best spacing (0.65
and 0.73 ps/um, every 95 and 110 um), on the layers that lane-20 routes its halo nets on
(M2 23%, M3 10%, M4 36%, M5 11% and M6 20% of their length), which average 26 ohm/um
and 0.18 fF/um in the platform's layer RC. With BUFx6f throughout the total is 510 ps,
and at c = 12 um it grows by about 6 ps. The clock offset is the latest top register
(746.1 ps) against the earliest tile mean (699.9 ps) in signoff-6's flat timing at SS.

We measured the routed halo paths of lane-20 in a flat session at SS in func mode,
from the arrival at the first cell inside each tile to that tile's mean register clock
arrival. At N = 23 no partner is more than three columns away.

* The worst is 496.5 ps, at ``u_tile_4`` ``halo_past[93]``. Its 433 um of wire end in an
  unbuffered 220 um segment behind a BUFx3, 157 um of it on M2.
* 63 of the 1,760 halo pins are over 450 ps and 196 are over 400 ps.
* That worst path still has 96.2 ps of slack at its tile register, because the tile's
  own share is a few hold buffers.

The halo inputs therefore get 550 ps from a4f0605 on. The builds before it (signoff-6
and earlier) timed the tile with 450 ps, about 90 ps less than the floorplan gives, and
only flat timing across both levels covered the difference. The tile's input stage has
room for it, since every halo input meets a flop through a short wire.

Power grid and IR drop
----------------------

Bumps sit on a 50 um grid centred on the die, over the whole die except the keep-out, in
a checkerboard of VDD and VSS. On the 669.6 x 334.8 um die that is 13 columns and 7 rows
with margins of 34.8 and 17.4 um, and 82 bumps (41 a rail) once the keep-out's nine are
left out.
Each bump feeds the M9 straps under its 20 um pad, and the sign-off sources are points on
those straps.

* Tile: M1 rails, M2 to M6 straps, M6 straps as the block's supply pins.
* Top: M7 straps over everything, M8 and M9 straps covering at least 30% of their layer
  per rail, and twice the M7 straps (half the pitch) over the two western columns beside the keep-out,
  where tiles 0 and 7 lose bumps. M8 stays at 1.6 um in 5.2 um there, near the most that
  the spacing of wide M8 allows.

The requirement is 3% of VDD per rail at 1.25 times the power-virus power. Static drop is
linear in current, so that is 2.4% at the virus power. The drops of the two levels add,
and we share the budget as 0.6% for the tile (fed at its pins) and 1.8% for the top (bumps
to the tile pins and the top's cells). A sheet estimate at about 2.3 W/mm² put the top's
worst drop near 1.35%, at tile 7. Signoff-6 measured 1.48% (VDD) and 1.54% (VSS) at the
virus power, worst at the pins of tile 3 beside the north-east slot. Sign-off judges IR
at its power corner, TT at 0.7 V, and the limit is taken against that VDD.

The bump feed points come from the lane's floorplan (``lane_bumps.tcl``) and are kept in
``signoff/kkr_lane.sources.toml`` (``make lane-power-sources`` writes it, and
``make lane-sources-check`` fails when it differs from the floorplan). The drop at each
tile placement is the tile's own worst drop plus the top's drop at that tile's pins, both
at 1.25 times the virus power, and ``scripts/ir_placements.py`` holds every placement and
the top's own cells to 3% per rail.

The power virus is a testbench run (wideband, full-scale samples every cycle). Its power
comes from sign-off's power analysis on the final netlist, and a project script confirms
that it draws more than every other run, the sustained workload included.

IR hot spots
~~~~~~~~~~~~

A grid can meet the limit and still have places whose drop is set by a local cause. We
define a hot spot per level and rail from the sign-off voltage tables at the virus power:

* The drop of a cell is its supply pin's drop in its level's table. At the lane only the
  top's own cells count, and the tiles enter through the placement sums.
* A window is one strap pitch square, stepped by half a pitch: 5.4 um in the tile (its M5
  and M6 straps of each net) and 5.2 um in the lane (its M8 and M9 straps, with at least
  one M7 strap of each net under them). A window is judged when it holds at least a
  quarter of the median window's cells.
* A window is hot when the mean drop of its cells exceeds 1.5 times the level's mean drop
  on that rail. Hot windows that touch form one hot spot.

Each piece of the supply path is a line loaded along its length and fed at one or both
ends (a rail between via stacks, a strap between crossings, an M9 strap between bumps).
Its worst drop is 1.5 times its mean, so a uniformly loaded, uniformly fed grid has no hot
window. A hot window needs a load concentrated within about one strap pitch, or a gap in
the feed. The rule is relative, so a fix that lowers the level's mean can make new
windows hot beside it. We therefore judge each hot spot of the first map again after the
fix, and list new ones apart. The limit itself stays 3% per rail at 1.25 times the virus
power.

``scripts/hot_spots.py`` applies the rule to the sign-off folders of both levels and lists
each hot spot with its box, peak, factor over the mean and the cells under it, and draws
one map per level and rail. A hot spot is cleared at its cause:

* A concentration in the clock tree by moving root, branch and delay buffers within the
  tree stage, never by changing the tree's structure. The tile's clock cells sit on the
  nearest M5 strap pair with room in their row (``clock_on_straps.tcl``).
* A gap in the feed in M7 to M9, which the top's signals barely use. The lane doubles its
  M7 straps over the two western columns, where tiles 0 and 7 lose their nearest bumps to
  the keep-out. Tiles 3 and 5 sit over two bump columns and not three, and two wider
  patterns were tried for them. Doubled in each tile's own grid, the straps were cut at
  the tile edges and the channel's top row was starved. Doubled over the whole die, the
  M2-M7 stacks under the new straps left the detailed router more violations than it
  could clear within the machine's memory (signoff-8). Their hot spots stay open.
* A concentration in logic by local straps or vias, each counted in M5 to M7 tracks over
  its length.

Synthesis and threshold voltage
-------------------------------

LVT is the primary threshold (flops and clock tree). Synthesis maps to LVT and RVT with
the stock adder map off, and SLVT enters only through timing repair. A project script
counts SLVT cells per level against the 25% cap.

Size
----

The requirement estimates 26,000 cells a tile and 12,000 for the top's own logic. The
Hilbert length N sets the tile's size most. N is set, within 23 to 47, from the first
synthesis to bring the tile nearest 26,000 cells. The counts per unit and the choice are kept
with the runs.
