// Delay line of DEPTH advances in one two-port 256x32 SRAM.
module delay_line_sram #(
  parameter int DEPTH = 256
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        adv,
  input  logic [31:0] in_data,
  output logic [31:0] out_data
);

  // A word enters the write register on advance k, is written on advance k+1
  // and is read on advance k+DEPTH-2, so the read pointer leads the write
  // pointer by 3-DEPTH modulo 256. That lead is never zero for 4 <= DEPTH <= 258,
  // so the macro never reads and writes one row in the same cycle.
  localparam logic [7:0] READ_LEAD = 8'((259 - DEPTH) % 256);

  logic        write_clk;
  logic        capture_clk;
  logic [31:0] write_data;
  logic [7:0]  write_addr;
  logic [7:0]  read_addr;
  logic        read_pending;                // a read was issued last cycle
  logic [31:0] read_data;
  logic [31:0] captured;                     // newest read word
  logic [31:0] held;                         // the read word before it

  // WRITE SIDE
  clock_gate u_write_gate (
    .clk         (clk),
    .enable      (adv),
    .test_enable (scan_en),
    .gated_clk   (write_clk)
  );

  always_ff @(posedge write_clk) begin
    write_data <= in_data;
  end

  // POINTERS
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_addr   <= 8'd0;
      read_addr    <= READ_LEAD;
      read_pending <= 1'b0;
    end else begin
      read_pending <= adv;
      if (adv) begin
        write_addr <= write_addr + 8'd1;
        read_addr  <= read_addr + 8'd1;
      end
    end
  end

  sram_2p_256x32 u_ram (
    .clk     (clk),
    .wr_en   (adv),
    .wr_addr (write_addr),
    .wr_data (write_data),
    .rd_en   (adv),
    .rd_addr (read_addr),
    .rd_data (read_data)
  );

  // READ CAPTURE
  // Read data is valid only in the cycle after the read, so it is captured
  // then whether or not that cycle advances. The consumer wants the word read
  // two advances back, which after a stall has moved on to the held register.
  clock_gate u_capture_gate (
    .clk         (clk),
    .enable      (read_pending),
    .test_enable (scan_en),
    .gated_clk   (capture_clk)
  );

  always_ff @(posedge capture_clk) begin
    captured <= read_data;
    held     <= captured;
  end

  assign out_data = read_pending ? captured : held;

`ifndef SYNTHESIS
  // The check waits for a reset held over three clock edges, because flops start unknown and
  // the reset synchronizer alone can hold a reset for two.
  logic [1:0] reset_edges = 2'd0;
  logic       reset_seen;

  always @(posedge clk) begin
    if (!reset_seen) begin
      reset_edges <= (rst_n === 1'b0) ? reset_edges + 2'd1 : 2'd0;
    end
  end

  assign reset_seen = reset_edges == 2'd3;

  read_write_apart: assert property (@(posedge clk) disable iff (!reset_seen || !rst_n)
    adv |-> (read_addr != write_addr));
`endif

endmodule
