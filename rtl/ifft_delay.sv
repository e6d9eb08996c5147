// IFFT butterfly delay line, in SRAM from 128 words up and in flops below.
module ifft_delay #(
  parameter int DEPTH = 64
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        adv,
  input  logic [31:0] in_data,
  output logic [31:0] out_data
);

  if (DEPTH == 512) begin : g_two_macros
    logic [31:0] middle;

    delay_line_sram #(
      .DEPTH (256)
    ) u_first (
      .clk      (clk),
      .rst_n    (rst_n),
      .scan_en  (scan_en),
      .adv      (adv),
      .in_data  (in_data),
      .out_data (middle)
    );

    delay_line_sram #(
      .DEPTH (256)
    ) u_second (
      .clk      (clk),
      .rst_n    (rst_n),
      .scan_en  (scan_en),
      .adv      (adv),
      .in_data  (middle),
      .out_data (out_data)
    );
  end else if (DEPTH >= 128) begin : g_macro
    delay_line_sram #(
      .DEPTH (DEPTH)
    ) u_line (
      .clk      (clk),
      .rst_n    (rst_n),
      .scan_en  (scan_en),
      .adv      (adv),
      .in_data  (in_data),
      .out_data (out_data)
    );
  end else begin : g_flops
    logic unused_rst_n;

    assign unused_rst_n = rst_n;

    delay_line_flop #(
      .WIDTH (32),
      .DEPTH (DEPTH)
    ) u_line (
      .clk      (clk),
      .scan_en  (scan_en),
      .adv      (adv),
      .in_data  (in_data),
      .out_data (out_data)
    );
  end

endmodule
