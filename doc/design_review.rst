Design review
=============

The lane plan was reviewed before design work by reading it against the requirements and
working concrete cases through it. Each row below is a fault that a case showed, the fix
taken in the plan, and the test or run that covers it. Bench runs are named by their
plusargs (``test=walk``), model tests by their test name in the model's test file.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 4 34 7 30 25

   * - #
     - failing case
     - severity
     - fix
     - test or run
   * - 1
     - Halo across the cycle seam. With one spine register on every halo net, tile 3's
       next value 0 (sample 24 of cycle t) needs one cycle of delay, tile 7's (sample 0
       of cycle t+1) none, and tile 0's past halo (cycle t-1) two. One netlist cannot
       serve all three.
     - high
     - Two spine stages at each column, each halo net taken from the stage that aligns
       it. Tiles hold the past halo one cycle, own values three. Selection generated
       from N.
     - ``test=walk`` and ``test=workload``, bit-exact. Model test of the exchange
       against the flat stream at N = 23, 31 and 47.
   * - 2
     - Stream start, gaps and stop. A burst ending at cycle 9 either waits for its next
       halo (latency 32) or reads stale gated registers. The first cycle after reset
       reads a past halo from unreset flops.
     - high
     - Fixed schedule with ``fld_valid`` the accepted ``smp_valid`` delayed 22.
       Invalid and pre-stream cycles count as zero. The log output register loads and
       resets to the zero code, and the exchange registers run ungated.
     - ``test=gaps`` (gaps of 1 and 10, final stop), ``test=core_reset`` (stream from
       the first acceptable cycle), gate-level simulation in sign-off.
   * - 3
     - Reset behind clock gates. A register word whose gate is closed keeps its value
       through a reset. The estimator's mean has no reset and an all-ones start takes
       about 2,400 cycles to wash out.
     - high
     - Every gate enable ORed with the synchronous reset. Valid bits, state and
       counters on the free clock. Estimator state reset.
     - Four-state Icarus run, ``test=core_reset`` reading every register first thing
       after the reset, gate-level simulation from random starts.
   * - 4
     - Management reset does not stop the port. A request raised during the reset is
       still performed and acknowledged after it, and a requester that changes the
       address as it drops the request can be caught mid-change.
     - high
     - A management-side port stage captures the command. Its flag is cleared by the
       synchronized management reset, and the command loads only while the port is
       idle and the returned acknowledge is low.
     - ``test=mgmt_reset`` with a request during the reset and an access in the first
       cycle after it, sign-off crossings check.
   * - 5
     - Carrier amplitude 6.9 times too large. Every sample 100 and CSPR 10 give a true A
       of 9.53, but a mean of the 48-sample sum gives 66.1 and every output saturates.
     - high
     - The estimator scales the cycle sum by 1/48 and averages the per-sample
       intensity. The formats of mean, ratio, A and magnitude are stated together.
     - Model test of the estimator with constant input (mean 6398, A 19523).
       ``test=registers`` reading MEAN and AMPLITUDE.
   * - 6
     - Sideband bit. A lower-sideband signal rebuilt with only the rotation reversed has
       no correlation with the wanted field.
     - high
     - The bit conjugates the field by negating Q after the rotation, with saturation.
     - Model test against the floating-point receiver for both sidebands (limit -20 dB
       EVM at N = 31). ``test=lower_sideband``, bit-exact.
   * - 7
     - Tile size from the synthesized area. A tile sized to 58% at synthesis ends at 70
       to 80% after scan, clock tree and repair.
     - medium
     - The side was first set from 1.3 times the synthesized area. The first routed tile
       (tile-1) held 50.1%, so the growth is now the measured 1.14 and the side 123.12 um.
     - Utilization of the first routed tile (tile-1 in the run table), and the floorplan
       check on every routed tile.
   * - 8
     - Bump grid origin. Bump rows starting at the south edge put tile 0's north-west
       corner at 2.1% drop, over the top's 1.8%.
     - medium
     - Bump grid centred on the die. M8 and M9 cover at least 30% per rail.
     - First IR run of the lane with the real bump sources, and the drop per tile
       placement.
   * - 9
     - Channel capacity. The two stage copies raise the worst column cut to about 1,400
       nets at N = 31 against about 1,900 M4 and M6 tracks.
     - medium
     - Measured at the first global route of the lane. If it overflows, g grows and W
       follows at 2H. At N = 23 the worst cut carried 1,254 nets against 5,129 tracks on
       M2, M4 and M6, with no overflow.
     - First global route of ``kkr_lane`` (trial-3) with ``channel_cut.rpt``.
   * - 10
     - Saturation count has no source. The top's count cannot tell a saturated output
       from a true full-scale value.
     - low
     - Tile output ``stat_sat``.
     - ``test=registers`` and ``test=extremes``, which force saturation and read the
       count.
   * - 11
     - Wording. "Half the phase in turns" would apply the half twice. The mirror claim
       does not hold for the turn tiles 0 and 4, and partners reach four columns at
       N = 39 and above.
     - low
     - Text corrected.
     - None needed.

One remark was not taken. Setting N to bring the tile nearest its planned size was read
as logic added to reach a size. The requirements name N (23 to 47) as the parameter to set
from trial synthesis, and a longer filter improves the phase, so N stays the sizing
parameter.

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 4 34 7 30 25

   * - #
     - failing case
     - severity
     - fix
     - test or run
   * - 12
     - A short core reset replays an acknowledged write. The core performs a write and
       raises its acknowledge, and a core reset of a few cycles clears it while the flag
       is still high. After the reset the core sees a new request and writes again.
     - high
     - The core's acknowledge, read data and flag synchronizer are outside the core
       reset. The acknowledge clears only when the synchronized flag is low, and a
       request is performed only out of reset.
     - ``test=core_reset`` with a short pulse after an acknowledged write, reading the
       register back.
   * - 13
     - A request held through a management reset either hangs or runs twice, and the
       plan did not say which.
     - medium
     - ``reg_req`` is level-sensitive. A request high when the internal reset ends is
       taken as new, so an interrupted write can be performed twice. Stated in the
       interface specification.
     - ``test=mgmt_reset`` with a request held through the reset.
   * - 14
     - The saturation count rises during gaps. A saturated last cycle of a burst leaves a
       gated ``stat_sat`` at 1, and the free-running counter adds one per idle cycle.
     - medium
     - ``stat_sat`` is a free-clock flop reset to 0 and loaded with saturation ANDed
       with the stage's valid.
     - ``test=registers`` with a saturated last cycle followed by a gap.
   * - 15
     - Samples sent just after ``core_rst_n`` rises are lost against the stream rule,
       and the loss varies by a cycle for an asynchronous reset.
     - medium
     - The end of reset is defined at the pins: the first acceptable cycle is offered two
       edges after the first edge that samples ``core_rst_n`` high, exact when the reset
       rises in step with ``core_clk``.
     - ``test=core_reset`` streaming from edge R+2, with cycles offered at R and R+1.
