// Unit bench for the peak picker: replays profile beats and records the reports.
`timescale 1ns / 1ps

module peak_picker_tb;

  `include "picker_bench.svh"

endmodule
