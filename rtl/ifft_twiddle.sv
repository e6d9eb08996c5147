// Twiddle multiplier after radix-2^2 stage STAGE of the 1024-point IFFT.
module ifft_twiddle #(
  parameter int STAGE = 0,
  localparam int INDEX_W = 10 - 2 * STAGE
) (
  input  logic               clk,
  input  logic               scan_en,
  input  logic               adv,
  input  logic [INDEX_W-1:0] next_index,  // sample index mod L, one advance ahead of the step register
  input  logic signed [15:0] in_re,
  input  logic signed [15:0] in_im,
  output logic signed [15:0] out_re,
  output logic signed [15:0] out_im
);

  localparam int N3_W = INDEX_W - 2;

  logic                      pipe_clk;
  logic [1:0]                quarter;
  logic [N3_W-1:0]           position;
  logic [INDEX_W-1:0]        exponent;
  logic [INDEX_W-1:0]        step;        // exponent in units of this stage's smallest angle
  logic [9:0]                angle;
  logic [1:0]                angle_quarter;
  logic [7:0]                angle_rest;
  logic                      upper_octant;
  logic [7:0]                octant_index;
  logic signed [15:0]        rom_cos;
  logic signed [15:0]        rom_sin;
  logic signed [15:0]        fold_cos;
  logic signed [15:0]        fold_sin;
  logic signed [15:0]        w_re;
  logic signed [15:0]        w_im;
  logic signed [30:0]        product_rr;
  logic signed [30:0]        product_ii;
  logic signed [30:0]        product_ri;
  logic signed [30:0]        product_ir;
  logic signed [31:0]        sum_re;
  logic signed [31:0]        sum_im;

  clock_gate u_gate (
    .clk         (clk),
    .enable      (adv),
    .test_enable (scan_en),
    .gated_clk   (pipe_clk)
  );

  // ANGLE
  // The exponent is position times bitrev2(quarter), in steps of 4^STAGE on the 1024-point
  // circle. Only the step is registered, so that the angle's low bits stay constant for the table.
  assign quarter  = next_index[INDEX_W-1:INDEX_W-2];
  assign position = next_index[N3_W-1:0];

  always_comb begin
    case (quarter)
      2'd1:    exponent = INDEX_W'(position) << 1;
      2'd2:    exponent = INDEX_W'(position);
      2'd3:    exponent = (INDEX_W'(position) << 1) + INDEX_W'(position);
      default: exponent = '0;
    endcase
  end

  always_ff @(posedge pipe_clk) begin
    step <= exponent;
  end

  assign angle = 10'(step) << (2 * STAGE);

  // COEFFICIENT
  // The table holds the first octant. The second octant reads its mirror with cosine and sine
  // swapped, and each quarter turn rotates the pair by j.
  assign angle_quarter = angle[9:8];
  assign angle_rest    = angle[7:0];
  assign upper_octant  = angle_rest > 8'd128;
  assign octant_index  = upper_octant ? 8'(9'd256 - 9'(angle_rest)) : angle_rest;

  ifft_twiddle_rom u_rom (
    .index     (octant_index),
    .cos_value (rom_cos),
    .sin_value (rom_sin)
  );

  always_comb begin
    fold_cos = upper_octant ? rom_sin : rom_cos;
    fold_sin = upper_octant ? rom_cos : rom_sin;
  end

  always_ff @(posedge pipe_clk) begin
    case (angle_quarter)
      2'd1: begin
        w_re <= -fold_sin;
        w_im <= fold_cos;
      end
      2'd2: begin
        w_re <= -fold_cos;
        w_im <= -fold_sin;
      end
      2'd3: begin
        w_re <= fold_sin;
        w_im <= -fold_cos;
      end
      default: begin
        w_re <= fold_cos;
        w_im <= fold_sin;
      end
    endcase
  end

  // PRODUCTS
  // The coefficients lie within +-16384, so each product fits 31 bits.
  always_ff @(posedge pipe_clk) begin
    product_rr <= 31'(in_re * w_re);
    product_ii <= 31'(in_im * w_im);
    product_ri <= 31'(in_re * w_im);
    product_ir <= 31'(in_im * w_re);
  end

  // SUMS
  always_ff @(posedge pipe_clk) begin
    sum_re <= 32'(product_rr) - 32'(product_ii);
    sum_im <= 32'(product_ri) + 32'(product_ir);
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
