`timescale 1ns/1ps

module kkr_gating_top;

  kkr_lane_tb bench ();

  kkr_gating_monitor monitor ();

endmodule
