`timescale 1ns/1ps

module kkr_trace_top;

  kkr_lane_tb bench ();

  kkr_trace_monitor monitor ();

endmodule
