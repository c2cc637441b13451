// Carry-save reduction of a set of rows to a sum row and a carry row.
module kkr_csa_tree #(
  parameter int WIDTH = 16,
  parameter int ROWS = 3
) (
  input  logic [ROWS-1:0][WIDTH-1:0] rows,
  output logic [WIDTH-1:0]           sum,
  output logic [WIDTH-1:0]           carry
);

  // Every full group of three rows becomes two, and the rest pass down a level.
  localparam int GROUPS = ROWS / 3;
  localparam int NEXT_ROWS = ROWS - GROUPS;

  if (ROWS == 1) begin : g_single
    assign sum = rows[0];
    assign carry = '0;
  end else if (ROWS == 2) begin : g_pair
    assign sum = rows[0];
    assign carry = rows[1];
  end else begin : g_level
    logic [NEXT_ROWS-1:0][WIDTH-1:0] next_rows;

    for (genvar group = 0; group < GROUPS; group++) begin : g_group
      logic [WIDTH-1:0] a;
      logic [WIDTH-1:0] b;
      logic [WIDTH-1:0] c;

      assign a = rows[3 * group];
      assign b = rows[3 * group + 1];
      assign c = rows[3 * group + 2];
      assign next_rows[2 * group] = a ^ b ^ c;
      assign next_rows[2 * group + 1] = ((a & b) | (a & c) | (b & c)) << 1;
    end

    for (genvar row = 3 * GROUPS; row < ROWS; row++) begin : g_pass
      assign next_rows[row - GROUPS] = rows[row];
    end

    kkr_csa_tree #(
      .WIDTH (WIDTH),
      .ROWS  (NEXT_ROWS)
    ) u_next (
      .rows  (next_rows),
      .sum   (sum),
      .carry (carry)
    );
  end

endmodule
