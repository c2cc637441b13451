// Six-sample tile of the lane: log, Hilbert filter, phasor and carrier stages.
module kkr_tile
  import kkr_pkg::*;
(
  input  logic                          core_clk,
  input  logic                          core_rst_n,
  input  logic                          scan_en,
  input  logic [TILE_CHAINS-1:0]        scan_in,
  output logic [TILE_CHAINS-1:0]        scan_out,
  input  logic                          smp_valid,
  input  logic [LANES*SAMPLE_WIDTH-1:0] smp_data,
  output logic [LANES*LOG_WIDTH-1:0]    log_data,
  input  logic [HALO*LOG_WIDTH-1:0]     halo_past,
  input  logic [HALO*LOG_WIDTH-1:0]     halo_next,
  input  logic [AMP_WIDTH-1:0]          cfg_amp,
  input  logic                          cfg_lsb,
  output logic                          fld_valid,
  output logic [LANES*FIELD_WIDTH-1:0]  fld_i,
  output logic [LANES*FIELD_WIDTH-1:0]  fld_q,
  output logic                          stat_sat
);

  localparam int PRODUCT_WIDTH = 21;     // I0 and Q0 in units of 2^-16

  logic                           reset;
  logic                           input_clk;
  logic                           sample_valid;
  logic [LANES*SAMPLE_WIDTH-1:0]  sample_data;
  logic                           log_valid;
  logic                           phase_valid;
  logic [LANES*PHASE_WIDTH-1:0]   phase_data;
  logic [LANES*LOG_WIDTH-1:0]     phase_log;
  logic                           product_valid;
  logic [LANES*PRODUCT_WIDTH-1:0] product_i;
  logic [LANES*PRODUCT_WIDTH-1:0] product_q;

  assign reset = !core_rst_n;

  // SCAN
  // The chains are stitched after synthesis, and until then each one is a wire.
  assign scan_out = scan_in;

  // TILE INPUT REGISTER
  kkr_clock_gate u_input_gate (
    .clk         (core_clk),
    .enable      (smp_valid | reset),
    .test_enable (scan_en),
    .gated_clk   (input_clk)
  );

  always_ff @(posedge core_clk) begin
    if (reset)
      sample_valid <= 1'b0;
    else
      sample_valid <= smp_valid;
  end

  always_ff @(posedge input_clk)
    sample_data <= smp_data;

  // UNITS
  kkr_log u_log (
    .core_clk     (core_clk),
    .core_rst_n   (core_rst_n),
    .scan_en      (scan_en),
    .sample_valid (sample_valid),
    .sample_data  (sample_data),
    .log_valid    (log_valid),
    .log_data     (log_data)
  );

  kkr_hilbert u_hilbert (
    .core_clk    (core_clk),
    .core_rst_n  (core_rst_n),
    .scan_en     (scan_en),
    .log_valid   (log_valid),
    .log_data    (log_data),
    .halo_past   (halo_past),
    .halo_next   (halo_next),
    .phase_valid (phase_valid),
    .phase_data  (phase_data),
    .phase_log   (phase_log)
  );

  kkr_phasor #(
    .PRODUCT_WIDTH (PRODUCT_WIDTH)
  ) u_phasor (
    .core_clk      (core_clk),
    .core_rst_n    (core_rst_n),
    .scan_en       (scan_en),
    .phase_valid   (phase_valid),
    .phase_data    (phase_data),
    .phase_log     (phase_log),
    .product_valid (product_valid),
    .product_i     (product_i),
    .product_q     (product_q)
  );

  kkr_carrier #(
    .PRODUCT_WIDTH (PRODUCT_WIDTH)
  ) u_carrier (
    .core_clk      (core_clk),
    .core_rst_n    (core_rst_n),
    .scan_en       (scan_en),
    .product_valid (product_valid),
    .product_i     (product_i),
    .product_q     (product_q),
    .cfg_amp       (cfg_amp),
    .cfg_lsb       (cfg_lsb),
    .fld_valid     (fld_valid),
    .fld_i         (fld_i),
    .fld_q         (fld_q),
    .stat_sat      (stat_sat)
  );

endmodule
