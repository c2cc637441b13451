// Registers and halo wiring of the spine channel between the tile rows.
module kkr_spine
  import kkr_pkg::*;
(
  input  logic                            core_clk,
  input  logic                            rst_n,           // synchronized
  input  logic                            scan_en,

  input  logic                            in_valid,
  input  logic [SAMPLES*SAMPLE_WIDTH-1:0] in_data,
  output logic [TILES-1:0]                tile_rst_n,
  output logic [TILES-1:0]                tile_smp_valid,
  output logic [SAMPLES*SAMPLE_WIDTH-1:0] tile_smp_data,

  input  logic [SAMPLES*LOG_WIDTH-1:0]    log_data,
  output logic [TILES*HALO*LOG_WIDTH-1:0] halo_past,
  output logic [TILES*HALO*LOG_WIDTH-1:0] halo_next,

  input  logic [AMP_WIDTH-1:0]            amp_use,
  input  logic                            lsb,
  output logic [TILES*AMP_WIDTH-1:0]      cfg_amp,
  output logic [TILES-1:0]                cfg_lsb,

  input  logic [TILES-1:0]                tile_fld_valid,
  input  logic [SAMPLES*FIELD_WIDTH-1:0]  tile_fld_i,
  input  logic [SAMPLES*FIELD_WIDTH-1:0]  tile_fld_q,
  input  logic [TILES-1:0]                tile_stat_sat,
  output logic                            field_valid,
  output logic [SAMPLES*FIELD_WIDTH-1:0]  field_i,
  output logic [SAMPLES*FIELD_WIDTH-1:0]  field_q,
  output logic                            sat
);

  localparam int TILE_SAMPLE_BITS = LANES * SAMPLE_WIDTH;
  localparam int TILE_FIELD_BITS = LANES * FIELD_WIDTH;
  localparam int HALO_BITS = HALO * LOG_WIDTH;

  // TILE RESET AND SAMPLE VALID
  // Each tile has its own copy of the reset and the sample valid at its column, as it has
  // of the configuration, since one register cannot drive the whole channel in a cycle
  // (signoff-3: the one reset register missed the tile's budget at tile 4 by 42.7 ps).
  // The copies are separate instances, which keeps synthesis from merging them. The
  // tiles leave reset one edge after the top.
  for (genvar k = 0; k < TILES; k++) begin : g_column
    kkr_column_ctrl u_column (
      .core_clk       (core_clk),
      .rst_n          (rst_n),
      .in_valid       (in_valid),
      .tile_rst_n     (tile_rst_n[k]),
      .tile_smp_valid (tile_smp_valid[k])
    );
  end

  // SAMPLE TRANSPORT

  for (genvar k = 0; k < TILES; k++) begin : g_sample
    logic                        sample_clk;
    logic [TILE_SAMPLE_BITS-1:0] column;

    kkr_clock_gate u_sample_gate (
      .clk         (core_clk),
      .enable      (in_valid | ~rst_n),
      .test_enable (scan_en),
      .gated_clk   (sample_clk)
    );

    always_ff @(posedge sample_clk) begin
      column <= in_data[k * TILE_SAMPLE_BITS +: TILE_SAMPLE_BITS];
    end

    assign tile_smp_data[k * TILE_SAMPLE_BITS +: TILE_SAMPLE_BITS] = column;
  end

  // LOG GATHER
  // Stage 1 holds every log value of a cycle one edge after the log output register,
  // stage 2 one edge later. Stage 2 skips tile 0's column, because no halo takes a
  // sample below 6 from it.

  logic [SAMPLES*LOG_WIDTH-1:0]               stage_1;
  logic [SAMPLES*LOG_WIDTH-1:LANES*LOG_WIDTH] stage_2;

  always_ff @(posedge core_clk) begin
    stage_1 <= log_data;
    stage_2 <= stage_1[SAMPLES*LOG_WIDTH-1:LANES*LOG_WIDTH];
  end

  // HALO SELECTION
  // Past position p of tile k is sample 6k - p, next position q is sample 6k + 6 + q.
  // A sample of the same cycle comes from stage 1 for the past halo and from stage 2
  // for the next halo. Across the cycle seam the other stage gives the right cycle.

  for (genvar k = 0; k < TILES; k++) begin : g_halo
    for (genvar p = 1; p <= HALO; p++) begin : g_past
      localparam int G = LANES * k - p;
      localparam int SLOT = k * HALO_BITS + LOG_WIDTH * (p - 1);
      if (G >= 0) begin : g_same
        assign halo_past[SLOT +: LOG_WIDTH] = stage_1[G * LOG_WIDTH +: LOG_WIDTH];
      end else begin : g_previous
        assign halo_past[SLOT +: LOG_WIDTH] = stage_2[(G + SAMPLES) * LOG_WIDTH +: LOG_WIDTH];
      end
    end

    for (genvar q = 0; q < HALO; q++) begin : g_next
      localparam int G = LANES * k + LANES + q;
      localparam int SLOT = k * HALO_BITS + LOG_WIDTH * q;
      if (G < SAMPLES) begin : g_same
        assign halo_next[SLOT +: LOG_WIDTH] = stage_2[G * LOG_WIDTH +: LOG_WIDTH];
      end else begin : g_following
        assign halo_next[SLOT +: LOG_WIDTH] = stage_1[(G - SAMPLES) * LOG_WIDTH +: LOG_WIDTH];
      end
    end
  end

  // CONFIGURATION BROADCAST
  // One register here and one in each tile's carrier, so that the carrier stage,
  // loading at edge 18 of a cycle, sees the amplitude and sideband as they stood just
  // after edge 15. Each tile has its own copy at its column, since one register cannot
  // drive the whole channel in a cycle. The copies are separate instances, which keeps
  // synthesis from merging them.
  for (genvar k = 0; k < TILES; k++) begin : g_config
    kkr_config_reg u_config (
      .core_clk (core_clk),
      .amp_use  (amp_use),
      .lsb      (lsb),
      .cfg_amp  (cfg_amp[k * AMP_WIDTH +: AMP_WIDTH]),
      .cfg_lsb  (cfg_lsb[k])
    );
  end

  // FIELD TRANSPORT
  // Valid and saturation are also cleared by the tiles' own reset, which ends one edge
  // later than the top's (tile 0's copy, whose valid this register takes). A one-cycle reset would otherwise let a tile's last output
  // through.

  always_ff @(posedge core_clk) begin
    if (!rst_n || !tile_rst_n[0]) begin
      field_valid <= 1'b0;
      sat <= 1'b0;
    end else begin
      field_valid <= tile_fld_valid[0];
      sat <= |tile_stat_sat;
    end
  end

  for (genvar k = 0; k < TILES; k++) begin : g_field
    logic                       field_clk;
    logic [TILE_FIELD_BITS-1:0] column_i;
    logic [TILE_FIELD_BITS-1:0] column_q;

    kkr_clock_gate u_field_gate (
      .clk         (core_clk),
      .enable      (tile_fld_valid[k] | ~rst_n),
      .test_enable (scan_en),
      .gated_clk   (field_clk)
    );

    always_ff @(posedge field_clk) begin
      column_i <= tile_fld_i[k * TILE_FIELD_BITS +: TILE_FIELD_BITS];
      column_q <= tile_fld_q[k * TILE_FIELD_BITS +: TILE_FIELD_BITS];
    end

    assign field_i[k * TILE_FIELD_BITS +: TILE_FIELD_BITS] = column_i;
    assign field_q[k * TILE_FIELD_BITS +: TILE_FIELD_BITS] = column_q;
  end

endmodule
