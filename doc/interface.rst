Sahiwal-KKR interface
=====================

The lane ``kkr_lane`` has two streams on ``core_clk`` (samples in on the west edge, field
out on the east edge), a register port on ``mgmt_clk`` on the north edge, and scan. This
document specifies what is seen at those pins, fully enough to verify the lane from them.
Function and number formats are in the plan, under Function and Number formats.

Lane ports
----------

================ ===== ====== ========== ====================================================
port             width dir    clock      meaning
================ ===== ====== ========== ====================================================
core_clk         1     in                core clock, 888.8 ps
core_rst_n       1     in     core_clk   core reset, active low, synchronized inside
smp_valid        1     in     core_clk   the 48 samples on smp_data form a cycle of the stream
smp_data         384   in     core_clk   sample m in bits 8m+7 to 8m, unsigned intensity
fld_valid        1     out    core_clk   the 48 field samples on fld_i and fld_q are valid
fld_i            480   out    core_clk   real part of field sample m in bits 10m+9 to 10m
fld_q            480   out    core_clk   imaginary part, same layout
mgmt_clk         1     in                management clock, 10 ns, asynchronous to core_clk
mgmt_rst_n       1     in     mgmt_clk   management reset, active low, synchronized inside
reg_req          1     in     mgmt_clk   request, four-phase handshake
reg_we           1     in     mgmt_clk   1 for a write, 0 for a read
reg_addr         8     in     mgmt_clk   register address
reg_wdata        16    in     mgmt_clk   write data
reg_ack          1     out    mgmt_clk   acknowledge
reg_rdata        16    out    mgmt_clk   read data, valid while reg_ack is high
scan_en          1     in     both       scan shift enable
scan_in          10    in     per chain  chains 0 to 8 on core_clk, chain 9 on mgmt_clk
scan_out         10    out    per chain  as scan_in
================ ===== ====== ========== ====================================================

Field samples are two's complement. All outputs come straight from flops. In functional
use, ``core_clk`` must run at least four times as fast as ``mgmt_clk``.

Sample and field streams
------------------------

Both streams are valid-qualified with no backpressure. Every cycle with ``smp_valid``
high is accepted, unless the core is in reset, and its 48 field samples appear with
``fld_valid`` high exactly 22 core cycles later: a cycle offered at edge :math:`e`
leaves on the outputs after edge :math:`e+21` and is sampled by the receiver at edge
:math:`e+22`. Cycles with ``smp_valid`` low produce cycles with ``fld_valid`` low, and
count as zero intensity in the filter windows of their neighbours, as does every cycle
before the first accepted one after a core reset.

While ``fld_valid`` is low, ``fld_i`` and ``fld_q`` hold the values of the last valid
output cycle. Before the first valid output after a core reset they hold the reset field,
provided the reset was long enough to flush the pipeline. The clock gates are held open in
reset and the log stage loads code 0, so every stage fills with a zero-intensity cycle,
computed at amplitude 0 and with ``LSB`` at 0. With A the first edge at which
``core_rst_n`` is sampled low, a core reset that is sampled low at 19 consecutive edges or
more (A to A+18) puts the reset field on the bus after edge A+20. The bus then holds it
for the rest of the reset and after it, until the first valid output. After a shorter core
reset, ``fld_i`` and ``fld_q`` are undefined until the first valid output, because some
stages still hold values from before the reset.

The reset field is the same in every tile, a magnitude of 64 turned by the lane's
rotation:

======== ===== ===== ===== ===== ===== =====
lane i   0     1     2     3     4     5
======== ===== ===== ===== ===== ===== =====
fld_i    64    32    -32   -64   -32   32
fld_q    0     -55   -55   0     55    55
======== ===== ===== ===== ===== ===== =====

The field of a valid input cycle :math:`t` follows from the samples of cycles
:math:`t-1`, :math:`t` and :math:`t+1` (zero for a cycle that was not valid), and from
the amplitude in use and the ``LSB`` bit as they stand just after edge :math:`e_t+15`.
Any write to ``CONTROL`` or ``AMP_OVERRIDE`` therefore changes the output from a
well-defined cycle on, and the estimator's amplitude changes every 16 cycles.

Register port
-------------

A transfer is a four-phase handshake on ``mgmt_clk``:

#. The host sets ``reg_we``, ``reg_addr`` and ``reg_wdata`` and raises ``reg_req``. The
   port captures the three on the first edge at which it takes the request, so they must
   stay valid while ``reg_req`` is high.
#. The port raises ``reg_ack``. For a read, ``reg_rdata`` holds the register's value,
   sampled in the core domain when the request was performed. For a write it holds 0.
#. The host drops ``reg_req``. The port drops ``reg_ack`` on the next edge.
#. The host may raise the next request once ``reg_ack`` is low.

The port takes a request only when it is idle and the acknowledge of the previous one has
returned low from the core domain. With both clocks at their nominal rates and neither
domain in reset, ``reg_ack`` rises at most 8 ``mgmt_clk`` cycles after the edge at which
``reg_req`` is first sampled high. If the core is in reset, the 8 cycles count from the
first ``mgmt_clk`` edge after core edge R+2 (R as under Core reset alone). The core
performs each request at one core edge after the ``mgmt_clk`` edge that first samples
``reg_req`` high and before the edge that raises ``reg_ack``. ``reg_rdata`` keeps its
value until the next acknowledge or a management reset. A host that drops ``reg_req``
before ``reg_ack`` breaks the protocol. The request is still performed, and ``reg_ack`` is
then high for one cycle.

``reg_req`` is level-sensitive. A request is taken whenever it is high and the port is
idle, including the first edge after a management reset ends. ``mgmt_clk`` may stop while
``reg_req`` and ``reg_ack`` are low.

Registers
---------

All registers live in the core domain. Unused bits read 0. Writes to read-only
registers and to unused addresses are ignored and acknowledged, and reads of unused
addresses return 0.

======= ============== ===== ===== ===============================================================
address name           reset type  contents
======= ============== ===== ===== ===============================================================
0x00    ID             4B4B  RO    lane identifier
0x01    CONTROL        0000  RW    bit 0 LSB (lower sideband, conjugate the field), bit 1 FREEZE
                                   (hold the running mean), bit 2 OVERRIDE (use AMP_OVERRIDE)
0x02    RATIO          E8BA  RW    r = CSPR/(1+CSPR) in units of 2^-16 (reset: CSPR = 10)
0x03    AVG_SHIFT      0006  RW    bits 3:0, the running mean's shift (time constant 2^shift cycles)
0x04    AMP_OVERRIDE   0000  RW    bits 14:0, amplitude in units of 2^-11
0x05    MEAN           0000  RO    bits 13:0, running mean intensity in units of 2^-6
0x06    AMPLITUDE      0000  RO    bits 14:0, the estimator's amplitude in units of 2^-11
0x07    SAT_COUNT_LO   0000  RO/C  bits 15:0 of the saturation count; a read copies bits 31:16
                                   into SAT_COUNT_HI, and a write of any value clears the count
0x08    SAT_COUNT_HI   0000  RO    bits 31:16 of the count as it stood at the last read of
                                   SAT_COUNT_LO
======= ============== ===== ===== ===============================================================

Reading AMPLITUDE gives the estimator's result even while OVERRIDE is set.

Requests that meet
~~~~~~~~~~~~~~~~~~

The host has one outstanding request at a time, so requests meet only with the lane's own
updates. Each case has a fixed outcome.

* Clear and count. A write to SAT_COUNT_LO in the same core cycle as a saturated output
  cycle clears the count, and that cycle is not counted. A saturated cycle one edge later is
  counted.
* Count at its top. The count stops at 0xFFFFFFFF and never wraps.
* Snapshot. SAT_COUNT_HI changes only on a read of SAT_COUNT_LO, so reading LO then HI
  gives one consistent 32-bit value however the count moves in between.
* Mean and FREEZE. The running mean takes the FREEZE bit as it stands before each update
  edge. A cycle whose update falls on the edge at which FREEZE is written uses the old
  value.
* RATIO and the root. A write to RATIO takes effect at the next start of a root (at most 16
  cycles later), and AMPLITUDE changes 16 cycles after that.
* Reads of MEAN and AMPLITUDE return the value held in the cycle in which the core performs
  the read.

Resets
~~~~~~

Each reset is synchronized in its own domain and acts two edges of its clock after the pin
is sampled, on assertion and on release. A reset must stay asserted for at least two cycles
of its own clock. A one-cycle management reset that ends one edge after a request was taken
can, with a core reset close behind it, acknowledge a new request with the previous one's
data. Both resets must be asserted at power-up, with both clocks running, for at least 4
cycles of the slower clock. Outputs are defined from
then on: ``fld_valid`` and ``reg_ack`` low, ``reg_rdata`` 0, ``fld_i`` and ``fld_q`` the
reset field, ``scan_out`` don't care outside shift.

Core reset alone
   The sample port accepts nothing while the core is in reset. With R the first core edge
   at which ``core_rst_n`` is sampled high, the first cycle that can be accepted is the one
   offered at edge R+2. ``core_rst_n`` must rise with setup and hold to ``core_clk`` for
   this count to be exact. ``fld_valid`` is low from edge A+2, with A the first edge at
   which ``core_rst_n`` is sampled low, and cycles in flight are dropped. Every register
   returns to its reset value, and the running mean, the estimator's amplitude and the
   saturation count return to 0. A register request that the core has not yet performed
   waits and is performed after the reset, against the reset values. A request that the
   core performed before the reset keeps its acknowledge and read data and is not
   performed again. The management side sees only a longer access.

Management reset alone
   The core keeps streaming, and the register contents are unchanged. ``reg_ack`` and
   ``reg_rdata`` go to 0 and the port returns to idle. A request that the core had already
   taken is completed there, and its acknowledge is dropped. A request whose flag had not
   reached the core domain when the reset cleared it is not performed. A request cut by a
   management reset is performed before the reset ends or not at all. A request that is
   high when the internal reset ends is taken as a new one, so a host that held its
   request through the reset has it performed, possibly a second time for a write.

Tile ports
----------

The tile ``kkr_tile`` is hardened once and placed eight times. All its pins sit on its
north edge.

============ ======= ====== =======================================================
port         width   dir    meaning
============ ======= ====== =======================================================
core_clk     1       in     core clock
core_rst_n   1       in     synchronized core reset, active low, used synchronously
smp_valid    1       in     the tile's cycle is valid
smp_data     48      in     the tile's six samples, lane i in bits 8i+7 to 8i
log_data     60      out    the six log values from the log output register
halo_past    10 H    in     position p (1 to H) in bits 10p-1 to 10p-10, sample 6k-p
halo_next    10 H    in     position q (0 to H-1) in bits 10q+9 to 10q, sample 6k+6+q
cfg_amp      15      in     amplitude, units of 2^-11, registered in the tile
cfg_lsb      1       in     conjugate the field, registered in the tile
fld_valid    1       out    the tile's field samples are valid
fld_i, fld_q 60 each out    field of lane i in bits 10i+9 to 10i
stat_sat     1       out    a field sample of the valid output cycle was clamped
scan_en      1       in     scan shift enable, also the clock gates' test enable
scan_in      8       in     chain inputs
scan_out     8       out    chain outputs
============ ======= ====== =======================================================

H is the halo width, (N-1)/2 with N the Hilbert length. Inside the lane, the tile's
``fld_valid`` leaves at edge 19 and its ``log_data`` after edge 5 of its cycle.

Scan chains
-----------

With ``scan_en`` high, each chain shifts one position per edge of its clock, from
``scan_in`` to ``scan_out``. The scan flop (SDFH) has only an inverted output, so a chain
with an odd number of flops delivers its data inverted. The chain lengths come from the
layout. In signoff-6 the lane's chains 0 to 8 (4,112 to 4,544 flops) shift true and chain
9 (47 management flops) shifts inverted, and in the tile the chains of 567 flops invert
and those of 568 do not. ``scripts/run_scan_shift.sh`` prints each chain's length and
polarity for the layout at hand.
