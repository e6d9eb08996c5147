// Ring clock side of the configuration ring: byte chain, checks and held registers.
module cfg_ring (
  input  logic         clk,
  input  logic         rst_n,
  input  logic [7:0]   ring_in,
  input  logic         ring_shift,
  input  logic         ring_capture,
  input  logic         ring_update,
  output logic [7:0]   ring_out,
  input  logic         busy,          // a transfer to the core is pending
  input  logic [71:0]  status,        // core status bytes R2..R10, ring domain copy
  output logic         offer,         // accepted update, starts a transfer
  output logic         valid,
  output logic [127:0] held           // configuration registers, R15..R0
);

  logic [127:0] chain;                // R15..R0, R0 in bits 7:0
  logic [127:0] status_word;
  logic         do_capture;
  logic         do_update;
  logic         do_shift;
  logic         rejected;
  logic         ignored;
  logic         bad;
  logic [7:0]   last_seq;

  // CHAIN FIELDS
  logic         mode8;
  logic [9:0]   root0;
  logic [9:0]   root1;
  logic [9:0]   root2;
  logic [9:0]   root3;
  logic [9:0]   ncs;
  logic [5:0]   guard;
  logic [3:0]   repetitions;
  logic [3:0]   antennas;

  assign mode8 = chain[8];
  assign root0 = chain[25:16];
  assign root1 = chain[41:32];
  assign root2 = chain[57:48];
  assign root3 = chain[73:64];
  assign ncs = chain[89:80];
  assign guard = chain[101:96];
  assign repetitions = chain[115:112];
  assign antennas = chain[119:116];

  // VALIDATION
  logic         root0_bad;
  logic         root1_bad;
  logic         root2_bad;
  logic         root3_bad;
  logic         count_bad;
  logic         ncs_bad;
  logic         window_bad;
  logic [7:0]   spectra;
  logic [19:0]  ncs_scaled;
  logic [16:0]  core_limit;

  assign root0_bad = (root0 == 10'd0) || (root0 >= 10'd839);
  assign root1_bad = (root1 == 10'd0) || (root1 >= 10'd839);
  assign root2_bad = (root2 == 10'd0) || (root2 >= 10'd839);
  assign root3_bad = (root3 == 10'd0) || (root3 >= 10'd839);

  assign spectra = repetitions * antennas;
  assign count_bad = (repetitions == 4'd0) || (antennas == 4'd0) || (spectra > 8'd32);

  assign ncs_bad = (ncs < 10'd13) || (ncs > 10'd419);

  // floor(ncs * 1024 / 839) <= 2G is the same as ncs * 1024 < 839 * (2G + 1)
  assign ncs_scaled = {ncs, 10'd0};
  assign core_limit = 17'd839 * {10'd0, guard, 1'b1};
  assign window_bad = ncs_scaled < {3'd0, core_limit};

  assign bad = root0_bad | root1_bad | (mode8 & (root2_bad | root3_bad)) | count_bad | ncs_bad | window_bad;

  // HOST OPERATIONS
  // Capture, then update, then shift: only the first one asserted in a cycle is carried out.
  assign do_capture = ring_capture;
  assign do_update = ring_update & ~ring_capture;
  assign do_shift = ring_shift & ~ring_capture & ~ring_update;

  assign offer = do_update & ~busy & ~bad;

  // STATUS BYTES
  assign last_seq = valid ? held[7:0] : 8'd0;
  assign status_word = {40'd0, status, last_seq, 4'd0, ignored, rejected, busy, valid};

  // CHAIN
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      chain <= '0;
    end else if (do_capture) begin
      chain <= status_word;
    end else if (do_shift) begin
      chain <= {chain[119:0], ring_in};
    end
  end

  assign ring_out = chain[127:120];

  // FLAGS
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid <= 1'b0;
      rejected <= 1'b0;
      ignored <= 1'b0;
    end else if (do_update) begin
      if (offer) begin
        valid <= 1'b1;
      end
      rejected <= ~busy & bad;
      ignored <= busy;
    end
  end

  // HELD CONFIGURATION
  // No reset, so a ring reset can never change the word while the core samples it.
  always_ff @(posedge clk) begin
    if (offer) begin
      held <= chain;
    end
  end

endmodule
