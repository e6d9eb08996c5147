// Top-level testbench with its random report back-pressure turned off by a plusarg.
module prach_update_tb;
  timeunit 1ns;
  timeprecision 1ps;

  prach_tb bench ();

  // BACK-PRESSURE OFF
  // The bench sets its flag from the run name at time 0, so the flag is forced rather than
  // written, which holds whatever order the two initial blocks run in.
  bit ready_high;

  initial begin
    ready_high = $test$plusargs("ready_high");
    if (ready_high)
      force bench.random_backpressure = 1'b0;
  end

  // A run that asks for rpt_ready high must never see it low
  always @(posedge bench.core_clk) begin
    if (ready_high && bench.core_armed && bench.core_rst_n === 1'b1 && bench.rpt_ready !== 1'b1) begin
      $display("ERROR: %0.3f ns, rpt_ready low under +ready_high", $realtime);
      $display("BENCH FAIL: rpt_ready low under +ready_high");
      $finish;
    end
  end
endmodule
