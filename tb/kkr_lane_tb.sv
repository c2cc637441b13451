`timescale 1ns/1ps

module kkr_lane_tb;

  import kkr_pkg::*;

  localparam int LATENCY = 22;
  localparam int RING = 64;                // core edges of pipeline state in the model
  localparam int HISTORY = 65536;          // core edges of register values for read windows
  localparam int COUNT_SKEW = 3;           // edges between an output cycle and its count, either way
  localparam int PRINT_LIMIT = 30;
  localparam int FLUSH_EDGES = 19;         // acting reset edges until the outputs show the reset field

  localparam logic [7:0] ADDR_ID = 8'h00;
  localparam logic [7:0] ADDR_CONTROL = 8'h01;
  localparam logic [7:0] ADDR_RATIO = 8'h02;
  localparam logic [7:0] ADDR_AVG_SHIFT = 8'h03;
  localparam logic [7:0] ADDR_AMP_OVERRIDE = 8'h04;
  localparam logic [7:0] ADDR_MEAN = 8'h05;
  localparam logic [7:0] ADDR_AMPLITUDE = 8'h06;
  localparam logic [7:0] ADDR_SAT_LO = 8'h07;
  localparam logic [7:0] ADDR_SAT_HI = 8'h08;

  localparam logic [15:0] ID_VALUE = 16'h4B4B;
  localparam logic [15:0] RATIO_RESET = 16'hE8BA;
  localparam logic [15:0] SHIFT_RESET = 16'h0006;

  localparam logic [15:0] LSB = 16'h0001;
  localparam logic [15:0] FREEZE = 16'h0002;
  localparam logic [15:0] OVERRIDE = 16'h0004;

  localparam int KIND_KK = 0;
  localparam int KIND_UNIFORM = 1;
  localparam int KIND_VIRUS = 2;
  localparam int KIND_SMALL = 3;
  localparam int KIND_SPARSE = 4;
  localparam int KIND_CONSTANT = 5;

  // PORTS
  logic core_clk = 1'b0;
  logic mgmt_clk = 1'b0;
  logic core_rst_n = 1'b0;
  logic mgmt_rst_n = 1'b0;
  logic smp_valid = 1'b0;
  logic [383:0] smp_data = '0;
  wire fld_valid;
  wire [479:0] fld_i;
  wire [479:0] fld_q;
  logic reg_req = 1'b0;
  logic reg_we = 1'b0;
  logic [7:0] reg_addr = '0;
  logic [15:0] reg_wdata = '0;
  wire reg_ack;
  wire [15:0] reg_rdata;
  logic scan_en = 1'b0;
  logic [9:0] scan_in = '0;
  wire [9:0] scan_out;

  kkr_lane dut (
    .core_clk(core_clk),
    .mgmt_clk(mgmt_clk),
    .core_rst_n(core_rst_n),
    .mgmt_rst_n(mgmt_rst_n),
    .smp_valid(smp_valid),
    .smp_data(smp_data),
    .fld_valid(fld_valid),
    .fld_i(fld_i),
    .fld_q(fld_q),
    .reg_req(reg_req),
    .reg_we(reg_we),
    .reg_addr(reg_addr),
    .reg_wdata(reg_wdata),
    .reg_ack(reg_ack),
    .reg_rdata(reg_rdata),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // CLOCKS
  initial begin
    real period;
    real high;
    real low;
    period = 0.8888;
    void'($value$plusargs("period_ns=%f", period));
    high = $floor(period * 500.0 + 0.5) / 1000.0;
    low = $floor(period * 1000.0 + 0.5) / 1000.0 - high;
    #0.150;
    forever begin
      core_clk = 1'b1;
      #(high);
      core_clk = 1'b0;
      #(low);
    end
  end

  initial begin
    #3.710;
    forever begin
      mgmt_clk = 1'b1;
      #5.0;
      mgmt_clk = 1'b0;
      #5.0;
    end
  end

  // RUN STATE
  string test_name = "";
  int seed = 1;
  bit no_reset = 1'b0;
  int errors = 0;
  int core_edge = 1000;                    // starts high so that ring indices stay positive
  bit core_checks = 1'b0;
  bit mgmt_checks = 1'b0;

  function automatic void fail(string message);
    errors++;
    if (errors <= PRINT_LIMIT)
      $display("ERROR at %0.3f ns (core edge %0d): %s", $realtime, core_edge, message);
  endfunction

  // RANDOM NUMBERS
  // The bench keeps its own generator so that every start of a run sees the same stimulus.
  longint unsigned rng_state = 64'h9E3779B97F4A7C15;

  function automatic longint unsigned rng_next();
    rng_state = rng_state ^ (rng_state >> 12);
    rng_state = rng_state ^ (rng_state << 25);
    rng_state = rng_state ^ (rng_state >> 27);
    return rng_state * 64'h2545F4914F6CDD1D;
  endfunction

  function automatic int rng_below(int limit);
    return int'((rng_next() >> 32) % longint'(limit));
  endfunction

  function automatic real rng_unit();
    return real'(rng_next() >> 11) / 9007199254740992.0;
  endfunction

  function automatic logic [383:0] rng_bus();
    logic [383:0] value;
    for (int word = 0; word < 6; word++)
      value[64*word +: 64] = rng_next();
    return value;
  endfunction

  // COEFFICIENT TABLES
  // Quadratic least-squares fits over the integer points of each segment, solved in an
  // orthogonal basis so that double precision stays far inside the rounding margin.
  localparam int CURVE_LOG = 0;
  localparam int CURVE_EXP = 1;
  localparam int CURVE_SINE = 2;

  longint log_coef [4][3];
  longint exp_coef [12][3];
  longint sine_coef [16][3];

  function automatic real table_point(int curve, int segment, int offset);
    case (curve)
      CURVE_LOG: return $ln(1.0 + real'(segment) / 4.0 + real'(offset) / 128.0) * 1048576.0;
      CURVE_EXP: return $exp(real'(64 * segment + offset) / 256.0) * 1048576.0;
      default: return $sin(2.0 * 3.141592653589793 * (real'(64 * segment + offset) + 0.5) / 4096.0) * 67108864.0;
    endcase
  endfunction

  function automatic void fit_segment(int curve, int segment, int points);
    real middle;
    real spread;
    real p1;
    real p2;
    real value;
    real sum0;
    real sum1;
    real sum2;
    real norm1;
    real norm2;
    real a0;
    real a1;
    real a2;
    longint coef0;
    longint coef1;
    longint coef2;
    middle = real'(points - 1) / 2.0;
    spread = real'(points * points - 1) / 12.0;
    sum0 = 0.0;
    sum1 = 0.0;
    sum2 = 0.0;
    norm1 = 0.0;
    norm2 = 0.0;
    for (int offset = 0; offset < points; offset++) begin
      value = table_point(curve, segment, offset);
      p1 = real'(offset) - middle;
      p2 = p1 * p1 - spread;
      sum0 += value;
      sum1 += value * p1;
      sum2 += value * p2;
      norm1 += p1 * p1;
      norm2 += p2 * p2;
    end
    a0 = sum0 / real'(points);
    a1 = sum1 / norm1;
    a2 = sum2 / norm2;
    coef0 = longint'(a0 - middle * a1 + a2 * (middle * middle - spread));
    coef1 = longint'(a1 - 2.0 * middle * a2);
    coef2 = longint'(a2);
    case (curve)
      CURVE_LOG: begin
        log_coef[segment][0] = coef0;
        log_coef[segment][1] = coef1;
        log_coef[segment][2] = coef2;
      end
      CURVE_EXP: begin
        exp_coef[segment][0] = coef0;
        exp_coef[segment][1] = coef1;
        exp_coef[segment][2] = coef2;
      end
      default: begin
        sine_coef[segment][0] = coef0;
        sine_coef[segment][1] = coef1;
        sine_coef[segment][2] = coef2;
      end
    endcase
  endfunction

  function automatic void build_tables();
    for (int segment = 0; segment < 4; segment++)
      fit_segment(CURVE_LOG, segment, 32);
    for (int segment = 0; segment < 12; segment++)
      fit_segment(CURVE_EXP, segment, 64);
    for (int segment = 0; segment < 16; segment++)
      fit_segment(CURVE_SINE, segment, 64);
  endfunction

  // DATAPATH REFERENCE
  function automatic int log_code(int sample);
    int lead;
    int fraction;
    int segment;
    int offset;
    longint acc;
    if (sample == 0)
      return 0;
    lead = 7;
    while (((sample >> lead) & 1) == 0)
      lead--;
    fraction = (sample << (7 - lead)) & 8'h7f;
    segment = fraction >> 5;
    offset = fraction & 31;
    acc = longint'(lead) * 726817 + log_coef[segment][0] + log_coef[segment][1] * offset
        + log_coef[segment][2] * offset * offset;
    return int'((acc + 4096) >>> 13);
  endfunction

  function automatic int magnitude(int log_value);
    int segment;
    int offset;
    longint acc;
    segment = log_value >> 6;
    offset = log_value & 63;
    if (segment >= 12)
      return 1023;
    acc = exp_coef[segment][0] + exp_coef[segment][1] * offset + exp_coef[segment][2] * offset * offset;
    acc = (acc + 8192) >>> 14;
    return (acc > 1023) ? 1023 : int'(acc);
  endfunction

  function automatic int quarter_sine(int phase);
    int segment;
    int offset;
    longint acc;
    segment = phase >> 6;
    offset = phase & 63;
    acc = sine_coef[segment][0] + sine_coef[segment][1] * offset + sine_coef[segment][2] * offset * offset;
    acc = (acc + 32768) >>> 16;
    return (acc > 1023) ? 1023 : int'(acc);
  endfunction

  function automatic int isqrt(longint value);
    longint root;
    longint step;
    root = 0;
    step = longint'(1) << 40;
    while (step > value)
      step = step >> 2;
    while (step != 0) begin
      if (value >= root + step) begin
        value = value - root - step;
        root = (root >> 1) + step;
      end else begin
        root = root >> 1;
      end
      step = step >> 2;
    end
    return int'(root);
  endfunction

  function automatic int clamp_field(longint value);
    if (value > 511)
      return 511;
    if (value < -512)
      return -512;
    return int'(value);
  endfunction

  function automatic bit out_of_range(longint value);
    return value > 511 || value < -512;
  endfunction

  function automatic int cycle_mean(logic [383:0] samples);
    int sum;
    sum = 0;
    for (int m = 0; m < SAMPLES; m++)
      sum += int'(samples[8*m +: 8]);
    return (1365 * sum) >> 10;
  endfunction

  // CORE MODEL STATE
  logic sync_first = 1'b1;
  logic sync_second = 1'b1;
  logic core_pin_previous = 1'b1;
  bit core_reset_acting = 1'b0;
  int reset_assert_edge = 0;
  int reset_release_edge = 0;
  int last_accept_edge = 0;

  bit ring_accepted [RING];
  int ring_log [RING][SAMPLES];
  int ring_mean [RING];
  int ring_product_i [RING][SAMPLES];
  int ring_product_q [RING][SAMPLES];
  logic [479:0] ring_field_i [RING];
  logic [479:0] ring_field_q [RING][2];
  logic [TILES-1:0] ring_saturated [RING][2];   // tiles that clamped, for each LSB value
  bit ring_lsb [RING];
  bit ring_uncertain [RING];

  logic [15:0] shadow_control = '0;
  logic [15:0] shadow_ratio = RATIO_RESET;
  logic [15:0] shadow_shift = SHIFT_RESET;
  logic [15:0] shadow_amp = '0;
  longint est_acc = 0;
  int est_counter = 0;
  int est_amplitude = 0;
  int est_root = 0;
  bit control_write_pending = 1'b0;

  int mean_history [HISTORY];
  int amplitude_history [HISTORY];
  int sat_history [HISTORY];
  int sat_total = 0;
  logic [TILES-1:0] sat_tiles_seen = '0;   // tiles clamped in output cycles since the test cleared it
  int clear_lo = 0;
  int clear_hi = 0;
  int sat_hi_snapshot = 0;

  bit expect_valid = 1'b0;
  int expect_slot = 0;
  bit held_known = 1'b0;
  logic [479:0] held_i = '0;
  logic [479:0] held_q = '0;
  int reset_acting_edges = 0;              // consecutive edges with the core reset acting
  bit held_is_reset = 1'b0;
  int reset_field_checked = 0;
  logic [479:0] reset_field_i = '0;
  logic [479:0] reset_field_q = '0;

  // output statistics
  int outputs_checked = 0;
  int offered_valid = 0;
  int observed_valid = 0;
  int last_valid_out_edge = 0;
  int gap_from_edge = 0;
  int gap_to_edge = 0;
  bit measuring = 1'b0;
  int measure_first_in = -1;
  int measure_first_out = -1;
  int measure_last_out = 0;
  int measure_out_cycles = 0;
  bit lsb_switched = 1'b0;
  bit lsb_target = 1'b0;

  int taps [TAPS];

  // rounded to whole units, which settles exactly on a constant cycle mean
  function automatic int running_mean(longint acc);
    return int'((acc + 64'sd32768) >>> 16);
  endfunction

  function automatic int slot_of(int edge_index);
    return edge_index % RING;
  endfunction

  // log values and cycle mean of the cycle captured at this edge
  function automatic void model_capture(int slot, bit accepted, logic [383:0] samples);
    ring_accepted[slot] = accepted;
    ring_mean[slot] = accepted ? cycle_mean(samples) : 0;
    for (int m = 0; m < SAMPLES; m++)
      ring_log[slot][m] = accepted ? log_code(int'(samples[8*m +: 8])) : 0;
  endfunction

  // signed products of one sample from its phase and its own log value
  // Icarus takes no output arguments in functions, so the pair comes back packed.
  function automatic logic [63:0] sample_products(int theta, int log_value);
    int product_i;
    int product_q;
    int quadrant;
    int low_phase;
    int cos_abs;
    int sin_abs;
    bit cos_negative;
    bit sin_negative;
    int mag;
    quadrant = theta >> 10;
    low_phase = theta & 1023;
    case (quadrant)
      0: begin
        cos_abs = quarter_sine(1023 - low_phase);
        sin_abs = quarter_sine(low_phase);
        cos_negative = 1'b0;
        sin_negative = 1'b0;
      end
      1: begin
        cos_abs = quarter_sine(low_phase);
        sin_abs = quarter_sine(1023 - low_phase);
        cos_negative = 1'b1;
        sin_negative = 1'b0;
      end
      2: begin
        cos_abs = quarter_sine(1023 - low_phase);
        sin_abs = quarter_sine(low_phase);
        cos_negative = 1'b1;
        sin_negative = 1'b1;
      end
      default: begin
        cos_abs = quarter_sine(low_phase);
        sin_abs = quarter_sine(1023 - low_phase);
        cos_negative = 1'b0;
        sin_negative = 1'b1;
      end
    endcase
    mag = magnitude(log_value);
    product_i = cos_negative ? -(mag * cos_abs) : mag * cos_abs;
    product_q = sin_negative ? -(mag * sin_abs) : mag * sin_abs;
    return {product_i, product_q};
  endfunction

  // Hilbert filter and phasor of one cycle, once its next cycle is known
  function automatic void model_phasor(int cycle_edge);
    int window [3*SAMPLES];
    int slot;
    longint sum;
    slot = slot_of(cycle_edge);
    if (!ring_accepted[slot])
      return;
    for (int m = 0; m < SAMPLES; m++) begin
      window[m] = ring_log[slot_of(cycle_edge - 1)][m];
      window[SAMPLES + m] = ring_log[slot][m];
      window[2*SAMPLES + m] = ring_log[slot_of(cycle_edge + 1)][m];
    end
    for (int m = 0; m < SAMPLES; m++) begin
      sum = 0;
      for (int k = 1; k <= HALO; k += 2)
        sum += longint'(taps[(k - 1) / 2])
             * longint'(window[SAMPLES + m - k] - window[SAMPLES + m + k]);
      {ring_product_i[slot][m], ring_product_q[slot][m]} = sample_products(int'((sum & 64'h7fffff) >> 11),
                                                                           window[SAMPLES + m]);
    end
  endfunction

  // rotation of lane i by -60 i degrees, before rounding
  function automatic logic [127:0] rotate(int lane, longint x, longint y);
    longint real_part;
    longint imag_part;
    case (lane)
      0: begin
        real_part = x;
        imag_part = y;
      end
      1: begin
        real_part = (x >>> 1) + ((887 * y) >>> 10);
        imag_part = (y >>> 1) - ((887 * x) >>> 10);
      end
      2: begin
        real_part = -(x >>> 1) + ((887 * y) >>> 10);
        imag_part = -(y >>> 1) - ((887 * x) >>> 10);
      end
      3: begin
        real_part = -x;
        imag_part = -y;
      end
      4: begin
        real_part = -(x >>> 1) - ((887 * y) >>> 10);
        imag_part = -(y >>> 1) + ((887 * x) >>> 10);
      end
      default: begin
        real_part = (x >>> 1) - ((887 * y) >>> 10);
        imag_part = (y >>> 1) + ((887 * x) >>> 10);
      end
    endcase
    return {real_part, imag_part};
  endfunction

  // carrier stage with the amplitude and LSB in use just after this edge
  function automatic void model_carrier(int cycle_edge);
    int slot;
    int amplitude;
    longint x;
    longint y;
    longint real_part;
    longint imag_part;
    logic [TILES-1:0] clamped_i;
    logic [TILES-1:0] clamped_q [2];
    longint rounded;
    int value;
    int tile;
    slot = slot_of(cycle_edge);
    if (!ring_accepted[slot])
      return;
    amplitude = (shadow_control & OVERRIDE) != 0 ? int'(shadow_amp) : est_amplitude;
    clamped_i = '0;
    clamped_q[0] = '0;
    clamped_q[1] = '0;
    // The flags are set by plain assignment, because Icarus sets every bit of an array
    // element when |= writes one bit of it.
    for (int m = 0; m < SAMPLES; m++) begin
      tile = m / LANES;
      x = longint'(ring_product_i[slot][m]) - 32 * longint'(amplitude);
      y = longint'(ring_product_q[slot][m]);
      {real_part, imag_part} = rotate(m % 6, x, y);
      rounded = (real_part + 512) >>> 10;
      if (out_of_range(rounded))
        clamped_i[tile] = 1'b1;
      value = clamp_field(rounded);
      ring_field_i[slot][10*m +: 10] = value[9:0];
      rounded = (imag_part + 512) >>> 10;
      if (out_of_range(rounded))
        clamped_q[0][tile] = 1'b1;
      value = clamp_field(rounded);
      ring_field_q[slot][0][10*m +: 10] = value[9:0];
      rounded = (-imag_part + 512) >>> 10;
      if (out_of_range(rounded))
        clamped_q[1][tile] = 1'b1;
      value = clamp_field(rounded);
      ring_field_q[slot][1][10*m +: 10] = value[9:0];
    end
    ring_saturated[slot][0] = clamped_i | clamped_q[0];
    ring_saturated[slot][1] = clamped_i | clamped_q[1];
    ring_lsb[slot] = shadow_control[0];
    ring_uncertain[slot] = control_write_pending;
  endfunction

  // field of a zero-intensity cycle at amplitude 0 and LSB 0, which every stage loads in reset
  function automatic void build_reset_field();
    logic [63:0] products;
    longint real_part;
    longint imag_part;
    int value;
    products = sample_products(0, 0);
    for (int m = 0; m < SAMPLES; m++) begin
      {real_part, imag_part} = rotate(m % 6, longint'($signed(products[63:32])),
                                      longint'($signed(products[31:0])));
      value = clamp_field((real_part + 512) >>> 10);
      reset_field_i[10*m +: 10] = value[9:0];
      value = clamp_field((imag_part + 512) >>> 10);
      reset_field_q[10*m +: 10] = value[9:0];
    end
  endfunction

  function automatic void model_core_reset(int edge_index);
    for (int slot = 0; slot < RING; slot++)
      ring_accepted[slot] = 1'b0;
    shadow_control = '0;
    shadow_ratio = RATIO_RESET;
    shadow_shift = SHIFT_RESET;
    shadow_amp = '0;
    est_acc = 0;
    est_counter = 0;
    est_amplitude = 0;
    est_root = 0;
    clear_lo = edge_index;
    clear_hi = edge_index;
    sat_hi_snapshot = 0;
    held_known = 1'b0;
    held_is_reset = 1'b0;
    if (reset_acting_edges >= FLUSH_EDGES) begin
      held_i = reset_field_i;
      held_q = reset_field_q;
      held_known = 1'b1;
      held_is_reset = 1'b1;
    end
  endfunction

  // estimator before the capture of this edge
  function automatic void model_estimator(int edge_index);
    int mean_before;
    int slot;
    longint target;
    mean_before = running_mean(est_acc);
    if (est_counter == 0) begin
      est_amplitude = est_root;
      est_root = isqrt(longint'(mean_before) * longint'(shadow_ratio));
    end
    est_counter = (est_counter + 1) & 15;
    slot = slot_of(edge_index - 4);
    if (ring_accepted[slot] && (shadow_control & FREEZE) == 0) begin
      target = longint'(ring_mean[slot]) << 16;
      est_acc = est_acc + ((target - est_acc) >>> shadow_shift[3:0]);
    end
  endfunction

  // one core edge, from the inputs the bench drove before it
  function automatic void model_edge();
    int edge_index;
    int slot;
    bit accepted;
    edge_index = core_edge;
    slot = slot_of(edge_index);
    core_reset_acting = (sync_second == 1'b0);
    reset_acting_edges = core_reset_acting ? reset_acting_edges + 1 : 0;
    sync_second = sync_first;
    sync_first = core_rst_n;
    if (core_rst_n == 1'b0 && core_pin_previous == 1'b1)
      reset_assert_edge = edge_index;
    if (core_rst_n == 1'b1 && core_pin_previous == 1'b0)
      reset_release_edge = edge_index;
    core_pin_previous = core_rst_n;

    if (core_reset_acting) begin
      model_core_reset(edge_index);
      accepted = 1'b0;
    end else begin
      model_estimator(edge_index);
      accepted = (smp_valid == 1'b1);
    end
    model_capture(slot, accepted, smp_data);
    if (accepted) begin
      last_accept_edge = edge_index;
      if (measuring && measure_first_in < 0)
        measure_first_in = edge_index;
    end
    model_phasor(edge_index - 1);
    model_carrier(edge_index - 15);

    expect_slot = slot_of(edge_index - (LATENCY - 1));
    expect_valid = ring_accepted[expect_slot];
    if (expect_valid) begin
      sat_tiles_seen |= ring_saturated[expect_slot][ring_lsb[expect_slot]];
      if (ring_saturated[expect_slot][ring_lsb[expect_slot]] != '0)
        sat_total++;
    end
    mean_history[edge_index % HISTORY] = running_mean(est_acc);
    amplitude_history[edge_index % HISTORY] = est_amplitude;
    sat_history[edge_index % HISTORY] = sat_total;
  endfunction

  always @(posedge core_clk) begin
    core_edge = core_edge + 1;
    model_edge();
  end

  // OUTPUT CHECK
  function automatic void report_field(logic [479:0] got_i, logic [479:0] got_q,
                                       logic [479:0] want_i, logic [479:0] want_q);
    for (int m = 0; m < SAMPLES; m++) begin
      if (got_i[10*m +: 10] !== want_i[10*m +: 10] || got_q[10*m +: 10] !== want_q[10*m +: 10]) begin
        fail($sformatf("field of input edge %0d sample %0d: got (%0d, %0d), expected (%0d, %0d)",
                       core_edge - (LATENCY - 1), m,
                       $signed(got_i[10*m +: 10]), $signed(got_q[10*m +: 10]),
                       $signed(want_i[10*m +: 10]), $signed(want_q[10*m +: 10])));
        return;
      end
    end
  endfunction

  function automatic void check_outputs();
    logic [479:0] want_q;
    bit match_model;
    bit match_other;
    bit lsb;
    if ($isunknown(fld_valid)) begin
      fail("fld_valid is unknown");
      return;
    end
    if (fld_valid !== expect_valid)
      fail($sformatf("fld_valid is %b, expected %b", fld_valid, expect_valid));
    if (fld_valid === 1'b1) begin
      observed_valid++;
      if (measuring) begin
        if (measure_first_out < 0)
          measure_first_out = core_edge;
        measure_last_out = core_edge;
        measure_out_cycles++;
      end
    end
    if (expect_valid) begin
      outputs_checked++;
      if (core_edge - last_valid_out_edge > 1) begin
        gap_from_edge = last_valid_out_edge;
        gap_to_edge = core_edge;
      end
      last_valid_out_edge = core_edge;
      lsb = ring_lsb[expect_slot];
      want_q = ring_field_q[expect_slot][lsb];
      if (ring_uncertain[expect_slot]) begin
        // A CONTROL write was in flight at edge e+15 of this cycle, so either LSB value is right,
        // but once the new one has appeared the old one must not return.
        match_model = (fld_q === ring_field_q[expect_slot][lsb]);
        match_other = (fld_q === ring_field_q[expect_slot][!lsb]);
        if (match_other && !match_model) begin
          want_q = ring_field_q[expect_slot][!lsb];
          if (!lsb == lsb_target)
            lsb_switched = 1'b1;
          else if (lsb_switched)
            fail("LSB returned to its old value after the new one had taken effect");
        end else if (match_model && !match_other) begin
          if (lsb == lsb_target)
            lsb_switched = 1'b1;
          else if (lsb_switched)
            fail("LSB returned to its old value after the new one had taken effect");
        end
      end
      if (fld_i !== ring_field_i[expect_slot] || fld_q !== want_q)
        report_field(fld_i, fld_q, ring_field_i[expect_slot], want_q);
      held_i = fld_i;
      held_q = fld_q;
      held_known = 1'b1;
      held_is_reset = 1'b0;
    end else if (held_known) begin
      if (held_is_reset)
        reset_field_checked++;
      if (held_is_reset && (fld_i !== held_i || fld_q !== held_q))
        fail("fld_i or fld_q differ from the reset field after a flushing core reset");
      else if (fld_i !== held_i || fld_q !== held_q)
        fail("fld_i or fld_q changed while fld_valid was low");
    end
  endfunction

  always @(negedge core_clk) begin
    if (core_checks)
      check_outputs();
  end

  // MANAGEMENT MODEL AND PORT CHECK
  int mgmt_edge = 0;
  logic msync_first = 1'b1;
  logic msync_second = 1'b1;
  logic mgmt_pin_previous = 1'b1;
  bit mgmt_reset_acting = 1'b0;
  int mgmt_release_edge = 0;
  logic req_sampled = 1'b0;
  logic ack_previous = 1'b0;
  logic [15:0] rdata_previous = '0;
  int ack_rises = 0;
  bit early_drop_allowed = 1'b0;

  always @(posedge mgmt_clk) begin
    mgmt_edge = mgmt_edge + 1;
    mgmt_reset_acting = (msync_second == 1'b0);
    msync_second = msync_first;
    msync_first = mgmt_rst_n;
    if (mgmt_rst_n == 1'b1 && mgmt_pin_previous == 1'b0)
      mgmt_release_edge = mgmt_edge;
    mgmt_pin_previous = mgmt_rst_n;
    req_sampled = reg_req;
  end

  function automatic void check_port();
    bit rose;
    if ($isunknown(reg_ack) || $isunknown(reg_rdata)) begin
      fail($sformatf("reg_ack %b or reg_rdata %h is unknown", reg_ack, reg_rdata));
      return;
    end
    if (mgmt_reset_acting) begin
      if (reg_ack !== 1'b0 || reg_rdata !== 16'h0000)
        fail($sformatf("reg_ack %b, reg_rdata %h during the management reset", reg_ack, reg_rdata));
    end else begin
      rose = (reg_ack === 1'b1) && (ack_previous === 1'b0);
      if (ack_previous === 1'b1 && req_sampled === 1'b1 && reg_ack === 1'b0)
        fail("reg_ack fell while reg_req was high");
      if (ack_previous === 1'b1 && req_sampled === 1'b0 && reg_ack === 1'b1)
        fail("reg_ack stayed high after reg_req was sampled low");
      if (rose) begin
        ack_rises++;
        if (req_sampled !== 1'b1 && !early_drop_allowed)
          fail("reg_ack rose without a request");
      end
      if (reg_rdata !== rdata_previous && !rose)
        fail($sformatf("reg_rdata changed from %h to %h without an acknowledge", rdata_previous, reg_rdata));
    end
    ack_previous = reg_ack;
    rdata_previous = reg_rdata;
  endfunction

  always @(negedge mgmt_clk) begin
    if (mgmt_checks)
      check_port();
  end

  // REGISTER MODEL
  function automatic void model_write(logic [7:0] addr, logic [15:0] data, int first_edge, int ack_edge);
    case (addr)
      ADDR_CONTROL: shadow_control = data & 16'h0007;
      ADDR_RATIO: shadow_ratio = data;
      ADDR_AVG_SHIFT: shadow_shift = data & 16'h000f;
      ADDR_AMP_OVERRIDE: shadow_amp = data & 16'h7fff;
      ADDR_SAT_LO: begin
        clear_lo = first_edge;
        clear_hi = ack_edge;
      end
      default: ;
    endcase
  endfunction

  function automatic int sat_total_at(int edge_index);
    if (edge_index > core_edge || core_edge - edge_index >= HISTORY) begin
      fail($sformatf("saturation history does not hold edge %0d", edge_index));
      return 0;
    end
    return sat_history[edge_index % HISTORY];
  endfunction

  function automatic bit in_history(bit amplitude, int value, int first_edge, int last_edge);
    int held;
    for (int edge_index = first_edge; edge_index <= last_edge; edge_index++) begin
      held = amplitude ? amplitude_history[edge_index % HISTORY] : mean_history[edge_index % HISTORY];
      if (held == value)
        return 1'b1;
    end
    return 1'b0;
  endfunction

  // A read is performed at an unknown core edge between the request and the acknowledge,
  // so values that move are checked against every value the model held in that window.
  function automatic void check_read(logic [7:0] addr, logic [15:0] data, int first_edge, int ack_edge);
    logic [15:0] expected;
    int low;
    int high;
    expected = '0;
    case (addr)
      ADDR_ID: expected = ID_VALUE;
      ADDR_CONTROL: expected = shadow_control;
      ADDR_RATIO: expected = shadow_ratio;
      ADDR_AVG_SHIFT: expected = shadow_shift;
      ADDR_AMP_OVERRIDE: expected = shadow_amp;
      ADDR_MEAN: begin
        if (!in_history(1'b0, int'(data), first_edge - 1, ack_edge))
          fail($sformatf("MEAN read %0d, expected %0d to %0d", data,
                         mean_history[(first_edge - 1) % HISTORY], mean_history[ack_edge % HISTORY]));
        return;
      end
      ADDR_AMPLITUDE: begin
        if (!in_history(1'b1, int'(data), first_edge - 1, ack_edge))
          fail($sformatf("AMPLITUDE read %0d, expected %0d to %0d", data,
                         amplitude_history[(first_edge - 1) % HISTORY], amplitude_history[ack_edge % HISTORY]));
        return;
      end
      ADDR_SAT_LO: begin
        low = sat_total_at(first_edge - COUNT_SKEW) - sat_total_at(clear_hi + COUNT_SKEW);
        high = sat_total_at(ack_edge + COUNT_SKEW) - sat_total_at(clear_lo - COUNT_SKEW);
        if (low < 0)
          low = 0;
        if (int'(data) < low || int'(data) > high)
          fail($sformatf("SAT_COUNT_LO read %0d, expected %0d to %0d", data, low, high));
        sat_hi_snapshot = ((low >> 16) == (high >> 16)) ? (low >> 16) : -1;
        return;
      end
      ADDR_SAT_HI: begin
        if (sat_hi_snapshot >= 0)
          expected = 16'(sat_hi_snapshot);
        else
          return;
      end
      default: expected = '0;
    endcase
    if (data !== expected)
      fail($sformatf("register %02h read %04h, expected %04h", addr, data, expected));
  endfunction

  // REGISTER HOST
  // One process runs every handshake, and the tasks below only hand it requests.
  bit host_busy = 1'b0;
  bit host_write = 1'b0;
  logic [7:0] host_addr = '0;
  logic [15:0] host_wdata = '0;
  int host_limit = 8;
  logic [15:0] host_rdata = '0;
  int host_first_edge = 0;
  int host_ack_edge = 0;

  initial begin
    int request_edge;
    int waited;
    forever begin
      wait (host_busy);
      @(negedge mgmt_clk);
      reg_we = host_write;
      reg_addr = host_addr;
      reg_wdata = host_wdata;
      reg_req = 1'b1;
      host_first_edge = core_edge;
      request_edge = mgmt_edge + 1;
      if (host_write && host_addr == ADDR_CONTROL) begin
        control_write_pending = 1'b1;
        lsb_switched = 1'b0;
        lsb_target = host_wdata[0];
      end
      waited = 0;
      do begin
        @(negedge mgmt_clk);
        waited++;
      end while (reg_ack !== 1'b1 && waited < 400);
      host_ack_edge = core_edge;
      host_rdata = reg_rdata;
      if (reg_ack !== 1'b1)
        fail($sformatf("no acknowledge for %s of register %02h", host_write ? "write" : "read", host_addr));
      else if (mgmt_edge - request_edge > host_limit)
        fail($sformatf("acknowledge for register %02h came %0d cycles after the request",
                       host_addr, mgmt_edge - request_edge));
      if (host_write && host_rdata !== 16'h0000)
        fail($sformatf("reg_rdata is %h on a write acknowledge", host_rdata));
      if (host_write)
        model_write(host_addr, host_wdata, host_first_edge, host_ack_edge);
      control_write_pending = 1'b0;

      // scramble the fields, which the port captured when it took the request
      reg_we = rng_below(2) == 1;
      reg_addr = 8'(rng_next());
      reg_wdata = 16'(rng_next());
      @(negedge mgmt_clk);
      reg_req = 1'b0;
      reg_we = 1'b0;
      @(negedge mgmt_clk);
      if (reg_ack !== 1'b0)
        fail("reg_ack still high after reg_req dropped");
      host_busy = 1'b0;
    end
  end

  task automatic reg_access(input bit write, input logic [7:0] addr, input logic [15:0] wdata,
                            output logic [15:0] rdata, output int first_edge, output int ack_edge,
                            input int latency_limit = 8);
    host_write = write;
    host_addr = addr;
    host_wdata = wdata;
    host_limit = latency_limit;
    host_busy = 1'b1;
    wait (!host_busy);
    rdata = host_rdata;
    first_edge = host_first_edge;
    ack_edge = host_ack_edge;
  endtask

  task automatic reg_write(input logic [7:0] addr, input logic [15:0] data);
    logic [15:0] rdata;
    int first_edge;
    int ack_edge;
    reg_access(1'b1, addr, data, rdata, first_edge, ack_edge);
  endtask

  task automatic reg_check(input logic [7:0] addr);
    logic [15:0] rdata;
    int first_edge;
    int ack_edge;
    reg_access(1'b0, addr, 16'(rng_next()), rdata, first_edge, ack_edge);
    check_read(addr, rdata, first_edge, ack_edge);
  endtask

  task automatic reg_read(input logic [7:0] addr, output logic [15:0] data);
    int first_edge;
    int ack_edge;
    reg_access(1'b0, addr, 16'(rng_next()), data, first_edge, ack_edge);
  endtask

  task automatic check_all_registers();
    for (int addr = 0; addr <= 8; addr++)
      reg_check(8'(addr));
  endtask

  // SIGNAL SOURCES
  // Single-sideband 16-QAM at four samples per symbol, shifted by a sixth of the sample rate.
  localparam int KK_SPAN = 24;
  real kk_pulse [2*KK_SPAN+1];
  real kk_symbol_re [64];
  real kk_symbol_im [64];
  longint kk_next_symbol = 0;
  longint kk_sample = 0;
  real kk_norm = 1.0;
  real kk_carrier = 1.0;
  real kk_gain = 1.0;
  int kk_side = 1;
  logic [383:0] virus_state = '0;
  int constant_level = 0;

  function automatic void kk_start(real cspr_db, real mean_level, int side);
    real energy;
    real offset;
    energy = 0.0;
    for (int x = -KK_SPAN; x <= KK_SPAN; x++) begin
      offset = real'(x) / 4.0;
      kk_pulse[x + KK_SPAN] = (x == 0) ? 1.0 : $sin(3.141592653589793 * offset) / (3.141592653589793 * offset);
      kk_pulse[x + KK_SPAN] *= 0.5 + 0.5 * $cos(3.141592653589793 * real'(x) / real'(KK_SPAN + 1));
      energy += kk_pulse[x + KK_SPAN] * kk_pulse[x + KK_SPAN];
    end
    kk_norm = 1.0 / $sqrt(10.0 * energy / 4.0);
    kk_carrier = $sqrt($pow(10.0, cspr_db / 10.0));
    kk_gain = mean_level / (kk_carrier * kk_carrier + 1.0);
    kk_side = side;
    kk_sample = 0;
    kk_next_symbol = -KK_SPAN / 4;
  endfunction

  function automatic logic [383:0] kk_cycle();
    logic [383:0] samples;
    real sum_re;
    real sum_im;
    real angle;
    real field_re;
    real field_im;
    real intensity;
    int level;
    longint first;
    longint last;
    for (int m = 0; m < SAMPLES; m++) begin
      last = (kk_sample + KK_SPAN) / 4;
      first = last - 2 * KK_SPAN / 4;
      while (kk_next_symbol <= last) begin
        kk_symbol_re[kk_next_symbol & 63] = real'(2 * rng_below(4) - 3);
        kk_symbol_im[kk_next_symbol & 63] = real'(2 * rng_below(4) - 3);
        kk_next_symbol++;
      end
      sum_re = 0.0;
      sum_im = 0.0;
      for (longint s = first; s <= last; s++) begin
        if (kk_sample - 4 * s >= -KK_SPAN && kk_sample - 4 * s <= KK_SPAN) begin
          sum_re += kk_symbol_re[s & 63] * kk_pulse[kk_sample - 4 * s + KK_SPAN];
          sum_im += kk_symbol_im[s & 63] * kk_pulse[kk_sample - 4 * s + KK_SPAN];
        end
      end
      angle = real'(kk_side) * 2.0 * 3.141592653589793 * real'(kk_sample % 6) / 6.0;
      field_re = kk_carrier + kk_norm * (sum_re * $cos(angle) - sum_im * $sin(angle));
      field_im = kk_norm * (sum_re * $sin(angle) + sum_im * $cos(angle));
      intensity = (field_re * field_re + field_im * field_im) * kk_gain;
      level = int'($floor(intensity + 0.5));
      if (level > 255)
        level = 255;
      samples[8*m +: 8] = 8'(level);
      kk_sample++;
    end
    return samples;
  endfunction

  // Most bits toggle every cycle, and one in eight holds, so the samples stay random.
  function automatic logic [383:0] virus_cycle();
    virus_state = ~virus_state ^ (rng_bus() & rng_bus() & rng_bus());
    return virus_state;
  endfunction

  // one tile at full scale, the others at levels 0 to 48 (M below 7.0)
  function automatic logic [383:0] tile_cycle(int full_tile);
    logic [383:0] samples;
    for (int m = 0; m < SAMPLES; m++)
      samples[8*m +: 8] = (m / LANES == full_tile) ? 8'hff : 8'(rng_below(49));
    return samples;
  endfunction

  function automatic logic [383:0] make_cycle(int kind);
    logic [383:0] samples;
    case (kind)
      KIND_KK: samples = kk_cycle();
      KIND_UNIFORM: samples = rng_bus();
      KIND_VIRUS: samples = virus_cycle();
      KIND_SMALL: begin
        samples = rng_bus();
        for (int m = 0; m < SAMPLES; m++)
          samples[8*m +: 8] = samples[8*m +: 8] & 8'h07;
      end
      KIND_SPARSE: begin
        samples = '0;
        for (int m = 0; m < SAMPLES; m++)
          if (rng_below(8) == 0)
            samples[8*m +: 8] = 8'(rng_next());
      end
      default: samples = {SAMPLES{8'(constant_level)}};
    endcase
    return samples;
  endfunction

  // STREAM DRIVER
  bit garbage_when_idle = 1'b0;
  bit streaming = 1'b0;

  task automatic offer(input logic valid, input logic [383:0] samples);
    @(negedge core_clk);
    smp_valid = valid;
    smp_data = samples;
    if (valid)
      offered_valid++;
  endtask

  task automatic offer_idle(input int cycles);
    repeat (cycles)
      offer(1'b0, garbage_when_idle ? rng_bus() : smp_data);
  endtask

  // The stream loop also runs in one process of its own.
  bit driver_busy = 1'b0;
  int driver_kind = 0;
  int driver_cycles = 0;
  int driver_gap = 0;
  int driver_first_edge = 0;             // core edge that samples the first cycle of a stream

  initial begin
    forever begin
      wait (driver_busy);
      streaming = 1'b1;
      for (int cycle = 0; cycle < driver_cycles; cycle++) begin
        if (driver_gap > 0 && rng_below(100) < driver_gap)
          offer_idle(1);
        else
          offer(1'b1, make_cycle(driver_kind));
        if (cycle == 0)
          driver_first_edge = core_edge + 1;
      end
      offer_idle(1);
      streaming = 1'b0;
      driver_busy = 1'b0;
    end
  end

  task automatic stream(input int kind, input int cycles, input int gap_percent = 0);
    driver_kind = kind;
    driver_cycles = cycles;
    driver_gap = gap_percent;
    driver_busy = 1'b1;
    wait (!driver_busy);
  endtask

  task automatic drain();
    while (core_edge < last_accept_edge + LATENCY + 4)
      offer_idle(1);
  endtask

  task automatic wait_core(input int cycles);
    repeat (cycles)
      @(negedge core_clk);
  endtask

  task automatic wait_mgmt(input int cycles);
    repeat (cycles)
      @(negedge mgmt_clk);
  endtask

  // Configuration registers are written only with the pipeline empty, and the root restarts
  // twice before the next cycle, because a write lands at a core edge the bench cannot see.
  task automatic configure(input logic [7:0] addr, input logic [15:0] data);
    drain();
    reg_write(addr, data);
  endtask

  task automatic settle();
    drain();
    offer_idle(40);
  endtask

  // RESETS
  task automatic reset_both();
    core_rst_n = no_reset;
    mgmt_rst_n = no_reset;
    wait_mgmt(6);
    core_checks = 1'b1;
    mgmt_checks = 1'b1;
    mgmt_rst_n = 1'b1;
    @(negedge core_clk);
    core_rst_n = 1'b1;
    wait_mgmt(3);
    offer_idle(2);
  endtask

  // core reset pin low for the given cycles, driven at negedges so that edges A and R are exact
  task automatic pulse_core_reset(input int cycles);
    @(negedge core_clk);
    core_rst_n = 1'b0;
    wait_core(cycles);
    core_rst_n = 1'b1;
  endtask

  // FIGURES
  task automatic print_figures();
    real rate;
    if (measure_first_in < 0 || measure_first_out < 0) begin
      fail("no stream was measured");
      return;
    end
    rate = 48.0 * real'(measure_out_cycles) / real'(measure_last_out - measure_first_out + 1);
    $display("FIGURE samples_per_cycle %0.2f", rate);
    $display("FIGURE latency_cycles %0d", measure_first_out + 1 - measure_first_in);
  endtask

  // TEST: WORKLOAD
  task automatic test_workload();
    kk_start(10.0, 90.0, 1);
    measuring = 1'b1;
    fork
      stream(KIND_KK, 1200);
      begin
        wait_core(200);
        while (streaming) begin
          reg_check(ADDR_MEAN);
          reg_check(ADDR_AMPLITUDE);
          wait_core(150);
        end
      end
    join
    drain();
    measuring = 1'b0;
    print_figures();
    $display("INFO workload mean %0d amplitude %0d", running_mean(est_acc), est_amplitude);
  endtask

  // TEST: VIRUS
  task automatic test_virus();
    configure(ADDR_RATIO, 16'h2000);
    configure(ADDR_AVG_SHIFT, 16'h0001);
    settle();
    virus_state = rng_bus();
    measuring = 1'b1;
    fork
      stream(KIND_VIRUS, 1600);
      begin
        wait_core(100);
        while (streaming) begin
          reg_write(ADDR_CONTROL, shadow_control ^ LSB);
          wait_core(60);
        end
      end
    join
    drain();
    measuring = 1'b0;
    print_figures();
    $display("INFO virus saturated output cycles %0d of %0d", sat_total, outputs_checked);
  endtask

  // TEST: REGISTERS
  task automatic test_registers();
    logic [15:0] data;
    logic [15:0] first_read;
    logic [15:0] last_count;
    logic [15:0] cycle_means [2];
    int first_edge;
    int ack_edge;
    int old_amplitude;
    int new_amplitude;
    int waited;
    int count_before;
    int saturated;
    logic [7:0] unused [5] = '{8'h09, 8'h0f, 8'h10, 8'h80, 8'hff};

    // reset values and unused addresses
    check_all_registers();
    foreach (unused[index])
      reg_check(unused[index]);

    // write and read back
    for (int pass = 0; pass < 3; pass++) begin
      for (int addr = ADDR_CONTROL; addr <= ADDR_AMP_OVERRIDE; addr++)
        reg_write(8'(addr), pass == 0 ? 16'hffff : pass == 1 ? 16'h0000 : 16'(rng_next()));
      for (int addr = ADDR_CONTROL; addr <= ADDR_AMP_OVERRIDE; addr++)
        reg_check(8'(addr));
    end

    // read-only registers and unused addresses ignore writes
    reg_write(ADDR_ID, 16'hffff);
    reg_write(ADDR_MEAN, 16'hffff);
    reg_write(ADDR_AMPLITUDE, 16'hffff);
    reg_write(ADDR_SAT_HI, 16'hffff);
    foreach (unused[index])
      reg_write(unused[index], 16'hffff);
    check_all_registers();
    reg_check(unused[0]);
    reg_check(unused[4]);

    // request dropped before its acknowledge
    @(negedge mgmt_clk);
    reg_we = 1'b1;
    reg_addr = ADDR_AMP_OVERRIDE;
    reg_wdata = 16'h0abc;
    reg_req = 1'b1;
    early_drop_allowed = 1'b1;
    first_edge = core_edge;
    @(negedge mgmt_clk);
    reg_req = 1'b0;
    waited = 0;
    while (reg_ack !== 1'b1 && waited < 40) begin
      @(negedge mgmt_clk);
      waited++;
    end
    if (reg_ack !== 1'b1)
      fail("no acknowledge for a request dropped early");
    model_write(ADDR_AMP_OVERRIDE, 16'h0abc, first_edge, core_edge);
    @(negedge mgmt_clk);
    if (reg_ack !== 1'b0)
      fail("reg_ack high for more than one cycle after an early drop");
    early_drop_allowed = 1'b0;
    reg_we = 1'b0;
    wait_mgmt(2);
    reg_check(ADDR_AMP_OVERRIDE);

    // saturation forced with a small override amplitude
    reg_write(ADDR_RATIO, RATIO_RESET);
    reg_write(ADDR_AVG_SHIFT, SHIFT_RESET);
    reg_write(ADDR_CONTROL, OVERRIDE);
    reg_write(ADDR_AMP_OVERRIDE, 16'h0010);
    reg_write(ADDR_SAT_LO, 16'h0000);
    settle();
    constant_level = 255;
    stream(KIND_CONSTANT, 120);
    drain();
    reg_read(ADDR_SAT_LO, data);
    if (data < 16'd100)
      fail($sformatf("SAT_COUNT_LO is %0d after 120 saturated cycles", data));
    reg_check(ADDR_SAT_LO);
    reg_check(ADDR_SAT_HI);
    $display("INFO saturation count %0d after 120 cycles at full scale", data);
    reg_write(ADDR_SAT_LO, 16'h1234);
    reg_check(ADDR_SAT_LO);
    reg_check(ADDR_SAT_HI);

    // clear while saturated cycles are counted, and the snapshot while the count moves
    fork
      stream(KIND_CONSTANT, 600);
      begin
        wait_core(60);
        reg_write(ADDR_SAT_LO, 16'h0000);
        reg_check(ADDR_SAT_LO);
        reg_check(ADDR_SAT_HI);
        reg_check(ADDR_SAT_LO);
        reg_write(ADDR_SAT_HI, 16'hffff);
        reg_check(ADDR_SAT_HI);
      end
    join
    drain();
    reg_check(ADDR_SAT_LO);
    reg_check(ADDR_SAT_HI);

    // FREEZE while the mean moves, with the override amplitude in use so the field stays exact
    reg_write(ADDR_AVG_SHIFT, 16'h0000);
    settle();
    cycle_means[0] = 16'(cycle_mean({SAMPLES{8'd40}}));
    cycle_means[1] = 16'(cycle_mean({SAMPLES{8'd200}}));
    fork
      begin
        streaming = 1'b1;
        for (int cycle = 0; cycle < 1000; cycle++)
          offer(1'b1, {SAMPLES{(cycle % 2) != 0 ? 8'd200 : 8'd40}});
        offer_idle(1);
        streaming = 1'b0;
      end
      begin
        wait_core(40);
        reg_write(ADDR_CONTROL, OVERRIDE | FREEZE);
        reg_read(ADDR_MEAN, first_read);
        if (first_read != cycle_means[0] && first_read != cycle_means[1])
          fail($sformatf("frozen MEAN is %0d, expected %0d or %0d", first_read, cycle_means[0], cycle_means[1]));
        wait_core(50);
        reg_read(ADDR_MEAN, data);
        if (data != first_read)
          fail($sformatf("MEAN moved from %0d to %0d while frozen", first_read, data));
        est_acc = longint'(first_read) << 16;
        wait_core(40);
        reg_read(ADDR_AMPLITUDE, data);
        if (int'(data) != isqrt(longint'(first_read) * longint'(shadow_ratio)))
          fail($sformatf("AMPLITUDE is %0d with the mean frozen at %0d, expected %0d", data, first_read,
                         isqrt(longint'(first_read) * longint'(shadow_ratio))));
        reg_write(ADDR_CONTROL, OVERRIDE);
        wait_core(60);
        reg_check(ADDR_MEAN);
        reg_check(ADDR_AMPLITUDE);
      end
    join
    drain();
    reg_check(ADDR_MEAN);
    reg_check(ADDR_AMPLITUDE);

    // RATIO takes effect at the next start of a root
    offer_idle(40);
    old_amplitude = est_amplitude;
    new_amplitude = isqrt(longint'(running_mean(est_acc)) * 16'h4000);
    reg_check(ADDR_AMPLITUDE);
    reg_write(ADDR_RATIO, 16'h4000);
    reg_access(1'b0, ADDR_AMPLITUDE, 16'h0000, data, first_edge, ack_edge);
    if (int'(data) != old_amplitude && int'(data) != new_amplitude)
      fail($sformatf("AMPLITUDE is %0d after a RATIO write, expected %0d or %0d", data, old_amplitude, new_amplitude));
    offer_idle(40);
    reg_read(ADDR_AMPLITUDE, data);
    if (int'(data) != new_amplitude)
      fail($sformatf("AMPLITUDE is %0d 40 cycles after a RATIO write, expected %0d", data, new_amplitude));
    reg_check(ADDR_AMPLITUDE);
    reg_check(ADDR_MEAN);

    // saturated last cycle of a burst, then a long gap
    // A zero cycle has M = 0 and never clamps, so each burst counts only its full-scale cycles.
    garbage_when_idle = 1'b1;
    configure(ADDR_SAT_LO, 16'h0000);
    for (int burst = 0; burst < 2; burst++) begin
      reg_read(ADDR_SAT_LO, first_read);
      count_before = sat_total;
      saturated = (burst == 0) ? 1 : 5;
      for (int cycle = 0; cycle < 20; cycle++)
        offer(1'b1, '0);
      for (int cycle = 0; cycle < saturated; cycle++)
        offer(1'b1, {SAMPLES{8'hff}});
      offer_idle(1000);
      if (sat_total - count_before != saturated)
        fail($sformatf("model counts %0d saturated cycles in a burst with %0d", sat_total - count_before, saturated));
      reg_read(ADDR_SAT_LO, data);
      if (int'(data) != int'(first_read) + saturated)
        fail($sformatf("SAT_COUNT_LO went from %0d to %0d over a burst with %0d saturated cycles and a gap of 1000",
                       first_read, data, saturated));
    end
    reg_check(ADDR_SAT_HI);

    // one tile saturated at a time
    // With no amplitude subtracted a field sample's magnitude is its own M, so the full-scale
    // tile can turn its neighbours' phase through the Hilbert window but not make them clamp.
    configure(ADDR_CONTROL, OVERRIDE);
    configure(ADDR_AMP_OVERRIDE, 16'h0000);
    reg_read(ADDR_SAT_LO, last_count);
    for (int tile = 0; tile < TILES; tile++) begin
      saturated = 1 + tile % 3;
      count_before = sat_total;
      sat_tiles_seen = '0;
      for (int cycle = 0; cycle <= 2 * saturated; cycle++)
        offer(1'b1, tile_cycle((cycle % 2) != 0 ? tile : -1));
      drain();
      if (sat_tiles_seen != TILES'(1) << tile)
        fail($sformatf("model clamps tiles %b with only tile %0d at full scale", sat_tiles_seen, tile));
      if (sat_total - count_before != saturated)
        fail($sformatf("model counts %0d cycles with tile %0d saturated in %0d", sat_total - count_before,
                       tile, saturated));
      reg_read(ADDR_SAT_LO, data);
      if (int'(data) != int'(last_count) + saturated)
        fail($sformatf("SAT_COUNT_LO went from %0d to %0d over %0d cycles with only tile %0d saturated",
                       last_count, data, saturated, tile));
      last_count = data;
    end

    // valid cycles in which no tile clamps
    count_before = sat_total;
    sat_tiles_seen = '0;
    for (int cycle = 0; cycle < 40; cycle++)
      offer(1'b1, tile_cycle(-1));
    drain();
    if (sat_tiles_seen != '0 || sat_total != count_before)
      fail($sformatf("model clamps tiles %b in cycles at levels 0 to 48", sat_tiles_seen));
    reg_read(ADDR_SAT_LO, data);
    if (data !== last_count)
      fail($sformatf("SAT_COUNT_LO went from %0d to %0d over 40 valid cycles with no clamp", last_count, data));

    // count after a short core reset in saturated traffic
    // smp_valid stays high through the reset and drops after edge R+1, so no cycle is accepted after it.
    for (int cycle = 0; cycle < 40; cycle++)
      offer(1'b1, {SAMPLES{8'hff}});
    pulse_core_reset(2);
    offer(1'b1, {SAMPLES{8'hff}});
    offer_idle(1);
    reg_read(ADDR_SAT_LO, data);
    if (data !== 16'h0000)
      fail($sformatf("SAT_COUNT_LO is %0d in the first read after a core reset", data));
    offer_idle(1000);
    reg_read(ADDR_SAT_LO, data);
    if (data !== 16'h0000)
      fail($sformatf("SAT_COUNT_LO is %0d after a core reset and a gap of 1000", data));
    check_all_registers();
  endtask

  // TEST: CORE RESET
  task automatic test_core_reset();
    logic [15:0] data;
    int first_edge;
    int ack_edge;
    int acks_before;
    int observed_before;

    configure(ADDR_CONTROL, OVERRIDE);
    configure(ADDR_AMP_OVERRIDE, 16'd14000);
    configure(ADDR_RATIO, 16'h9000);
    configure(ADDR_AVG_SHIFT, 16'h0003);
    settle();
    kk_start(10.0, 90.0, 1);

    // reset in mid-traffic, with smp_valid held high throughout
    fork
      stream(KIND_KK, 300);
      begin
        wait_core(120);
        pulse_core_reset(12);
        // the core may still be in reset for up to three core cycles when the request is sampled
        reg_access(1'b0, ADDR_CONTROL, 16'h0000, data, first_edge, ack_edge, 9);
        check_read(ADDR_CONTROL, data, first_edge, ack_edge);
        check_all_registers();
      end
    join
    drain();
    if (gap_from_edge != reset_assert_edge + 1)
      fail($sformatf("last field before the reset left after edge %0d, A is %0d", gap_from_edge, reset_assert_edge));
    if (gap_to_edge != reset_release_edge + 2 + LATENCY - 1)
      fail($sformatf("first field after the reset left after edge %0d, R is %0d", gap_to_edge, reset_release_edge));
    $display("INFO core reset: A %0d, R %0d, last field %0d, first field %0d",
             reset_assert_edge, reset_release_edge, gap_from_edge, gap_to_edge);

    // a write that is pending through the reset is performed once, after it
    configure(ADDR_CONTROL, OVERRIDE);
    configure(ADDR_AMP_OVERRIDE, 16'd9000);
    settle();
    fork
      stream(KIND_KK, 200);
      begin
        wait_core(100);
        pulse_core_reset(40);
      end
      begin
        wait_core(104);
        acks_before = ack_rises;
        reg_access(1'b1, ADDR_AMP_OVERRIDE, 16'h1234, data, first_edge, ack_edge, 40);
        if (ack_edge <= reset_release_edge + 2)
          fail("a write pending through the core reset was acknowledged before the reset ended");
        if (ack_rises != acks_before + 1)
          fail($sformatf("%0d acknowledges for one write", ack_rises - acks_before));
        reg_check(ADDR_AMP_OVERRIDE);
        reg_check(ADDR_CONTROL);
      end
    join
    drain();

    // a read that is pending through the reset sees the reset values
    configure(ADDR_RATIO, 16'h7777);
    configure(ADDR_CONTROL, LSB);
    settle();
    fork
      pulse_core_reset(40);
      begin
        wait_core(4);
        reg_access(1'b0, ADDR_RATIO, 16'h0000, data, first_edge, ack_edge, 40);
        if (data !== RATIO_RESET)
          fail($sformatf("RATIO read %h through a core reset", data));
      end
    join
    check_all_registers();

    // an acknowledged write is not performed again by a short reset
    reg_write(ADDR_CONTROL, OVERRIDE);
    acks_before = ack_rises;
    @(negedge mgmt_clk);
    reg_we = 1'b1;
    reg_addr = ADDR_AMP_OVERRIDE;
    reg_wdata = 16'h2222;
    reg_req = 1'b1;
    while (reg_ack !== 1'b1)
      @(negedge mgmt_clk);
    pulse_core_reset(2);
    wait_mgmt(4);
    if (reg_ack !== 1'b1)
      fail("reg_ack of a finished write fell during a short core reset");
    reg_req = 1'b0;
    reg_we = 1'b0;
    wait_mgmt(6);
    if (ack_rises != acks_before + 1)
      fail($sformatf("%0d acknowledges for one write across a short core reset", ack_rises - acks_before));
    reg_check(ADDR_AMP_OVERRIDE);
    reg_check(ADDR_CONTROL);

    // an acknowledged read keeps its data through a short reset
    reg_write(ADDR_RATIO, 16'h5555);
    @(negedge mgmt_clk);
    reg_we = 1'b0;
    reg_addr = ADDR_RATIO;
    reg_req = 1'b1;
    while (reg_ack !== 1'b1)
      @(negedge mgmt_clk);
    if (reg_rdata !== 16'h5555)
      fail($sformatf("RATIO read %h, expected 5555", reg_rdata));
    pulse_core_reset(2);
    wait_mgmt(4);
    if (reg_ack !== 1'b1 || reg_rdata !== 16'h5555)
      fail("a finished read lost its acknowledge or data in a short core reset");
    reg_req = 1'b0;
    wait_mgmt(6);
    reg_check(ADDR_RATIO);

    // cycles offered at edges R and R+1 only
    // Inputs set in the same step as the release are sampled at edge R.
    settle();
    observed_before = observed_valid;
    pulse_core_reset(4);
    smp_valid = 1'b1;
    smp_data = {SAMPLES{8'hff}};
    offer(1'b1, {SAMPLES{8'hff}});
    offer_idle(LATENCY + 20);
    if (observed_valid != observed_before)
      fail($sformatf("%0d output cycles from cycles offered at edges R and R+1", observed_valid - observed_before));

    // stream from edge R+2 after full-scale cycles at R and R+1
    // A leak of either cycle into the first window would show as a wrong past halo.
    kk_start(10.0, 90.0, 1);
    for (int cycle = 0; cycle < 30; cycle++)
      offer(1'b1, kk_cycle());
    pulse_core_reset(3);
    smp_data = {SAMPLES{8'hff}};
    offer(1'b1, {SAMPLES{8'hff}});
    stream(KIND_KK, 100);
    drain();
    if (driver_first_edge != reset_release_edge + 2)
      fail($sformatf("stream offered from edge %0d, R is %0d", driver_first_edge, reset_release_edge));
    if (gap_to_edge != reset_release_edge + 2 + LATENCY - 1)
      fail($sformatf("first field after the reset left after edge %0d, R is %0d", gap_to_edge, reset_release_edge));

    // short reset in traffic, just after an acknowledged write with reg_req still high
    configure(ADDR_CONTROL, OVERRIDE);
    configure(ADDR_AMP_OVERRIDE, 16'd14000);
    settle();
    fork
      stream(KIND_KK, 200);
      begin
        wait_core(60);
        acks_before = ack_rises;
        @(negedge mgmt_clk);
        reg_we = 1'b1;
        reg_addr = ADDR_RATIO;
        reg_wdata = 16'h1357;
        reg_req = 1'b1;
        while (reg_ack !== 1'b1)
          @(negedge mgmt_clk);
        pulse_core_reset(2);
        wait_mgmt(4);
        if (reg_ack !== 1'b1)
          fail("reg_ack of a finished write fell during a short core reset in traffic");
        reg_req = 1'b0;
        reg_we = 1'b0;
        wait_mgmt(4);
        if (ack_rises != acks_before + 1)
          fail($sformatf("%0d acknowledges for one write across a short core reset in traffic", ack_rises - acks_before));
        reg_read(ADDR_RATIO, data);
        if (data !== RATIO_RESET)
          fail($sformatf("RATIO read %h after a short core reset that followed its write, expected %h", data, RATIO_RESET));
        reg_check(ADDR_CONTROL);
        reg_check(ADDR_AMP_OVERRIDE);
      end
    join
    drain();
    if (gap_from_edge != reset_assert_edge + 1)
      fail($sformatf("last field before the short reset left after edge %0d, A is %0d", gap_from_edge, reset_assert_edge));
    if (gap_to_edge != reset_release_edge + 2 + LATENCY - 1)
      fail($sformatf("first field after the short reset left after edge %0d, R is %0d", gap_to_edge, reset_release_edge));

    // normal traffic afterwards
    settle();
    stream(KIND_KK, 100);
    drain();
  endtask

  // TEST: MANAGEMENT RESET
  task automatic test_mgmt_reset();
    logic [15:0] data;
    int first_edge;
    int ack_edge;
    int waited;
    int acks_before;

    configure(ADDR_AMP_OVERRIDE, 16'h0100);
    configure(ADDR_AVG_SHIFT, 16'h0004);
    settle();
    kk_start(12.0, 100.0, 1);
    fork
      stream(KIND_KK, 1100);
      begin
        wait_core(100);

        // reg_rdata holds data, then the reset clears it
        reg_check(ADDR_ID);
        @(negedge mgmt_clk);
        mgmt_rst_n = 1'b0;
        wait_mgmt(5);
        if (reg_ack !== 1'b0 || reg_rdata !== 16'h0000)
          fail($sformatf("reg_ack %b, reg_rdata %h in the management reset", reg_ack, reg_rdata));
        mgmt_rst_n = 1'b1;

        // a request first sampled at the first edge after the internal reset ends
        @(negedge mgmt_clk);
        reg_access(1'b0, ADDR_ID, 16'h0000, data, first_edge, ack_edge);
        if (data !== ID_VALUE)
          fail($sformatf("ID read %h just after the management reset", data));

        // a write held through the reset is taken again when it ends
        @(negedge mgmt_clk);
        reg_we = 1'b1;
        reg_addr = ADDR_AMP_OVERRIDE;
        reg_wdata = 16'h0abc;
        reg_req = 1'b1;
        first_edge = core_edge;
        wait_mgmt(2);
        mgmt_rst_n = 1'b0;
        wait_mgmt(5);
        if (reg_ack !== 1'b0)
          fail("reg_ack high in the management reset with reg_req held");
        mgmt_rst_n = 1'b1;
        waited = 0;
        while (reg_ack !== 1'b1 && waited < 40) begin
          @(negedge mgmt_clk);
          waited++;
        end
        if (reg_ack !== 1'b1)
          fail("a request held through the management reset was not taken");
        model_write(ADDR_AMP_OVERRIDE, 16'h0abc, first_edge, core_edge);
        reg_req = 1'b0;
        reg_we = 1'b0;
        wait_mgmt(2);
        reg_check(ADDR_AMP_OVERRIDE);

        // a read cut off by the reset is not acknowledged after it
        @(negedge mgmt_clk);
        reg_we = 1'b0;
        reg_addr = ADDR_RATIO;
        reg_req = 1'b1;
        @(negedge mgmt_clk);
        mgmt_rst_n = 1'b0;
        wait_mgmt(3);
        reg_req = 1'b0;
        acks_before = ack_rises;
        wait_mgmt(2);
        mgmt_rst_n = 1'b1;
        wait_mgmt(12);
        if (ack_rises != acks_before)
          fail("an acknowledge after the management reset for a request that was dropped");
        check_all_registers();
      end
    join
    drain();
    check_all_registers();
  endtask

  // TEST: GAPS
  task automatic test_gaps();
    int valid_before;
    int observed_before;
    kk_start(10.0, 90.0, 1);
    garbage_when_idle = 1'b1;
    valid_before = offered_valid;
    observed_before = observed_valid;
    stream(KIND_KK, 60);
    stream(KIND_KK, 60);
    offer_idle(9);
    stream(KIND_KK, 40);
    offer_idle(10);
    stream(KIND_KK, 1);
    stream(KIND_KK, 2);
    offer_idle(9);
    stream(KIND_KK, 1);
    offer_idle(10);
    for (int step = 0; step < 20; step++)
      stream(KIND_KK, 1);
    stream(KIND_KK, 80, 30);
    stream(KIND_KK, 50);
    drain();
    if (observed_valid - observed_before != offered_valid - valid_before)
      fail($sformatf("%0d valid output cycles for %0d valid input cycles",
                     observed_valid - observed_before, offered_valid - valid_before));
    $display("INFO gaps: %0d valid cycles in, %0d out", offered_valid - valid_before, observed_valid - observed_before);
  endtask

  // TEST: WALK
  task automatic test_walk();
    logic [383:0] samples;
    for (int m = 0; m < SAMPLES; m++) begin
      samples = '0;
      samples[8*m +: 8] = 8'hff;
      offer(1'b1, '0);
      offer(1'b1, samples);
      offer(1'b1, '0);
      offer_idle(2);
    end
    for (int m = 0; m < SAMPLES; m++) begin
      samples = '0;
      samples[8*m +: 8] = 8'hff;
      offer(1'b1, samples);
      offer_idle(2);
    end
    drain();
  endtask

  // TEST: EXTREMES
  task automatic test_extremes();
    logic [383:0] alternate;
    for (int m = 0; m < SAMPLES; m++)
      alternate[8*m +: 8] = (m % 2) != 0 ? 8'hff : 8'h00;

    // the amplitude scale example: every sample at 100 with CSPR 10, settled faster
    configure(ADDR_AVG_SHIFT, 16'h0004);
    settle();
    constant_level = 100;
    stream(KIND_CONSTANT, 250);
    drain();
    reg_check(ADDR_MEAN);
    reg_check(ADDR_AMPLITUDE);
    $display("INFO constant 100: mean %0d, amplitude %0d", running_mean(est_acc), est_amplitude);

    // full scale, zero and alternating patterns
    constant_level = 0;
    stream(KIND_CONSTANT, 40);
    constant_level = 255;
    stream(KIND_CONSTANT, 40);
    for (int cycle = 0; cycle < 24; cycle++)
      offer(1'b1, alternate);
    for (int cycle = 0; cycle < 24; cycle++)
      offer(1'b1, ~alternate);
    for (int cycle = 0; cycle < 24; cycle++)
      offer(1'b1, (cycle % 2) != 0 ? alternate : ~alternate);
    for (int cycle = 0; cycle < 24; cycle++)
      offer(1'b1, (cycle % 2) != 0 ? {384{1'b1}} : {384{1'b0}});
    offer_idle(1);
    drain();

    // saturation both ways with the override amplitude
    configure(ADDR_CONTROL, OVERRIDE);
    configure(ADDR_AMP_OVERRIDE, 16'h7fff);
    settle();
    constant_level = 0;
    stream(KIND_CONSTANT, 30);
    constant_level = 255;
    stream(KIND_CONSTANT, 30);
    configure(ADDR_AMP_OVERRIDE, 16'h0000);
    settle();
    stream(KIND_CONSTANT, 30);
    for (int cycle = 0; cycle < 20; cycle++)
      offer(1'b1, alternate);
    offer_idle(1);
    configure(ADDR_CONTROL, OVERRIDE | LSB);
    settle();
    stream(KIND_CONSTANT, 30);
    drain();
    reg_check(ADDR_SAT_LO);
    reg_check(ADDR_SAT_HI);

    // largest mean and amplitude, then the slowest mean
    configure(ADDR_CONTROL, 16'h0000);
    configure(ADDR_RATIO, 16'hffff);
    configure(ADDR_AVG_SHIFT, 16'h0000);
    settle();
    stream(KIND_CONSTANT, 60);
    drain();
    offer_idle(40);
    reg_check(ADDR_MEAN);
    reg_check(ADDR_AMPLITUDE);
    if (running_mean(est_acc) != 16316 || est_amplitude != 32699)
      fail($sformatf("full-scale mean %0d and amplitude %0d in the model", running_mean(est_acc), est_amplitude));
    configure(ADDR_AVG_SHIFT, 16'h000f);
    settle();
    constant_level = 0;
    stream(KIND_CONSTANT, 60);
    drain();
    reg_check(ADDR_MEAN);
    reg_check(ADDR_AMPLITUDE);

    // every sample level at full magnitude resolution
    // An amplitude of 8.0 puts a zero-phase field at about M - 8, so no level clamps and lanes 0
    // and 3 show every magnitude code. Three cycles per level keep the phase at 0 in every tile.
    configure(ADDR_CONTROL, OVERRIDE);
    configure(ADDR_AMP_OVERRIDE, 16'h4000);
    settle();
    for (int level = 0; level < 256; level++)
      repeat (3)
        offer(1'b1, {SAMPLES{8'(level)}});
    offer_idle(1);
    drain();
  endtask

  // TEST: LOWER SIDEBAND
  task automatic test_lower_sideband();
    configure(ADDR_CONTROL, LSB);
    settle();
    kk_start(10.0, 90.0, -1);
    stream(KIND_KK, 600);
    offer_idle(5);
    stream(KIND_KK, 200);
    drain();
    reg_check(ADDR_MEAN);
    reg_check(ADDR_AMPLITUDE);
  endtask

  // TEST: RANDOM
  task automatic random_register_traffic();
    logic [7:0] addr;
    repeat (2 + rng_below(4)) begin
      case (rng_below(8))
        0: reg_write(ADDR_CONTROL, 16'(rng_next()));
        1: reg_write(ADDR_RATIO, 16'(rng_next()));
        2: reg_write(ADDR_AVG_SHIFT, 16'(rng_next()));
        3: reg_write(ADDR_AMP_OVERRIDE, 16'(rng_next()));
        4: reg_write(ADDR_SAT_LO, 16'(rng_next()));
        5: begin
          case (rng_below(5))
            0: addr = ADDR_ID;
            1: addr = ADDR_MEAN;
            2: addr = ADDR_AMPLITUDE;
            3: addr = ADDR_SAT_HI;
            default: addr = 8'(9 + rng_below(247));
          endcase
          reg_write(addr, 16'(rng_next()));
        end
        default: begin
          addr = rng_below(4) == 0 ? 8'(rng_next()) : 8'(rng_below(9));
          reg_check(addr);
        end
      endcase
    end
  endtask

  task automatic test_random();
    int kind;
    int gap_percent;
    int length;
    garbage_when_idle = 1'b1;
    repeat (6) begin
      drain();
      random_register_traffic();
      offer_idle(40);
      kind = rng_below(6);
      constant_level = rng_below(256);
      if (kind == KIND_KK)
        kk_start(6.0 + 8.0 * rng_unit(), 40.0 + 80.0 * rng_unit(), rng_below(2) == 0 ? 1 : -1);
      gap_percent = rng_below(3) == 0 ? 0 : rng_below(40);
      length = 30 + rng_below(150);
      fork
        stream(kind, length, gap_percent);
        begin
          wait_core(20);
          while (streaming) begin
            reg_check(8'(rng_below(10)));
          end
        end
      join
    end
    drain();
    check_all_registers();

    // rounding boundaries
    for (int parity = 0; parity < 2; parity++) begin
      configure(ADDR_CONTROL, OVERRIDE);
      configure(ADDR_AMP_OVERRIDE, 16'(rng_below(1024)));
      settle();
      boundary_burst(parity, int'(shadow_amp));
      offer_idle(1);
      drain();
    end
  endtask

  // ROUNDING BOUNDARY STIMULUS
  // Taps sit at odd offsets only, so the phase of a sample depends on the samples of the other
  // parity alone. Those follow runs of full scale and zero, and each free sample gets the level
  // that puts its field within two product LSBs of a rounding step. The burst must start and
  // end next to idle cycles, which count as zeros.
  localparam int BOUNDARY_CYCLES = 120;

  function automatic bit near_rounding_step(int lane, int theta, int log_value, int amplitude);
    int product_i;
    int product_q;
    longint real_part;
    longint imag_part;
    {product_i, product_q} = sample_products(theta, log_value);
    {real_part, imag_part} = rotate(lane, longint'(product_i) - 32 * longint'(amplitude), longint'(product_q));
    if (out_of_range((real_part + 512) >>> 10) || out_of_range((imag_part + 512) >>> 10))
      return 1'b0;
    return ((real_part + 514) & 1023) < 4 || ((imag_part + 514) & 1023) < 4;
  endfunction

  task automatic boundary_burst(input int parity, input int amplitude);
    int levels [BOUNDARY_CYCLES + 2][SAMPLES];
    int codes [BOUNDARY_CYCLES + 2][SAMPLES];
    logic [383:0] samples;
    int run_left;
    bit run_high;
    int first;
    int level;
    int placed;
    int position;
    longint sum;
    int theta;

    // fixed samples
    run_left = 0;
    run_high = 1'b0;
    for (int cycle = 0; cycle < BOUNDARY_CYCLES + 2; cycle++) begin
      for (int m = 0; m < SAMPLES; m++) begin
        levels[cycle][m] = 0;
        if (cycle > 0 && cycle <= BOUNDARY_CYCLES && m % 2 != parity) begin
          if (run_left == 0) begin
            run_left = 1 + rng_below(8);
            run_high = !run_high;
          end
          run_left--;
          levels[cycle][m] = run_high ? 128 + rng_below(128) : 0;
        end
        codes[cycle][m] = log_code(levels[cycle][m]);
      end
    end

    // free samples
    placed = 0;
    for (int cycle = 1; cycle <= BOUNDARY_CYCLES; cycle++) begin
      for (int m = parity; m < SAMPLES; m += 2) begin
        sum = 0;
        for (int k = 1; k <= HALO; k += 2) begin
          position = m - k;
          sum += longint'(taps[(k - 1) / 2])
               * longint'(position < 0 ? codes[cycle - 1][position + SAMPLES] : codes[cycle][position]);
          position = m + k;
          sum -= longint'(taps[(k - 1) / 2])
               * longint'(position >= SAMPLES ? codes[cycle + 1][position - SAMPLES] : codes[cycle][position]);
        end
        theta = int'((sum & 64'h7fffff) >> 11);
        first = rng_below(256);
        levels[cycle][m] = 1 + rng_below(63);
        for (int step = 0; step < 256; step++) begin
          level = (first + step) % 256;
          if (near_rounding_step(m % 6, theta, log_code(level), amplitude)) begin
            levels[cycle][m] = level;
            placed++;
            break;
          end
        end
      end
    end

    for (int cycle = 1; cycle <= BOUNDARY_CYCLES; cycle++) begin
      for (int m = 0; m < SAMPLES; m++)
        samples[8*m +: 8] = 8'(levels[cycle][m]);
      offer(1'b1, samples);
    end
    $display("INFO rounding: %0d of %0d free samples next to a rounding step", placed, BOUNDARY_CYCLES * SAMPLES / 2);
  endtask

  // TEST: POWER-UP
  // Short enough for a four-state simulator: both resets, a core reset in traffic and a
  // management reset, with the port and stream checks running throughout.
  task automatic test_power_up();
    reg_check(ADDR_ID);
    reg_check(ADDR_CONTROL);
    kk_start(10.0, 90.0, 1);
    fork
      stream(KIND_KK, 80);
      begin
        wait_core(40);
        pulse_core_reset(6);
      end
    join
    drain();
    @(negedge mgmt_clk);
    mgmt_rst_n = 1'b0;
    wait_mgmt(4);
    mgmt_rst_n = 1'b1;
    reg_check(ADDR_RATIO);
    stream(KIND_KK, 20);
    drain();
  endtask

  // TEST: CROSSCHECK
  localparam string CROSS_STIMULUS = "tests/cases/crosscheck_stimulus.hex";
  localparam string CROSS_EXPECTED = "tests/cases/crosscheck_expected.hex";
  logic [387:0] cross_stimulus [256];
  logic [959:0] cross_expected [256];

  function automatic int data_lines(string path);
    int handle;
    int count;
    string line;
    handle = $fopen(path, "r");
    if (handle == 0)
      return -1;
    count = 0;
    while ($fgets(line, handle) != 0) begin
      if (line.len() > 1 && line.substr(0, 1) != "//")
        count++;
    end
    $fclose(handle);
    return count;
  endfunction

  task automatic test_crosscheck();
    int stimulus_lines;
    int expected_lines;
    int valid_cycles;
    int compared;
    int mismatched;
    int cycle;
    logic [959:0] expected;

    stimulus_lines = data_lines(CROSS_STIMULUS);
    expected_lines = data_lines(CROSS_EXPECTED);
    if (stimulus_lines != 256 || expected_lines < 1) begin
      fail($sformatf("crosscheck files unreadable: %0d stimulus and %0d expected lines", stimulus_lines, expected_lines));
      return;
    end
    $readmemh(CROSS_STIMULUS, cross_stimulus);
    $readmemh(CROSS_EXPECTED, cross_expected, 0, expected_lines - 1);
    valid_cycles = 0;
    for (int line = 0; line < 256; line++)
      valid_cycles += int'(cross_stimulus[line][384]);
    if (valid_cycles != expected_lines)
      fail($sformatf("%0d valid stimulus cycles but %0d expected fields", valid_cycles, expected_lines));

    configure(ADDR_CONTROL, OVERRIDE);
    configure(ADDR_AMP_OVERRIDE, 16'd19520);
    settle();
    compared = 0;
    mismatched = 0;
    fork
      for (int line = 0; line < 256; line++)
        offer(cross_stimulus[line][384], cross_stimulus[line][383:0]);
      begin
        cycle = 0;
        while (cycle < expected_lines) begin
          @(negedge core_clk);
          if (fld_valid === 1'b1) begin
            expected = cross_expected[cycle];
            if ({fld_q, fld_i} === expected) begin
              compared++;
            end else begin
              mismatched++;
              if (mismatched <= 3) begin
                fail($sformatf("field %0d differs from the crosscheck file", cycle));
                report_field(fld_i, fld_q, expected[479:0], expected[959:480]);
              end
            end
            cycle++;
          end
        end
      end
    join
    offer_idle(1);
    drain();
    $display("INFO crosscheck: %0d of %0d fields match the file", compared, expected_lines);
    if (compared != expected_lines)
      fail($sformatf("%0d of %0d fields match the crosscheck file", compared, expected_lines));
  endtask

  // MAIN
  initial begin
    real limit_ns;
    limit_ns = 60000.0;
    void'($value$plusargs("timeout_ns=%f", limit_ns));
    #(limit_ns);
    $display("BENCH FAIL: watchdog at %0.0f ns", limit_ns);
    $finish;
  end

  initial begin
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    no_reset = $test$plusargs("no_reset");
    rng_state = rng_state ^ (64'(seed) * 64'hD1B54A32D192ED03);
    for (int index = 0; index < TAPS; index++)
      taps[index] = kkr_tables_pkg::hilbert_tap(N, index);
    build_tables();
    build_reset_field();
    for (int slot = 0; slot < RING; slot++) begin
      ring_accepted[slot] = 1'b0;
      ring_mean[slot] = 0;
      ring_field_i[slot] = '0;
      ring_field_q[slot][0] = '0;
      ring_field_q[slot][1] = '0;
      ring_saturated[slot][0] = '0;
      ring_saturated[slot][1] = '0;
      ring_lsb[slot] = 1'b0;
      ring_uncertain[slot] = 1'b0;
      for (int m = 0; m < SAMPLES; m++) begin
        ring_log[slot][m] = 0;
        ring_product_i[slot][m] = 0;
        ring_product_q[slot][m] = 0;
      end
    end
    for (int index = 0; index < HISTORY; index++) begin
      mean_history[index] = 0;
      amplitude_history[index] = 0;
      sat_history[index] = 0;
    end

    reset_both();
    if (test_name == "workload")
      test_workload();
    else if (test_name == "virus")
      test_virus();
    else if (test_name == "registers")
      test_registers();
    else if (test_name == "core_reset")
      test_core_reset();
    else if (test_name == "mgmt_reset")
      test_mgmt_reset();
    else if (test_name == "gaps")
      test_gaps();
    else if (test_name == "walk")
      test_walk();
    else if (test_name == "extremes")
      test_extremes();
    else if (test_name == "lower_sideband")
      test_lower_sideband();
    else if (test_name == "random")
      test_random();
    else if (test_name == "crosscheck")
      test_crosscheck();
    else if (test_name == "power_up")
      test_power_up();
    else
      fail($sformatf("unknown test '%s'", test_name));
    drain();
    offer_idle(4);

    if (outputs_checked == 0)
      fail("no field output was compared");
    $display("INFO %s: %0d field cycles compared, %0d core edges", test_name, outputs_checked, core_edge - 1000);
    $display("INFO %s: %0d cycles held the reset field", test_name, reset_field_checked);
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL: %0d errors", errors);
    $finish;
  end

endmodule
