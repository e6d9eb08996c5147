// Unit testbench of the lane IFFT with random stalls against precomputed outputs.
`timescale 1ns/1ps

module ifft_tb;

  localparam int NFFT           = 1024;
  localparam int LATENCY        = 1045;
  localparam int DRAIN          = NFFT + 45;
  localparam int INPUTS         = 8 * NFFT + 2 * DRAIN;
  localparam int OUT_FRAMES     = 10;       // eight checked frames and two drains
  localparam int CHECKED        = 8 * NFFT;

  logic               clk;
  logic               rst_n;
  logic               adv;
  logic               in_sop;
  logic signed [15:0] in_re;
  logic signed [15:0] in_im;
  logic               out_sop;
  logic signed [15:0] out_re;
  logic signed [15:0] out_im;

  logic [35:0] stimulus [INPUTS];         // start flag, im, re
  logic [35:0] expected [OUT_FRAMES*NFFT];  // checked flag, im, re

  int unsigned seed;
  int          errors;
  int          compared;
  int          advances;
  int          out_frame;
  int          out_t;
  int          starts [$];
  string       cases;

  ifft_1024 dut (
    .clk     (clk),
    .rst_n   (rst_n),
    .scan_en (1'b0),
    .adv     (adv),
    .in_sop  (in_sop),
    .in_re   (in_re),
    .in_im   (in_im),
    .out_sop (out_sop),
    .out_re  (out_re),
    .out_im  (out_im)
  );

  initial begin
    clk = 1'b0;
    forever #5 clk = ~clk;
  end

  // STALL PATTERN
  `include "stall_pattern.svh"

  // DRIVER
  initial begin
    int mode;

    if (!$value$plusargs("cases=%s", cases)) begin
      cases = "tests/cases/ifft";
    end
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    void'($urandom(seed));
    $readmemh({cases, "/input.hex"}, stimulus);
    $readmemh({cases, "/expect.hex"}, expected);

    rst_n  = 1'b0;
    adv    = 1'b0;
    in_sop = 1'b0;
    in_re  = '0;
    in_im  = '0;
    repeat (4) @(negedge clk);
    rst_n = 1'b1;
    repeat (3) @(negedge clk);

    // Inputs change on the falling edge, away from the gated clocks' rising edges
    mode = 0;
    for (int n = 0; n < INPUTS; n++) begin
      if (n % 300 == 0) begin
        mode = $urandom_range(0, 3);
      end
      repeat (stall_cycles(mode)) begin
        adv    = 1'b0;
        in_sop = 1'($urandom_range(0, 1));
        in_re  = 16'($urandom);
        in_im  = 16'($urandom);
        @(negedge clk);
      end
      adv    = 1'b1;
      in_sop = stimulus[n][32];
      in_re  = stimulus[n][15:0];
      in_im  = stimulus[n][31:16];
      @(negedge clk);
    end
    adv    = 1'b0;
    in_sop = 1'b0;
    repeat (10) @(negedge clk);

    if (compared != CHECKED) begin
      $display("ERROR: compared %0d outputs, expected %0d", compared, CHECKED);
      errors++;
    end
    if (errors == 0) begin
      $display("PASS ifft_tb: %0d outputs in %0d frames bit-exact, %0d advances, seed %0d",
               compared, CHECKED / NFFT, advances, seed);
    end else begin
      $fatal(1, "FAIL ifft_tb: %0d errors", errors);
    end
    $finish;
  end

  // MONITOR
  // Outputs are sampled after every advance; between advances they must hold.
  // out_sop must follow each accepted bin 0 by exactly LATENCY advances.
  logic               advanced;
  logic               last_sop;
  logic signed [15:0] last_re;
  logic signed [15:0] last_im;

  initial begin
    out_frame = -1;
    out_t     = 0;
  end

  always @(posedge clk) begin
    advanced <= rst_n && adv;
    if (rst_n && adv && in_sop) begin
      starts.push_back(advances);
    end
  end

  always @(negedge clk) begin
    if (rst_n && advanced) begin
      logic expect_sop;

      expect_sop = (starts.size() > 0) && (starts[0] + LATENCY == advances);
      if (expect_sop) begin
        void'(starts.pop_front());
      end
      if (out_sop !== expect_sop) begin
        if (errors < 40) begin
          $display("ERROR: advance %0d: out_sop %b, expected %b", advances, out_sop, expect_sop);
        end
        errors++;
      end
      if (out_sop === 1'b1) begin
        out_frame++;
        out_t = 0;
      end else begin
        out_t++;
      end
      if (out_frame >= 0 && out_frame < OUT_FRAMES && out_t < NFFT) begin
        int index;

        index = out_frame * NFFT + out_t;
        if (expected[index][32]) begin
          if ({out_im, out_re} !== expected[index][31:0]) begin
            if (errors < 40) begin
              $display("ERROR: frame %0d, t %0d: got %h, expected %h", out_frame, out_t,
                       {out_im, out_re}, expected[index][31:0]);
            end
            errors++;
          end
          compared++;
        end
      end
      advances++;
    end else if (rst_n && out_frame >= 0) begin
      if (out_sop !== last_sop || out_re !== last_re || out_im !== last_im) begin
        if (errors < 40) begin
          $display("ERROR: outputs changed without an advance after advance %0d", advances);
        end
        errors++;
      end
    end
    last_sop = out_sop;
    last_re  = out_re;
    last_im  = out_im;
  end

endmodule
