// Running maximum of one root over the current window, lowest offset on a tie.
module running_max (
  input  logic        clk,            // gated with advance or merge
  input  logic        advance,
  input  logic        merge,          // entry is a stashed partial result
  input  logic        first,
  input  logic        active,
  input  logic [31:0] entry,
  input  logic [8:0]  offset,
  output logic [31:0] max_value,
  output logic [8:0]  max_offset
);

  logic greater;
  logic replace;

  assign greater = (entry > max_value);
  assign replace = (advance && (first || (active && greater))) || (merge && greater);

  always_ff @(posedge clk) begin
    if (replace) begin
      max_value <= entry;
      max_offset <= offset;
    end
  end

endmodule
