`timescale 1ns/1ps

module kkr_trace_monitor;

  // LANE PINS
  wire clock = bench.dut.core_clk;
  wire reset_pin_n = bench.dut.core_rst_n;
  wire lane_valid = bench.dut.fld_valid;
  wire [479:0] lane_i = bench.dut.fld_i;
  wire [479:0] lane_q = bench.dut.fld_q;
  wire lane_ack = bench.dut.reg_ack;
  wire [15:0] lane_rdata = bench.dut.reg_rdata;
  wire [9:0] lane_scan = bench.dut.scan_out;

`ifdef KKR_TRACE_TILES
  // TILE PINS
  localparam int TILES = 8;

  wire [TILES-1:0]       tile_reset_n;
  wire [TILES-1:0]       tile_valid;
  wire [TILES-1:0][59:0] tile_i;
  wire [TILES-1:0][59:0] tile_q;
  wire [TILES-1:0][59:0] tile_log;
  wire [TILES-1:0]       tile_sat;

  `define KKR_TILE_PINS(k, tile) \
    assign tile_reset_n[k] = tile.core_rst_n; \
    assign tile_valid[k] = tile.fld_valid; \
    assign tile_i[k] = tile.fld_i; \
    assign tile_q[k] = tile.fld_q; \
    assign tile_log[k] = tile.log_data; \
    assign tile_sat[k] = tile.stat_sat;

  `KKR_TILE_PINS(0, bench.dut.u_tile_0)
  `KKR_TILE_PINS(1, bench.dut.u_tile_1)
  `KKR_TILE_PINS(2, bench.dut.u_tile_2)
  `KKR_TILE_PINS(3, bench.dut.u_tile_3)
  `KKR_TILE_PINS(4, bench.dut.u_tile_4)
  `KKR_TILE_PINS(5, bench.dut.u_tile_5)
  `KKR_TILE_PINS(6, bench.dut.u_tile_6)
  `KKR_TILE_PINS(7, bench.dut.u_tile_7)

  `undef KKR_TILE_PINS
`endif

  // TRACE FILE
  int file = 0;
  int core_edge = 0;

  initial begin
    string path;
    if (!$value$plusargs("trace_file=%s", path))
      $fatal(1, "TRACE FAIL: no +trace_file");
    file = $fopen(path, "w");
    if (file == 0)
      $fatal(1, "TRACE FAIL: cannot open %s", path);
  end

  always @(posedge clock)
    core_edge++;

  // Sampled at the falling edge, where the bench also drives its inputs. The field and
  // register outputs come from flops, so an input change at that edge cannot reach them.
  always @(negedge clock) begin
    $fwrite(file, "L %0d %b %b %h %h %b %h %h\n", core_edge, reset_pin_n, lane_valid,
            lane_i, lane_q, lane_ack, lane_rdata, lane_scan);
`ifdef KKR_TRACE_TILES
    for (int k = 0; k < TILES; k++)
      $fwrite(file, "T %0d %0d %b %b %h %h %h %b\n", core_edge, k, tile_reset_n[k], tile_valid[k],
              tile_i[k], tile_q[k], tile_log[k], tile_sat[k]);
`endif
  end

  final begin
    if (file != 0) begin
      $fwrite(file, "END %0d\n", core_edge);
      $fclose(file);
    end
  end

endmodule
