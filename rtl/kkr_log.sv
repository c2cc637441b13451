// Piecewise-quadratic natural log of the tile's six samples.
module kkr_log
  import kkr_pkg::*;
  import kkr_tables_pkg::*;
(
  input  logic                          core_clk,
  input  logic                          core_rst_n,
  input  logic                          scan_en,
  input  logic                          sample_valid,
  input  logic [LANES*SAMPLE_WIDTH-1:0] sample_data,
  output logic                          log_valid,
  output logic [LANES*LOG_WIDTH-1:0]    log_data
);

  localparam int EXPONENT_WIDTH = 3;
  localparam int SEGMENT_WIDTH = 2;
  localparam int OFFSET_WIDTH = 5;
  localparam int INNER_WIDTH = 13;       // c1 + c2 d lies in 4387..8119
  localparam int SUM_WIDTH = 23;         // the rounded sum stays below 2^23
  localparam int ROUND_SHIFT = 13;

  logic reset;
  logic segment_valid;
  logic inner_valid;
  logic segment_clk;
  logic inner_clk;

  assign reset = !core_rst_n;

  // VALID AND CLOCK GATES
  always_ff @(posedge core_clk) begin
    if (reset) begin
      segment_valid <= 1'b0;
      inner_valid <= 1'b0;
      log_valid <= 1'b0;
    end else begin
      segment_valid <= sample_valid;
      inner_valid <= segment_valid;
      log_valid <= inner_valid;
    end
  end

  kkr_clock_gate u_segment_gate (
    .clk         (core_clk),
    .enable      (sample_valid | reset),
    .test_enable (scan_en),
    .gated_clk   (segment_clk)
  );

  kkr_clock_gate u_inner_gate (
    .clk         (core_clk),
    .enable      (segment_valid | reset),
    .test_enable (scan_en),
    .gated_clk   (inner_clk)
  );

  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    logic [SAMPLE_WIDTH-1:0]   sample;
    logic [EXPONENT_WIDTH-1:0] leading;
    logic [SAMPLE_WIDTH-1:0]   normalized;
    logic [EXPONENT_WIDTH-1:0] segment_exponent;
    logic [SEGMENT_WIDTH-1:0]  segment;
    logic [OFFSET_WIDTH-1:0]   segment_offset;
    logic signed [23:0]        inner_full;
    logic [EXPONENT_WIDTH-1:0] inner_exponent;
    logic [SEGMENT_WIDTH-1:0]  inner_segment;
    logic [OFFSET_WIDTH-1:0]   inner_offset;
    logic [INNER_WIDTH-1:0]    inner;
    logic [SUM_WIDTH-1:0]      log_sum;
    logic [LOG_WIDTH-1:0]      log_code;

    assign sample = sample_data[lane*SAMPLE_WIDTH +: SAMPLE_WIDTH];

    // LEADING ONE
    // A zero sample takes the path of a sample of 1, which also gives code 0.
    always_comb begin
      leading = '0;
      for (int position = 1; position < SAMPLE_WIDTH; position++)
        if (sample[position])
          leading = EXPONENT_WIDTH'(position);
    end

    assign normalized = sample << (EXPONENT_WIDTH'(SAMPLE_WIDTH - 1) - leading);

    always_ff @(posedge segment_clk) begin
      segment_exponent <= leading;
      segment <= normalized[6:5];
      segment_offset <= normalized[4:0];
    end

    // SEGMENT SELECT AND INNER TERM
    assign inner_full = log_coef(segment, 1) + log_coef(segment, 2) * signed'({1'b0, segment_offset});

    always_ff @(posedge inner_clk) begin
      inner_exponent <= segment_exponent;
      inner_segment <= segment;
      inner_offset <= segment_offset;
      inner <= inner_full[INNER_WIDTH-1:0];
    end

    // QUADRATIC AND ROUNDING
    assign log_sum = SUM_WIDTH'(inner_exponent * LN2_Q20)
                   + SUM_WIDTH'(log_coef(inner_segment, 0))
                   + SUM_WIDTH'(inner_offset * inner)
                   + SUM_WIDTH'(1 << (ROUND_SHIFT - 1));

    // The output register runs free and loads the zero code for an invalid cycle.
    always_ff @(posedge core_clk) begin
      if (reset || !inner_valid)
        log_code <= '0;
      else
        log_code <= log_sum[ROUND_SHIFT +: LOG_WIDTH];
    end

    assign log_data[lane*LOG_WIDTH +: LOG_WIDTH] = log_code;
  end

endmodule
