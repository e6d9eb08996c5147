// Shift-register delay line that moves one word per advance.
module delay_line_flop #(
  parameter int WIDTH = 32,
  parameter int DEPTH = 64
) (
  input  logic             clk,
  input  logic             scan_en,
  input  logic             adv,
  input  logic [WIDTH-1:0] in_data,
  output logic [WIDTH-1:0] out_data
);

  logic             shift_clk;
  logic [WIDTH-1:0] taps [DEPTH];

  clock_gate u_gate (
    .clk         (clk),
    .enable      (adv),
    .test_enable (scan_en),
    .gated_clk   (shift_clk)
  );

  always_ff @(posedge shift_clk) begin
    taps[0] <= in_data;
    for (int i = 1; i < DEPTH; i++) begin
      taps[i] <= taps[i-1];
    end
  end

  assign out_data = taps[DEPTH-1];

endmodule
