`timescale 1ns/1ps

module kkr_vector_dump;

  // $realtime comes truncated to the module's time unit here, so this module counts in ps.
  timeunit 1ps;
  timeprecision 1ps;

  string prefix = "virus";
  string test_name = "";
  int core_file = 0;
  int mgmt_file = 0;
  int write_file = 0;
  longint core_cycle = 0;
  longint mgmt_cycle = 0;
  logic request_previous = 1'b0;
  int writes = 0;

  function automatic longint now_ps();
    return longint'($realtime);
  endfunction

  function automatic int open_file(string path);
    int handle;
    handle = $fopen(path, "w");
    if (handle == 0)
      $fatal(1, "VECTORS FAIL: can't open %s", path);
    $fwrite(handle, "# Written by tb/kkr_vector_dump.sv beside kkr_lane_tb, +test=%s (make virus-vectors).\n",
            test_name);
    return handle;
  endfunction

  // FILES
  initial begin
    void'($value$plusargs("vectors=%s", prefix));
    void'($value$plusargs("test=%s", test_name));
    core_file = open_file({prefix, "_core.vec"});
    $fwrite(core_file, "# One line per rising core_clk edge: the inputs that the edge samples and the outputs\n");
    $fwrite(core_file, "# present just before it. Buses are hex, most significant digit first.\n");
    $fwrite(core_file, "# cycle time_ps core_rst_n smp_valid smp_data fld_valid fld_i fld_q\n");
    mgmt_file = open_file({prefix, "_mgmt.vec"});
    $fwrite(mgmt_file, "# One line per rising mgmt_clk edge, sampled as in the core file.\n");
    $fwrite(mgmt_file, "# cycle time_ps mgmt_rst_n reg_req reg_we reg_addr reg_wdata reg_ack reg_rdata\n");
    write_file = open_file({prefix, "_writes.txt"});
    $fwrite(write_file, "# Each register write, at the first mgmt_clk edge that samples its request.\n");
    $fwrite(write_file, "# mgmt_cycle core_cycle time_ps reg_addr reg_wdata\n");
  end

  // CORE DOMAIN
  always @(posedge bench.core_clk) begin
    $fwrite(core_file, "%0d %0d %b %b %h %b %h %h\n", core_cycle, now_ps(), bench.core_rst_n,
            bench.smp_valid, bench.smp_data, bench.fld_valid, bench.fld_i, bench.fld_q);
    core_cycle++;
  end

  // MANAGEMENT DOMAIN
  always @(posedge bench.mgmt_clk) begin
    $fwrite(mgmt_file, "%0d %0d %b %b %b %h %h %b %h\n", mgmt_cycle, now_ps(), bench.mgmt_rst_n,
            bench.reg_req, bench.reg_we, bench.reg_addr, bench.reg_wdata, bench.reg_ack, bench.reg_rdata);
    if (bench.reg_req === 1'b1 && request_previous !== 1'b1 && bench.reg_we === 1'b1) begin
      $fwrite(write_file, "%0d %0d %0d %h %h\n", mgmt_cycle, core_cycle, now_ps(), bench.reg_addr,
              bench.reg_wdata);
      writes++;
    end
    request_previous = bench.reg_req;
    mgmt_cycle++;
  end

  final begin
    $fclose(core_file);
    $fclose(mgmt_file);
    $fclose(write_file);
    $display("VECTORS %0d core cycles, %0d mgmt cycles, %0d register writes", core_cycle, mgmt_cycle, writes);
  end

endmodule
