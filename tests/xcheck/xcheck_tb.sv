module xcheck_tb;
  timeunit 1ns;
  timeprecision 1ps;

  localparam int REPORT_LIMIT = 10;

  prach_tb u_bench ();

  // RESET HISTORY
  bit core_asserted = 1'b0;
  bit core_released = 1'b0;
  bit ring_asserted = 1'b0;
  bit ring_released = 1'b0;

  // RESULTS
  longint core_edges = 0;
  longint ring_edges = 0;
  int     unknowns = 0;

  task automatic flag(input string name, input logic [7:0] value);
    unknowns++;
    if (unknowns <= REPORT_LIMIT)
      $error("XCHECK %s is %b at %0.3f ns", name, value, $realtime);
  endtask

  // CORE CLOCK DOMAIN
  always @(posedge u_bench.core_clk or negedge u_bench.core_clk) begin
    if (u_bench.core_rst_n === 1'b0)
      core_asserted = 1'b1;
    else if (core_asserted && u_bench.core_rst_n === 1'b1)
      core_released = 1'b1;

    if (core_released) begin
      core_edges++;
      if ($isunknown(u_bench.spec_ready))
        flag("spec_ready", 8'(u_bench.spec_ready));
      if ($isunknown(u_bench.rpt_valid))
        flag("rpt_valid", 8'(u_bench.rpt_valid));
      if ($isunknown(u_bench.scan_out))
        flag("scan_out", u_bench.scan_out);
    end
  end

  // RING CLOCK DOMAIN
  always @(posedge u_bench.ring_clk or negedge u_bench.ring_clk) begin
    if (u_bench.ring_rst_n === 1'b0)
      ring_asserted = 1'b1;
    else if (ring_asserted && u_bench.ring_rst_n === 1'b1)
      ring_released = 1'b1;

    if (ring_released) begin
      ring_edges++;
      if ($isunknown(u_bench.ring_out))
        flag("ring_out", u_bench.ring_out);
    end
  end

  final
    $display("XCHECK %0d core edges, %0d ring edges, %0d unknown", core_edges, ring_edges, unknowns);

endmodule
