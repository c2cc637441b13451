`timescale 1ns/1ps

module kkr_vector_top;

  kkr_lane_tb bench ();

  kkr_vector_dump dump ();

endmodule
