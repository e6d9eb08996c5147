// Serial product of a root's mean and the threshold factor, two mean bits a step.
module threshold_mult (
  input  logic        clk,            // gated while the product runs
  input  logic        load,
  input  logic [31:0] mean,
  input  logic [7:0]  factor,
  output logic [39:0] product         // mean * factor after 16 steps
);

  logic [9:0] partial;

  assign partial = {2'd0, product[39:32]}
                 + (product[0] ? {2'd0, factor} : 10'd0)
                 + (product[1] ? {1'b0, factor, 1'b0} : 10'd0);

  always_ff @(posedge clk) begin
    if (load) begin
      product <= {8'd0, mean};
    end else begin
      product <= {partial, product[31:2]};
    end
  end

endmodule
