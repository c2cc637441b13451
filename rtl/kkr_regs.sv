// Register file in the core domain behind a four-phase port on the management clock.
module kkr_regs
  import kkr_pkg::*;
(
  input  logic                  core_clk,
  input  logic                  core_rst_n,      // synchronized
  input  logic                  mgmt_clk,
  input  logic                  mgmt_rst_n,      // synchronized
  input  logic                  scan_en,

  input  logic                  reg_req,
  input  logic                  reg_we,
  input  logic [7:0]            reg_addr,
  input  logic [15:0]           reg_wdata,
  output logic                  reg_ack,
  output logic [15:0]           reg_rdata,

  input  logic                  sat,
  input  logic [MEAN_WIDTH-1:0] mean,
  input  logic [AMP_WIDTH-1:0]  amplitude,
  output logic                  lsb,
  output logic                  freeze,
  output logic                  override_enable,
  output logic [15:0]           ratio,
  output logic [3:0]            avg_shift,
  output logic [AMP_WIDTH-1:0]  amp_override
);

  localparam logic [7:0] ADDR_ID = 8'h00;
  localparam logic [7:0] ADDR_CONTROL = 8'h01;
  localparam logic [7:0] ADDR_RATIO = 8'h02;
  localparam logic [7:0] ADDR_AVG_SHIFT = 8'h03;
  localparam logic [7:0] ADDR_AMP_OVERRIDE = 8'h04;
  localparam logic [7:0] ADDR_MEAN = 8'h05;
  localparam logic [7:0] ADDR_AMPLITUDE = 8'h06;
  localparam logic [7:0] ADDR_SAT_COUNT_LO = 8'h07;
  localparam logic [7:0] ADDR_SAT_COUNT_HI = 8'h08;

  localparam logic [15:0] LANE_ID = 16'h4B4B;
  localparam logic [15:0] RATIO_RESET = 16'hE8BA;   // CSPR = 10
  localparam logic [3:0] AVG_SHIFT_RESET = 4'd6;

  // MANAGEMENT PORT STAGE

  logic        port_flag;
  logic        port_we;
  logic [7:0]  port_addr;
  logic [15:0] port_wdata;
  logic        ack_sync;
  logic        take;
  logic        done;
  logic        core_ack;
  logic [15:0] core_rdata;

  kkr_sync u_ack_sync (
    .clk (mgmt_clk),
    .d   (core_ack),
    .q   (ack_sync)
  );

  // A new request waits for the previous acknowledge to return low, so the command
  // registers never change while the core can still read them.
  assign take = reg_req & ~port_flag & ~ack_sync & ~reg_ack;
  assign done = port_flag & ack_sync;

  always_ff @(posedge mgmt_clk) begin
    if (!mgmt_rst_n) begin
      port_flag <= 1'b0;
      reg_ack <= 1'b0;
      reg_rdata <= '0;
    end else begin
      port_flag <= take | (port_flag & ~ack_sync);
      reg_ack <= done | (reg_ack & reg_req);
      if (done) begin
        reg_rdata <= core_rdata;
      end
    end
  end

  always_ff @(posedge mgmt_clk) begin
    if (take) begin
      port_we <= reg_we;
      port_addr <= reg_addr;
      port_wdata <= reg_wdata;
    end
  end

  // CORE SIDE OF THE HANDSHAKE
  // The acknowledge and read data ignore the core reset, so a request performed before
  // a reset is acknowledged once and never repeated. A request waits out the reset.

  logic request;
  logic perform;
  logic write;
  logic read;

  kkr_sync u_request_sync (
    .clk (core_clk),
    .d   (port_flag),
    .q   (request)
  );

  assign perform = request & ~core_ack & core_rst_n;
  assign write = perform & port_we;
  assign read = perform & ~port_we;

  always_ff @(posedge core_clk) begin
    core_ack <= request & (core_ack | core_rst_n);
  end

  // REGISTER WORDS

  logic        control_clk;
  logic        ratio_clk;
  logic        shift_clk;
  logic        override_clk;
  logic        snapshot_clk;
  logic [31:0] sat_count;
  logic [15:0] sat_high;
  logic        clear_count;
  logic        snapshot;

  assign clear_count = write & (port_addr == ADDR_SAT_COUNT_LO);
  assign snapshot = read & (port_addr == ADDR_SAT_COUNT_LO);

  kkr_clock_gate u_control_gate (
    .clk         (core_clk),
    .enable      ((write & (port_addr == ADDR_CONTROL)) | ~core_rst_n),
    .test_enable (scan_en),
    .gated_clk   (control_clk)
  );

  always_ff @(posedge control_clk) begin
    if (!core_rst_n) begin
      lsb <= 1'b0;
      freeze <= 1'b0;
      override_enable <= 1'b0;
    end else begin
      lsb <= port_wdata[0];
      freeze <= port_wdata[1];
      override_enable <= port_wdata[2];
    end
  end

  kkr_clock_gate u_ratio_gate (
    .clk         (core_clk),
    .enable      ((write & (port_addr == ADDR_RATIO)) | ~core_rst_n),
    .test_enable (scan_en),
    .gated_clk   (ratio_clk)
  );

  always_ff @(posedge ratio_clk) begin
    if (!core_rst_n) begin
      ratio <= RATIO_RESET;
    end else begin
      ratio <= port_wdata;
    end
  end

  kkr_clock_gate u_shift_gate (
    .clk         (core_clk),
    .enable      ((write & (port_addr == ADDR_AVG_SHIFT)) | ~core_rst_n),
    .test_enable (scan_en),
    .gated_clk   (shift_clk)
  );

  always_ff @(posedge shift_clk) begin
    if (!core_rst_n) begin
      avg_shift <= AVG_SHIFT_RESET;
    end else begin
      avg_shift <= port_wdata[3:0];
    end
  end

  kkr_clock_gate u_override_gate (
    .clk         (core_clk),
    .enable      ((write & (port_addr == ADDR_AMP_OVERRIDE)) | ~core_rst_n),
    .test_enable (scan_en),
    .gated_clk   (override_clk)
  );

  always_ff @(posedge override_clk) begin
    if (!core_rst_n) begin
      amp_override <= '0;
    end else begin
      amp_override <= port_wdata[AMP_WIDTH-1:0];
    end
  end

  // SATURATION COUNT
  // A clearing write wins over an increment in the same cycle.

  always_ff @(posedge core_clk) begin
    if (!core_rst_n || clear_count) begin
      sat_count <= '0;
    end else if (sat && !(&sat_count)) begin
      sat_count <= sat_count + 32'd1;
    end
  end

  kkr_clock_gate u_snapshot_gate (
    .clk         (core_clk),
    .enable      (snapshot | ~core_rst_n),
    .test_enable (scan_en),
    .gated_clk   (snapshot_clk)
  );

  always_ff @(posedge snapshot_clk) begin
    if (!core_rst_n) begin
      sat_high <= '0;
    end else begin
      sat_high <= sat_count[31:16];
    end
  end

  // READ DATA

  logic [15:0] read_value;

  always_comb begin
    case (port_addr)
      ADDR_ID:           read_value = LANE_ID;
      ADDR_CONTROL:      read_value = {13'd0, override_enable, freeze, lsb};
      ADDR_RATIO:        read_value = ratio;
      ADDR_AVG_SHIFT:    read_value = {12'd0, avg_shift};
      ADDR_AMP_OVERRIDE: read_value = {1'b0, amp_override};
      ADDR_MEAN:         read_value = {2'b00, mean};
      ADDR_AMPLITUDE:    read_value = {1'b0, amplitude};
      ADDR_SAT_COUNT_LO: read_value = sat_count[15:0];
      ADDR_SAT_COUNT_HI: read_value = sat_high;
      default:           read_value = '0;
    endcase
  end

  // A write returns zero read data.
  always_ff @(posedge core_clk) begin
    if (perform) begin
      core_rdata <= port_we ? '0 : read_value;
    end
  end

endmodule
