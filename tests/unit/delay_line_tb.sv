// Unit testbench of the flop delay line at every depth of the IFFT against a queue of the words taken.
`timescale 1ns/1ps

module delay_line_tb;

  localparam int WIDTH  = 32;
  localparam int LINES  = 7;
  localparam int DEPTHS [LINES] = '{64, 32, 16, 8, 4, 2, 1};
  localparam int CYCLES = 40000;
  localparam int RESETS = 12;     // resets in mid-traffic

  logic             clk;
`ifndef DELAY_LINE_RESET
  // A line without a reset port leaves rst_n to mark the bench's restarts alone
  /* verilator lint_off UNUSEDSIGNAL */
`endif
  logic             rst_n;
  /* verilator lint_on UNUSEDSIGNAL */
  logic             adv;
  logic [WIDTH-1:0] in_data;
  logic [WIDTH-1:0] out_data [LINES];

  logic [WIDTH-1:0] taken [$];    // words taken since the last reset, newest last
  int unsigned      seed;
  int               errors;
  int               checked [LINES];
  int               advances;
  int               resets;
  int               first_cycle_advances;

  // LINES UNDER TEST
  // With DELAY_LINE_RESET the line has rst_n, which clears its control but not its words.
  for (genvar i = 0; i < LINES; i++) begin : g_line
    delay_line_flop #(
      .WIDTH (WIDTH),
      .DEPTH (DEPTHS[i])
    ) dut (
      .clk      (clk),
`ifdef DELAY_LINE_RESET
      .rst_n    (rst_n),
`endif
      .scan_en  (1'b0),
      .adv      (adv),
      .in_data  (in_data),
      .out_data (out_data[i])
    );
  end

  initial begin
    clk = 1'b0;
    forever #5 clk = ~clk;
  end

  // CHECK
  // Runs twice a cycle, after the inputs change and after the rising edge, so stalled cycles
  // are checked too.
  task automatic check_lines(input int cycle);
    for (int i = 0; i < LINES; i++) begin
      if (taken.size() >= DEPTHS[i]) begin
        logic [WIDTH-1:0] want;

        want = taken[taken.size() - DEPTHS[i]];
        if (out_data[i] !== want) begin
          if (errors < 20) begin
            $display("ERROR: cycle %0d, depth %0d, %0d words since reset: out_data %h, expected %h",
                     cycle, DEPTHS[i], taken.size(), out_data[i], want);
          end
          errors++;
        end
        checked[i]++;
      end
    end
  endtask

  // ADVANCE PATTERN
  // Modes change every few hundred cycles: advance every cycle, single stalls,
  // random, long stalls and rare advances.
  function automatic logic next_adv(input int mode);
    case (mode)
      0:       return 1'b1;
      1:       return $urandom_range(0, 15) != 0;
      2:       return 1'($urandom_range(0, 1));
      3:       return $urandom_range(0, 200) == 0;
      default: return $urandom_range(0, 7) == 0;
    endcase
  endfunction

  // The reset asserts at a random point of the cycle but never on a rising edge, with the
  // advance dropped as the lane's input register does, and releases on a falling edge.
  task automatic pulse_reset(input int low_cycles);
    int offset;

    offset = $urandom_range(1, 8);
    repeat (offset < 5 ? offset : offset + 1) #1;
    rst_n = 1'b0;
    adv   = 1'b0;
    taken.delete();
    repeat (low_cycles) @(negedge clk);
    rst_n = 1'b1;
    resets++;
  endtask

  // DRIVER
  initial begin
    int mode;
    int reset_at [RESETS];

    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    void'($urandom(seed));
    for (int r = 0; r < RESETS; r++) begin
      reset_at[r] = (r + 1) * (CYCLES / (RESETS + 1)) + $urandom_range(0, 500);
    end

    errors   = 0;
    checked  = '{default: 0};
    advances = 0;
    resets   = 0;
    first_cycle_advances = 0;
    rst_n    = 1'b1;
    adv      = 1'b0;
    in_data  = '0;
    @(negedge clk);
    pulse_reset(4);

    // Inputs change on the falling edge, away from the gated clocks' rising edges
    mode = 0;
    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      logic release_cycle;

      release_cycle = 1'b0;
      for (int r = 0; r < RESETS; r++) begin
        if (cycle == reset_at[r]) begin
          pulse_reset($urandom_range(1, 4));
          release_cycle = 1'b1;
        end
      end
      if (cycle % 300 == 0) begin
        mode = $urandom_range(0, 4);
      end

      // An advance in the first cycle after every other reset
      adv     = release_cycle ? 1'(resets % 2) : next_adv(mode);
      in_data = WIDTH'($urandom);
      if (release_cycle && adv) begin
        first_cycle_advances++;
      end
      #4;
      check_lines(cycle);
      @(posedge clk);
      if (adv) begin
        taken.push_back(in_data);
        if (taken.size() > DEPTHS[0]) begin
          void'(taken.pop_front());
        end
        advances++;
      end
      @(negedge clk);
      check_lines(cycle);
    end

    for (int i = 0; i < LINES; i++) begin
      if (checked[i] < CYCLES) begin
        $display("ERROR: depth %0d checked %0d times, expected at least %0d", DEPTHS[i], checked[i], CYCLES);
        errors++;
      end
    end
    if (first_cycle_advances == 0) begin
      $display("ERROR: no advance in the first cycle after a reset");
      errors++;
    end
    if (errors == 0) begin
`ifdef DELAY_LINE_RESET
      $display("PASS delay_line_tb: depths 64 to 1, %0d cycles, %0d advances, %0d resets on rst_n, seed %0d",
               CYCLES, advances, resets, seed);
`else
      $display("PASS delay_line_tb: depths 64 to 1, %0d cycles, %0d advances, %0d restarts without rst_n, seed %0d",
               CYCLES, advances, resets, seed);
`endif
    end else begin
      $fatal(1, "FAIL delay_line_tb: %0d errors, seed %0d", errors, seed);
    end
    $finish;
  end

endmodule
