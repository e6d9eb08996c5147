// Radix-2 butterfly with feedback delay (first butterfly of a radix-2^2 stage).
module ifft_bf1 #(
  parameter int DEPTH = 512
) (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               scan_en,
  input  logic               adv,
  input  logic               second_half,   // input sample is in the second half of its block
  input  logic signed [15:0] in_re,
  input  logic signed [15:0] in_im,
  output logic signed [15:0] out_re,
  output logic signed [15:0] out_im
);

  // Halved sum and difference with round half up and saturation to 16 bits
  function automatic logic signed [15:0] clamp(input logic signed [17:0] total);
    logic signed [16:0] halved;
    halved = 17'(total >>> 1);
    if (halved[16:15] == 2'b01) begin
      return 16'sh7fff;
    end
    if (halved[16:15] == 2'b10) begin
      return -16'sh8000;
    end
    return halved[15:0];
  endfunction

  function automatic logic signed [15:0] halve_sum(input logic signed [15:0] a, input logic signed [15:0] b);
    return clamp(18'(a) + 18'(b) + 18'sd1);
  endfunction

  function automatic logic signed [15:0] halve_difference(input logic signed [15:0] a, input logic signed [15:0] b);
    return clamp(18'(a) - 18'(b) + 18'sd1);
  endfunction

  logic                      out_clk;
  logic [31:0]               delayed;
  logic [31:0]               stored;
  logic signed [15:0]        z_re;
  logic signed [15:0]        z_im;
  logic signed [15:0]        next_re;
  logic signed [15:0]        next_im;
  logic signed [15:0]        store_re;
  logic signed [15:0]        store_im;

  assign z_re = delayed[15:0];
  assign z_im = delayed[31:16];

  // BUTTERFLY
  always_comb begin
    if (second_half) begin
      next_re  = halve_sum(z_re, in_re);
      next_im  = halve_sum(z_im, in_im);
      store_re = halve_difference(z_re, in_re);
      store_im = halve_difference(z_im, in_im);
    end else begin
      next_re  = z_re;
      next_im  = z_im;
      store_re = in_re;
      store_im = in_im;
    end
  end

  assign stored = {store_im, store_re};

  ifft_delay #(
    .DEPTH (DEPTH)
  ) u_delay (
    .clk      (clk),
    .rst_n    (rst_n),
    .scan_en  (scan_en),
    .adv      (adv),
    .in_data  (stored),
    .out_data (delayed)
  );

  // OUTPUT REGISTER
  clock_gate u_gate (
    .clk         (clk),
    .enable      (adv),
    .test_enable (scan_en),
    .gated_clk   (out_clk)
  );

  always_ff @(posedge out_clk) begin
    out_re <= next_re;
    out_im <= next_im;
  end

endmodule
