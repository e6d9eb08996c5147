// Single-port 256x64 SRAM from two sky130 1RW+1R macros side by side.
module sram_sp_256x64 (
  input  logic        clk,
  input  logic        cs,
  input  logic        we,
  input  logic [7:0]  addr,
  input  logic [63:0] wdata,
  output logic [63:0] rdata
);

  logic [31:0] unused_read_port_low;
  logic [31:0] unused_read_port_high;

  // The kit model logs every access unless VERBOSE is 0. The Liberty cell takes
  // no parameter, so the override is made in simulation only.
  sky130_sram_1kbyte_1rw1r_32x256_8
`ifndef SYNTHESIS
    #(.VERBOSE (0))
`endif
    u_macro_low (
    .clk0   (clk),
    .csb0   (~cs),
    .web0   (~we),
    .wmask0 (4'hf),
    .addr0  (addr),
    .din0   (wdata[31:0]),
    .dout0  (rdata[31:0]),
    .clk1   (clk),
    .csb1   (1'b1),
    .addr1  (8'd0),
    .dout1  (unused_read_port_low)
  );

  sky130_sram_1kbyte_1rw1r_32x256_8
`ifndef SYNTHESIS
    #(.VERBOSE (0))
`endif
    u_macro_high (
    .clk0   (clk),
    .csb0   (~cs),
    .web0   (~we),
    .wmask0 (4'hf),
    .addr0  (addr),
    .din0   (wdata[63:32]),
    .dout0  (rdata[63:32]),
    .clk1   (clk),
    .csb1   (1'b1),
    .addr1  (8'd0),
    .dout1  (unused_read_port_high)
  );

endmodule
