// Core resets against the load enable of the status copy, bound into cfg_status_cdc.
module status_reset_monitor (
  input logic core_clk,
  input logic core_rst_n,
  input logic load,
  input logic request,
  input logic acknowledge
);

  localparam int SHOWN_ERRORS = 10;

  // Checks start at the first release, once the reset has cleared the random start state
  logic armed = 1'b0;

  always @(posedge core_rst_n)
    armed = 1'b1;

  // FAILURES
  int errors = 0;

  function automatic void fail(input string reason);
    errors++;
    if (errors <= SHOWN_ERRORS)
      $display("STATUS_RESET FAIL: %s", reason);
  endfunction

  // RESETS WITH A COPY IN FLIGHT
  // The flops are cleared in the NBA region, so their values before the reset are read here
  int      resets = 0;
  int      in_flight = 0;
  logic    request_at_reset;
  logic    acknowledge_at_reset;
  realtime reset_time;

  always @(negedge core_rst_n) begin
    request_at_reset = request;
    acknowledge_at_reset = acknowledge;
    reset_time = $realtime;
    if (armed) begin
      resets++;
      if (request && !acknowledge)
        in_flight++;
    end
  end

  // LOAD ENABLE IN RESET
  int rises = 0;
  int reset_loads = 0;

  always @(posedge load) begin
    if (armed && !core_rst_n) begin
      rises++;
      fail($sformatf("load rose at %0.3f ns, %0.3f ns into core reset %0d, asserted with request %b and acknowledge %b",
                     $realtime, $realtime - reset_time, resets, request_at_reset, acknowledge_at_reset));
    end
  end

  always @(posedge core_clk) begin
    if (armed && !core_rst_n && load)
      reset_loads++;
  end

  // SUMMARY
  final begin
    $display("FIGURE status_reset_core_resets %0d, %0d with a copy in flight", resets, in_flight);
    $display("FIGURE status_reset_load_rises %0d, %0d copies loaded in a core reset", rises, reset_loads);
    if (in_flight == 0)
      fail("no core reset was asserted with a copy in flight");
    if (errors == 0)
      $display("STATUS_RESET PASS: %0d core resets, %0d with a copy in flight, load low in every one", resets, in_flight);
    else
      $display("STATUS_RESET FAIL: %0d errors over %0d core resets", errors, resets);
  end

endmodule

bind cfg_status_cdc status_reset_monitor u_reset_monitor (.*);
