// One tile's copy of the amplitude and sideband configuration, placed at its column.
module kkr_config_reg
  import kkr_pkg::*;
(
  input  logic                 core_clk,
  input  logic [AMP_WIDTH-1:0] amp_use,
  input  logic                 lsb,
  output logic [AMP_WIDTH-1:0] cfg_amp,
  output logic                 cfg_lsb
);

  always_ff @(posedge core_clk) begin
    cfg_amp <= amp_use;
    cfg_lsb <= lsb;
  end

endmodule
