// 1024-point radix-2^2 single-path delay feedback IFFT, natural order in, bit-reversed order out.
module ifft_1024 (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               scan_en,
  input  logic               adv,
  input  logic               in_sop,
  input  logic signed [15:0] in_re,
  input  logic signed [15:0] in_im,
  output logic               out_sop,
  output logic signed [15:0] out_re,
  output logic signed [15:0] out_im
);

  localparam int STAGES = 5;

  // Advances from the input register to the input register of stage s, with
  // two butterfly registers and three twiddle registers per stage
  function automatic int stage_start(input int s);
    int total;
    total = 0;
    for (int k = 0; k < s; k++) begin
      total += (512 >> (2 * k)) + (256 >> (2 * k)) + 5;
    end
    return total;
  endfunction

  // Counter value loaded on bin 0 for a point that trails the input by lag
  function automatic int sop_load(input int lag, input int modulus);
    return (modulus - (lag % modulus)) % modulus;
  endfunction

  // Output index t of a frame is loaded into the output register LATENCY
  // advances after the advance that takes the frame's bin 0, which comes to
  // 1045 (delays of 1023 and 22 registers). The last stage has no twiddle.
  localparam int LATENCY = stage_start(STAGES - 1) + 2 + 1 + 1 + 1;

  logic               in_clk;
  logic signed [15:0] stage_re [STAGES+1];
  logic signed [15:0] stage_im [STAGES+1];

  // INPUT REGISTER
  clock_gate u_in_gate (
    .clk         (clk),
    .enable      (adv),
    .test_enable (scan_en),
    .gated_clk   (in_clk)
  );

  always_ff @(posedge in_clk) begin
    stage_re[0] <= in_re;
    stage_im[0] <= in_im;
  end

  // STAGES
  for (genvar s = 0; s < STAGES; s++) begin : g_stage
    localparam int D1    = 512 >> (2 * s);
    localparam int D2    = D1 / 2;
    localparam int LOG_L = 10 - 2 * s;
    localparam int L     = 1 << LOG_L;
    localparam int START = stage_start(s);

    localparam logic [LOG_L-1:0] BF1_LOAD = LOG_L'(sop_load(START, L));
    localparam logic [LOG_L-1:0] BF2_LOAD = LOG_L'(sop_load(START + D1 + 1, L));
    localparam logic [LOG_L-1:0] TW_LOAD  = LOG_L'(sop_load(START + D1 + D2, L));

    logic [LOG_L-1:0]   bf1_index;    // index of the sample at the BF-I input
    logic [LOG_L-1:0]   bf2_index;    // index of the sample at the BF-II input
    logic [LOG_L-1:0]   tw_index;     // index that the angle register is loaded for
    logic signed [15:0] bf1_re;
    logic signed [15:0] bf1_im;
    logic signed [15:0] bf2_re;
    logic signed [15:0] bf2_im;

    // INDEX COUNTERS
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        bf1_index <= '0;
        bf2_index <= '0;
        tw_index  <= '0;
      end else if (adv) begin
        if (in_sop) begin
          bf1_index <= BF1_LOAD;
          bf2_index <= BF2_LOAD;
          tw_index  <= TW_LOAD;
        end else begin
          bf1_index <= bf1_index + 1'b1;
          bf2_index <= bf2_index + 1'b1;
          tw_index  <= tw_index + 1'b1;
        end
      end
    end

    ifft_bf1 #(
      .DEPTH (D1)
    ) u_bf1 (
      .clk         (clk),
      .rst_n       (rst_n),
      .scan_en     (scan_en),
      .adv         (adv),
      .second_half (bf1_index[LOG_L-1]),
      .in_re       (stage_re[s]),
      .in_im       (stage_im[s]),
      .out_re      (bf1_re),
      .out_im      (bf1_im)
    );

    ifft_bf2 #(
      .DEPTH (D2)
    ) u_bf2 (
      .clk         (clk),
      .rst_n       (rst_n),
      .scan_en     (scan_en),
      .adv         (adv),
      .second_half (bf2_index[LOG_L-2]),
      .rotate      (bf2_index[LOG_L-1] & bf2_index[LOG_L-2]),
      .in_re       (bf1_re),
      .in_im       (bf1_im),
      .out_re      (bf2_re),
      .out_im      (bf2_im)
    );

    if (s < STAGES - 1) begin : g_twiddle
      ifft_twiddle #(
        .STAGE (s)
      ) u_twiddle (
        .clk        (clk),
        .scan_en    (scan_en),
        .adv        (adv),
        .next_index (tw_index),
        .in_re      (bf2_re),
        .in_im      (bf2_im),
        .out_re     (stage_re[s+1]),
        .out_im     (stage_im[s+1])
      );
    end else begin : g_output
      logic [LOG_L-1:0] unused_tw_index;

      assign unused_tw_index = tw_index;
      assign stage_re[s+1]   = bf2_re;
      assign stage_im[s+1]   = bf2_im;
    end
  end

  assign out_re = stage_re[STAGES];
  assign out_im = stage_im[STAGES];

  // FRAME START AT THE OUTPUT
  // Frames start at least 1024 advances apart, so at most two starts are in
  // the pipeline at once. Each has a count of advances since it was taken,
  // held at its top value once the start has left the output, and out_sop
  // marks the advance where a count reaches LATENCY.
  localparam logic [10:0] COUNT_TOP = 11'h7ff;

  logic [10:0] newest_count;
  logic [10:0] older_count;
  logic [10:0] newest_next;
  logic [10:0] older_next;

  always_comb begin
    if (in_sop) begin
      newest_next = '0;
      older_next  = (newest_count == COUNT_TOP) ? COUNT_TOP : newest_count + 11'd1;
    end else begin
      newest_next = (newest_count == COUNT_TOP) ? COUNT_TOP : newest_count + 11'd1;
      older_next  = (older_count == COUNT_TOP) ? COUNT_TOP : older_count + 11'd1;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      newest_count <= COUNT_TOP;
      older_count  <= COUNT_TOP;
      out_sop      <= 1'b0;
    end else if (adv) begin
      newest_count <= newest_next;
      older_count  <= older_next;
      out_sop      <= (newest_next == 11'(LATENCY)) || (older_next == 11'(LATENCY));
    end
  end

endmodule
