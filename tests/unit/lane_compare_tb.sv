// Release 1.2's lane beside release 2.0's on one random broadcast, every output compared in every cycle.
`timescale 1ns/1ps

module lane_compare_tb;

  localparam realtime PERIOD       = 6.51;   // 153.6 MHz
  localparam realtime RESET_LENGTH = 160.0;  // the specification's minimum for core_rst_n
  localparam int      HOLD_DELAY   = 3;      // st_hold to bc_valid through the top's registers
  localparam int      BINS         = 839;
  localparam int      FRAME        = 1024;
  localparam int      MAX_SPECTRA  = 12;
  localparam int      TRIGGERS     = 8;
  localparam int      REPORTED     = 10;     // mismatches printed in full

  logic        clk;
  logic        rst_n;
  logic        bc_valid;
  logic        bc_sop;
  logic [31:0] bc_data;
  logic [15:0] bc_tag;
  logic [9:0]  cfg_q;
  logic        pdp_ready;

  // Index 0 is release 1.2, index 1 release 2.0.
  logic        pdp_valid [2];
  logic        pdp_head [2];
  logic [63:0] pdp_data [2];
  logic        st_hold [2];
  logic [7:0]  scan_out [2];

  // LANES
  r12_prach_lane lane_1_2 (
    .core_clk  (clk),
    .core_rst_n(rst_n),
    .scan_en   (1'b0),
    .test_mode (1'b0),
    .scan_in   (8'd0),
    .scan_out  (scan_out[0]),
    .bc_valid  (bc_valid),
    .bc_sop    (bc_sop),
    .bc_data   (bc_data),
    .bc_tag    (bc_tag),
    .cfg_q     (cfg_q),
    .pdp_valid (pdp_valid[0]),
    .pdp_head  (pdp_head[0]),
    .pdp_data  (pdp_data[0]),
    .pdp_ready (pdp_ready),
    .st_hold   (st_hold[0])
  );

  prach_lane lane_2_0 (
    .core_clk  (clk),
    .core_rst_n(rst_n),
    .scan_en   (1'b0),
    .test_mode (1'b0),
    .scan_in   (8'd0),
    .scan_out  (scan_out[1]),
    .bc_valid  (bc_valid),
    .bc_sop    (bc_sop),
    .bc_data   (bc_data),
    .bc_tag    (bc_tag),
    .cfg_q     (cfg_q),
    .pdp_valid (pdp_valid[1]),
    .pdp_head  (pdp_head[1]),
    .pdp_data  (pdp_data[1]),
    .pdp_ready (pdp_ready),
    .st_hold   (st_hold[1])
  );

  initial begin
    clk = 1'b0;
    forever #(PERIOD / 2) clk = ~clk;
  end

  // COUNTS
  int unsigned seed;
  int          cycles;
  longint      cycle;
  int          beats;
  int          frames;
  int          drain_frames;
  int          cut_frames;
  int          occasions;
  int          eight_root;
  int          quick_starts;
  int          resets;
  int          reset_triggers [TRIGGERS];
  int          profile_beats;
  int          headers;
  int          hold_cycles;
  int          ready_low;
  int          mismatches;
  int          idle_differences;

  // FRAME QUEUE
  // One entry per frame, in the order the top's pass controller sends them.
  logic [15:0] queue_tag [$];
  logic [9:0]  queue_q [$];
  int          queue_spectrum [$];   // -1 for a drain frame
  int          queue_cut [$];        // first zero bin of a cut pass, FRAME if not cut
  int          queue_gap [$];        // idle cycles before the first beat
  int          queue_stall [$];      // percentage of cycles without a beat

  logic [31:0] spectra [MAX_SPECTRA][FRAME];
  int          occasion;             // since the last reset

  function automatic logic [15:0] pass_tag(int number, bit group, bit first, bit last, bit mode8, int shift,
                                           bit drain);
    return {drain, 4'(shift), 1'(number), mode8, last, first, group, 6'(number)};
  endfunction

  // One spectrum component of a kind: full range, scaled down, extreme values or sparse.
  function automatic logic [15:0] component(int kind, int scale);
    logic [15:0] extremes [6] = '{16'h8000, 16'h7fff, 16'h8001, 16'h0000, 16'h0001, 16'hffff};

    case (kind)
      0: return 16'($urandom);
      1: return 16'($signed(16'($urandom)) >>> scale);
      2: return extremes[$urandom_range(0, 5)];
      default: return ($urandom_range(0, 63) == 0) ? 16'($urandom) : 16'd0;
    endcase
  endfunction

  task automatic make_spectrum(int index);
    int kind;
    int scale;

    kind = $urandom_range(0, 4);
    scale = $urandom_range(1, 14);
    for (int k = 0; k < FRAME; k++) begin
      int bin_kind;

      bin_kind = (kind == 4) ? $urandom_range(0, 2) : kind;
      if (k >= BINS) spectra[index][k] = 32'd0;
      else spectra[index][k] = {component(bin_kind, scale), component(bin_kind, scale)};
    end
  endtask

  task automatic push_frame(logic [15:0] tag, logic [9:0] q, int spectrum, int cut, int gap);
    int stall_rates [5] = '{0, 0, 5, 25, 75};

    queue_tag.push_back(tag);
    queue_q.push_back(q);
    queue_spectrum.push_back(spectrum);
    queue_cut.push_back(cut);
    queue_gap.push_back(gap);
    queue_stall.push_back(stall_rates[$urandom_range(0, 4)]);
  endtask

  function automatic int short_gap();
    return ($urandom_range(0, 3) == 0) ? $urandom_range(1, 300) : 0;
  endfunction

  // One occasion: its spectra, both passes of each in 8-root mode, a first pass that may be cut
  // and then repeated with the same tag, and the drain frames that may follow the final pass.
  task automatic plan_occasion();
    bit         mode8;
    bit         cut;
    int         count;
    int         shift;
    int         passes;
    int         drains;
    int         gap;
    logic [9:0] q [2];
    logic [15:0] tag;

    mode8 = ($urandom_range(0, 2) == 0);
    count = ($urandom_range(0, 7) == 0) ? $urandom_range(5, MAX_SPECTRA) : $urandom_range(1, 4);
    shift = $urandom_range(0, 15);
    passes = mode8 ? 2 : 1;
    cut = ($urandom_range(0, 5) == 0);
    q[0] = 10'($urandom_range(1, 838));
    q[1] = 10'($urandom_range(1, 838));
    gap = ($urandom_range(0, 2) == 0) ? $urandom_range(1, 3000) : 0;
    occasions++;
    if (mode8) eight_root++;

    for (int s = 0; s < count; s++) begin
      make_spectrum(s);
      for (int p = 0; p < passes; p++) begin
        tag = pass_tag(occasion, 1'(p), s == 0, s == count - 1, mode8, shift, 1'b0);
        if (s == 0 && p == 0 && cut) begin
          push_frame(tag, q[p], s, $urandom_range(1, FRAME - 1), gap);
          gap = 0;
        end
        push_frame(tag, q[p], s, FRAME, (s == 0 && p == 0) ? gap : short_gap());
      end
    end

    // DRAIN FRAMES
    drains = $urandom_range(0, 5);
    drains = (drains < 2) ? 0 : (drains < 3) ? 1 : 2;
    tag = pass_tag(occasion, 1'b0, 1'b0, 1'b0, mode8, shift, 1'b1);
    for (int d = 0; d < drains; d++) push_frame(tag, q[passes - 1], -1, FRAME, short_gap());

    occasion++;
  endtask

  // BROADCAST
  logic [HOLD_DELAY-1:0] hold_line;
  int                    release_edges;   // rising edges since core_rst_n rose, up to 2
  logic                  offer;           // bc_valid before the top's reset
  bit                    in_frame;
  int                    beat;
  int                    gap;
  int                    spectrum;
  int                    cut;
  int                    stall;
  bit                    quick_start;     // first beat in the first cycle after release
  int                    ready_mode;
  int                    ready_cycles;

  // The top's broadcast register is reset with the lane.
  assign bc_valid = offer && rst_n;

  always @(posedge clk) hold_line <= {hold_line[HOLD_DELAY-2:0], st_hold[0] || st_hold[1]};

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) release_edges <= 0;
    else if (release_edges < 2) release_edges <= release_edges + 1;
  end

  task automatic clear_broadcast();
    queue_tag.delete();
    queue_q.delete();
    queue_spectrum.delete();
    queue_cut.delete();
    queue_gap.delete();
    queue_stall.delete();
    in_frame = 1'b0;
    beat = 0;
    occasion = 0;
  endtask

  task automatic next_frame();
    if (queue_tag.size() == 0) plan_occasion();
    bc_tag = queue_tag.pop_front();
    cfg_q = queue_q.pop_front();
    spectrum = queue_spectrum.pop_front();
    cut = queue_cut.pop_front();
    gap = queue_gap.pop_front();
    stall = queue_stall.pop_front();
    if (quick_start) begin
      gap = 0;
      quick_starts++;
    end
    in_frame = 1'b1;
    beat = 0;
    frames++;
    if (spectrum < 0) drain_frames++;
    if (cut < FRAME) cut_frames++;
  endtask

  // Inputs change at the falling edge. Data and bc_sop are random in every cycle without a beat.
  task automatic drive_cycle();
    offer = 1'b0;
    bc_sop = 1'($urandom);
    bc_data = $urandom;

    // PROFILE BACK-PRESSURE
    if (ready_cycles == 0) begin
      ready_mode = $urandom_range(0, 5);
      ready_cycles = $urandom_range(100, 3000);
    end
    ready_cycles--;
    case (ready_mode)
      0, 1: pdp_ready = 1'b1;
      2: pdp_ready = ($urandom_range(0, 9) != 0);
      3: pdp_ready = ($urandom_range(0, 1) != 0);
      4: pdp_ready = ($urandom_range(0, 9) == 0);
      default: pdp_ready = 1'b0;
    endcase

    if (!rst_n) begin
      clear_broadcast();
      quick_start = 1'($urandom);
      return;
    end
    if (release_edges < 2) return;
    if (!in_frame) next_frame();
    quick_start = 1'b0;
    if (gap > 0) begin
      gap--;
      return;
    end
    if (hold_line[HOLD_DELAY-1]) return;
    if (beat > 0 && $urandom_range(0, 99) < stall) return;

    offer = 1'b1;
    bc_sop = (beat == 0);
    if (spectrum < 0 || beat >= cut) bc_data = 32'd0;
    else bc_data = spectra[spectrum][beat];
    beats++;
    beat++;
    if (beat == FRAME) in_frame = 1'b0;
  endtask

  // RESETS
  // Each reset starts at a random point inside a cycle, some chosen by what the lanes are doing,
  // and lasts exactly the specification's minimum.
  function automatic bit reset_point(int trigger);
    case (trigger)
      1: return pdp_valid[0];
      2: return st_hold[0];
      3: return in_frame && beat == 1;
      4: return in_frame && beat == FRAME - 1;
      5: return in_frame && spectrum < 0;
      6: return in_frame && cut < FRAME && beat >= cut - 2;
      7: return !in_frame || gap > 0;
      default: return 1'b1;
    endcase
  endfunction

  initial begin
    int trigger;

    // A falling edge, so that the asynchronous reset acts from the random start state.
    rst_n = 1'b1;
    #1 rst_n = 1'b0;
    #(RESET_LENGTH) rst_n = 1'b1;
    forever begin
      repeat ($urandom_range(5000, 50000)) @(negedge clk);
      trigger = $urandom_range(0, TRIGGERS - 1);
      for (int i = 0; i < 50000 && !reset_point(trigger); i++) @(negedge clk);
      #($urandom_range(1, 6509) / 1000.0);
      rst_n = 1'b0;
      resets++;
      reset_triggers[trigger]++;
      #(RESET_LENGTH) rst_n = 1'b1;
    end
  end

  // COMPARISON
  // From the first release on, every output of the two lanes must be equal in every cycle.
  // pdp_data has no reset and is loaded only with a beat, so before the first beat since time
  // zero it holds each lane's own random start value while pdp_valid is low.
  bit comparing;
  bit beat_seen;

  task automatic report(string port, logic [63:0] value_1_2, logic [63:0] value_2_0);
    mismatches++;
    if (mismatches <= REPORTED)
      $display("MISMATCH cycle %0d %s: release 1.2 %h, release 2.0 %h (reset %0d, occasion %0d after it)",
               cycle, port, value_1_2, value_2_0, resets, occasion);
  endtask

  always @(negedge clk) begin
    if (comparing) begin
      if (pdp_valid[0] !== pdp_valid[1]) report("pdp_valid", 64'(pdp_valid[0]), 64'(pdp_valid[1]));
      if (st_hold[0] !== st_hold[1]) report("st_hold", 64'(st_hold[0]), 64'(st_hold[1]));
      if (scan_out[0] !== scan_out[1]) report("scan_out", 64'(scan_out[0]), 64'(scan_out[1]));
      if (pdp_head[0] !== pdp_head[1] || pdp_data[0] !== pdp_data[1]) begin
        if (!beat_seen && !pdp_valid[0] && !pdp_valid[1]) idle_differences++;
        else if (pdp_head[0] !== pdp_head[1]) report("pdp_head", 64'(pdp_head[0]), 64'(pdp_head[1]));
        else report("pdp_data", pdp_data[0], pdp_data[1]);
      end
      if (pdp_valid[0] && pdp_valid[1]) begin
        beat_seen = 1'b1;
        profile_beats++;
        if (pdp_head[0]) headers++;
      end
      if (st_hold[0]) hold_cycles++;
      if (!pdp_ready) ready_low++;
    end
  end

  // RUN
  initial begin
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    if (!$value$plusargs("cycles=%d", cycles)) cycles = 1500000;
    void'($urandom(seed));
    offer = 1'b0;
    bc_sop = 1'b0;
    bc_data = '0;
    bc_tag = '0;
    cfg_q = '0;
    pdp_ready = 1'b0;
    ready_cycles = 0;
    clear_broadcast();
    comparing = 1'b0;
    beat_seen = 1'b0;

    wait (rst_n === 1'b0);
    wait (rst_n === 1'b1);
    repeat (2) @(posedge clk);
    comparing = 1'b1;
    for (cycle = 0; cycle < longint'(cycles); cycle++) begin
      @(negedge clk);
      drive_cycle();
    end
    @(negedge clk);

    $display("resets by trigger (any, readout, hold, frame start, frame end, drain, cut, idle): %0d %0d %0d %0d %0d %0d %0d %0d",
             reset_triggers[0], reset_triggers[1], reset_triggers[2], reset_triggers[3], reset_triggers[4],
             reset_triggers[5], reset_triggers[6], reset_triggers[7]);
    $display("%0d beats in the first cycle after a release, %0d hold cycles, %0d cycles with pdp_ready low, %0d idle cycles with unequal start values of pdp_data",
             quick_starts, hold_cycles, ready_low, idle_differences);
    if (mismatches == 0 && profile_beats > 0 && headers > 0 && resets > 0) begin
      $display("PASS lane_compare seed %0d: %0d cycles, %0d beats, %0d frames (%0d drain, %0d cut), %0d occasions (%0d 8-root), %0d resets, %0d profile beats with %0d headers, %0d mismatches",
               seed, cycles, beats, frames, drain_frames, cut_frames, occasions, eight_root, resets, profile_beats,
               headers, mismatches);
      $finish;
    end else begin
      $fatal(1, "FAIL lane_compare seed %0d: %0d cycles, %0d beats, %0d frames (%0d drain, %0d cut), %0d occasions (%0d 8-root), %0d resets, %0d profile beats with %0d headers, %0d mismatches",
             seed, cycles, beats, frames, drain_frames, cut_frames, occasions, eight_root, resets, profile_beats,
             headers, mismatches);
    end
  end

endmodule
