`timescale 1ns/1ps

module kkr_gating_monitor;

  localparam int TILES = 8;
  localparam int GATES = 14;               // clock gates in each tile
  localparam int LATENCY = 22;
  localparam int MARGIN = 3;               // edges of slack on the idle rule
  localparam int PRINT_LIMIT = 20;

  // DESIGN SIGNALS
  wire clock = bench.dut.core_clk;
  wire reset_pin_n = bench.dut.core_rst_n;
  wire sample_valid = bench.dut.smp_valid;

  `define KKR_GATED_CLOCKS(tile) { \
    tile.u_carrier.u_rotation_gate.gated_clk, \
    tile.u_carrier.u_amplitude_gate.gated_clk, \
    tile.u_phasor.g_gate[4].u_gate.gated_clk, \
    tile.u_phasor.g_gate[3].u_gate.gated_clk, \
    tile.u_phasor.g_gate[2].u_gate.gated_clk, \
    tile.u_phasor.g_gate[1].u_gate.gated_clk, \
    tile.u_phasor.g_gate[0].u_gate.gated_clk, \
    tile.u_hilbert.g_gate[3].u_gate.gated_clk, \
    tile.u_hilbert.g_gate[2].u_gate.gated_clk, \
    tile.u_hilbert.g_gate[1].u_gate.gated_clk, \
    tile.u_hilbert.g_gate[0].u_gate.gated_clk, \
    tile.u_log.u_inner_gate.gated_clk, \
    tile.u_log.u_segment_gate.gated_clk, \
    tile.u_input_gate.gated_clk}

  wire [TILES-1:0][GATES-1:0] gated_clocks;

  assign gated_clocks[0] = `KKR_GATED_CLOCKS(bench.dut.u_tile_0);
  assign gated_clocks[1] = `KKR_GATED_CLOCKS(bench.dut.u_tile_1);
  assign gated_clocks[2] = `KKR_GATED_CLOCKS(bench.dut.u_tile_2);
  assign gated_clocks[3] = `KKR_GATED_CLOCKS(bench.dut.u_tile_3);
  assign gated_clocks[4] = `KKR_GATED_CLOCKS(bench.dut.u_tile_4);
  assign gated_clocks[5] = `KKR_GATED_CLOCKS(bench.dut.u_tile_5);
  assign gated_clocks[6] = `KKR_GATED_CLOCKS(bench.dut.u_tile_6);
  assign gated_clocks[7] = `KKR_GATED_CLOCKS(bench.dut.u_tile_7);

  `undef KKR_GATED_CLOCKS

  function automatic string gate_name(int tile, int gate);
    string unit;
    if (gate == 0)
      unit = "u_input_gate";
    else if (gate == 1)
      unit = "u_log.u_segment_gate";
    else if (gate == 2)
      unit = "u_log.u_inner_gate";
    else if (gate < 7)
      unit = $sformatf("u_hilbert.g_gate[%0d].u_gate", gate - 3);
    else if (gate < 12)
      unit = $sformatf("u_phasor.g_gate[%0d].u_gate", gate - 7);
    else if (gate == 12)
      unit = "u_carrier.u_amplitude_gate";
    else
      unit = "u_carrier.u_rotation_gate";
    return $sformatf("u_tile_%0d.%s", tile, unit);
  endfunction

  // RESET AND ACCEPT MODEL
  // The reset pin is modelled here, not read from the spine, so that a fault in the
  // tile reset path cannot hide a fault in the gates. The pin passes the two
  // synchronizer flops and then the spine register, so it acts on the tiles three edges
  // after it is sampled.
  int core_edge = 0;
  int last_accept_edge = -1000;
  bit tile_reset = 1'b0;
  logic [2:0] pin_history = '1;            // pin at the last three edges, newest in bit 0

  always @(posedge clock) begin
    core_edge++;
    tile_reset = !pin_history[2];
    if (pin_history[1] && sample_valid === 1'b1)
      last_accept_edge = core_edge;
    pin_history = {pin_history[1:0], reset_pin_n === 1'b1};
  end

  // GATE PULSES
  logic [TILES-1:0][GATES-1:0] clocks_before = '0;
  logic [TILES-1:0][GATES-1:0] clocks_rose = '0;

  always @(gated_clocks) begin
    clocks_rose = clocks_rose | (gated_clocks & ~clocks_before);
    clocks_before = gated_clocks;
  end

  // RULES
  bit armed = 1'b0;
  int reset_edges = 0;
  int idle_from = 0;
  int idle_edges = 0;
  int resets_checked = 0;
  int violations = 0;
  logic [TILES-1:0][GATES-1:0] reset_pulsed = '0;

  function automatic void violation(logic [TILES-1:0][GATES-1:0] gates, string what);
    int count;
    int first_tile;
    int first_gate;
    count = 0;
    for (int tile = TILES - 1; tile >= 0; tile--) begin
      for (int gate = GATES - 1; gate >= 0; gate--) begin
        if (gates[tile][gate]) begin
          count++;
          first_tile = tile;
          first_gate = gate;
        end
      end
    end
    violations++;
    if (violations <= PRINT_LIMIT) begin
      if (count > 1)
        $display("GATING FAIL at %0.3f ns (core edge %0d): %s and %0d more gates %s",
                 $realtime, core_edge, gate_name(first_tile, first_gate), count - 1, what);
      else
        $display("GATING FAIL at %0.3f ns (core edge %0d): %s %s",
                 $realtime, core_edge, gate_name(first_tile, first_gate), what);
    end
  endfunction

  // A pulse at the first edge of a tile reset can still come from the valid of a cycle in
  // flight, so the reset rule counts pulses from the second edge on. Resets of one edge
  // are below the interface minimum and are not checked.
  always @(negedge clock) begin
    if (tile_reset) begin
      armed = 1'b1;
      reset_edges++;
      if (reset_edges >= 2)
        reset_pulsed = reset_pulsed | clocks_rose;
      idle_from = core_edge + LATENCY + MARGIN;
    end else if (reset_edges > 0) begin
      if (reset_edges >= 2) begin
        resets_checked++;
        if (~reset_pulsed != '0)
          violation(~reset_pulsed, $sformatf("did not pulse in a tile reset of %0d edges", reset_edges));
      end
      reset_edges = 0;
      reset_pulsed = '0;
    end

    if (last_accept_edge + LATENCY + MARGIN > idle_from)
      idle_from = last_accept_edge + LATENCY + MARGIN;
    if (armed && !tile_reset && core_edge > idle_from) begin
      idle_edges++;
      if (clocks_rose != '0)
        violation(clocks_rose, $sformatf("pulsed with the pipeline idle since edge %0d",
                                         idle_from - LATENCY - MARGIN));
    end
    clocks_rose = '0;
  end

  // SUMMARY
  final begin
    if (violations > 0)
      $display("GATING FAIL: %0d violations, %0d idle edges and %0d tile resets checked",
               violations, idle_edges, resets_checked);
    else if (idle_edges == 0 || resets_checked == 0)
      $display("GATING FAIL: nothing to judge, %0d idle edges and %0d tile resets checked",
               idle_edges, resets_checked);
    else
      $display("GATING PASS: %0d gates, %0d idle edges and %0d tile resets checked",
               TILES * GATES, idle_edges, resets_checked);
  end

endmodule
