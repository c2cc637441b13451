// One tile's copy of the tile reset and the sample valid, placed at its column.
module kkr_column_ctrl (
  input  logic core_clk,
  input  logic rst_n,           // synchronized
  input  logic in_valid,
  output logic tile_rst_n,
  output logic tile_smp_valid
);

  always_ff @(posedge core_clk) begin
    tile_rst_n <= rst_n;
  end

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      tile_smp_valid <= 1'b0;
    end else begin
      tile_smp_valid <= in_valid;
    end
  end

endmodule
