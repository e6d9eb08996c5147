// One root lane: ZC root, conjugate multiply, IFFT and profile accumulation.
module prach_lane (
  input  logic        core_clk,
  input  logic        core_rst_n,
  input  logic        scan_en,
  input  logic        test_mode,
  input  logic [7:0]  scan_in,
  output logic [7:0]  scan_out,
  input  logic        bc_valid,
  input  logic        bc_sop,
  input  logic [31:0] bc_data,
  input  logic [15:0] bc_tag,
  input  logic [9:0]  cfg_q,
  output logic        pdp_valid,
  output logic        pdp_head,
  output logic [63:0] pdp_data,
  input  logic        pdp_ready,
  output logic        st_hold
);

  logic rst_n;

  reset_sync u_reset_sync (
    .clk      (core_clk),
    .rst_in_n (core_rst_n),
    .test_mode(test_mode),
    .rst_out_n(rst_n)
  );

  // Scan chains are stitched after synthesis.
  logic [7:0] unused_scan_in;

  assign unused_scan_in = scan_in;
  assign scan_out = 8'd0;

  // INPUT REGISTERS
  logic        beat_valid;
  logic        beat_sop;
  logic [31:0] beat_data;
  logic [15:0] beat_tag;
  logic [9:0]  beat_q;
  logic        ready;
  logic        clk_pin;

  clock_gate u_gate_pin (
    .clk        (core_clk),
    .enable     (bc_valid),
    .test_enable(scan_en),
    .gated_clk  (clk_pin)
  );

  always_ff @(posedge core_clk or negedge rst_n) begin
    if (!rst_n) begin
      beat_valid <= 1'b0;
      ready      <= 1'b0;
    end else begin
      beat_valid <= bc_valid;
      ready      <= pdp_ready;
    end
  end

  always_ff @(posedge clk_pin or negedge rst_n) begin
    if (!rst_n) beat_sop <= 1'b0;
    else beat_sop <= bc_sop;
  end

  always_ff @(posedge clk_pin) begin
    beat_data <= bc_data;
    beat_tag  <= bc_tag;
    beat_q    <= cfg_q;
  end

  // The whole datapath moves only on an accepted broadcast beat.
  logic advance;
  logic clk_adv;

  assign advance = beat_valid;

  clock_gate u_gate_adv (
    .clk        (core_clk),
    .enable     (advance),
    .test_enable(scan_en),
    .gated_clk  (clk_adv)
  );

  // ROOT
  logic signed [15:0] root_re;
  logic signed [15:0] root_im;

  zc_gen u_zc_gen (
    .clk    (core_clk),
    .scan_en(scan_en),
    .advance(advance),
    .in_sop (beat_sop),
    .q      (beat_q),
    .root_re(root_re),
    .root_im(root_im)
  );

  // BIN DELAY
  // Four advances, matching the generator from its step register to its
  // output register.
  localparam int ROOT_STAGES = 4;
  localparam int MULT_STAGES = 3;

  logic [31:0] bin_delay [ROOT_STAGES];

  always_ff @(posedge clk_adv) begin
    bin_delay[0] <= beat_data;
    for (int i = 1; i < ROOT_STAGES; i++) bin_delay[i] <= bin_delay[i-1];
  end

  // CONJUGATE MULTIPLY
  logic signed [15:0] product_re;
  logic signed [15:0] product_im;

  conj_mult u_conj_mult (
    .clk    (core_clk),
    .scan_en(scan_en),
    .advance(advance),
    .bin_re (bin_delay[ROOT_STAGES-1][15:0]),
    .bin_im (bin_delay[ROOT_STAGES-1][31:16]),
    .root_re(root_re),
    .root_im(root_im),
    .out_re (product_re),
    .out_im (product_im)
  );

  // FRAME START DELAY
  logic [ROOT_STAGES+MULT_STAGES-1:0] sop_delay;

  always_ff @(posedge clk_adv or negedge rst_n) begin
    if (!rst_n) sop_delay <= '0;
    else sop_delay <= {sop_delay[ROOT_STAGES+MULT_STAGES-2:0], beat_sop};
  end

  // IFFT
  logic               ifft_sop;
  logic signed [15:0] ifft_re;
  logic signed [15:0] ifft_im;

  ifft_1024 u_ifft (
    .clk    (core_clk),
    .rst_n  (rst_n),
    .scan_en(scan_en),
    .adv    (advance),
    .in_sop (sop_delay[ROOT_STAGES+MULT_STAGES-1]),
    .in_re  (product_re),
    .in_im  (product_im),
    .out_sop(ifft_sop),
    .out_re (ifft_re),
    .out_im (ifft_im)
  );

  // TAG QUEUE
  // An IFFT output frame leaves during a later input frame, so each frame's
  // tag waits here from its first beat until its output starts.
  logic        tag_valid;
  logic [15:0] tag_head;
  logic [2:0]  tag_count;

  pdp_fifo #(
    .WIDTH(16),
    .DEPTH(4)
  ) u_tag_fifo (
    .clk       (core_clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .push      (advance && beat_sop),
    .push_data (beat_tag),
    .pop       (advance && ifft_sop),
    .head_valid(tag_valid),
    .head_data (tag_head),
    .count     (tag_count)
  );

  // Every IFFT output frame must find its tag waiting.
`ifndef SYNTHESIS
  // Checks wait for a reset held over three clock edges, because flops start unknown and the
  // reset synchronizer alone can hold a reset for two.
  logic [1:0] reset_edges = 2'd0;
  logic       reset_seen;

  always @(posedge core_clk) begin
    if (!reset_seen) begin
      reset_edges <= (rst_n === 1'b0) ? reset_edges + 2'd1 : 2'd0;
    end
  end

  assign reset_seen = reset_edges == 2'd3;

  always @(posedge core_clk) begin
    if (reset_seen && rst_n) begin
      tag_order: assert (!(advance && ifft_sop) || tag_valid);
    end
  end
`endif

  // PROFILE
  logic unused_tag_count;

  assign unused_tag_count = ^tag_count;

  pdp_accum u_pdp_accum (
    .clk      (core_clk),
    .rst_n    (rst_n),
    .scan_en  (scan_en),
    .advance  (advance),
    .in_sop   (ifft_sop),
    .in_re    (ifft_re),
    .in_im    (ifft_im),
    .in_tag   (tag_head),
    .ready    (ready),
    .pdp_valid(pdp_valid),
    .pdp_head (pdp_head),
    .pdp_data (pdp_data),
    .hold     (st_hold)
  );

endmodule
