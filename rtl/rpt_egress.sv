// Report output register at the east pins with a skid entry for rpt_ready.
module rpt_egress (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        in_valid,
  output logic        in_ready,
  input  logic [63:0] in_data,
  output logic        rpt_valid,
  input  logic        rpt_ready,
  output logic [63:0] rpt_data
);

  logic        skid_valid;
  logic [63:0] skid_data;
  logic        load;
  logic        take;
  logic        park;
  logic        out_clock;
  logic        skid_clock;

  // rpt_ready reaches only the two clock gates and the control flops, which keeps the pin path short
  assign load = ~rpt_valid | rpt_ready;
  assign in_ready = ~skid_valid;
  assign take = in_valid & ~skid_valid;
  assign park = take & ~load;

  clock_gate u_cg_out (
    .clk         (clk),
    .enable      (load),
    .test_enable (scan_en),
    .gated_clk   (out_clock)
  );

  clock_gate u_cg_skid (
    .clk         (clk),
    .enable      (park),
    .test_enable (scan_en),
    .gated_clk   (skid_clock)
  );

  always_ff @(posedge out_clock) begin
    rpt_data <= skid_valid ? skid_data : in_data;
  end

  always_ff @(posedge skid_clock) begin
    skid_data <= in_data;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rpt_valid <= 1'b0;
      skid_valid <= 1'b0;
    end else begin
      if (load) begin
        rpt_valid <= skid_valid | take;
        skid_valid <= 1'b0;
      end else if (park) begin
        skid_valid <= 1'b1;
      end
    end
  end

endmodule
