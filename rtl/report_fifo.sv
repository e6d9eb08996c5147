// Sixteen-entry report FIFO in flops.
module report_fifo (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        push,
  input  logic [63:0] push_data,
  output logic        full,
  output logic        rpt_valid,
  input  logic        rpt_ready,
  output logic [63:0] rpt_data
);

  logic [3:0]  write_ptr;
  logic [3:0]  read_ptr;
  logic [4:0]  count;
  logic        pop;
  logic [63:0] word [16];

  assign pop = rpt_valid && rpt_ready;
  assign rpt_valid = (count != 5'd0);
  assign full = count[4];
  assign rpt_data = word[read_ptr];

  // POINTERS
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_ptr <= '0;
      read_ptr <= '0;
      count <= '0;
    end else begin
      if (push) begin
        write_ptr <= write_ptr + 4'd1;
      end
      if (pop) begin
        read_ptr <= read_ptr + 4'd1;
      end
      if (push && !pop) begin
        count <= count + 5'd1;
      end else if (pop && !push) begin
        count <= count - 5'd1;
      end
    end
  end

  // STORAGE
  for (genvar i = 0; i < 16; i++) begin : g_entry
    logic        entry_clk;
    logic [63:0] entry;

    clock_gate u_gate (
      .clk        (clk),
      .enable     (push && (write_ptr == 4'(i))),
      .test_enable(scan_en),
      .gated_clk  (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry <= push_data;
    end

    assign word[i] = entry;
  end

`ifndef SYNTHESIS
  /* verilator lint_off SYNCASYNCNET */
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

  assert property (@(posedge clk) disable iff (!reset_seen || !rst_n) !(push && full));
  /* verilator lint_on SYNCASYNCNET */
`endif

endmodule
