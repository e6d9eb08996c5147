// Unit testbench of the IFFT twiddle multipliers of all four stages with random stalls.
`timescale 1ns/1ps

module twiddle_tb;

  localparam int STAGES  = 4;
  localparam int SAMPLES = 48 * 1024;

  logic        clk;
  logic        adv;
  logic        stalled;
  logic [47:0] noise;             // inputs while stalled
  int          position;          // stimulus line on the inputs
  int unsigned seed;
  int          errors [STAGES];
  int          compared [STAGES];

  initial begin
    clk = 1'b0;
    forever #5 clk = ~clk;
  end

  // STAGES UNDER TEST
  // Stimulus line n is {marker, index, im, re}, and its index is that of the sample two advances
  // later, since the multiplier takes the index that early. Expected line n is
  // {1 checked or 2 not, im, re}, the outputs after advance n.
  for (genvar s = 0; s < STAGES; s++) begin : g_stage
    localparam int INDEX_W = 10 - 2 * s;

    logic [47:0]        stimulus [SAMPLES];
    logic [35:0]        expected [SAMPLES];
    logic [47:0]        applied;
    logic signed [15:0] out_re;
    logic signed [15:0] out_im;
    int                 taken;

    ifft_twiddle #(
      .STAGE (s)
    ) dut (
      .clk        (clk),
      .scan_en    (1'b0),
      .adv        (adv),
      .next_index (applied[32+INDEX_W-1:32]),
      .in_re      (applied[15:0]),
      .in_im      (applied[31:16]),
      .out_re     (out_re),
      .out_im     (out_im)
    );

    assign applied = stalled ? noise : stimulus[position];

    // CASE FILES
    initial begin
      string cases;
      string input_file;
      string expect_file;
      int    handle;

      if (!$value$plusargs("cases=%s", cases)) $fatal(1, "FAIL twiddle_tb: no +cases=DIR");
      input_file  = $sformatf("%s/input_s%0d.hex", cases, s);
      expect_file = $sformatf("%s/expect_s%0d.hex", cases, s);
      for (int n = 0; n < SAMPLES; n++) begin
        stimulus[n] = '0;
        expected[n] = '0;
      end
      handle = $fopen(input_file, "r");
      if (handle == 0) $fatal(1, "FAIL twiddle_tb: cannot read %s", input_file);
      $fclose(handle);
      handle = $fopen(expect_file, "r");
      if (handle == 0) $fatal(1, "FAIL twiddle_tb: cannot read %s", expect_file);
      $fclose(handle);
      $readmemh(input_file, stimulus);
      $readmemh(expect_file, expected);
      for (int n = 0; n < SAMPLES; n++) begin
        if (stimulus[n][47:44] != 4'h1 || !(expected[n][35:32] inside {4'h1, 4'h2})) begin
          $fatal(1, "FAIL twiddle_tb: stage %0d case files end before line %0d", s, n);
        end
      end
    end

    // MONITOR
    // Every cycle, stalled or not, the outputs must be those of the last advance.
    always @(posedge clk) begin
      if (adv) begin
        taken <= taken + 1;
      end
    end

    initial begin
      taken       = 0;
      errors[s]   = 0;
      compared[s] = 0;
    end

    always @(negedge clk) begin
      if (taken > 0 && taken <= SAMPLES && expected[taken-1][35:32] == 4'h1) begin
        if ({out_im, out_re} !== expected[taken-1][31:0]) begin
          if (errors[s] < 10) begin
            $display("ERROR: stage %0d, after advance %0d: got re %0d im %0d, expected re %0d im %0d",
                     s, taken - 1, out_re, out_im, $signed(expected[taken-1][15:0]),
                     $signed(expected[taken-1][31:16]));
          end
          errors[s]++;
        end
        compared[s]++;
      end
    end
  end

  // STALL PATTERN
  `include "stall_pattern.svh"

  // DRIVER
  initial begin
    int mode;
    int total_errors;
    int total_compared;

    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    void'($urandom(seed));
    adv      = 1'b0;
    stalled  = 1'b1;
    noise    = '0;
    position = 0;
    repeat (3) @(negedge clk);

    // Inputs change on the falling edge, away from the gated clocks' rising edges
    mode = 0;
    for (int n = 0; n < SAMPLES; n++) begin
      if (n % 300 == 0) begin
        mode = $urandom_range(0, 3);
      end
      repeat (stall_cycles(mode)) begin
        adv     = 1'b0;
        stalled = 1'b1;
        noise   = 48'({$urandom, $urandom});
        @(negedge clk);
      end
      adv      = 1'b1;
      stalled  = 1'b0;
      position = n;
      @(negedge clk);
    end
    adv     = 1'b0;
    stalled = 1'b1;
    repeat (5) @(negedge clk);

    // RESULT
    total_errors   = 0;
    total_compared = 0;
    for (int s = 0; s < STAGES; s++) begin
      total_errors   += errors[s];
      total_compared += compared[s];
      if (compared[s] < SAMPLES - 4) begin
        $display("ERROR: stage %0d compared on %0d cycles, expected at least %0d", s, compared[s], SAMPLES - 4);
        total_errors++;
      end
    end
    if (total_errors == 0) begin
      $display("PASS twiddle_tb: stages 0 to 3, %0d samples each bit-exact, %0d cycles compared, seed %0d",
               SAMPLES - 4, total_compared, seed);
    end else begin
      $fatal(1, "FAIL twiddle_tb: %0d errors, seed %0d", total_errors, seed);
    end
    $finish;
  end

endmodule
