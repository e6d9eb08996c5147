// Shifts random data through the eight scan chains of a netlist and checks each chain's length.
// Every local variable is assigned apart from its declaration, since the simulator runs an
// initializer inside a loop only once.
`timescale 1ns/1ps
module scan_shift_tb;
  localparam int CHAINS = 8;
  localparam int MARGIN = 256;                   // cycles shifted beyond the longest chain

  logic clk = 1'b0;
  logic [CHAINS-1:0] scan_in = '0;
  wire [CHAINS-1:0] scan_out;

  // DESIGN UNDER TEST
  // Both clocks run together at the shift rate, with every other input held inactive.
`ifdef TOP_LEVEL
  shorebird_prach dut (
    .core_clk(clk), .core_rst_n(1'b1), .ring_clk(clk), .ring_rst_n(1'b1),
    .scan_en(1'b1), .test_mode(1'b1), .scan_in(scan_in), .scan_out(scan_out),
    .spec_valid(1'b0), .spec_data(64'd0), .spec_last(1'b0), .spec_first(1'b0), .spec_ready(),
    .rpt_valid(), .rpt_ready(1'b0), .rpt_data(),
    .ring_in(8'd0), .ring_shift(1'b0), .ring_capture(1'b0), .ring_update(1'b0), .ring_out()
  );
`else
  prach_lane dut (
    .core_clk(clk), .core_rst_n(1'b1), .scan_en(1'b1), .test_mode(1'b1),
    .scan_in(scan_in), .scan_out(scan_out),
    .bc_valid(1'b0), .bc_sop(1'b0), .bc_data(32'd0), .bc_tag(16'd0), .cfg_q(10'd0),
    .pdp_valid(), .pdp_head(), .pdp_data(), .pdp_ready(1'b0), .st_hold()
  );
`endif

  always #20 clk = ~clk;

  int expected [CHAINS];
  bit sent [CHAINS][$];
  bit seen [CHAINS][$];

  // The bit driven in cycle t is taken by rising edge t and leaves a chain of n flops after
  // rising edge t + n - 1. The delay that matches every bit is the chain's length.
  function automatic int measured_length(int chain, int longest);
    for (int length = 1; length <= longest + MARGIN / 2; length++) begin
      int mismatches;
      mismatches = 0;
      for (int t = length - 1; t < seen[chain].size(); t++) begin
        if (seen[chain][t] != sent[chain][t - length + 1]) begin
          mismatches++;
        end
      end
      if (mismatches == 0) begin
        return length;
      end
    end
    return -1;
  endfunction

  initial begin
    int longest = 0;
    int cycles;
    int failures = 0;

    for (int chain = 0; chain < CHAINS; chain++) begin
      if (!$value$plusargs($sformatf("length%0d=%%d", chain), expected[chain])) begin
        $fatal(1, "SCAN no +length%0d given", chain);
      end
      if (expected[chain] > longest) begin
        longest = expected[chain];
      end
    end
    cycles = longest + MARGIN;

    // SHIFT
    for (int t = 0; t < cycles; t++) begin
      @(negedge clk);
      if (t > 0) begin
        for (int chain = 0; chain < CHAINS; chain++) begin
          seen[chain].push_back(scan_out[chain]);
        end
      end
      for (int chain = 0; chain < CHAINS; chain++) begin
        scan_in[chain] = 1'($urandom);
        sent[chain].push_back(scan_in[chain]);
      end
    end
    @(negedge clk);
    for (int chain = 0; chain < CHAINS; chain++) begin
      seen[chain].push_back(scan_out[chain]);
    end

    // CHECK
    // A constant stream would match at every delay.
    for (int chain = 0; chain < CHAINS; chain++) begin
      int ones;
      ones = 0;
      foreach (sent[chain][t]) begin
        ones += int'(sent[chain][t]);
      end
      if (ones == 0 || ones == sent[chain].size()) begin
        $fatal(1, "SCAN the stream into chain %0d is constant", chain);
      end
    end
    for (int chain = 0; chain < CHAINS; chain++) begin
      int length;
      length = measured_length(chain, longest);
      if (length == expected[chain]) begin
        $display("SCAN chain %0d: %0d flops, every bit out after %0d edges", chain, expected[chain], length);
      end else begin
        failures++;
        if (length < 0) begin
          $display("SCAN chain %0d: %0d flops, the data out matches the data in at no delay", chain, expected[chain]);
        end else begin
          $display("SCAN chain %0d: %0d flops, but the data arrives after %0d edges", chain, expected[chain], length);
        end
      end
    end
    if (failures > 0) begin
      $fatal(1, "SCAN FAIL: %0d of %0d chains", failures, CHAINS);
    end
    $display("SCAN PASS: %0d chains, %0d cycles shifted", CHAINS, cycles);
    $finish;
  end
endmodule
