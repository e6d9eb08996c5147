module prach_port_checks (
  input  logic        core_clk,
  input  logic        core_rst_n,
  input  logic        ring_clk,
  input  logic        core_armed,     // set once core_rst_n has been asserted
  input  logic        ring_armed,     // set once ring_rst_n has been asserted and released
  input  logic        spec_valid,
  input  logic        spec_ready,
  input  logic [63:0] spec_data,
  input  logic        spec_last,
  input  logic        spec_first,
  input  logic        rpt_valid,
  input  logic        rpt_ready,
  input  logic [63:0] rpt_data,
  input  logic [7:0]  ring_out,
  output logic        failed
);
  timeunit 1ns;
  timeprecision 1ps;

  logic        spec_waiting = 1'b0;
  logic [65:0] spec_held;
  logic        rpt_waiting = 1'b0;
  logic [63:0] rpt_held;

  initial failed = 1'b0;

  task automatic report_error(input string message);
    $display("ERROR: %0.3f ns: %s", $realtime, message);
    failed = 1'b1;
  endtask

  // CORE PORTS
  always @(posedge core_clk) begin
    if (core_armed) begin
      if ($isunknown(spec_ready))
        report_error("spec_ready is unknown");
      if ($isunknown(rpt_valid))
        report_error("rpt_valid is unknown");
      if (rpt_valid === 1'b1 && $isunknown(rpt_data))
        report_error("rpt_data is unknown while rpt_valid is high");

      if (!core_rst_n) begin
        if (spec_ready !== 1'b0)
          report_error("spec_ready is high while core_rst_n is asserted");
        if (rpt_valid !== 1'b0)
          report_error("rpt_valid is high while core_rst_n is asserted");
      end

      if (core_rst_n && spec_waiting) begin
        if (spec_valid !== 1'b1)
          report_error("spec_valid fell before the beat was accepted");
        else if ({spec_first, spec_last, spec_data} !== spec_held)
          report_error("spec_data, spec_last or spec_first changed while waiting for spec_ready");
      end

      if (core_rst_n && rpt_waiting) begin
        if (rpt_valid !== 1'b1)
          report_error("rpt_valid fell before the report was accepted");
        else if (rpt_data !== rpt_held)
          report_error($sformatf("rpt_data changed while waiting for rpt_ready: %h then %h",
                                 rpt_held, rpt_data));
      end
    end

    spec_waiting <= core_rst_n && spec_valid === 1'b1 && spec_ready !== 1'b1;
    spec_held <= {spec_first, spec_last, spec_data};
    rpt_waiting <= core_rst_n && rpt_valid === 1'b1 && rpt_ready !== 1'b1;
    rpt_held <= rpt_data;
  end

  // RING PORT
  always @(posedge ring_clk) begin
    if (ring_armed && $isunknown(ring_out))
      report_error("ring_out is unknown after ring reset");
  end

endmodule
