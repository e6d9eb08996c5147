// Spectrum bin times the conjugate of the root, rounded and saturated to 16 bits.
module conj_mult (
  input  logic               clk,
  input  logic               scan_en,
  input  logic               advance,
  input  logic signed [15:0] bin_re,
  input  logic signed [15:0] bin_im,
  input  logic signed [15:0] root_re,
  input  logic signed [15:0] root_im,
  output logic signed [15:0] out_re,
  output logic signed [15:0] out_im
);

  logic clk_adv;

  clock_gate u_gate (
    .clk        (clk),
    .enable     (advance),
    .test_enable(scan_en),
    .gated_clk  (clk_adv)
  );

  // PRODUCTS
  logic signed [31:0] re_re;
  logic signed [31:0] im_im;
  logic signed [31:0] im_re;
  logic signed [31:0] re_im;

  always_ff @(posedge clk_adv) begin
    re_re <= bin_re * root_re;
    im_im <= bin_im * root_im;
    im_re <= bin_im * root_re;
    re_im <= bin_re * root_im;
  end

  // ROUNDED SUMS
  // The low 14 bits only feed carries.
  /* verilator lint_off UNUSEDSIGNAL */
  logic signed [32:0] sum_re;
  logic signed [32:0] sum_im;
  /* verilator lint_on UNUSEDSIGNAL */
  logic signed [18:0] scaled_re;
  logic signed [18:0] scaled_im;

  assign sum_re = 33'(re_re) + 33'(im_im) + 33'sd8192;
  assign sum_im = 33'(im_re) - 33'(re_im) + 33'sd8192;

  always_ff @(posedge clk_adv) begin
    scaled_re <= sum_re[32:14];
    scaled_im <= sum_im[32:14];
  end

  // SATURATION
  always_ff @(posedge clk_adv) begin
    out_re <= saturate(scaled_re);
    out_im <= saturate(scaled_im);
  end

  function automatic logic signed [15:0] saturate(input logic signed [18:0] value);
    if (value > 19'sd32767) return 16'sh7fff;
    if (value < -19'sd32768) return 16'sh8000;
    return value[15:0];
  endfunction

endmodule
