// Field of each lane from its log value and phase: exponential, sine and cosine, products.
module kkr_phasor
  import kkr_pkg::*;
  import kkr_tables_pkg::*;
#(
  parameter int PRODUCT_WIDTH = 21
) (
  input  logic                           core_clk,
  input  logic                           core_rst_n,
  input  logic                           scan_en,
  input  logic                           phase_valid,
  input  logic [LANES*PHASE_WIDTH-1:0]   phase_data,
  input  logic [LANES*LOG_WIDTH-1:0]     phase_log,
  output logic                           product_valid,
  output logic [LANES*PRODUCT_WIDTH-1:0] product_i,
  output logic [LANES*PRODUCT_WIDTH-1:0] product_q
);

  localparam int ARGUMENT_WIDTH = PHASE_WIDTH - 2;
  localparam int INNER_WIDTH = 17;       // c1 + c2 d lies in 4069..103039 for both tables
  localparam int ROUNDED_WIDTH = 11;     // one bit above the clamp at 1023
  localparam int SPLIT = 5;              // low bits of the trig value in the second partial product
  localparam int PARTIAL_WIDTH = MAG_WIDTH + SPLIT;
  localparam int EXP_SEGMENTS = 12;
  localparam int OUTER_ROWS = 8;
  localparam int SINE_SUM_WIDTH = 27;
  localparam int EXP_SUM_WIDTH = 25;
  localparam int SINE_SHIFT = 16;
  localparam int EXP_SHIFT = 14;

  // EXPONENTIAL TABLE, ZERO ABOVE ITS LAST SEGMENT
  function automatic logic signed [25:0] exp_coefficient(logic [3:0] segment, logic [1:0] term);
    logic signed [25:0] coefficient;
    coefficient = '0;
    for (int index = 0; index < EXP_SEGMENTS; index++)
      if (segment == 4'(index))
        coefficient = exp_coef(index, term);
    return coefficient;
  endfunction

  // QUADRATIC IN HORNER FORM
  function automatic logic [INNER_WIDTH-1:0] sine_inner(logic [ARGUMENT_WIDTH-1:0] argument);
    logic signed [27:0] value;
    value = sine_coef(argument[9:6], 1)
          + sine_coef(argument[9:6], 2) * signed'({1'b0, argument[5:0]});
    return value[INNER_WIDTH-1:0];
  endfunction

  // OUTER TERM ROWS
  // c0 + d inner + half an LSB, as rows for a carry-save tree: the sum is taken modulo
  // 2^27 (sine) or 2^25 (exponential), as in the single-adder form.
  function automatic logic [OUTER_ROWS-1:0][SINE_SUM_WIDTH-1:0] sine_rows(logic [ARGUMENT_WIDTH-1:0] argument,
                                                                          logic [INNER_WIDTH-1:0] inner);
    logic [OUTER_ROWS-1:0][SINE_SUM_WIDTH-1:0] rows;
    rows[0] = SINE_SUM_WIDTH'(sine_coef(argument[9:6], 0));
    rows[1] = SINE_SUM_WIDTH'(1 << (SINE_SHIFT - 1));
    for (int bit_index = 0; bit_index < 6; bit_index++)
      rows[2 + bit_index] = argument[bit_index] ? SINE_SUM_WIDTH'(inner) << bit_index : '0;
    return rows;
  endfunction

  function automatic logic [INNER_WIDTH-1:0] exp_inner(logic [LOG_WIDTH-1:0] log_value);
    logic signed [25:0] value;
    value = exp_coefficient(log_value[9:6], 1)
          + exp_coefficient(log_value[9:6], 2) * signed'({1'b0, log_value[5:0]});
    return value[INNER_WIDTH-1:0];
  endfunction

  function automatic logic [OUTER_ROWS-1:0][EXP_SUM_WIDTH-1:0] exp_rows(logic [LOG_WIDTH-1:0] log_value,
                                                                        logic [INNER_WIDTH-1:0] inner);
    logic [OUTER_ROWS-1:0][EXP_SUM_WIDTH-1:0] rows;
    rows[0] = EXP_SUM_WIDTH'(exp_coefficient(log_value[9:6], 0));
    rows[1] = EXP_SUM_WIDTH'(1 << (EXP_SHIFT - 1));
    for (int bit_index = 0; bit_index < 6; bit_index++)
      rows[2 + bit_index] = log_value[bit_index] ? EXP_SUM_WIDTH'(inner) << bit_index : '0;
    return rows;
  endfunction

  logic reset;
  logic [4:0] stage_valid;               // edges 13 to 17
  logic [4:0] stage_clk;

  assign reset = !core_rst_n;

  // VALID AND CLOCK GATES
  always_ff @(posedge core_clk) begin
    if (reset)
      stage_valid <= '0;
    else
      stage_valid <= {stage_valid[3:0], phase_valid};
  end

  assign product_valid = stage_valid[4];

  for (genvar stage = 0; stage < 5; stage++) begin : g_gate
    logic window_valid;

    if (stage == 0) begin : g_first
      assign window_valid = phase_valid;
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

  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    logic [PHASE_WIDTH-1:0]    phase;
    logic [LOG_WIDTH-1:0]      log_value;
    logic [ARGUMENT_WIDTH-1:0] cos_argument;
    logic [ARGUMENT_WIDTH-1:0] sin_argument;

    logic [ARGUMENT_WIDTH-1:0] table_cos_argument;
    logic [ARGUMENT_WIDTH-1:0] table_sin_argument;
    logic [LOG_WIDTH-1:0]      table_log;
    logic [INNER_WIDTH-1:0]    table_cos_inner;
    logic [INNER_WIDTH-1:0]    table_sin_inner;
    logic [INNER_WIDTH-1:0]    table_exp_inner;
    logic [1:0]                table_negative;

    logic [SINE_SUM_WIDTH-1:0] cos_sum_next;
    logic [SINE_SUM_WIDTH-1:0] cos_carry_next;
    logic [SINE_SUM_WIDTH-1:0] sin_sum_next;
    logic [SINE_SUM_WIDTH-1:0] sin_carry_next;
    logic [EXP_SUM_WIDTH-1:0]  exp_sum_next;
    logic [EXP_SUM_WIDTH-1:0]  exp_carry_next;
    logic [SINE_SUM_WIDTH-1:0] cos_sum;
    logic [SINE_SUM_WIDTH-1:0] cos_carry;
    logic [SINE_SUM_WIDTH-1:0] sin_sum;
    logic [SINE_SUM_WIDTH-1:0] sin_carry;
    logic [EXP_SUM_WIDTH-1:0]  exp_sum;
    logic [EXP_SUM_WIDTH-1:0]  exp_carry;
    logic                      magnitude_over;

    logic [SINE_SUM_WIDTH-1:0] cos_total;
    logic [SINE_SUM_WIDTH-1:0] sin_total;
    logic [EXP_SUM_WIDTH-1:0]  exp_total;
    logic [ROUNDED_WIDTH-1:0]  rounded_cos;
    logic [ROUNDED_WIDTH-1:0]  rounded_sin;
    logic [ROUNDED_WIDTH-1:0]  rounded_magnitude;
    logic [1:0]                rounded_negative;

    logic [MAG_WIDTH-1:0]      magnitude;
    logic [MAG_WIDTH-1:0]      cos_value;
    logic [MAG_WIDTH-1:0]      sin_value;
    logic [1:0]                value_negative;

    logic [PARTIAL_WIDTH-1:0]  cos_high;
    logic [PARTIAL_WIDTH-1:0]  cos_low;
    logic [PARTIAL_WIDTH-1:0]  sin_high;
    logic [PARTIAL_WIDTH-1:0]  sin_low;
    logic [1:0]                partial_negative;

    logic [PRODUCT_WIDTH-1:0]  in_phase;
    logic [PRODUCT_WIDTH-1:0]  quadrature;

    assign phase = phase_data[lane*PHASE_WIDTH +: PHASE_WIDTH];
    assign log_value = phase_log[lane*LOG_WIDTH +: LOG_WIDTH];

    // QUADRANT AND INNER TERMS, EDGE 13
    // Quadrants 0 and 2 read the cosine from the inverted turn and 1 and 3 the sine.
    assign cos_argument = phase[ARGUMENT_WIDTH-1:0] ^ {ARGUMENT_WIDTH{~phase[ARGUMENT_WIDTH]}};
    assign sin_argument = phase[ARGUMENT_WIDTH-1:0] ^ {ARGUMENT_WIDTH{phase[ARGUMENT_WIDTH]}};

    always_ff @(posedge stage_clk[0]) begin
      table_cos_argument <= cos_argument;
      table_sin_argument <= sin_argument;
      table_log <= log_value;
      table_cos_inner <= sine_inner(cos_argument);
      table_sin_inner <= sine_inner(sin_argument);
      table_exp_inner <= exp_inner(log_value);
      table_negative[0] <= phase[PHASE_WIDTH-1] ^ phase[PHASE_WIDTH-2];
      table_negative[1] <= phase[PHASE_WIDTH-1];
    end

    // OUTER TERMS IN CARRY-SAVE FORM, EDGE 14
    kkr_csa_tree #(
      .WIDTH (SINE_SUM_WIDTH),
      .ROWS  (OUTER_ROWS)
    ) u_cos_tree (
      .rows  (sine_rows(table_cos_argument, table_cos_inner)),
      .sum   (cos_sum_next),
      .carry (cos_carry_next)
    );

    kkr_csa_tree #(
      .WIDTH (SINE_SUM_WIDTH),
      .ROWS  (OUTER_ROWS)
    ) u_sin_tree (
      .rows  (sine_rows(table_sin_argument, table_sin_inner)),
      .sum   (sin_sum_next),
      .carry (sin_carry_next)
    );

    kkr_csa_tree #(
      .WIDTH (EXP_SUM_WIDTH),
      .ROWS  (OUTER_ROWS)
    ) u_exp_tree (
      .rows  (exp_rows(table_log, table_exp_inner)),
      .sum   (exp_sum_next),
      .carry (exp_carry_next)
    );

    always_ff @(posedge stage_clk[1]) begin
      cos_sum <= cos_sum_next;
      cos_carry <= cos_carry_next;
      sin_sum <= sin_sum_next;
      sin_carry <= sin_carry_next;
      exp_sum <= exp_sum_next;
      exp_carry <= exp_carry_next;
      magnitude_over <= table_log[9] & table_log[8];
      rounded_negative <= table_negative;
    end

    // ROUNDING AND CLAMP, EDGE 15
    assign cos_total = cos_sum + cos_carry;
    assign sin_total = sin_sum + sin_carry;
    assign exp_total = exp_sum + exp_carry;
    assign rounded_cos = cos_total[SINE_SHIFT +: ROUNDED_WIDTH];
    assign rounded_sin = sin_total[SINE_SHIFT +: ROUNDED_WIDTH];
    assign rounded_magnitude = exp_total[EXP_SHIFT +: ROUNDED_WIDTH];

    always_ff @(posedge stage_clk[2]) begin
      magnitude <= rounded_magnitude[MAG_WIDTH-1:0] | {MAG_WIDTH{rounded_magnitude[MAG_WIDTH] | magnitude_over}};
      cos_value <= rounded_cos[MAG_WIDTH-1:0] | {MAG_WIDTH{rounded_cos[MAG_WIDTH]}};
      sin_value <= rounded_sin[MAG_WIDTH-1:0] | {MAG_WIDTH{rounded_sin[MAG_WIDTH]}};
      value_negative <= rounded_negative;
    end

    // PARTIAL PRODUCTS, EDGE 16
    always_ff @(posedge stage_clk[3]) begin
      cos_high <= magnitude * cos_value[MAG_WIDTH-1:SPLIT];
      cos_low <= magnitude * cos_value[SPLIT-1:0];
      sin_high <= magnitude * sin_value[MAG_WIDTH-1:SPLIT];
      sin_low <= magnitude * sin_value[SPLIT-1:0];
      partial_negative <= value_negative;
    end

    // SIGNED PRODUCTS, EDGE 17
    // A negative product is formed as ~high + ~low + 2, so that one carry chain serves both signs.
    always_ff @(posedge stage_clk[4]) begin
      in_phase <= (PRODUCT_WIDTH'({cos_high, SPLIT'(0)}) ^ {PRODUCT_WIDTH{partial_negative[0]}})
                + (PRODUCT_WIDTH'(cos_low) ^ {PRODUCT_WIDTH{partial_negative[0]}})
                + PRODUCT_WIDTH'({partial_negative[0], 1'b0});
      quadrature <= (PRODUCT_WIDTH'({sin_high, SPLIT'(0)}) ^ {PRODUCT_WIDTH{partial_negative[1]}})
                  + (PRODUCT_WIDTH'(sin_low) ^ {PRODUCT_WIDTH{partial_negative[1]}})
                  + PRODUCT_WIDTH'({partial_negative[1], 1'b0});
    end

    assign product_i[lane*PRODUCT_WIDTH +: PRODUCT_WIDTH] = in_phase;
    assign product_q[lane*PRODUCT_WIDTH +: PRODUCT_WIDTH] = quadrature;
  end

endmodule
