// Unit testbench of the ZC root generator against the Python expectation.
module zc_gen_tb;

  localparam int MAX_CASES = 8;
  localparam int LATENCY = 3;   // advances from a bin's step to its root on the outputs

  logic               clk;
  logic               advance = 1'b0;
  logic               in_sop = 1'b0;
  logic [9:0]         q = '0;
  logic signed [15:0] root_re;
  logic signed [15:0] root_im;

  logic [31:0] expected [1 + MAX_CASES * 1025];
  string       expect_file;
  int          cases;
  int          errors = 0;
  int          checked = 0;

  zc_gen dut (
    .clk    (clk),
    .scan_en(1'b0),
    .advance(advance),
    .in_sop (in_sop),
    .q      (q),
    .root_re(root_re),
    .root_im(root_im)
  );

  initial begin
    clk = 1'b0;
    forever #5 clk = ~clk;
  end

  // STIMULUS AND CHECK
  // Steps go in with random gaps, and the root of step n is checked after
  // step n + LATENCY.
  initial begin
    int total;
    int step;
    logic [31:0] want;

    if (!$value$plusargs("expect=%s", expect_file)) $fatal(1, "no +expect=FILE");
    $readmemh(expect_file, expected);
    cases = int'(expected[0]);
    if (cases < 1 || cases > MAX_CASES) $fatal(1, "bad case count %0d", cases);
    total = cases * 1024 + LATENCY;

    @(negedge clk);
    for (step = 0; step < total; step++) begin
      while ($urandom_range(3) == 0) @(negedge clk);
      advance = 1'b1;
      in_sop = (step % 1024 == 0);
      q = (step < cases * 1024) ? expected[1 + (step / 1024) * 1025][9:0] : 10'd0;
      @(negedge clk);
      advance = 1'b0;
      in_sop = 1'b0;
      q = 10'bx;
      if (step >= LATENCY) begin
        int bin_step;
        bin_step = step - LATENCY;
        want = expected[1 + (bin_step / 1024) * 1025 + 1 + bin_step % 1024];
        checked++;
        if ({root_im, root_re} !== want) begin
          errors++;
          if (errors <= 10)
            $display("MISMATCH case %0d bin %0d: got re %0d im %0d, want re %0d im %0d",
                     bin_step / 1024, bin_step % 1024, root_re, root_im,
                     $signed(want[15:0]), $signed(want[31:16]));
        end
      end
    end

    if (checked != cases * 1024) $fatal(1, "checked %0d bins", checked);
    if (errors != 0) $fatal(1, "FAIL zc_gen: %0d of %0d bins differ", errors, checked);
    $display("PASS zc_gen: %0d cases, %0d bins bit-exact", cases, checked);
    $finish;
  end

endmodule
