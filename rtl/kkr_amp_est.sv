// Carrier amplitude from the running mean intensity and the carrier-to-signal ratio.
module kkr_amp_est
  import kkr_pkg::*;
(
  input  logic                            core_clk,
  input  logic                            rst_n,
  input  logic                            in_valid,
  input  logic [SAMPLES*SAMPLE_WIDTH-1:0] in_data,
  input  logic                            freeze,
  input  logic [3:0]                      avg_shift,
  input  logic [15:0]                     ratio,
  input  logic                            override_enable,
  input  logic [AMP_WIDTH-1:0]            amp_override,
  output logic [MEAN_WIDTH-1:0]           mean,
  output logic [AMP_WIDTH-1:0]            amplitude,
  output logic [AMP_WIDTH-1:0]            amp_use
);

  localparam int WORD_WIDTH = 30;
  localparam int GROUPS = 4;
  localparam int GROUP_SIZE = SAMPLES / GROUPS;
  localparam int MAX_ROWS = GROUP_SIZE;
  localparam int GROUP_WIDTH = 12;       // twelve samples, up to 3060
  localparam int SUM_WIDTH = 14;         // 48 samples, up to 12240
  localparam int RATIO_WIDTH = 16;

  typedef logic [WORD_WIDTH-1:0] word_t;
  typedef logic [MAX_ROWS-1:0][WORD_WIDTH-1:0] rows_t;

  typedef struct packed {
    word_t sum;
    word_t carry;
  } pair_t;

  // CARRY-SAVE HELPERS

  function automatic word_t csa_sum(word_t x, word_t y, word_t z);
    return x ^ y ^ z;
  endfunction

  function automatic word_t csa_carry(word_t x, word_t y, word_t z);
    return ((x & y) | (x & z) | (y & z)) << 1;
  endfunction

  // Rows beyond count are ignored. Sums wrap at 2^30, which no caller reaches.
  function automatic pair_t compress(rows_t rows, int count);
    rows_t next;
    int left;
    int triples;
    left = count;
    for (int level = 0; level < MAX_ROWS; level++) begin
      if (left > 2) begin
        triples = left / 3;
        next = rows;
        for (int t = 0; t < MAX_ROWS / 3; t++) begin
          if (t < triples) begin
            next[2 * t] = csa_sum(rows[3 * t], rows[3 * t + 1], rows[3 * t + 2]);
            next[2 * t + 1] = csa_carry(rows[3 * t], rows[3 * t + 1], rows[3 * t + 2]);
          end
        end
        for (int m = 0; m < 2; m++) begin
          if (m < left % 3) begin
            next[2 * triples + m] = rows[3 * triples + m];
          end
        end
        left = 2 * triples + left % 3;
        rows = next;
      end
    end
    return {rows[0], rows[1]};
  endfunction

  function automatic word_t add_pair(pair_t pair);
    return pair.sum + pair.carry;
  endfunction

  // CYCLE SUM, STAGE 1
  // Four groups of twelve samples, each left as a sum and a carry row. Both rows are
  // below the group's total, so twelve bits hold them.

  logic                                valid_1;
  logic [2*GROUPS-1:0][GROUP_WIDTH-1:0] group_rows;

  for (genvar j = 0; j < GROUPS; j++) begin : g_group
    rows_t samples;
    pair_t group;

    always_comb begin
      samples = '0;
      for (int i = 0; i < GROUP_SIZE; i++) begin
        samples[i] = word_t'(in_data[(j * GROUP_SIZE + i) * SAMPLE_WIDTH +: SAMPLE_WIDTH]);
      end
    end

    assign group = compress(samples, GROUP_SIZE);

    always_ff @(posedge core_clk) begin
      group_rows[2 * j] <= group.sum[GROUP_WIDTH-1:0];
      group_rows[2 * j + 1] <= group.carry[GROUP_WIDTH-1:0];
    end
  end

  // CYCLE SUM, STAGE 2

  logic                 valid_2;
  logic [SUM_WIDTH-1:0] cycle_sum;
  rows_t                sum_rows;

  always_comb begin
    sum_rows = '0;
    for (int j = 0; j < 2 * GROUPS; j++) begin
      sum_rows[j] = word_t'(group_rows[j]);
    end
  end

  always_ff @(posedge core_clk) begin
    cycle_sum <= SUM_WIDTH'(add_pair(compress(sum_rows, 2 * GROUPS)));
  end

  // CYCLE MEAN
  // 1365/1024 stands for 64/48, and 1365 is the sum of 4^k for k = 0 to 5.

  logic                  valid_3;
  logic [MEAN_WIDTH-1:0] cycle_mean;
  rows_t                 scale_rows;

  always_comb begin
    scale_rows = '0;
    for (int k = 0; k < 6; k++) begin
      scale_rows[k] = word_t'(cycle_sum) << (2 * k);
    end
  end

  always_ff @(posedge core_clk) begin
    cycle_mean <= MEAN_WIDTH'(add_pair(compress(scale_rows, 6)) >> 10);
  end

  // valid bits
  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      valid_1 <= 1'b0;
      valid_2 <= 1'b0;
      valid_3 <= 1'b0;
    end else begin
      valid_1 <= in_valid;
      valid_2 <= valid_1;
      valid_3 <= valid_2;
    end
  end

  // RUNNING MEAN
  // a + ((c << 16) - a) >>> s is formed as a + (c << 16 >> s) + ~(a >> s) + 1, with the
  // + 1 only when the bits shifted out of a are all zero, which makes the shift a floor.
  // The three rows and the carry-in then need one compressor and one adder.

  word_t accum;
  word_t target;
  word_t kept;
  logic  exact;
  pair_t update;

  assign target = {cycle_mean, 16'd0} >> avg_shift;
  assign kept = ~(accum >> avg_shift);
  assign exact = (accum & ~({WORD_WIDTH{1'b1}} << avg_shift)) == '0;
  assign update.sum = csa_sum(accum, target, kept);
  assign update.carry = csa_carry(accum, target, kept) | word_t'(exact);

  // The update's adder is a unit of its own, so that synthesis maps it apart from the
  // shifter and the compressor: merged with them, ABC's mapping took the loop from accum
  // back to accum to 895 ps, against 841 ps apart (the lane netlist of signoff-4, timed
  // without wires at SS).
  word_t accum_next;

  kkr_adder #(.WIDTH(WORD_WIDTH)) u_accum_adder (
    .a   (update.sum),
    .b   (update.carry),
    .sum (accum_next)
  );

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      accum <= '0;
    end else if (valid_3 && !freeze) begin
      accum <= accum_next;
    end
  end

  // Rounded, because the floor in the update settles the accumulator just below 2^16 c.
  assign mean = accum[WORD_WIDTH-1 -: MEAN_WIDTH] + MEAN_WIDTH'(accum[15]);

  // AMPLITUDE
  // One root takes the 16 edges of the count. At count 0 the finished root loads the
  // amplitude and the operands of the next one are captured. Counts 1 to 8 form the
  // product two ratio bits at a time, and counts 9 to 15 and the following 0 take two
  // root bits each, the last step feeding the amplitude register directly.

  logic [3:0]             root_count;
  word_t                  multiplicand;
  logic [RATIO_WIDTH-1:0] multiplier;
  logic [31:0]            product;       // then the radicand, with two zero bits on top
  word_t                  partial_low;
  word_t                  partial_high;
  pair_t                  product_step;

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      root_count <= '0;
    end else begin
      root_count <= root_count + 4'd1;
    end
  end

  assign partial_low = multiplier[0] ? multiplicand : '0;
  assign partial_high = multiplier[1] ? multiplicand << 1 : '0;
  assign product_step.sum = csa_sum(product[WORD_WIDTH-1:0], partial_low, partial_high);
  assign product_step.carry = csa_carry(product[WORD_WIDTH-1:0], partial_low, partial_high);

  // The product starts at r when the mean rounds up, which keeps the mean's
  // incrementer out of this path.
  always_ff @(posedge core_clk) begin
    if (root_count == 4'd0) begin
      multiplicand <= word_t'(accum[WORD_WIDTH-1 -: MEAN_WIDTH]);
      multiplier <= ratio;
    end else begin
      multiplicand <= multiplicand << 2;
      multiplier <= multiplier >> 2;
    end
  end

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      product <= '0;
    end else if (root_count == 4'd0) begin
      product <= accum[15] ? 32'(ratio) : '0;
    end else if (root_count <= 4'd8) begin
      product <= 32'(add_pair(product_step));
    end else begin
      product <= product << 4;
    end
  end

  // ROOT
  // Two root bits a step. With x the remainder followed by the next four radicand bits,
  // the digit d is the largest of 0 to 3 with 8qd + d^2 <= x, so the three trials
  // 8q + 1, 16q + 4 and 24q + 9 are subtracted side by side. A trial t is added as the
  // complement of t - 1, and 24q + 9 as two rows (16q + 5 and 8q + 4), so no adder needs
  // a carry in. The remainder never exceeds twice the root, so 16 bits hold it. Eight
  // steps give 16 root bits, and the top one is always zero because the radicand is
  // below 2^30.

  localparam int TRIAL_WIDTH = 21;       // x below 2^20, trials below 2^18

  typedef logic [TRIAL_WIDTH-1:0] trial_t;

  typedef struct packed {
    logic [15:0]          remainder;
    logic [AMP_WIDTH-1:0] root;
  } root_t;

  root_t       root_state;
  root_t       root_next;
  logic [19:0] partial;
  logic [1:0]  digit;
  word_t       trial_high;
  word_t       trial_low;
  pair_t       trial_rows;
  // Only the sign and the low 16 bits of a remainder are used.
  /* verilator lint_off UNUSEDSIGNAL */
  trial_t      remainder_1;
  trial_t      remainder_2;
  trial_t      remainder_3;
  /* verilator lint_on UNUSEDSIGNAL */

  assign partial = {root_state.remainder, product[31:28]};
  assign remainder_1 = trial_t'(partial) + ~trial_t'({root_state.root, 3'b000});
  assign remainder_2 = trial_t'(partial) + ~trial_t'({root_state.root, 4'b0011});
  assign trial_high = ~word_t'({root_state.root, 4'b0100});
  assign trial_low = ~word_t'({root_state.root, 3'b011});
  assign trial_rows.sum = csa_sum(word_t'(partial), trial_high, trial_low);
  assign trial_rows.carry = csa_carry(word_t'(partial), trial_high, trial_low);
  assign remainder_3 = trial_t'(add_pair(trial_rows));

  assign digit = !remainder_3[TRIAL_WIDTH-1] ? 2'd3 :
                 !remainder_2[TRIAL_WIDTH-1] ? 2'd2 :
                 !remainder_1[TRIAL_WIDTH-1] ? 2'd1 : 2'd0;
  assign root_next.remainder = !remainder_3[TRIAL_WIDTH-1] ? remainder_3[15:0] :
                               !remainder_2[TRIAL_WIDTH-1] ? remainder_2[15:0] :
                               !remainder_1[TRIAL_WIDTH-1] ? remainder_1[15:0] : partial[15:0];
  assign root_next.root = {root_state.root[AMP_WIDTH-3:0], digit};

  always_ff @(posedge core_clk) begin
    if (!rst_n || root_count <= 4'd8) begin
      root_state <= '0;
    end else begin
      root_state <= root_next;
    end
  end

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      amplitude <= '0;
    end else if (root_count == 4'd0) begin
      amplitude <= root_next.root;
    end
  end

  assign amp_use = override_enable ? amp_override : amplitude;

endmodule
