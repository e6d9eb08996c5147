// Unit testbench of the conjugate multiply with random stalls against the reference model.
`timescale 1ns/1ps

module conj_mult_tb;

  localparam int SAMPLES = 16 * 1024;

  logic               clk;
  logic               advance;
  logic [63:0]        applied;
  logic signed [15:0] out_re;
  logic signed [15:0] out_im;

  logic [67:0] stimulus [SAMPLES];  // marker, root im, root re, bin im, bin re
  logic [35:0] expected [SAMPLES];  // 1 checked or 2 not, im, re
  int unsigned seed;
  int          errors;
  int          compared;
  int          taken;

  conj_mult dut (
    .clk     (clk),
    .scan_en (1'b0),
    .advance (advance),
    .bin_re  (applied[15:0]),
    .bin_im  (applied[31:16]),
    .root_re (applied[47:32]),
    .root_im (applied[63:48]),
    .out_re  (out_re),
    .out_im  (out_im)
  );

  initial begin
    clk = 1'b0;
    forever #5 clk = ~clk;
  end

  // STALL PATTERN
  `include "stall_pattern.svh"

  // CASE FILES
  task automatic read_cases();
    string cases;
    int    handle;

    if (!$value$plusargs("cases=%s", cases)) $fatal(1, "FAIL conj_mult_tb: no +cases=DIR");
    for (int n = 0; n < SAMPLES; n++) begin
      stimulus[n] = '0;
      expected[n] = '0;
    end
    handle = $fopen({cases, "/input.hex"}, "r");
    if (handle == 0) $fatal(1, "FAIL conj_mult_tb: cannot read %s/input.hex", cases);
    $fclose(handle);
    handle = $fopen({cases, "/expect.hex"}, "r");
    if (handle == 0) $fatal(1, "FAIL conj_mult_tb: cannot read %s/expect.hex", cases);
    $fclose(handle);
    $readmemh({cases, "/input.hex"}, stimulus);
    $readmemh({cases, "/expect.hex"}, expected);
    for (int n = 0; n < SAMPLES; n++) begin
      if (stimulus[n][67:64] != 4'h1 || !(expected[n][35:32] inside {4'h1, 4'h2})) begin
        $fatal(1, "FAIL conj_mult_tb: case files end before line %0d", n);
      end
    end
  endtask

  // DRIVER
  initial begin
    int mode;

    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    void'($urandom(seed));
    read_cases();
    advance = 1'b0;
    applied = '0;
    repeat (3) @(negedge clk);

    // Inputs change on the falling edge, away from the gated clock's rising edges
    mode = 0;
    for (int n = 0; n < SAMPLES; n++) begin
      if (n % 300 == 0) begin
        mode = $urandom_range(0, 3);
      end
      repeat (stall_cycles(mode)) begin
        advance = 1'b0;
        applied = {$urandom, $urandom};
        @(negedge clk);
      end
      advance = 1'b1;
      applied = stimulus[n][63:0];
      @(negedge clk);
    end
    advance = 1'b0;
    repeat (5) @(negedge clk);

    if (compared < SAMPLES - 2) begin
      $display("ERROR: compared on %0d cycles, expected at least %0d", compared, SAMPLES - 2);
      errors++;
    end
    if (errors == 0) begin
      $display("PASS conj_mult_tb: %0d samples bit-exact, %0d cycles compared, seed %0d",
               SAMPLES - 2, compared, seed);
    end else begin
      $fatal(1, "FAIL conj_mult_tb: %0d errors, seed %0d", errors, seed);
    end
    $finish;
  end

  // MONITOR
  // Every cycle, stalled or not, the outputs must be those of the last advance.
  initial begin
    taken    = 0;
    errors   = 0;
    compared = 0;
  end

  always @(posedge clk) begin
    if (advance) begin
      taken <= taken + 1;
    end
  end

  always @(negedge clk) begin
    if (taken > 0 && taken <= SAMPLES && expected[taken-1][35:32] == 4'h1) begin
      if ({out_im, out_re} !== expected[taken-1][31:0]) begin
        if (errors < 10) begin
          $display("ERROR: after advance %0d: got re %0d im %0d, expected re %0d im %0d", taken - 1,
                   out_re, out_im, $signed(expected[taken-1][15:0]), $signed(expected[taken-1][31:16]));
        end
        errors++;
      end
      compared++;
    end
  end

endmodule
