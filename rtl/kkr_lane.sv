// Top level of the lane receiver.
module kkr_lane
  import kkr_pkg::*;
(
  input  logic                            core_clk,
  input  logic                            mgmt_clk,
  input  logic                            core_rst_n,
  input  logic                            mgmt_rst_n,

  input  logic                            smp_valid,
  input  logic [SAMPLES*SAMPLE_WIDTH-1:0] smp_data,
  output logic                            fld_valid,
  output logic [SAMPLES*FIELD_WIDTH-1:0]  fld_i,
  output logic [SAMPLES*FIELD_WIDTH-1:0]  fld_q,

  input  logic                            reg_req,
  input  logic                            reg_we,
  input  logic [7:0]                      reg_addr,
  input  logic [15:0]                     reg_wdata,
  output logic                            reg_ack,
  output logic [15:0]                     reg_rdata,

  input  logic                            scan_en,
  // Chains 8 and 9 run through the top's own flops and are stitched after synthesis.
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [LANE_CHAINS-1:0]          scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [LANE_CHAINS-1:0]          scan_out
);

  localparam int TILE_SAMPLE_BITS = LANES * SAMPLE_WIDTH;
  localparam int TILE_LOG_BITS = LANES * LOG_WIDTH;
  localparam int TILE_FIELD_BITS = LANES * FIELD_WIDTH;
  localparam int HALO_BITS = HALO * LOG_WIDTH;

  // RESETS

  logic core_rst_sync_n;
  logic mgmt_rst_sync_n;

  kkr_sync u_core_reset_sync (
    .clk (core_clk),
    .d   (core_rst_n),
    .q   (core_rst_sync_n)
  );

  kkr_sync u_mgmt_reset_sync (
    .clk (mgmt_clk),
    .d   (mgmt_rst_n),
    .q   (mgmt_rst_sync_n)
  );

  // INPUT REGISTER

  logic                            in_valid;
  logic [SAMPLES*SAMPLE_WIDTH-1:0] in_data;
  logic                            input_clk;

  always_ff @(posedge core_clk) begin
    if (!core_rst_sync_n) begin
      in_valid <= 1'b0;
    end else begin
      in_valid <= smp_valid;
    end
  end

  kkr_clock_gate u_input_gate (
    .clk         (core_clk),
    .enable      (smp_valid | ~core_rst_sync_n),
    .test_enable (scan_en),
    .gated_clk   (input_clk)
  );

  always_ff @(posedge input_clk) begin
    in_data <= smp_data;
  end

  // SPINE

  logic [TILES-1:0]                tile_rst_n;
  logic [TILES-1:0]                tile_smp_valid;
  logic [SAMPLES*SAMPLE_WIDTH-1:0] tile_smp_data;
  logic [SAMPLES*LOG_WIDTH-1:0]    log_data;
  logic [TILES*HALO_BITS-1:0]      halo_past;
  logic [TILES*HALO_BITS-1:0]      halo_next;
  logic [AMP_WIDTH-1:0]            amp_use;
  logic                            lsb;
  logic [TILES*AMP_WIDTH-1:0]      cfg_amp;
  logic [TILES-1:0]                cfg_lsb;
  logic [TILES-1:0]                tile_fld_valid;
  logic [SAMPLES*FIELD_WIDTH-1:0]  tile_fld_i;
  logic [SAMPLES*FIELD_WIDTH-1:0]  tile_fld_q;
  logic [TILES-1:0]                tile_stat_sat;
  logic                            field_valid;
  logic [SAMPLES*FIELD_WIDTH-1:0]  field_i;
  logic [SAMPLES*FIELD_WIDTH-1:0]  field_q;
  logic                            sat;

  kkr_spine u_spine (
    .core_clk       (core_clk),
    .rst_n          (core_rst_sync_n),
    .scan_en        (scan_en),
    .in_valid       (in_valid),
    .in_data        (in_data),
    .tile_rst_n     (tile_rst_n),
    .tile_smp_valid (tile_smp_valid),
    .tile_smp_data  (tile_smp_data),
    .log_data       (log_data),
    .halo_past      (halo_past),
    .halo_next      (halo_next),
    .amp_use        (amp_use),
    .lsb            (lsb),
    .cfg_amp        (cfg_amp),
    .cfg_lsb        (cfg_lsb),
    .tile_fld_valid (tile_fld_valid),
    .tile_fld_i     (tile_fld_i),
    .tile_fld_q     (tile_fld_q),
    .tile_stat_sat  (tile_stat_sat),
    .field_valid    (field_valid),
    .field_i        (field_i),
    .field_q        (field_q),
    .sat            (sat)
  );

  // ESTIMATOR

  logic                  freeze;
  logic                  override_enable;
  logic [15:0]           ratio;
  logic [3:0]            avg_shift;
  logic [AMP_WIDTH-1:0]  amp_override;
  logic [MEAN_WIDTH-1:0] mean;
  logic [AMP_WIDTH-1:0]  amplitude;

  kkr_amp_est u_amp_est (
    .core_clk        (core_clk),
    .rst_n           (core_rst_sync_n),
    .in_valid        (in_valid),
    .in_data         (in_data),
    .freeze          (freeze),
    .avg_shift       (avg_shift),
    .ratio           (ratio),
    .override_enable (override_enable),
    .amp_override    (amp_override),
    .mean            (mean),
    .amplitude       (amplitude),
    .amp_use         (amp_use)
  );

  // REGISTER PORT

  kkr_regs u_regs (
    .core_clk        (core_clk),
    .core_rst_n      (core_rst_sync_n),
    .mgmt_clk        (mgmt_clk),
    .mgmt_rst_n      (mgmt_rst_sync_n),
    .scan_en         (scan_en),
    .reg_req         (reg_req),
    .reg_we          (reg_we),
    .reg_addr        (reg_addr),
    .reg_wdata       (reg_wdata),
    .reg_ack         (reg_ack),
    .reg_rdata       (reg_rdata),
    .sat             (sat),
    .mean            (mean),
    .amplitude       (amplitude),
    .lsb             (lsb),
    .freeze          (freeze),
    .override_enable (override_enable),
    .ratio           (ratio),
    .avg_shift       (avg_shift),
    .amp_override    (amp_override)
  );

  // TILES
  // Lane chain j threads chain j of the tiles in ring order.

  logic [TILES-1:0][TILE_CHAINS-1:0] tile_scan;

  kkr_tile u_tile_0 (
    .core_clk   (core_clk),
    .core_rst_n (tile_rst_n[0]),
    .scan_en    (scan_en),
    .scan_in    (scan_in[TILE_CHAINS-1:0]),
    .scan_out   (tile_scan[0]),
    .smp_valid  (tile_smp_valid[0]),
    .smp_data   (tile_smp_data[0 * TILE_SAMPLE_BITS +: TILE_SAMPLE_BITS]),
    .log_data   (log_data[0 * TILE_LOG_BITS +: TILE_LOG_BITS]),
    .halo_past  (halo_past[0 * HALO_BITS +: HALO_BITS]),
    .halo_next  (halo_next[0 * HALO_BITS +: HALO_BITS]),
    .cfg_amp    (cfg_amp[0 * AMP_WIDTH +: AMP_WIDTH]),
    .cfg_lsb    (cfg_lsb[0]),
    .fld_valid  (tile_fld_valid[0]),
    .fld_i      (tile_fld_i[0 * TILE_FIELD_BITS +: TILE_FIELD_BITS]),
    .fld_q      (tile_fld_q[0 * TILE_FIELD_BITS +: TILE_FIELD_BITS]),
    .stat_sat   (tile_stat_sat[0])
  );

  kkr_tile u_tile_1 (
    .core_clk   (core_clk),
    .core_rst_n (tile_rst_n[1]),
    .scan_en    (scan_en),
    .scan_in    (tile_scan[0]),
    .scan_out   (tile_scan[1]),
    .smp_valid  (tile_smp_valid[1]),
    .smp_data   (tile_smp_data[1 * TILE_SAMPLE_BITS +: TILE_SAMPLE_BITS]),
    .log_data   (log_data[1 * TILE_LOG_BITS +: TILE_LOG_BITS]),
    .halo_past  (halo_past[1 * HALO_BITS +: HALO_BITS]),
    .halo_next  (halo_next[1 * HALO_BITS +: HALO_BITS]),
    .cfg_amp    (cfg_amp[1 * AMP_WIDTH +: AMP_WIDTH]),
    .cfg_lsb    (cfg_lsb[1]),
    .fld_valid  (tile_fld_valid[1]),
    .fld_i      (tile_fld_i[1 * TILE_FIELD_BITS +: TILE_FIELD_BITS]),
    .fld_q      (tile_fld_q[1 * TILE_FIELD_BITS +: TILE_FIELD_BITS]),
    .stat_sat   (tile_stat_sat[1])
  );

  kkr_tile u_tile_2 (
    .core_clk   (core_clk),
    .core_rst_n (tile_rst_n[2]),
    .scan_en    (scan_en),
    .scan_in    (tile_scan[1]),
    .scan_out   (tile_scan[2]),
    .smp_valid  (tile_smp_valid[2]),
    .smp_data   (tile_smp_data[2 * TILE_SAMPLE_BITS +: TILE_SAMPLE_BITS]),
    .log_data   (log_data[2 * TILE_LOG_BITS +: TILE_LOG_BITS]),
    .halo_past  (halo_past[2 * HALO_BITS +: HALO_BITS]),
    .halo_next  (halo_next[2 * HALO_BITS +: HALO_BITS]),
    .cfg_amp    (cfg_amp[2 * AMP_WIDTH +: AMP_WIDTH]),
    .cfg_lsb    (cfg_lsb[2]),
    .fld_valid  (tile_fld_valid[2]),
    .fld_i      (tile_fld_i[2 * TILE_FIELD_BITS +: TILE_FIELD_BITS]),
    .fld_q      (tile_fld_q[2 * TILE_FIELD_BITS +: TILE_FIELD_BITS]),
    .stat_sat   (tile_stat_sat[2])
  );

  kkr_tile u_tile_3 (
    .core_clk   (core_clk),
    .core_rst_n (tile_rst_n[3]),
    .scan_en    (scan_en),
    .scan_in    (tile_scan[2]),
    .scan_out   (tile_scan[3]),
    .smp_valid  (tile_smp_valid[3]),
    .smp_data   (tile_smp_data[3 * TILE_SAMPLE_BITS +: TILE_SAMPLE_BITS]),
    .log_data   (log_data[3 * TILE_LOG_BITS +: TILE_LOG_BITS]),
    .halo_past  (halo_past[3 * HALO_BITS +: HALO_BITS]),
    .halo_next  (halo_next[3 * HALO_BITS +: HALO_BITS]),
    .cfg_amp    (cfg_amp[3 * AMP_WIDTH +: AMP_WIDTH]),
    .cfg_lsb    (cfg_lsb[3]),
    .fld_valid  (tile_fld_valid[3]),
    .fld_i      (tile_fld_i[3 * TILE_FIELD_BITS +: TILE_FIELD_BITS]),
    .fld_q      (tile_fld_q[3 * TILE_FIELD_BITS +: TILE_FIELD_BITS]),
    .stat_sat   (tile_stat_sat[3])
  );

  kkr_tile u_tile_4 (
    .core_clk   (core_clk),
    .core_rst_n (tile_rst_n[4]),
    .scan_en    (scan_en),
    .scan_in    (tile_scan[3]),
    .scan_out   (tile_scan[4]),
    .smp_valid  (tile_smp_valid[4]),
    .smp_data   (tile_smp_data[4 * TILE_SAMPLE_BITS +: TILE_SAMPLE_BITS]),
    .log_data   (log_data[4 * TILE_LOG_BITS +: TILE_LOG_BITS]),
    .halo_past  (halo_past[4 * HALO_BITS +: HALO_BITS]),
    .halo_next  (halo_next[4 * HALO_BITS +: HALO_BITS]),
    .cfg_amp    (cfg_amp[4 * AMP_WIDTH +: AMP_WIDTH]),
    .cfg_lsb    (cfg_lsb[4]),
    .fld_valid  (tile_fld_valid[4]),
    .fld_i      (tile_fld_i[4 * TILE_FIELD_BITS +: TILE_FIELD_BITS]),
    .fld_q      (tile_fld_q[4 * TILE_FIELD_BITS +: TILE_FIELD_BITS]),
    .stat_sat   (tile_stat_sat[4])
  );

  kkr_tile u_tile_5 (
    .core_clk   (core_clk),
    .core_rst_n (tile_rst_n[5]),
    .scan_en    (scan_en),
    .scan_in    (tile_scan[4]),
    .scan_out   (tile_scan[5]),
    .smp_valid  (tile_smp_valid[5]),
    .smp_data   (tile_smp_data[5 * TILE_SAMPLE_BITS +: TILE_SAMPLE_BITS]),
    .log_data   (log_data[5 * TILE_LOG_BITS +: TILE_LOG_BITS]),
    .halo_past  (halo_past[5 * HALO_BITS +: HALO_BITS]),
    .halo_next  (halo_next[5 * HALO_BITS +: HALO_BITS]),
    .cfg_amp    (cfg_amp[5 * AMP_WIDTH +: AMP_WIDTH]),
    .cfg_lsb    (cfg_lsb[5]),
    .fld_valid  (tile_fld_valid[5]),
    .fld_i      (tile_fld_i[5 * TILE_FIELD_BITS +: TILE_FIELD_BITS]),
    .fld_q      (tile_fld_q[5 * TILE_FIELD_BITS +: TILE_FIELD_BITS]),
    .stat_sat   (tile_stat_sat[5])
  );

  kkr_tile u_tile_6 (
    .core_clk   (core_clk),
    .core_rst_n (tile_rst_n[6]),
    .scan_en    (scan_en),
    .scan_in    (tile_scan[5]),
    .scan_out   (tile_scan[6]),
    .smp_valid  (tile_smp_valid[6]),
    .smp_data   (tile_smp_data[6 * TILE_SAMPLE_BITS +: TILE_SAMPLE_BITS]),
    .log_data   (log_data[6 * TILE_LOG_BITS +: TILE_LOG_BITS]),
    .halo_past  (halo_past[6 * HALO_BITS +: HALO_BITS]),
    .halo_next  (halo_next[6 * HALO_BITS +: HALO_BITS]),
    .cfg_amp    (cfg_amp[6 * AMP_WIDTH +: AMP_WIDTH]),
    .cfg_lsb    (cfg_lsb[6]),
    .fld_valid  (tile_fld_valid[6]),
    .fld_i      (tile_fld_i[6 * TILE_FIELD_BITS +: TILE_FIELD_BITS]),
    .fld_q      (tile_fld_q[6 * TILE_FIELD_BITS +: TILE_FIELD_BITS]),
    .stat_sat   (tile_stat_sat[6])
  );

  kkr_tile u_tile_7 (
    .core_clk   (core_clk),
    .core_rst_n (tile_rst_n[7]),
    .scan_en    (scan_en),
    .scan_in    (tile_scan[6]),
    .scan_out   (tile_scan[7]),
    .smp_valid  (tile_smp_valid[7]),
    .smp_data   (tile_smp_data[7 * TILE_SAMPLE_BITS +: TILE_SAMPLE_BITS]),
    .log_data   (log_data[7 * TILE_LOG_BITS +: TILE_LOG_BITS]),
    .halo_past  (halo_past[7 * HALO_BITS +: HALO_BITS]),
    .halo_next  (halo_next[7 * HALO_BITS +: HALO_BITS]),
    .cfg_amp    (cfg_amp[7 * AMP_WIDTH +: AMP_WIDTH]),
    .cfg_lsb    (cfg_lsb[7]),
    .fld_valid  (tile_fld_valid[7]),
    .fld_i      (tile_fld_i[7 * TILE_FIELD_BITS +: TILE_FIELD_BITS]),
    .fld_q      (tile_fld_q[7 * TILE_FIELD_BITS +: TILE_FIELD_BITS]),
    .stat_sat   (tile_stat_sat[7])
  );

  // the top's own chains are added when the scan flops are stitched
  assign scan_out = {2'b00, tile_scan[TILES-1]};

  // OUTPUT REGISTER

  logic output_clk;

  always_ff @(posedge core_clk) begin
    if (!core_rst_sync_n) begin
      fld_valid <= 1'b0;
    end else begin
      fld_valid <= field_valid;
    end
  end

  kkr_clock_gate u_output_gate (
    .clk         (core_clk),
    .enable      (field_valid | ~core_rst_sync_n),
    .test_enable (scan_en),
    .gated_clk   (output_clk)
  );

  always_ff @(posedge output_clk) begin
    fld_i <= field_i;
    fld_q <= field_q;
  end

endmodule
