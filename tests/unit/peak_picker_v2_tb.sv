// Unit bench for the peak picker of release 2.0: replays profile beats and records the reports.
`timescale 1ns / 1ps

module peak_picker_v2_tb;

  logic occ_skip;
  int   dropped_beats;
  int   dropped_stalls;

  // END CHECKS
  `define PICKER_END_CHECKS \
    $display("picker bench: %0d beats of dropped readouts, %0d cycles without a take", dropped_beats, \
             dropped_stalls); \
    if (dropped_stalls != 0) begin \
      $fatal(1, "a dropped readout was not taken at one beat a cycle"); \
    end

  `include "picker_bench.svh"
  `undef PICKER_END_CHECKS

  always_comb begin
    occ_skip = occasions[occ_index][18];
  end

  // DROPPED READOUTS
  // Bit 257 of a beat marks a readout that the picker must drop. Its data beats must be taken in
  // every cycle in which all four lanes have one, whatever the report FIFO holds.
  initial begin
    dropped_beats = 0;
    dropped_stalls = 0;
  end

  always @(posedge clk) begin
    if (rst_n) begin
      if ((beat_index < n_beats) && beats[beat_index][257] && !beats[beat_index][256]
          && (pdp_valid == 4'hf)) begin
        if (pdp_take) begin
          dropped_beats <= dropped_beats + 1;
        end else begin
          dropped_stalls <= dropped_stalls + 1;
        end
      end
    end
  end

endmodule
