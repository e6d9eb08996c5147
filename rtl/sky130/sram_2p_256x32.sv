// Two-port 256x32 SRAM on the sky130 1RW+1R macro: port 0 writes, port 1 reads.
module sram_2p_256x32 (
  input  logic        clk,
  input  logic        wr_en,
  input  logic [7:0]  wr_addr,
  input  logic [31:0] wr_data,
  input  logic        rd_en,
  input  logic [7:0]  rd_addr,
  output logic [31:0] rd_data
);

  logic [31:0] unused_write_port_data;

  // The kit model logs every access unless VERBOSE is 0. The Liberty cell takes
  // no parameter, so the override is made in simulation only.
  sky130_sram_1kbyte_1rw1r_32x256_8
`ifndef SYNTHESIS
    #(.VERBOSE (0))
`endif
    u_macro (
    .clk0   (clk),
    .csb0   (~wr_en),
    .web0   (1'b0),
    .wmask0 (4'hf),
    .addr0  (wr_addr),
    .din0   (wr_data),
    .dout0  (unused_write_port_data),
    .clk1   (clk),
    .csb1   (~rd_en),
    .addr1  (rd_addr),
    .dout1  (rd_data)
  );

endmodule
