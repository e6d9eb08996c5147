// Unit testbench of the profile accumulation, readout and write ordering.
module pdp_accum_tb;

  localparam int HOLD_DELAY = 3;           // cycles from hold to a stopped advance

  logic               clk;
  logic               rst_n;
  logic               advance;
  logic               in_sop;
  logic signed [15:0] in_re;
  logic signed [15:0] in_im;
  logic [15:0]        in_tag;
  logic               ready;
  logic               pdp_valid;
  logic               pdp_head;
  logic [63:0]        pdp_data;
  logic               hold;

  pdp_accum dut (
    .clk      (clk),
    .rst_n    (rst_n),
    .scan_en  (1'b0),
    .advance  (advance),
    .in_sop   (in_sop),
    .in_re    (in_re),
    .in_im    (in_im),
    .in_tag   (in_tag),
    .ready    (ready),
    .pdp_valid(pdp_valid),
    .pdp_head (pdp_head),
    .pdp_data (pdp_data),
    .hold     (hold)
  );

  initial begin
    clk = 1'b0;
    forever #5 clk = ~clk;
  end

  // FRAME PLAN
  typedef struct {
    logic [15:0] tag;
    int          amplitude_bits;
  } frame_t;

  frame_t frames [$];
  bit     stress;

  function automatic logic [15:0] make_tag(int occasion, bit pass, bit first, bit final_spectrum,
                                           bit mode8, int shift, bit drain);
    return {drain, 4'(shift), 1'(occasion % 2), mode8, final_spectrum, first, pass, 6'(occasion)};
  endfunction

  task automatic plan();
    // Four-root, parity 0 then 1, two spectra each, large values to saturate.
    frames.push_back('{make_tag(0, 0, 1, 0, 0, 0, 0), 15});
    frames.push_back('{make_tag(0, 0, 0, 1, 0, 0, 0), 15});
    frames.push_back('{make_tag(1, 0, 1, 0, 0, 3, 0), 12});
    frames.push_back('{make_tag(1, 0, 0, 0, 0, 3, 0), 14});
    frames.push_back('{make_tag(1, 0, 0, 1, 0, 3, 0), 13});
    // Single-spectrum four-root occasions back to back.
    frames.push_back('{make_tag(2, 0, 1, 1, 0, 1, 0), 11});
    frames.push_back('{make_tag(3, 0, 1, 1, 0, 0, 0), 9});
    // Eight-root, two spectra of two passes.
    frames.push_back('{make_tag(4, 0, 1, 0, 1, 12, 0), 15});
    frames.push_back('{make_tag(4, 1, 1, 0, 1, 8, 0), 12});
    frames.push_back('{make_tag(4, 0, 0, 1, 1, 12, 0), 15});
    frames.push_back('{make_tag(4, 1, 0, 1, 1, 8, 0), 11});
    // Eight-root single spectrum, then back to four-root.
    frames.push_back('{make_tag(5, 0, 1, 1, 1, 2, 0), 9});
    frames.push_back('{make_tag(5, 1, 1, 1, 1, 15, 0), 15});
    frames.push_back('{make_tag(6, 0, 1, 0, 0, 2, 0), 14});
    frames.push_back('{make_tag(6, 0, 0, 1, 0, 2, 0), 14});
    frames.push_back('{make_tag(7, 0, 1, 1, 0, 4, 0), 15});
    frames.push_back('{make_tag(0, 0, 0, 0, 0, 0, 1), 15});
  endtask

  // REFERENCE PROFILE
  // Entries are kept by delay d = bitrev10(t), independent of the bank layout.
  longint unsigned profile [2][1024];
  bit              saturated [2];
  logic [63:0]     expected [$];

  function automatic int bitrev10(int t);
    int d = 0;
    for (int i = 0; i < 10; i++) if ((t & (1 << i)) != 0) d |= 1 << (9 - i);
    return d;
  endfunction

  function automatic void reference(logic [15:0] tag, int t, logic signed [15:0] re, logic signed [15:0] im);
    longint unsigned magnitude;
    longint unsigned value;
    longint unsigned limit;
    int group;
    int d;
    bit first;

    if (tag[15]) return;
    first = tag[7];
    group = int'(tag[6]);
    limit = tag[9] ? 64'd65535 : 64'hffff_ffff;
    magnitude = longint'(re) * longint'(re) + longint'(im) * longint'(im);
    value = magnitude >> tag[14:11];
    d = bitrev10(t);
    if (first && t == 0) saturated[group] = 1'b0;
    if (value > limit) begin
      value = limit;
      saturated[group] = 1'b1;
    end
    if (!first) value += profile[group][d];
    if (value > limit) begin
      value = limit;
      saturated[group] = 1'b1;
    end
    profile[group][d] = value;

    if (tag[8] && t == 1023) begin
      longint unsigned total = 0;
      for (int i = 0; i < 1024; i++) total += profile[group][i];
      expected.push_back({tag[5:0], 1'(group), tag[9], saturated[group], 23'd0, 32'(total >> 10)});
      for (int i = 0; i < 512; i++) expected.push_back({32'(profile[group][i + 512]), 32'(profile[group][i])});
    end
  endfunction

  // DRIVER
  // A readout in one mode blocks the first writes in the other, so hold is
  // expected in frames that change the mode and counted apart.
  logic [HOLD_DELAY-1:0] hold_line;
  int                    hold_cycles;
  int                    hold_cycles_switch;
  int                    overlap_writes;
  bit                    mode_switch;

  always_ff @(posedge clk) begin
    hold_line <= {hold_line[HOLD_DELAY-2:0], hold};
  end

  always @(posedge clk) begin
    if (hold && mode_switch) hold_cycles_switch++;
    else if (hold) hold_cycles++;
    if (dut.u_readout.active && dut.write) overlap_writes++;
  end

  initial begin
    // A falling edge, so that the asynchronous reset acts from any start state.
    rst_n = 1'b1;
    #1 rst_n = 1'b0;
    advance = 1'b0;
    in_sop = 1'b0;
    in_re = '0;
    in_im = '0;
    in_tag = '0;
    ready = 1'b0;
    hold_line = '0;
    hold_cycles = 0;
    hold_cycles_switch = 0;
    overlap_writes = 0;
    mode_switch = 1'b0;
    stress = $test$plusargs("stress");
    plan();
    repeat (4) @(posedge clk);
    @(negedge clk);
    rst_n = 1'b1;
    @(negedge clk);

    foreach (frames[f]) begin
      mode_switch = (f > 0) && !frames[f].tag[15] && (frames[f].tag[9] != frames[f - 1].tag[9]);
      for (int t = 0; t < 1024; t++) begin
        logic signed [15:0] re;
        logic signed [15:0] im;
        int bits;
        bits = frames[f].amplitude_bits;
        re = 16'($signed($urandom_range(0, (1 << (bits + 1)) - 1)) - (1 << bits));
        im = 16'($signed($urandom_range(0, (1 << (bits + 1)) - 1)) - (1 << bits));
        if ($urandom_range(15) == 0) re = -16'sd32768;
        in_sop = (t == 0);
        in_re = re;
        in_im = im;
        in_tag = (t == 0) ? frames[f].tag : 16'hxxxx;
        advance = 1'b0;
        while (hold_line[HOLD_DELAY-1] || (stress && $urandom_range(4) == 0)) @(negedge clk);
        advance = 1'b1;
        reference(frames[f].tag, t, re, im);
        @(negedge clk);
      end
    end
    advance = 1'b0;
    in_sop = 1'b0;
  end

  // READY
  always @(negedge clk) begin
    if (!rst_n) ready <= 1'b0;
    else if (!stress) ready <= 1'b1;
    else if ($urandom_range(99) < 3) ready <= ~ready;
  end

  // ADDRESS CHECK
  // Four-root location of visit i: bank i[0] ^ i[8], row L(i)[8:1] with
  // L(i) = i on parity 0 and bitrev9(i) on parity 1. The readout of parity P
  // reads L of the other parity.
  function automatic logic [7:0] row_of(logic [8:0] visit, bit parity);
    logic [8:0] reversed;
    reversed = {<<{visit}};
    return parity ? reversed[8:1] : visit[8:1];
  endfunction

  int address_errors;
  int address_checks;

  initial begin
    address_errors = 0;
    address_checks = 0;
  end

  always @(posedge clk) begin
    if (rst_n && dut.s4_new && !dut.s4_mode8) begin
      address_checks++;
      if (dut.s4_bank !== (dut.s4_visit[0] ^ dut.s4_visit[8]) || dut.s4_row !== row_of(dut.s4_visit, dut.s4_parity))
        address_errors++;
    end
    if (rst_n && dut.read_grant && !dut.u_readout.mode8) begin
      address_checks++;
      if (dut.read_bank !== (dut.u_readout.visit[0] ^ dut.u_readout.visit[8])
          || dut.read_row !== row_of(dut.u_readout.visit, !dut.u_readout.parity))
        address_errors++;
    end
  end

  // MONITOR
  int   beats;
  int   errors;
  logic ready_q;

  initial begin
    beats = 0;
    errors = 0;
  end

  always_ff @(posedge clk) ready_q <= ready;

  always @(posedge clk) begin
    if (rst_n && pdp_valid) begin
      logic [63:0] want;
      if (!ready_q) begin
        errors++;
        $display("ERROR valid without ready in the cycle before");
      end
      if (expected.size() == 0) begin
        errors++;
        $display("ERROR unexpected beat %h", pdp_data);
      end else begin
        want = expected.pop_front();
        if (pdp_head !== (beats % 513 == 0) || pdp_data !== want) begin
          errors++;
          if (errors <= 10)
            $display("MISMATCH profile %0d beat %0d: head %b data %h, want %h",
                     beats / 513, beats % 513, pdp_head, pdp_data, want);
        end
      end
      beats++;
    end
  end

  initial begin
    int profiles;
    #2;
    wait (rst_n);
    profiles = 0;
    foreach (frames[f]) if (frames[f].tag[8] == 1'b1 && frames[f].tag[15] == 1'b0) profiles++;
    fork
      wait (beats == profiles * 513);
      begin
        #20ms;
        $display("ERROR time-out at %0d beats", beats);
        errors++;
      end
    join_any
    repeat (20) @(posedge clk);
    if (!stress && hold_cycles != 0) begin
      errors++;
      $display("ERROR hold rose for %0d cycles without back-pressure", hold_cycles);
    end
    if (address_errors != 0 || address_checks == 0) begin
      errors++;
      $display("ERROR %0d of %0d four-root addresses differ from the rule", address_errors, address_checks);
    end
    if (overlap_writes == 0) begin
      errors++;
      $display("ERROR no write overlapped a readout");
    end
    $display("profiles %0d, beats %0d, hold cycles %0d (%0d more in mode changes), writes during readout %0d",
             profiles, beats, hold_cycles, hold_cycles_switch, overlap_writes);
    if (errors != 0) $fatal(1, "FAIL pdp_accum: %0d errors", errors);
    $display("PASS pdp_accum");
    $finish;
  end

endmodule
