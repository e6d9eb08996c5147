// Twiddle multiplier after radix-2^2 stage STAGE of the 1024-point IFFT.
module ifft_twiddle #(
  parameter int STAGE = 0,
  localparam int INDEX_W = 10 - 2 * STAGE
) (
  input  logic               clk,
  input  logic               scan_en,
  input  logic               adv,
  input  logic [INDEX_W-1:0] next_index,  // sample index mod L, one advance ahead of the angle register
  input  logic signed [15:0] in_re,
  input  logic signed [15:0] in_im,
  output logic signed [15:0] out_re,
  output logic signed [15:0] out_im
);

  localparam int N3_W = INDEX_W - 2;

  logic                      pipe_clk;
  logic [1:0]                quarter;
  logic [N3_W-1:0]           position;
  logic [9:0]                exponent;
  logic [9:0]                angle;
  logic signed [15:0]        rom_cos;
  logic signed [15:0]        rom_sin;
  logic signed [15:0]        w_re;
  logic signed [15:0]        w_im;
  logic signed [7:0]         w_re_high;
  logic signed [7:0]         w_im_high;
  logic signed [8:0]         w_re_low;
  logic signed [8:0]         w_im_low;
  logic signed [23:0]        high_rr;     // products with the coefficients' upper bytes
  logic signed [23:0]        high_ii;
  logic signed [23:0]        high_ri;
  logic signed [23:0]        high_ir;
  logic signed [24:0]        low_rr;      // products with the coefficients' lower bytes
  logic signed [24:0]        low_ii;
  logic signed [24:0]        low_ri;
  logic signed [24:0]        low_ir;
  logic signed [31:0]        sum_re;
  logic signed [31:0]        sum_im;

  clock_gate u_gate (
    .clk         (clk),
    .enable      (adv),
    .test_enable (scan_en),
    .gated_clk   (pipe_clk)
  );

  // ANGLE
  // The exponent is position times bitrev2(quarter), scaled to the 1024-point circle
  assign quarter  = next_index[INDEX_W-1:INDEX_W-2];
  assign position = next_index[N3_W-1:0];

  always_comb begin
    case (quarter)
      2'd1:    exponent = 10'(position) << 1;
      2'd2:    exponent = 10'(position);
      2'd3:    exponent = (10'(position) << 1) + 10'(position);
      default: exponent = 10'd0;
    endcase
  end

  always_ff @(posedge pipe_clk) begin
    angle <= exponent << (2 * STAGE);
  end

  // COEFFICIENT
  ifft_twiddle_rom u_rom (
    .index     (angle),
    .cos_value (rom_cos),
    .sin_value (rom_sin)
  );

  always_ff @(posedge pipe_clk) begin
    w_re <= rom_cos;
    w_im <= rom_sin;
  end

  // PARTIAL PRODUCTS
  // Each 16x16 product is split over two stages as x*w = (x*w[15:8] << 8) + x*w[7:0]
  assign w_re_high = w_re[15:8];
  assign w_im_high = w_im[15:8];
  assign w_re_low  = {1'b0, w_re[7:0]};
  assign w_im_low  = {1'b0, w_im[7:0]};

  always_ff @(posedge pipe_clk) begin
    high_rr <= in_re * w_re_high;
    high_ii <= in_im * w_im_high;
    high_ri <= in_re * w_im_high;
    high_ir <= in_im * w_re_high;
    low_rr  <= in_re * w_re_low;
    low_ii  <= in_im * w_im_low;
    low_ri  <= in_re * w_im_low;
    low_ir  <= in_im * w_re_low;
  end

  // SUMS
  always_ff @(posedge pipe_clk) begin
    sum_re <= ((32'(high_rr) - 32'(high_ii)) <<< 8) + 32'(low_rr) - 32'(low_ii);
    sum_im <= ((32'(high_ri) + 32'(high_ir)) <<< 8) + 32'(low_ri) + 32'(low_ir);
  end

  // ROUND AND SATURATE
  function automatic logic signed [15:0] scale(input logic signed [31:0] value);
    logic signed [31:0] rounded;
    rounded = (value + 32'sd8192) >>> 14;
    if (rounded > 32'sd32767) begin
      return 16'sh7fff;
    end
    if (rounded < -32'sd32768) begin
      return -16'sh8000;
    end
    return rounded[15:0];
  endfunction

  always_ff @(posedge pipe_clk) begin
    out_re <= scale(sum_re);
    out_im <= scale(sum_im);
  end

endmodule
