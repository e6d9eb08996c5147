// Zadoff-Chu root spectrum generator by quadratic phase recursion.
module zc_gen (
  input  logic               clk,
  input  logic               scan_en,
  input  logic               advance,   // accepted beat: step one bin
  input  logic               in_sop,    // with advance: this step is bin 0
  input  logic [9:0]         q,         // inverse root, read with in_sop
  output logic signed [15:0] root_re,
  output logic signed [15:0] root_im
);

  localparam logic [11:0] TURN    = 12'd3356;
  localparam logic [11:0] QUARTER = 12'd839;

  logic clk_adv;

  clock_gate u_gate (
    .clk        (clk),
    .enable     (advance),
    .test_enable(scan_en),
    .gated_clk  (clk_adv)
  );

  // START VALUES
  logic [10:0] q_odd;
  logic [12:0] delta_start_sum;
  logic [11:0] delta_start;
  logic [12:0] step_sum;
  logic [11:0] step_start;

  assign q_odd = q[0] ? {1'b0, q} : {1'b0, q} + 11'd839;
  assign delta_start_sum = {1'b0, q_odd, 1'b0} + 13'd2;
  assign delta_start = (delta_start_sum >= {1'b0, TURN}) ? 12'd0 : delta_start_sum[11:0];
  assign step_sum = {q_odd, 2'b00};
  assign step_start = (step_sum >= {1'b0, TURN}) ? step_sum[11:0] - TURN : step_sum[11:0];

  // PHASE RECURSION
  logic [11:0] phase;
  logic [11:0] delta;
  logic [11:0] step;
  logic [9:0]  bin;
  logic [12:0] phase_sum;
  logic [12:0] delta_sum;
  logic [11:0] phase_next;
  logic [11:0] delta_next;

  assign phase_sum = {1'b0, phase} + {1'b0, delta};
  assign delta_sum = {1'b0, delta} + {1'b0, step};
  assign phase_next = (phase_sum >= {1'b0, TURN}) ? phase_sum[11:0] - TURN : phase_sum[11:0];
  assign delta_next = (delta_sum >= {1'b0, TURN}) ? delta_sum[11:0] - TURN : delta_sum[11:0];

  always_ff @(posedge clk_adv) begin
    if (in_sop) begin
      phase <= 12'd0;
      delta <= delta_start;
      step  <= step_start;
      bin   <= 10'd0;
    end else begin
      phase <= phase_next;
      delta <= delta_next;
      bin   <= bin + 10'd1;
    end
  end

  // QUADRANT SPLIT
  logic [1:0]  quadrant;
  logic [9:0]  base;         // quadrant start, modulo 1024
  logic [9:0]  remainder;
  logic [9:0]  mirror;
  logic [9:0]  index_re;
  logic [9:0]  index_im;
  logic        negate_re_b;
  logic        negate_im_b;
  logic        zero_b;

  always_comb begin
    if (phase >= 12'd2517) begin
      quadrant  = 2'd3;
      base      = 10'd469;
    end else if (phase >= 12'd1678) begin
      quadrant  = 2'd2;
      base      = 10'd654;
    end else if (phase >= QUARTER) begin
      quadrant  = 2'd1;
      base      = 10'd839;
    end else begin
      quadrant  = 2'd0;
      base      = 10'd0;
    end
  end

  // The remainder is below 839, so ten bits of the difference are enough.
  assign remainder = phase[9:0] - base;
  assign mirror = 10'd839 - remainder;

  always_ff @(posedge clk_adv) begin
    index_re    <= quadrant[0] ? mirror : remainder;
    index_im    <= quadrant[0] ? remainder : mirror;
    negate_re_b <= quadrant[0] ^ quadrant[1];
    negate_im_b <= quadrant[1];
    zero_b      <= (bin >= 10'd839);
  end

  // TABLE READS
  logic [14:0] table_re;
  logic [14:0] table_im;
  logic [14:0] magnitude_re;
  logic [14:0] magnitude_im;
  logic        negate_re_c;
  logic        negate_im_c;
  logic        zero_c;

  zc_table u_table_re (
    .index(index_re),
    .value(table_re)
  );

  zc_table u_table_im (
    .index(index_im),
    .value(table_im)
  );

  always_ff @(posedge clk_adv) begin
    magnitude_re <= table_re;
    magnitude_im <= table_im;
    negate_re_c  <= negate_re_b;
    negate_im_c  <= negate_im_b;
    zero_c       <= zero_b;
  end

  // SIGN AND ZERO BINS
  logic signed [15:0] signed_re;
  logic signed [15:0] signed_im;

  assign signed_re = negate_re_c ? -$signed({1'b0, magnitude_re}) : $signed({1'b0, magnitude_re});
  assign signed_im = negate_im_c ? -$signed({1'b0, magnitude_im}) : $signed({1'b0, magnitude_im});

  always_ff @(posedge clk_adv) begin
    root_re <= zero_c ? 16'sd0 : signed_re;
    root_im <= zero_c ? 16'sd0 : signed_im;
  end

endmodule
