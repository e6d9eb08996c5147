// Unit testbench of release 3.0's IFFT delay lines beside release 2.0's and a queue of the words taken.
`timescale 1ns/1ps

module delay_line_v3_tb;

  localparam int LINES    = 4;
  localparam int DEPTHS [LINES] = '{512, 256, 128, 64};
  localparam int LONGEST  = 512;
  localparam int REPORTED = 20;     // errors printed in full

  logic        clk;
  logic        rst_n;
  logic        scan_en;
  logic        adv;
  logic [31:0] in_data;
  logic [31:0] out_data [2][LINES];  // release 2.0, then release 3.0
  bit          poison_enabled;
  longint      poisoned;

  // LINES UNDER TEST
  // Every depth through its release's own IFFT delay wrapper, release 2.0's renamed with r20_.
`define DELAY_LINE(MODULE, NAME, WORDS, VERSION, LINE) \
  MODULE #( \
    .DEPTH (WORDS) \
  ) NAME ( \
    .clk      (clk), \
    .rst_n    (rst_n), \
    .scan_en  (scan_en), \
    .adv      (adv), \
    .in_data  (in_data), \
    .out_data (out_data[VERSION][LINE]) \
  );

  `DELAY_LINE(r20_ifft_delay, u_old_512, 512, 0, 0)
  `DELAY_LINE(r20_ifft_delay, u_old_256, 256, 0, 1)
  `DELAY_LINE(r20_ifft_delay, u_old_128, 128, 0, 2)
  `DELAY_LINE(r20_ifft_delay, u_old_64,   64, 0, 3)
  `DELAY_LINE(ifft_delay,     u_new_512, 512, 1, 0)
  `DELAY_LINE(ifft_delay,     u_new_256, 256, 1, 1)
  `DELAY_LINE(ifft_delay,     u_new_128, 128, 1, 2)
  `DELAY_LINE(ifft_delay,     u_new_64,   64, 1, 3)

  // READ DATA OUTSIDE ITS CYCLE
  // The lines are designed to take read data in the cycle after the read alone, while the kit's
  // models hold it until the next read. In every other cycle the bench forces random bits onto
  // it, so that a line that takes it later fails here (+no_poison turns this off).
`define POISON(NAME, READ, DATA, WIDTH) \
  logic             NAME``_read; \
  logic [WIDTH-1:0] NAME``_bits; \
  always @(posedge clk) begin \
    NAME``_read = (READ); \
    #1; \
    if (NAME``_read || !poison_enabled) begin \
      release DATA; \
    end else begin \
      NAME``_bits = WIDTH'({$urandom, $urandom}); \
      force DATA = NAME``_bits; \
      poisoned++; \
    end \
  end

  `POISON(old_512_first, u_old_512.g_two_macros.u_first.u_ram.rd_en, u_old_512.g_two_macros.u_first.read_data, 32)
  `POISON(old_512_second, u_old_512.g_two_macros.u_second.u_ram.rd_en, u_old_512.g_two_macros.u_second.read_data, 32)
  `POISON(old_256, u_old_256.g_macro.u_line.u_ram.rd_en, u_old_256.g_macro.u_line.read_data, 32)
  `POISON(old_128, u_old_128.g_macro.u_line.u_ram.rd_en, u_old_128.g_macro.u_line.read_data, 32)
  `POISON(new_512, u_new_512.g_pair256.u_line.g_rows256.u_ram.cs && !u_new_512.g_pair256.u_line.g_rows256.u_ram.we,
          u_new_512.g_pair256.u_line.read_data, 64)
  `POISON(new_256, u_new_256.g_macro.u_line.g_rows256.u_ram.rd_en, u_new_256.g_macro.u_line.read_data, 32)
  `POISON(new_128, u_new_128.g_pair64.u_line.g_rows64.u_ram.cs && !u_new_128.g_pair64.u_line.g_rows64.u_ram.we,
          u_new_128.g_pair64.u_line.read_data, 64)
  `POISON(new_64, u_new_64.g_macro64.u_line.g_rows64.u_ram.rd_en, u_new_64.g_macro64.u_line.read_data, 32)

  initial begin
    clk = 1'b0;
    forever #5 clk = ~clk;
  end

  // COUNTS
  int unsigned seed;
  int          cycles;
  int          cycle;                // driver steps; a reset or scan episode takes one
  longint      clock_cycles;
  int          errors;
  longint      line_errors [2][LINES];
  longint      checked [2][LINES];
  longint      stalled_checks;
  longint      advances;
  int          since_reset;          // advances since the last reset or scan episode
  bit          last_advanced;        // the last rising edge advanced
  int          resets;
  int          resets_after [2];     // right after an advance, by the parity of the advances since reset
  int          resets_in_edge;       // asserted between a rising edge and the falling edge
  int          short_resets;         // released before the next rising edge
  int          first_cycle_advances;
  int          scan_episodes;

  logic [31:0] taken [$];            // words taken since the last reset, newest last

  always @(posedge clk) begin
    clock_cycles++;
  end

  // CHECK
  // Runs after the inputs change and after the rising edge, in stalled cycles too. A line is
  // defined once DEPTH advances have passed since the last reset or scan episode.
  task automatic check_lines(input string moment);
    for (int line = 0; line < LINES; line++) begin
      if (taken.size() >= DEPTHS[line]) begin
        logic [31:0] want;

        want = taken[taken.size() - DEPTHS[line]];
        for (int version = 0; version < 2; version++) begin
          if (out_data[version][line] !== want) begin
            if (errors < REPORTED) begin
              $display("ERROR: cycle %0d %s, release %s, depth %0d, %0d advances since reset: out_data %h, expected %h",
                       cycle, moment, version == 0 ? "2.0" : "3.0", DEPTHS[line], since_reset,
                       out_data[version][line], want);
            end
            errors++;
            line_errors[version][line]++;
          end
          checked[version][line]++;
          if (!adv) begin
            stalled_checks++;
          end
        end
      end
    end
  endtask

  // ADVANCE PATTERN
  // Modes: every cycle, rare stalls, single stalls, gaps of up to six cycles, rare long stalls,
  // rare advances, one advance every period, and random.
  `include "stall_pattern.svh"

  int mode;
  int gap;
  int period;
  int phase;

  function automatic logic next_adv();
    case (mode)
      0: return 1'b1;
      1: return $urandom_range(0, 31) != 0;
      2, 3, 4: begin
        if (gap > 0) begin
          gap--;
          return 1'b0;
        end
        gap = stall_cycles(mode - 1);
        return 1'b1;
      end
      5: return $urandom_range(0, 11) == 0;
      6: return cycle % period == phase;
      default: return 1'($urandom_range(0, 1));
    endcase
  endfunction

  task automatic take_edge();
    @(posedge clk);
    last_advanced = adv && rst_n;
    if (last_advanced) begin
      advances++;
      if (!scan_en) begin
        since_reset++;
        taken.push_back(in_data);
        if (taken.size() > LONGEST) begin
          void'(taken.pop_front());
        end
      end
    end
  endtask

  // One cycle from a falling edge to the next, checked before and after its rising edge.
  task automatic run_cycle(input logic advance);
    adv     = advance;
    in_data = $urandom;
    #4;
    check_lines("before the edge");
    take_edge();
    #2;
    check_lines("after the edge");
    @(negedge clk);
  endtask

  // RESETS
  // The reset asserts at a random point of the cycle, with the advance dropped as the lane's
  // input register does, and lasts from part of one cycle up to hundreds. It releases on a
  // falling edge or just after a rising edge, as the lane's reset synchronizer does.
  task automatic hold_reset();
    int length;

    case ($urandom_range(0, 7))
      0:       length = 1;
      1:       length = $urandom_range(200, 700);
      default: length = $urandom_range(2, 40);
    endcase
    repeat (length) @(negedge clk);
    if ($urandom_range(0, 1) == 0) begin
      @(posedge clk);
      #1;
    end
    rst_n = 1'b1;
    @(negedge clk);
  endtask

  task automatic assert_reset();
    if (last_advanced) begin
      resets_after[since_reset % 2]++;
    end
    rst_n = 1'b0;
    adv   = 1'b0;
    taken.delete();
    since_reset = 0;
    resets++;
  endtask

  // Called on a falling edge: asserts before the rising edge, and sometimes releases before it.
  task automatic reset_before_edge();
    #($urandom_range(1, 3));
    assert_reset();
    if ($urandom_range(0, 5) == 0) begin
      #1;
      rst_n = 1'b1;
      short_resets++;
      @(negedge clk);
    end else begin
      hold_reset();
    end
  endtask

  // Called on a falling edge: a cycle that advances as drawn, with the reset asserted after its
  // rising edge.
  task automatic reset_after_edge(input logic advance);
    adv     = advance;
    in_data = $urandom;
    #4;
    check_lines("before the edge");
    take_edge();
    #($urandom_range(1, 4));
    assert_reset();
    resets_in_edge++;
    hold_reset();
  endtask

  // SCAN
  // Scan enable opens every clock gate, which scrambles the words in flight but neither the
  // pointers nor the phase, so the lines are defined again DEPTH advances after the episode
  // with or without a reset.
  task automatic scan_episode();
    scan_en = 1'b1;
    taken.delete();
    since_reset = 0;
    repeat ($urandom_range(1, 40)) begin
      run_cycle(1'($urandom_range(0, 1)));
    end
    scan_en = 1'b0;
    scan_episodes++;
  endtask

  // DRIVER
  initial begin
    int next_reset;
    int next_scan;
    int next_mode;
    int want_parity;
    int waited;

    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    if (!$value$plusargs("cycles=%d", cycles)) begin
      cycles = 1000000;
    end
    poison_enabled = !$test$plusargs("no_poison");
    void'($urandom(seed));

    errors     = 0;
    checked    = '{default: '{default: 0}};
    line_errors = '{default: '{default: 0}};
    poisoned   = 0;
    scan_en    = 1'b0;
    adv        = 1'b0;
    in_data    = '0;
    rst_n      = 1'b1;
    mode       = 0;
    gap        = 0;
    period     = 2;
    phase      = 0;
    next_mode  = 0;
    next_reset = 3000;
    next_scan  = 20000;
    want_parity = 0;
    waited     = 0;
    @(negedge clk);
    reset_before_edge();

    // Inputs change on the falling edge, away from the gated clocks' rising edges
    for (cycle = 0; cycle < cycles; cycle++) begin
      logic advance;

      if (cycle >= next_mode) begin
        mode      = $urandom_range(0, 7);
        period    = $urandom_range(2, 4);
        phase     = $urandom_range(0, period - 1);
        gap       = 0;
        next_mode = cycle + $urandom_range(200, 1500);
      end

      // An advance in the first cycle after every other reset
      advance = next_adv();
      if (since_reset == 0 && !last_advanced && resets % 2 == 1) begin
        advance = 1'b1;
        first_cycle_advances++;
      end

      if (cycle >= next_scan) begin
        scan_episode();
        if ($urandom_range(0, 1) == 0) begin
          reset_before_edge();
        end
        next_scan = cycle + $urandom_range(10000, 30000);
      end else if (cycle >= next_reset) begin
        // Most resets come right after an advance that leaves the count since the last reset
        // odd or even as drawn, the rest wherever they fall.
        if (waited == 0) begin
          want_parity = $urandom_range(0, 2);
        end
        waited++;
        if (want_parity == 2 || waited > 200) begin
          reset_before_edge();
        end else if (last_advanced && since_reset % 2 == want_parity && $urandom_range(0, 1) == 0) begin
          reset_before_edge();
        end else if (advance && (since_reset + 1) % 2 == want_parity) begin
          reset_after_edge(advance);
        end else begin
          run_cycle(advance);
          continue;
        end
        waited = 0;
        next_reset = cycle + (($urandom_range(0, 3) == 0) ? $urandom_range(5, 600) : $urandom_range(600, 4000));
      end else begin
        run_cycle(advance);
      end
    end

    for (int line = 0; line < LINES; line++) begin
      for (int version = 0; version < 2; version++) begin
        if (checked[version][line] < longint'(cycles) / 4) begin
          $display("ERROR: release %s, depth %0d checked %0d times, expected at least %0d",
                   version == 0 ? "2.0" : "3.0", DEPTHS[line], checked[version][line], cycles / 4);
          errors++;
        end
      end
    end
    if (resets_after[0] < 10 || resets_after[1] < 10 || resets_in_edge == 0 || short_resets == 0
        || first_cycle_advances == 0 || scan_episodes == 0 || (poison_enabled && poisoned == 0)) begin
      $display("ERROR: missing case: resets after an even count %0d, after an odd count %0d, within the edge %0d, short %0d, first-cycle advances %0d, scan episodes %0d, poisoned reads %0d",
               resets_after[0], resets_after[1], resets_in_edge, short_resets, first_cycle_advances,
               scan_episodes, poisoned);
      errors++;
    end

    $display("checks by depth 512, 256, 128, 64: release 2.0 %0d %0d %0d %0d, release 3.0 %0d %0d %0d %0d, %0d in stalled cycles",
             checked[0][0], checked[0][1], checked[0][2], checked[0][3],
             checked[1][0], checked[1][1], checked[1][2], checked[1][3], stalled_checks);
    $display("%0d clock cycles, %0d advances (rows turned: 256-row pair macro %0d times, 64-row pair macro %0d, 64-row two-port macro %0d), %0d resets (%0d after an even count, %0d after an odd count, %0d within the edge, %0d short), %0d scan episodes, %0d cycles of poisoned read data",
             clock_cycles, advances, advances / 512, advances / 128, advances / 64, resets, resets_after[0], resets_after[1], resets_in_edge,
             short_resets, scan_episodes, poisoned);
    if (errors == 0) begin
      $display("PASS delay_line_v3_tb: depths 512, 256, 128 and 64, %0d cycles, %0d checks, seed %0d", cycles,
               checked[0][0] + checked[0][1] + checked[0][2] + checked[0][3]
               + checked[1][0] + checked[1][1] + checked[1][2] + checked[1][3], seed);
    end else begin
      $display("errors by depth 512, 256, 128, 64: release 2.0 %0d %0d %0d %0d, release 3.0 %0d %0d %0d %0d",
               line_errors[0][0], line_errors[0][1], line_errors[0][2], line_errors[0][3],
               line_errors[1][0], line_errors[1][1], line_errors[1][2], line_errors[1][3]);
      $fatal(1, "FAIL delay_line_v3_tb: %0d errors, seed %0d", errors, seed);
    end
    $finish;
  end

endmodule
