// Halo alignment and antisymmetric Hilbert filter of the tile's six log values.
module kkr_hilbert
  import kkr_pkg::*;
  import kkr_tables_pkg::*;
(
  input  logic                         core_clk,
  input  logic                         core_rst_n,
  input  logic                         scan_en,
  input  logic                         log_valid,
  input  logic [LANES*LOG_WIDTH-1:0]   log_data,
  input  logic [HALO*LOG_WIDTH-1:0]    halo_past,
  input  logic [HALO*LOG_WIDTH-1:0]    halo_next,
  output logic                         phase_valid,
  output logic [LANES*PHASE_WIDTH-1:0] phase_data,
  output logic [LANES*LOG_WIDTH-1:0]   phase_log
);

  localparam int WINDOW = 2 * HALO + LANES;
  localparam int DIFFERENCE_WIDTH = LOG_WIDTH + 1;
  localparam int SUM_WIDTH = 23;         // one turn in units of 2^-23
  localparam int DIGIT_SPAN = 14;        // CSD digits of a tap below 2^13

  // CANONICAL SIGNED DIGITS OF THE TAPS
  function automatic int csd_digit(int value, int position);
    int rest;
    int digit;
    rest = value;
    digit = 0;
    for (int index = 0; index <= position; index++) begin
      digit = 0;
      if (rest % 2 != 0)
        digit = (rest % 4 == 1) ? 1 : -1;
      rest = (rest - digit) / 2;
    end
    return digit;
  endfunction

  // Row of the adder tree that carries digit (tap, position).
  function automatic int digit_row(int tap, int position);
    int row;
    row = 0;
    for (int earlier = 0; earlier < tap; earlier++)
      for (int index = 0; index < DIGIT_SPAN; index++)
        if (csd_digit(hilbert_tap(N, earlier), index) != 0)
          row++;
    for (int index = 0; index < position; index++)
      if (csd_digit(hilbert_tap(N, tap), index) != 0)
        row++;
    return row;
  endfunction

  // Each difference enters the tree offset by 2^10, so every row is unsigned. A digit
  // of +1 leaves -2^(b+10) behind and a digit of -1 uses the inverted difference and
  // leaves -1023 2^b, and all of these fold into one constant row.
  function automatic logic [SUM_WIDTH-1:0] offset_constant();
    logic [SUM_WIDTH-1:0] constant;
    constant = '0;
    for (int tap = 0; tap < TAPS; tap++)
      for (int index = 0; index < DIGIT_SPAN; index++)
        if (csd_digit(hilbert_tap(N, tap), index) > 0)
          constant = constant - (SUM_WIDTH'(1) << (index + 10));
        else if (csd_digit(hilbert_tap(N, tap), index) < 0)
          constant = constant - (SUM_WIDTH'(1023) << index);
    return constant;
  endfunction

  localparam int DIGITS = digit_row(TAPS, 0);
  localparam int ROWS = DIGITS + 1;
  localparam logic [SUM_WIDTH-1:0] OFFSET = offset_constant();

  logic reset;
  logic [2:0] exchange_valid;            // edges 6, 7 and 8
  logic [3:0] stage_valid;               // edges 9 to 12
  logic [3:0] stage_clk;

  assign reset = !core_rst_n;

  // VALID AND CLOCK GATES
  always_ff @(posedge core_clk) begin
    if (reset) begin
      exchange_valid <= '0;
      stage_valid <= '0;
    end else begin
      exchange_valid <= {exchange_valid[1:0], log_valid};
      stage_valid <= {stage_valid[2:0], exchange_valid[2]};
    end
  end

  assign phase_valid = stage_valid[3];

  for (genvar stage = 0; stage < 4; stage++) begin : g_gate
    logic window_valid;

    if (stage == 0) begin : g_first
      assign window_valid = exchange_valid[2];
    end else begin : g_later
      assign window_valid = stage_valid[stage - 1];
    end

    kkr_clock_gate u_gate (
      .clk         (core_clk),
      .enable      (window_valid | reset),
      .test_enable (scan_en),
      .gated_clk   (stage_clk[stage])
    );
  end

  // EXCHANGE
  // The past halo arrives a cycle early and is held once more, the next halo is used
  // as it arrives, and the own values wait three cycles.
  logic [LANES*LOG_WIDTH-1:0] own_delay [3];
  logic [HALO*LOG_WIDTH-1:0]  past_arrival;
  logic [HALO*LOG_WIDTH-1:0]  past_hold;
  logic [HALO*LOG_WIDTH-1:0]  next_arrival;
  logic [LOG_WIDTH-1:0]       window [WINDOW];

  always_ff @(posedge core_clk) begin
    own_delay[0] <= log_data;
    own_delay[1] <= own_delay[0];
    own_delay[2] <= own_delay[1];
    past_arrival <= halo_past;
    past_hold <= past_arrival;
    next_arrival <= halo_next;
  end

  for (genvar position = 1; position <= HALO; position++) begin : g_past
    assign window[HALO - position] = past_hold[(position - 1)*LOG_WIDTH +: LOG_WIDTH];
  end

  for (genvar lane = 0; lane < LANES; lane++) begin : g_own
    assign window[HALO + lane] = own_delay[2][lane*LOG_WIDTH +: LOG_WIDTH];
  end

  for (genvar position = 0; position < HALO; position++) begin : g_next
    assign window[HALO + LANES + position] = next_arrival[position*LOG_WIDTH +: LOG_WIDTH];
  end

  // OWN LOG VALUES FOR THE MAGNITUDE
  logic [LANES*LOG_WIDTH-1:0] log_difference;
  logic [LANES*LOG_WIDTH-1:0] log_tree;
  logic [LANES*LOG_WIDTH-1:0] log_total;

  always_ff @(posedge stage_clk[0])
    log_difference <= own_delay[2];

  always_ff @(posedge stage_clk[1])
    log_tree <= log_difference;

  always_ff @(posedge stage_clk[2])
    log_total <= log_tree;

  always_ff @(posedge stage_clk[3])
    phase_log <= log_total;

  // FILTER
  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    logic [DIFFERENCE_WIDTH-1:0]         difference [TAPS];
    logic [ROWS-1:0][SUM_WIDTH-1:0]      rows;
    logic [SUM_WIDTH-1:0]                tree_sum;
    logic [SUM_WIDTH-1:0]                tree_carry;
    logic [SUM_WIDTH-1:0]                sum_row;
    logic [SUM_WIDTH-1:0]                carry_row;
    logic [SUM_WIDTH-1:0]                total;
    logic [PHASE_WIDTH-1:0]              phase_sum;
    logic [PHASE_WIDTH-1:0]              phase;
    logic [PHASE_WIDTH-1:0]              phase_aligned;

    // Pre-subtraction, edge 9
    always_ff @(posedge stage_clk[0])
      for (int tap = 0; tap < TAPS; tap++)
        difference[tap] <= DIFFERENCE_WIDTH'(window[HALO + lane - (2 * tap + 1)])
                         - DIFFERENCE_WIDTH'(window[HALO + lane + (2 * tap + 1)]);

    // Constant products and carry-save tree, edge 10
    for (genvar tap = 0; tap < TAPS; tap++) begin : g_tap
      logic [DIFFERENCE_WIDTH-1:0] offset_difference;

      assign offset_difference = difference[tap] ^ (DIFFERENCE_WIDTH'(1) << LOG_WIDTH);

      for (genvar position = 0; position < DIGIT_SPAN; position++) begin : g_digit
        localparam int DIGIT = csd_digit(hilbert_tap(N, tap), position);
        localparam int ROW = digit_row(tap, position);

        if (DIGIT > 0) begin : g_plus
          assign rows[ROW] = SUM_WIDTH'(offset_difference) << position;
        end else if (DIGIT < 0) begin : g_minus
          logic [DIFFERENCE_WIDTH-1:0] inverted_difference;

          assign inverted_difference = ~offset_difference;
          assign rows[ROW] = SUM_WIDTH'(inverted_difference) << position;
        end
      end
    end

    assign rows[DIGITS] = OFFSET;

    kkr_csa_tree #(
      .WIDTH (SUM_WIDTH),
      .ROWS  (ROWS)
    ) u_tree (
      .rows  (rows),
      .sum   (tree_sum),
      .carry (tree_carry)
    );

    always_ff @(posedge stage_clk[1]) begin
      sum_row <= tree_sum;
      carry_row <= tree_carry;
    end

    // Carry-propagate sum, edge 11; the wrap of the sum is the wrap of the phase
    assign total = sum_row + carry_row;
    assign phase_sum = total[SUM_WIDTH-1 -: PHASE_WIDTH];

    always_ff @(posedge stage_clk[2])
      phase <= phase_sum;

    // Alignment with the fixed latency, edge 12
    always_ff @(posedge stage_clk[3])
      phase_aligned <= phase;

    assign phase_data[lane*PHASE_WIDTH +: PHASE_WIDTH] = phase_aligned;
  end

endmodule
