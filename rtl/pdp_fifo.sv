// Small register FIFO with a clock gate per entry.
module pdp_fifo #(
  parameter int WIDTH = 64,
  parameter int DEPTH = 8,
  localparam int PTR_W = $clog2(DEPTH),
  localparam int COUNT_W = $clog2(DEPTH + 1)
) (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               scan_en,
  input  logic               push,
  input  logic [WIDTH-1:0]   push_data,
  input  logic               pop,
  output logic               head_valid,
  output logic [WIDTH-1:0]   head_data,
  output logic [COUNT_W-1:0] count
);

  logic [PTR_W-1:0] write_ptr;
  logic [PTR_W-1:0] read_ptr;
  logic [WIDTH-1:0] entries [DEPTH];

`ifndef SYNTHESIS
  // Checks wait for a reset held over three clock edges, because flops start unknown and the
  // reset synchronizer alone can hold a reset for two.
  logic [1:0] reset_edges = 2'd0;
  logic       reset_seen;

  always @(posedge clk) begin
    if (!reset_seen) begin
      reset_edges <= (rst_n === 1'b0) ? reset_edges + 2'd1 : 2'd0;
    end
  end

  assign reset_seen = reset_edges == 2'd3;

  always @(posedge clk) begin
    if (reset_seen && rst_n) begin
      overflow: assert (!push || pop || count != COUNT_W'(DEPTH));
      underflow: assert (!pop || count != '0);
    end
  end
`endif

  // POINTERS
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_ptr <= '0;
      read_ptr  <= '0;
      count     <= '0;
    end else begin
      if (push) write_ptr <= (write_ptr == PTR_W'(DEPTH - 1)) ? '0 : write_ptr + 1'b1;
      if (pop) read_ptr <= (read_ptr == PTR_W'(DEPTH - 1)) ? '0 : read_ptr + 1'b1;
      count <= count + COUNT_W'(push) - COUNT_W'(pop);
    end
  end

  // STORAGE
  for (genvar i = 0; i < DEPTH; i++) begin : g_entry
    logic clk_entry;

    clock_gate u_gate (
      .clk        (clk),
      .enable     (push && write_ptr == PTR_W'(i)),
      .test_enable(scan_en),
      .gated_clk  (clk_entry)
    );

    logic [WIDTH-1:0] value;

    always_ff @(posedge clk_entry) begin
      value <= push_data;
    end

    assign entries[i] = value;
  end

  assign head_valid = (count != '0);
  assign head_data = entries[read_ptr];

endmodule
