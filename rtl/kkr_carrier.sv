// Carrier removal, fixed rotation per lane, sideband conjugation and output saturation.
module kkr_carrier
  import kkr_pkg::*;
  import kkr_tables_pkg::*;
#(
  parameter int PRODUCT_WIDTH = 21
) (
  input  logic                           core_clk,
  input  logic                           core_rst_n,
  input  logic                           scan_en,
  input  logic                           product_valid,
  input  logic [LANES*PRODUCT_WIDTH-1:0] product_i,
  input  logic [LANES*PRODUCT_WIDTH-1:0] product_q,
  input  logic [AMP_WIDTH-1:0]           cfg_amp,
  input  logic                           cfg_lsb,
  output logic                           fld_valid,
  output logic [LANES*FIELD_WIDTH-1:0]   fld_i,
  output logic [LANES*FIELD_WIDTH-1:0]   fld_q,
  output logic                           stat_sat
);

  localparam int AMP_SHIFT = 5;          // amplitude 2^-11 to product 2^-16
  localparam int REAL_WIDTH = PRODUCT_WIDTH + 1;
  localparam int ROOT_SHIFT = 10;
  localparam int SCALED_WIDTH = REAL_WIDTH + ROOT_SHIFT;
  localparam int SUM_WIDTH = REAL_WIDTH + 2;
  localparam int OUTPUT_SHIFT = 10;      // product 2^-16 to field 2^-6
  localparam int RESULT_WIDTH = SUM_WIDTH - OUTPUT_SHIFT;

  // ROTATION BY -60 DEGREES PER LANE
  // Lanes 0 and 3 use X and Y alone. The others use h() in the first term and k() in
  // the second. A set bit negates that term in lane i.
  localparam logic [LANES-1:0] REAL_FIRST_NEGATE = 6'b011100;
  localparam logic [LANES-1:0] REAL_SECOND_NEGATE = 6'b110000;
  localparam logic [LANES-1:0] IMAG_FIRST_NEGATE = 6'b011100;
  localparam logic [LANES-1:0] IMAG_SECOND_NEGATE = 6'b000110;

  // Each negated term enters inverted and adds one, so one carry chain serves any signs.
  function automatic logic signed [SUM_WIDTH-1:0] rounded_sum(logic signed [SUM_WIDTH-1:0] first,
                                                              logic first_negate,
                                                              logic signed [SUM_WIDTH-1:0] second,
                                                              logic second_negate);
    return (first ^ {SUM_WIDTH{first_negate}})
         + (second ^ {SUM_WIDTH{second_negate}})
         + SUM_WIDTH'(first_negate)
         + SUM_WIDTH'(second_negate)
         + SUM_WIDTH'(1 << (OUTPUT_SHIFT - 1));
  endfunction

  logic reset;
  logic [1:0] stage_valid;               // edges 18 and 19
  logic [1:0] stage_clk;
  logic       lsb;
  logic                           lsb_hold;
  logic signed [REAL_WIDTH-1:0]   amplitude;
  logic [3:0][SCALED_WIDTH-1:0]   root_rows;
  logic [SCALED_WIDTH-1:0]        root_sum_next;
  logic [SCALED_WIDTH-1:0]        root_carry_next;
  logic [SCALED_WIDTH-1:0]        root_sum;
  logic [SCALED_WIDTH-1:0]        root_carry;
  logic [LANES*2-1:0] overflow;

  assign reset = !core_rst_n;

  // VALID, SATURATION FLAG AND CLOCK GATES
  always_ff @(posedge core_clk) begin
    if (reset) begin
      stage_valid <= '0;
      stat_sat <= 1'b0;
    end else begin
      stage_valid <= {stage_valid[0], product_valid};
      stat_sat <= stage_valid[0] & (|overflow);
    end
  end

  assign fld_valid = stage_valid[1];

  kkr_clock_gate u_amplitude_gate (
    .clk         (core_clk),
    .enable      (product_valid | reset),
    .test_enable (scan_en),
    .gated_clk   (stage_clk[0])
  );

  kkr_clock_gate u_rotation_gate (
    .clk         (core_clk),
    .enable      (stage_valid[0] | reset),
    .test_enable (scan_en),
    .gated_clk   (stage_clk[1])
  );

  // CONFIGURATION REGISTER
  // The spine's last configuration stage sits here, so that the carrier's first stage
  // starts from a flop. 887 A = 1024 A - 128 A - 8 A - A is formed here in carry-save
  // form, since a full adder after the broadcast wire does not fit the cycle.
  assign root_rows[0] = SCALED_WIDTH'({cfg_amp, AMP_SHIFT'(0)}) << 10;
  assign root_rows[1] = ~(SCALED_WIDTH'({cfg_amp, AMP_SHIFT'(0)}) << 7);
  assign root_rows[2] = ~(SCALED_WIDTH'({cfg_amp, AMP_SHIFT'(0)}) << 3);
  assign root_rows[3] = ~SCALED_WIDTH'({cfg_amp, AMP_SHIFT'(0)});

  kkr_csa_tree #(
    .WIDTH (SCALED_WIDTH),
    .ROWS  (4)
  ) u_root_tree (
    .rows  (root_rows),
    .sum   (root_sum_next),
    .carry (root_carry_next)
  );

  always_ff @(posedge core_clk) begin
    amplitude <= signed'(REAL_WIDTH'({cfg_amp, AMP_SHIFT'(0)}));
    root_sum <= root_sum_next;
    root_carry <= root_carry_next;
    lsb_hold <= cfg_lsb;
  end

  always_ff @(posedge stage_clk[0])
    lsb <= lsb_hold;

  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    logic signed [PRODUCT_WIDTH-1:0] in_phase;
    logic signed [PRODUCT_WIDTH-1:0] quadrature;
    logic signed [REAL_WIDTH-1:0]    real_value;
    logic signed [REAL_WIDTH-1:0]    imag_value;
    logic signed [REAL_WIDTH-1:0]    real_first_next;
    logic signed [REAL_WIDTH-1:0]    real_second_next;
    logic signed [REAL_WIDTH-1:0]    imag_first_next;
    logic signed [REAL_WIDTH-1:0]    imag_second_next;
    logic signed [REAL_WIDTH-1:0]    real_first;
    logic signed [REAL_WIDTH-1:0]    real_second;
    logic signed [REAL_WIDTH-1:0]    imag_first;
    logic signed [REAL_WIDTH-1:0]    imag_second;
    logic signed [SUM_WIDTH-1:0]     real_sum;
    logic signed [SUM_WIDTH-1:0]     imag_sum;
    logic signed [RESULT_WIDTH-1:0]  real_result;
    logic signed [RESULT_WIDTH-1:0]  imag_result;
    logic                            real_overflow;
    logic                            imag_overflow;
    logic [FIELD_WIDTH-1:0]          real_field;
    logic [FIELD_WIDTH-1:0]          imag_field;
    logic [FIELD_WIDTH-1:0]          real_output;
    logic [FIELD_WIDTH-1:0]          imag_output;

    assign in_phase = product_i[lane*PRODUCT_WIDTH +: PRODUCT_WIDTH];
    assign quadrature = product_q[lane*PRODUCT_WIDTH +: PRODUCT_WIDTH];

    // CARRIER AMPLITUDE, EDGE 18
    assign real_value = REAL_WIDTH'(in_phase) - amplitude;
    assign imag_value = REAL_WIDTH'(quadrature);

    if (lane % 3 == 0) begin : g_straight
      assign real_first_next = real_value;
      assign real_second_next = '0;
      assign imag_first_next = imag_value;
      assign imag_second_next = '0;
    end else begin : g_rotated
      logic signed [SCALED_WIDTH-1:0] phase_term;
      logic signed [SCALED_WIDTH-1:0] quadrature_term;
      logic [6:0][SCALED_WIDTH-1:0]   real_rows;
      logic [4:0][SCALED_WIDTH-1:0]   imag_rows;
      logic [SCALED_WIDTH-1:0]        real_sum_row;
      logic [SCALED_WIDTH-1:0]        real_carry_row;
      logic [SCALED_WIDTH-1:0]        imag_sum_row;
      logic [SCALED_WIDTH-1:0]        imag_carry_row;
      logic signed [SCALED_WIDTH-1:0] real_scaled;
      logic signed [SCALED_WIDTH-1:0] imag_scaled;

      // ROOT CONSTANT 887 = 1024 - 128 - 8 - 1
      // 887 X is formed as 887 I0 - 887 A, to keep the amplitude subtraction off the
      // path. A negated row enters inverted, and its +1 joins the constant row. The
      // registered rows of 887 A sum to 887 A - 3, so their negated pair gives 1 - 887 A.
      assign phase_term = SCALED_WIDTH'(in_phase);
      assign quadrature_term = SCALED_WIDTH'(quadrature);

      assign real_rows[0] = phase_term <<< 10;
      assign real_rows[1] = ~(phase_term <<< 7);
      assign real_rows[2] = ~(phase_term <<< 3);
      assign real_rows[3] = ~phase_term;
      assign real_rows[4] = ~root_sum;
      assign real_rows[5] = ~root_carry;
      assign real_rows[6] = SCALED_WIDTH'(2);

      assign imag_rows[0] = quadrature_term <<< 10;
      assign imag_rows[1] = ~(quadrature_term <<< 7);
      assign imag_rows[2] = ~(quadrature_term <<< 3);
      assign imag_rows[3] = ~quadrature_term;
      assign imag_rows[4] = SCALED_WIDTH'(3);

      kkr_csa_tree #(
        .WIDTH (SCALED_WIDTH),
        .ROWS  (7)
      ) u_real_tree (
        .rows  (real_rows),
        .sum   (real_sum_row),
        .carry (real_carry_row)
      );

      kkr_csa_tree #(
        .WIDTH (SCALED_WIDTH),
        .ROWS  (5)
      ) u_imag_tree (
        .rows  (imag_rows),
        .sum   (imag_sum_row),
        .carry (imag_carry_row)
      );

      assign real_scaled = signed'(real_sum_row + real_carry_row);
      assign imag_scaled = signed'(imag_sum_row + imag_carry_row);

      assign real_first_next = real_value >>> 1;
      assign real_second_next = REAL_WIDTH'(imag_scaled >>> ROOT_SHIFT);
      assign imag_first_next = imag_value >>> 1;
      assign imag_second_next = REAL_WIDTH'(real_scaled >>> ROOT_SHIFT);
    end

    always_ff @(posedge stage_clk[0]) begin
      real_first <= real_first_next;
      real_second <= real_second_next;
      imag_first <= imag_first_next;
      imag_second <= imag_second_next;
    end

    // ROTATION, SIDEBAND AND SATURATION, EDGE 19
    assign real_sum = rounded_sum(SUM_WIDTH'(real_first), REAL_FIRST_NEGATE[lane],
                                  SUM_WIDTH'(real_second), REAL_SECOND_NEGATE[lane]);
    assign imag_sum = rounded_sum(SUM_WIDTH'(imag_first), IMAG_FIRST_NEGATE[lane] ^ lsb,
                                  SUM_WIDTH'(imag_second), IMAG_SECOND_NEGATE[lane] ^ lsb);

    assign real_result = RESULT_WIDTH'(real_sum >>> OUTPUT_SHIFT);
    assign imag_result = RESULT_WIDTH'(imag_sum >>> OUTPUT_SHIFT);

    assign real_overflow = real_result[RESULT_WIDTH-1:FIELD_WIDTH-1] != {(RESULT_WIDTH - FIELD_WIDTH + 1){real_result[RESULT_WIDTH-1]}};
    assign imag_overflow = imag_result[RESULT_WIDTH-1:FIELD_WIDTH-1] != {(RESULT_WIDTH - FIELD_WIDTH + 1){imag_result[RESULT_WIDTH-1]}};

    assign real_field = real_overflow ? {real_result[RESULT_WIDTH-1], {(FIELD_WIDTH - 1){~real_result[RESULT_WIDTH-1]}}}
                                      : real_result[FIELD_WIDTH-1:0];
    assign imag_field = imag_overflow ? {imag_result[RESULT_WIDTH-1], {(FIELD_WIDTH - 1){~imag_result[RESULT_WIDTH-1]}}}
                                      : imag_result[FIELD_WIDTH-1:0];

    assign overflow[2*lane] = real_overflow;
    assign overflow[2*lane + 1] = imag_overflow;

    always_ff @(posedge stage_clk[1]) begin
      real_output <= real_field;
      imag_output <= imag_field;
    end

    assign fld_i[lane*FIELD_WIDTH +: FIELD_WIDTH] = real_output;
    assign fld_q[lane*FIELD_WIDTH +: FIELD_WIDTH] = imag_output;
  end

endmodule
