// Single-port 256x32 SRAM on port 0 of the sky130 1RW+1R macro.
module sram_sp_256x32 (
  input  logic        clk,
  input  logic        cs,
  input  logic        we,
  input  logic [7:0]  addr,
  input  logic [31:0] wdata,
  output logic [31:0] rdata
);

  logic [31:0] unused_read_port_data;

  // The macro reads after the falling edge, so its data is ready for the flop
  // that captures it on the next rising edge. The kit model logs every access
  // unless VERBOSE is 0, and the Liberty cell takes no parameter, so the
  // override is made in simulation only.
  sky130_sram_1kbyte_1rw1r_32x256_8
`ifndef SYNTHESIS
    #(.VERBOSE (0))
`endif
    u_macro (
    .clk0   (clk),
    .csb0   (~cs),
    .web0   (~we),
    .wmask0 (4'hf),
    .addr0  (addr),
    .din0   (wdata),
    .dout0  (rdata),
    .clk1   (clk),
    .csb1   (1'b1),
    .addr1  (8'd0),
    .dout1  (unused_read_port_data)
  );

endmodule
