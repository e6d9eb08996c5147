// Every delay below comes from a plusarg or the seed and is never zero
// verilator lint_off ZERODLY
module prach_tb;
  timeunit 1ns;
  timeprecision 1ps;

  // LIMITS
  localparam int STIM_DEPTH = 262144;
  localparam int EXPECTED_DEPTH = 16384;
  localparam int SPECTRA_MAX = 4096;
  localparam int OCCASIONS_MAX = 1024;
  localparam real RING_PERIOD_NS = 40.0;
  localparam int CORE_RESET_MIN_NS = 160;
  localparam int RING_RESET_MIN_NS = 80;
  localparam int STALL_LIMIT = 50000;       // core cycles without a beat, a report or a new record
  localparam int RUN_LIMIT = 1000000;       // core cycles in one run
  localparam int QUIET_CYCLES = 4000;       // after the last expected report, longer than an occasion's latency
  localparam int LATENCY_LIMIT = 2800;      // the specification's, four-root pass at one lane
  localparam int PASS_CYCLES = 1024;        // one pass of 1,024 bins at one bin a cycle
  localparam int BOUNDARY_SLACK = 64;       // occasion boundary and picker scan, a few cycles in the plan
  localparam real TRANSFER_STEP_NS = 6.5;    // reset placement in the generated transfer tests
  localparam int TRANSFER_STEPS = 48;        // resets in one generated transfer test, 312 ns
  localparam int TRANSFER_SPECTRUM_EVERY = 5; // steps per spectrum in the generated transfer tests
  localparam int SETTLE_CYCLES = 100;       // from a release or update to a status read that shows its outcome

  // RECORD CODES
  localparam logic [7:0] OP_END = 8'h00;
  localparam logic [7:0] OP_BEAT = 8'h01;
  localparam logic [7:0] OP_GAP = 8'h02;
  localparam logic [7:0] OP_CONFIG_LOW = 8'h03;
  localparam logic [7:0] OP_CONFIG_HIGH = 8'h04;
  localparam logic [7:0] OP_WAIT_REPORTS = 8'h05;
  localparam logic [7:0] OP_HOLD_READY = 8'h06;
  localparam logic [7:0] OP_CORE_RESET = 8'h07;
  localparam logic [7:0] OP_RING_RESET = 8'h08;
  localparam logic [7:0] OP_BOTH_RESET = 8'h09;
  localparam logic [7:0] OP_DROP = 8'h0A;
  localparam logic [7:0] OP_DROP_END = 8'h0B;
  localparam logic [7:0] OP_IDLE = 8'h0C;
  localparam logic [7:0] OP_STATUS_LOW = 8'h0D;
  localparam logic [7:0] OP_STATUS_HIGH = 8'h0E;
  localparam logic [7:0] OP_STEP_STATUS = 8'h0F;

  localparam int RING_WRITE = 0;
  localparam int RING_CHECK = 1;
  localparam int RING_AFTER_RESET = 2;
  localparam int RING_FINAL = 3;
  localparam int RING_STEP = 4;

  // DUT PORTS
  logic        core_clk = 1'b0;
  logic        core_rst_n = 1'b1;
  logic        spec_valid = 1'b0;
  logic        spec_ready;
  logic [63:0] spec_data = '0;
  logic        spec_last = 1'b0;
  logic        spec_first = 1'b0;
  logic        rpt_valid;
  logic        rpt_ready = 1'b1;
  logic [63:0] rpt_data;
  logic        ring_clk = 1'b0;
  logic        ring_rst_n = 1'b1;
  logic [7:0]  ring_in = '0;
  logic        ring_shift = 1'b0;
  logic        ring_capture = 1'b0;
  logic        ring_update = 1'b0;
  logic [7:0]  ring_out;
  logic [7:0]  scan_out;

  shorebird_prach dut (
    .core_clk     (core_clk),
    .core_rst_n   (core_rst_n),
    .spec_valid   (spec_valid),
    .spec_ready   (spec_ready),
    .spec_data    (spec_data),
    .spec_last    (spec_last),
    .spec_first   (spec_first),
    .rpt_valid    (rpt_valid),
    .rpt_ready    (rpt_ready),
    .rpt_data     (rpt_data),
    .ring_clk     (ring_clk),
    .ring_rst_n   (ring_rst_n),
    .ring_in      (ring_in),
    .ring_shift   (ring_shift),
    .ring_capture (ring_capture),
    .ring_update  (ring_update),
    .ring_out     (ring_out),
    .scan_en      (1'b0),
    .test_mode    (1'b0),
    .scan_in      (8'h00),
    .scan_out     (scan_out)
  );

  // PROTOCOL CHECKS
  logic core_armed = 1'b0;
  logic ring_armed = 1'b0;
  logic protocol_failed;

  prach_port_checks u_checks (
    .core_clk    (core_clk),
    .core_rst_n  (core_rst_n),
    .ring_clk    (ring_clk),
    .core_armed  (core_armed),
    .ring_armed  (ring_armed),
    .spec_valid  (spec_valid),
    .spec_ready  (spec_ready),
    .spec_data   (spec_data),
    .spec_last   (spec_last),
    .spec_first  (spec_first),
    .rpt_valid   (rpt_valid),
    .rpt_ready   (rpt_ready),
    .rpt_data    (rpt_data),
    .ring_out    (ring_out),
    .failed      (protocol_failed)
  );

  // RUN OPTIONS
  string test_name;
  string case_dir;
  real   core_period_ns = 6.51;
  real   ring_phase_ns;
  int    seed = 1;
  bit    verbose = 1'b0;
  bit    random_backpressure = 1'b0;
  bit    measure_figures = 1'b0;
  bit    check_gap_latency = 1'b0;
  bit    check_eight_root_rate = 1'b0;

  // RANDOM NUMBERS
  // Own generator, so that every simulator draws the same sequence from +seed.
  logic [31:0] random_state = 32'h1234_5678;

  function automatic logic [31:0] next_random();
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 17);
    random_state = random_state ^ (random_state << 5);
    return random_state;
  endfunction

  function automatic real random_ring_offset_ns();
    return real'(next_random() % 40000 + 1) / 1000.0;
  endfunction

  // STIMULUS AND EXPECTED REPORTS
  logic [79:0] stim [STIM_DEPTH];
  logic [63:0] expected [EXPECTED_DEPTH];
  bit          expected_taken [EXPECTED_DEPTH];
  logic [63:0] expected_other [EXPECTED_DEPTH];   // an end of occasion that may stand instead, or 0
  int          expected_count;
  int          group_first [EXPECTED_DEPTH];
  int          group_end [EXPECTED_DEPTH];        // index of the group's end-of-occasion report
  int          group_count;
  int          stim_count;
  logic [7:0]  framing_expected;                  // R7 at the end, from the end record
  bit          stim_holds_ready;

  // TIME AND PROGRESS
  int cycle = 0;
  int run_start_cycle = 0;
  int last_progress = 0;
  int stim_index = 0;
  int hold_until = 0;
  bit stimulus_done = 1'b0;

  // REPORT CHECKING STATE
  bit discarding = 1'b0;
  int reports_total = 0;
  int reports_discarded = 0;
  int group_now = 0;
  int group_matched = 0;
  int other_count = 0;                             // ends of occasion that matched their alternative
  int kept_count = 0;                              // status reads that showed the configuration before
  int occasions_since_reset = 0;
  int detections_since_reset = 0;
  bit eoo_seen_since_reset = 1'b0;
  logic [5:0] last_eoo_occasion;
  logic [7:0] last_eoo_seq;
  bit   eoo_seen = 1'b0;

  // FIGURE RECORDS
  int  spectrum_count = 0;
  int  spectrum_end_cycle [SPECTRA_MAX];
  bit  spectrum_paused [SPECTRA_MAX];
  bit  source_paused = 1'b0;
  int  occasion_count = 0;
  int  occasion_seq [OCCASIONS_MAX];
  int  occasion_done_cycle [OCCASIONS_MAX];
  logic [5:0] occasion_number [OCCASIONS_MAX];
  int  seq_spectra [256];
  bit  seq_mode8 [256];
  bit  seq_written [256];
  logic [7:0] last_written_seq;
  bit  any_config_written = 1'b0;
  bit  any_mode8_written = 1'b0;

  // CONFIGURATION KNOWLEDGE
  // Loose on purpose: spec_ready may only rise once some configuration can have reached the core.
  bit ring_may_hold_config = 1'b0;
  bit core_may_hold_config = 1'b0;

  // RING HOST STATE
  int           ring_kind_queue [$];
  logic [127:0] ring_bytes_queue [$];
  logic [15:0]  ring_mask_queue [$];
  bit           ring_active = 1'b0;
  int           updates_requested = 0;
  int           updates_done = 0;
  real          update_time_ns = 0.0;             // edge that took the last ring_update
  logic [63:0]  config_low;
  logic [63:0]  status_low_expected = '0;
  logic [7:0]   status_low_mask = '0;

  // FAILURE
  bit failing = 1'b0;

  // The calling process stops here, because $finish ends the run only after the time step.
  task automatic fail(input string reason);
    if (!failing) begin
      failing = 1'b1;
      $display("ERROR: %0.3f ns, cycle %0d, stimulus record %0d: %s", $realtime, cycle, stim_index, reason);
      $display("BENCH FAIL: %s", reason);
      $finish;
    end
    forever
      #(RING_PERIOD_NS);
  endtask

  function automatic string describe(input logic [63:0] report);
    if (report[63:62] == 2'b01)
      return $sformatf("%h (detection occasion %0d group %0d pair %0d window %0d delay2 %0d doppler2 %0d peak %0d)",
                       report, report[61:56], report[55], report[54], report[53:48], report[47:37],
                       $signed(report[36:26]), report[25:0]);
    if (report[63:62] == 2'b10)
      return $sformatf("%h (end of occasion %0d group %0d seq %0d flags %b count %0d floor %0d)",
                       report, report[61:56], report[55], report[53:46], report[45:42], report[41:34],
                       report[31:0]);
    return $sformatf("%h (no report type)", report);
  endfunction

  // CLOCKS
  task automatic run_core_clock();
    forever begin
      #(core_period_ns / 2.0);
      core_clk = ~core_clk;
    end
  endtask

  task automatic run_ring_clock();
    #(ring_phase_ns);
    forever begin
      #(RING_PERIOD_NS / 2.0);
      ring_clk = ~ring_clk;
    end
  endtask

  always @(posedge core_clk)
    cycle <= cycle + 1;

  // WATCHDOG
  always @(posedge core_clk) begin
    if (protocol_failed)
      fail("protocol check failed, see the ERROR line above");
    if (cycle - last_progress > STALL_LIMIT && stimulus_done)
      fail($sformatf("watchdog: reports missing, %0d of %0d groups complete and nothing for %0d cycles",
                     group_now, group_count, STALL_LIMIT));
    if (cycle - last_progress > STALL_LIMIT)
      fail($sformatf("watchdog: no progress for %0d cycles (%0d of %0d groups complete, %0d reports received)",
                     STALL_LIMIT, group_now, group_count, reports_total));
    if (cycle - run_start_cycle > RUN_LIMIT)
      fail($sformatf("watchdog: run longer than %0d cycles", RUN_LIMIT));
  end

  // REPORT READY
  always @(posedge core_clk) begin
    if (cycle < hold_until)
      rpt_ready <= 1'b0;
    else if (random_backpressure)
      rpt_ready <= next_random() % 4 != 0;
    else
      rpt_ready <= 1'b1;
  end

  // CONFIGURATION REACHES THE CORE
  always @(posedge core_clk) begin
    if (core_rst_n === 1'b1 && ring_may_hold_config)
      core_may_hold_config = 1'b1;
    if (core_armed && spec_ready === 1'b1 && !core_may_hold_config)
      fail("spec_ready is high although no configuration can have reached the core");
  end

  // REPORT MONITOR
  always @(posedge core_clk) begin
    if (core_armed && core_rst_n === 1'b1 && rpt_valid === 1'b1 && rpt_ready === 1'b1)
      take_report(rpt_data);
  end

  task automatic take_report(input logic [63:0] report);
    reports_total++;
    if (verbose && discarding)
      $display("INFO cycle %0d report %s, discarded", cycle, describe(report));
    else if (verbose)
      $display("INFO cycle %0d report %s", cycle, describe(report));
    last_progress = cycle;

    if (report[63:62] == 2'b01)
      detections_since_reset++;
    if (report[63:62] == 2'b10) begin
      if (!eoo_seen_since_reset || report[61:56] != last_eoo_occasion)
        occasions_since_reset++;
      eoo_seen_since_reset = 1'b1;
      last_eoo_occasion = report[61:56];
      last_eoo_seq = report[53:46];
      eoo_seen = 1'b1;
    end

    if (discarding) begin
      reports_discarded++;
      return;
    end

    if (report[63:62] == 2'b10) begin
      if (occasion_count == 0 || report[61:56] != occasion_number[occasion_count - 1]) begin
        if (occasion_count < OCCASIONS_MAX) begin
          occasion_number[occasion_count] = report[61:56];
          occasion_seq[occasion_count] = int'(report[53:46]);
          occasion_done_cycle[occasion_count] = cycle;
          occasion_count++;
        end
      end else begin
        occasion_done_cycle[occasion_count - 1] = cycle;
      end
    end

    check_report(report);
  endtask

  task automatic check_report(input logic [63:0] report);
    int first;
    int last;
    bit found;

    if (group_now >= group_count)
      fail($sformatf("extra report %s after all %0d expected", describe(report), expected_count));
    first = group_first[group_now];
    last = group_end[group_now];

    if (report[63:62] == 2'b01) begin
      found = 1'b0;
      for (int i = first; i < last; i++) begin
        if (!found && !expected_taken[i] && expected[i] == report) begin
          expected_taken[i] = 1'b1;
          found = 1'b1;
        end
      end
      if (!found) begin
        for (int i = first; i <= last; i++)
          if (!expected_taken[i])
            $display("  expected in this group: %s", describe(expected[i]));
        fail($sformatf("unexpected detection %s", describe(report)));
      end
      group_matched++;
      return;
    end

    if (report[63:62] == 2'b10) begin
      if (expected_other[last] != '0 && report == expected_other[last])
        other_count++;
      else if (report != expected[last]) begin
        $display("  expected end of occasion: %s", describe(expected[last]));
        fail($sformatf("wrong end-of-occasion report %s", describe(report)));
      end
      if (group_matched != last - first) begin
        for (int i = first; i < last; i++)
          if (!expected_taken[i])
            $display("  missing detection: %s", describe(expected[i]));
        fail($sformatf("end of occasion before %0d detections of its group", last - first - group_matched));
      end
      group_now++;
      group_matched = 0;
      return;
    end

    fail($sformatf("report of no known type %s", describe(report)));
  endtask

  // FILES
  task automatic clear_case();
    for (int i = 0; i < STIM_DEPTH; i++)
      stim[i] = {8'hFF, 72'h0};
    for (int i = 0; i < EXPECTED_DEPTH; i++) begin
      expected[i] = '0;
      expected_other[i] = '0;
    end
  endtask

  task automatic load_case();
    string stim_file;
    string expected_file;
    int handle;

    stim_file = {case_dir, "/", test_name, "/stim.hex"};
    expected_file = {case_dir, "/", test_name, "/expect.hex"};

    // A missing case file must fail the run, not leave an empty stimulus
    handle = $fopen(stim_file, "r");
    if (handle == 0)
      fail($sformatf("cannot open %s", stim_file));
    $fclose(handle);
    handle = $fopen(expected_file, "r");
    if (handle == 0)
      fail($sformatf("cannot open %s", expected_file));
    $fclose(handle);

    clear_case();
    $readmemh(stim_file, stim);
    $readmemh(expected_file, expected);
    parse_case(stim_file, expected_file);
  endtask

  task automatic parse_case(input string stim_file, input string expected_file);
    int group_start;

    // Stimulus ends at its first 00 record
    stim_count = -1;
    stim_holds_ready = 1'b0;
    for (int i = 0; i < STIM_DEPTH && stim_count < 0; i++) begin
      case (stim[i][79:72])
        OP_END: begin
          stim_count = i;
          framing_expected = stim[i][7:0];
        end
        OP_BEAT, OP_GAP, OP_CONFIG_LOW, OP_CONFIG_HIGH, OP_WAIT_REPORTS, OP_CORE_RESET,
        OP_RING_RESET, OP_BOTH_RESET, OP_DROP, OP_DROP_END, OP_IDLE, OP_STATUS_LOW, OP_STATUS_HIGH,
        OP_STEP_STATUS: ;
        OP_HOLD_READY:
          stim_holds_ready = 1'b1;
        default: begin
          stim_index = i;
          fail($sformatf("%s: record %0d has no known operation (%h)", stim_file, i, stim[i]));
        end
      endcase
    end
    if (stim_count < 0)
      fail($sformatf("%s: no end record", stim_file));

    // Expected reports end at the first all-zero word, which no report can be
    expected_count = 0;
    while (expected_count < EXPECTED_DEPTH && expected[expected_count] != '0)
      expected_count++;
    group_count = 0;
    group_start = 0;
    for (int i = 0; i < expected_count; i++) begin
      expected_taken[i] = 1'b0;
      if (expected[i][63:62] == 2'b10) begin
        group_first[group_count] = group_start;
        group_end[group_count] = i;
        group_count++;
        group_start = i + 1;
      end else if (expected[i][63:62] != 2'b01) begin
        fail($sformatf("%s: line %0d is not a report (%h)", expected_file, i + 1, expected[i]));
      end
    end
    if (group_start != expected_count)
      fail($sformatf("%s: detections after the last end-of-occasion report", expected_file));

    $display("INFO case %s: %0d stimulus records, %0d expected reports in %0d groups",
             test_name, stim_count, expected_count, group_count);
  endtask

  // TRANSFER TESTS
  // Generated here, because all-zero spectra give reports that need no model: no detection and
  // an end of occasion with a zero noise floor. Each step writes a configuration, resets at a
  // later point of its transfer to the core and reads the status over the ring, which must show
  // the configuration in use and the flags and counters that the reset leaves. Every fifth step
  // also sends one spectrum, whose first beat is offered in the first cycle after the reset.
  int build_stim;
  int build_expected;

  task automatic build_record(input logic [7:0] op, input logic [7:0] argument, input logic [63:0] data);
    stim[build_stim] = {op, argument, data};
    build_stim++;
  endtask

  task automatic build_config(input logic [7:0] seq);
    // roots 1 and 420 have inverses 1 and 2, so the q derivation takes a few cycles
    build_record(OP_CONFIG_LOW, 8'h00, {8'h00, 8'h01, 8'h01, 8'hA4, 8'h00, 8'h01, 8'h00, seq});
    build_record(OP_CONFIG_HIGH, 8'h00, {8'h00, 8'h11, 8'd64, 8'd3, 8'h00, 8'd13, 8'h01, 8'hA4});
  endtask

  task automatic build_spectrum(input logic [5:0] occasion, input logic [7:0] seq, input logic [7:0] other_seq,
                                input bit other);
    for (int beat = 0; beat < 512; beat++)
      build_record(OP_BEAT, {6'd0, beat == 0, beat == 511}, '0);
    expected[build_expected] = {2'b10, occasion, 1'b0, 1'b0, seq, 4'b0000, 8'd0, 2'b00, 32'd0};
    if (other)
      expected_other[build_expected] = {2'b10, occasion, 1'b0, 1'b0, other_seq, 4'b0000, 8'd0, 2'b00, 32'd0};
    build_expected++;
    build_record(OP_WAIT_REPORTS, 8'h00, 64'(build_expected));
  endtask

  // R0 and R1 as the ring shows them, and R2 with another value that may stand for it
  task automatic build_step_status(input logic [7:0] flags, input logic [7:0] held_seq, input logic [7:0] seq,
                                   input logic [7:0] other_seq, input bit other);
    build_record(OP_STEP_STATUS, {7'd0, other}, {32'd0, held_seq, flags, other_seq, seq});
  endtask

  task automatic build_transfer_case(input bit ring_side);
    logic [7:0] seq;
    logic [7:0] core_seq;
    logic [5:0] occasion;
    logic [7:0] op;
    bit         spectrum;

    clear_case();
    build_stim = 0;
    build_expected = 0;
    build_config(8'h01);
    build_record(OP_IDLE, 8'h00, 64'd200);
    build_spectrum(6'd0, 8'h01, 8'h00, 1'b0);
    occasion = 6'd1;
    core_seq = 8'h01;

    for (int step = 0; step < TRANSFER_STEPS; step++) begin
      seq = 8'(2 + step);
      op = !ring_side ? OP_CORE_RESET : step % 2 == 0 ? OP_BOTH_RESET : OP_RING_RESET;
      // Steps 2, 7 and so on alternate between the two resets of transfer_ring and end with the last
      spectrum = step % TRANSFER_SPECTRUM_EVERY == 2;

      // An occasion of one short spectrum has started when a core reset falls, so the occasion
      // number after it shows the reset
      if (spectrum && op != OP_RING_RESET)
        build_record(OP_BEAT, 8'h03, '0);

      build_config(seq);
      build_record(op, 8'(1 + step), op == OP_RING_RESET ? 64'(RING_RESET_MIN_NS) : 64'(CORE_RESET_MIN_NS));
      if (op == OP_BOTH_RESET) begin
        seq = seq | 8'h80;
        build_config(seq);
      end

      // A ring reset alone may cut the transfer or come after it, so either configuration may serve
      if (op == OP_RING_RESET) begin
        if (spectrum) begin
          build_spectrum(occasion, seq, core_seq, 1'b1);
          occasion++;
        end
        build_step_status(8'h00, 8'h00, seq, core_seq, 1'b1);
      end else begin
        if (spectrum)
          build_spectrum(6'd0, seq, 8'h00, 1'b0);
        occasion = spectrum ? 6'd1 : 6'd0;
        build_step_status(8'h01, seq, seq, 8'h00, 1'b0);
      end
      core_seq = seq;
    end
    build_record(OP_END, 8'h00, '0);
    parse_case("generated stimulus", "generated reports");
  endtask

  // SPECTRUM SOURCE
  // The source is driven at the falling edge, because a procedural block behind a task gives
  // no nonblocking update in every simulator. A beat set up at a reset release is already on
  // the port and is offered in the first cycle after it.
  bit beat_preloaded = 1'b0;

  task automatic send_beat(input logic [63:0] data, input logic last, input logic first);
    if (beat_preloaded) begin
      beat_preloaded = 1'b0;
    end else begin
      @(negedge core_clk);
      spec_data = data;
      spec_last = last;
      spec_first = first;
      spec_valid = 1'b1;
    end
    do
      @(posedge core_clk);
    while (!(core_rst_n === 1'b1 && spec_ready === 1'b1));
    last_progress = cycle;

    if (last) begin
      if (spectrum_count < SPECTRA_MAX) begin
        spectrum_end_cycle[spectrum_count] = cycle;
        spectrum_paused[spectrum_count] = source_paused;
      end
      if (verbose)
        $display("INFO cycle %0d spectrum %0d last beat accepted%s", cycle, spectrum_count,
                 source_paused ? " after a source pause" : "");
      spectrum_count++;
      source_paused = 1'b0;
    end
  endtask

  task automatic source_stop();
    @(negedge core_clk);
    spec_valid = 1'b0;
  endtask

  task automatic idle_cycles(input longint count);
    for (longint i = 0; i < count; i++) begin
      @(posedge core_clk);
      last_progress = cycle;
    end
  endtask

  // RING HOST
  task automatic ring_shift_in(input logic [127:0] bytes);
    for (int i = 15; i >= 0; i--) begin
      @(negedge ring_clk);
      ring_in = bytes[8 * i +: 8];
      ring_shift = 1'b1;
    end
    @(negedge ring_clk);
    ring_shift = 1'b0;
    ring_in = 8'(next_random());
    ring_update = 1'b1;
    if (ring_rst_n === 1'b1)
      ring_may_hold_config = 1'b1;
    @(posedge ring_clk);
    update_time_ns = $realtime;
    updates_done++;
    @(negedge ring_clk);
    ring_update = 1'b0;
  endtask

  // Each shift is followed by an idle cycle, so the bytes read the same whether ring_out is
  // R15 itself or a register behind it.
  task automatic ring_read_after_capture(output logic [127:0] status);
    @(negedge ring_clk);
    ring_capture = 1'b0;
    @(negedge ring_clk);
    for (int i = 15; i >= 0; i--) begin
      status[8 * i +: 8] = ring_out;
      ring_in = 8'(next_random());
      ring_shift = 1'b1;
      @(negedge ring_clk);
      ring_shift = 1'b0;
      @(negedge ring_clk);
    end
  endtask

  task automatic ring_read_status(output logic [127:0] status);
    @(negedge ring_clk);
    ring_capture = 1'b1;
    ring_read_after_capture(status);
  endtask

  function automatic string status_text(input logic [127:0] status);
    string text;
    text = "";
    for (int i = 0; i < 16; i++)
      text = {text, $sformatf(" R%0d=%h", i, status[8 * i +: 8])};
    return text;
  endfunction

  task automatic check_status(input logic [127:0] status, input logic [127:0] want, input logic [15:0] mask);
    for (int i = 0; i < 16; i++)
      if (mask[i] && status[8 * i +: 8] !== want[8 * i +: 8])
        fail($sformatf("status byte R%0d is %h, expected %h;%s", i, status[8 * i +: 8], want[8 * i +: 8],
                       status_text(status)));
  endtask

  // After a transfer step: the flags and held word, the configuration in use, and counters that
  // a core reset has cleared or that have counted only the reports since
  task automatic check_step_status(input logic [127:0] status, input logic [127:0] want, input bit other);
    logic [127:0] counts;
    counts = '0;
    counts[3 * 8 +: 16] = 16'(occasions_since_reset);
    counts[5 * 8 +: 16] = 16'(detections_since_reset);
    check_status(status, want, 16'h0003);
    if (other && status[2 * 8 +: 8] !== want[2 * 8 +: 8])
      kept_count++;
    if (!(status[2 * 8 +: 8] === want[2 * 8 +: 8] || (other && status[2 * 8 +: 8] === want[3 * 8 +: 8])))
      fail($sformatf("status seq in use is %0d, expected %0d%s;%s", status[2 * 8 +: 8], want[2 * 8 +: 8],
                     other ? $sformatf(" or %0d", want[3 * 8 +: 8]) : "", status_text(status)));
    check_status(status, counts, 16'hF8F8);
  endtask

  task automatic check_final_status(input logic [127:0] status);
    logic [15:0] occasions;
    logic [15:0] detections;
    logic [23:0] hold_cycles;

    $display("INFO status%s", status_text(status));
    occasions = {status[4 * 8 +: 8], status[3 * 8 +: 8]};
    detections = {status[6 * 8 +: 8], status[5 * 8 +: 8]};
    hold_cycles = status[8 * 8 +: 24];
    if (occasions !== 16'(occasions_since_reset))
      fail($sformatf("status counts %0d occasions, %0d were reported since the last core reset",
                     occasions, occasions_since_reset));
    if (status[7 * 8 +: 8] !== framing_expected)
      fail($sformatf("status counts %0d framing errors, the model counts %0d since the last core reset",
                     status[7 * 8 +: 8], framing_expected));
    if (detections !== 16'(detections_since_reset))
      fail($sformatf("status counts %0d detections, %0d were reported since the last core reset",
                     detections, detections_since_reset));
    if (eoo_seen && any_config_written && last_eoo_seq == last_written_seq
        && status[2 * 8 +: 8] !== last_written_seq)
      fail($sformatf("status seq in use is %0d, the last end-of-occasion report carries %0d",
                     status[2 * 8 +: 8], last_written_seq));

    // Four-root writes never wait long enough to hold the broadcast unless rpt_ready falls
    if (!random_backpressure && !stim_holds_ready && !any_mode8_written && hold_cycles !== '0)
      fail($sformatf("status counts %0d broadcast hold cycles in a four-root run with rpt_ready high",
                     hold_cycles));
  endtask

  task automatic run_ring_host();
    logic [127:0] status;
    forever begin
      @(negedge ring_clk);
      if (ring_kind_queue.size() > 0) begin
        int kind;
        logic [127:0] bytes;
        logic [15:0] mask;
        ring_active = 1'b1;
        kind = ring_kind_queue.pop_front();
        bytes = ring_bytes_queue.pop_front();
        mask = ring_mask_queue.pop_front();
        case (kind)
          RING_WRITE:
            ring_shift_in(bytes);
          RING_CHECK: begin
            ring_read_status(status);
            check_status(status, bytes, mask);
          end
          RING_STEP: begin
            ring_read_status(status);
            check_step_status(status, bytes, mask[0]);
          end
          RING_AFTER_RESET: begin
            // The capture went high at the release; it must reach at least one edge
            @(posedge ring_clk);
            ring_read_after_capture(status);
            if (status !== '0)
              fail($sformatf("status read in the first cycle after a ring reset is not all zero;%s",
                             status_text(status)));
          end
          default: begin
            ring_read_status(status);
            check_final_status(status);
          end
        endcase
        ring_active = 1'b0;
      end
    end
  endtask

  task automatic ring_push(input int kind, input logic [127:0] bytes, input logic [15:0] mask);
    ring_kind_queue.push_back(kind);
    ring_bytes_queue.push_back(bytes);
    ring_mask_queue.push_back(mask);
  endtask

  task automatic wait_ring_idle();
    while (ring_kind_queue.size() > 0 || ring_active)
      @(posedge core_clk);
  endtask

  task automatic note_config(input logic [127:0] bytes);
    logic [7:0] seq;
    int repetitions;
    int antennas;
    seq = bytes[7:0];
    repetitions = int'(bytes[14 * 8 +: 4]);
    antennas = int'(bytes[14 * 8 + 4 +: 4]);
    seq_spectra[seq] = repetitions * antennas;
    seq_mode8[seq] = bytes[8];
    seq_written[seq] = 1'b1;
    last_written_seq = seq;
    any_config_written = 1'b1;
    any_mode8_written |= bytes[8];
  endtask

  // RESETS
  // Junk is offered on every port during a reset, so an accepted transfer shows up in the checks.
  task automatic offer_junk_beat();
    spec_data = {next_random(), next_random()};
    spec_last = next_random() % 2 == 1;
    spec_first = next_random() % 2 == 1;
    spec_valid = 1'b1;
  endtask

  // Records that take no time are skipped, so the next beat is still offered in the first cycle
  task automatic offer_next_beat();
    int next;
    next = stim_index + 1;
    while (stim[next][79:72] inside {OP_CONFIG_LOW, OP_CONFIG_HIGH, OP_HOLD_READY, OP_DROP, OP_DROP_END,
                                     OP_STATUS_LOW, OP_STATUS_HIGH})
      next++;
    if (stim[next][79:72] == OP_BEAT) begin
      spec_data = stim[next][63:0];
      spec_last = stim[next][64];
      spec_first = stim[next][65];
      spec_valid = 1'b1;
      beat_preloaded = 1'b1;
    end else begin
      spec_valid = 1'b0;
    end
  endtask

  task automatic ring_junk_during_reset();
    int count;
    count = 0;
    while (ring_rst_n === 1'b0) begin
      @(negedge ring_clk);
      if (ring_rst_n === 1'b0) begin
        ring_in = 8'(next_random());
        ring_shift = count % 2 == 0;
        ring_update = count % 2 == 1;
        count++;
      end
    end
  endtask

  task automatic ring_release();
    ring_shift = 1'b0;
    ring_update = 1'b0;
    ring_rst_n = 1'b1;
    ring_armed = 1'b1;
    ring_capture = 1'b1;
    ring_push(RING_AFTER_RESET, '0, '0);
  endtask

  task automatic do_reset(input logic [7:0] op, input logic [7:0] step, input longint length_ns);
    bit core;
    bit ring;
    core = op != OP_RING_RESET;
    ring = op != OP_CORE_RESET;
    if (core && length_ns < longint'(CORE_RESET_MIN_NS))
      fail($sformatf("core reset of %0d ns is shorter than the minimum %0d ns", length_ns, CORE_RESET_MIN_NS));
    if (ring && length_ns < longint'(RING_RESET_MIN_NS))
      fail($sformatf("ring reset of %0d ns is shorter than the minimum %0d ns", length_ns, RING_RESET_MIN_NS));
    source_stop();

    // Random phase against both clocks, or a given time after the edge that took the last update
    if (step == 0) begin
      wait_ring_idle();
      #(random_ring_offset_ns());
    end else begin
      real delay_ns;
      wait (updates_done == updates_requested);
      delay_ns = real'(step - 1) * TRANSFER_STEP_NS + real'(next_random() % 1000 + 1) * TRANSFER_STEP_NS / 1000.0
                 - ($realtime - update_time_ns);
      if (delay_ns > 0.0)
        #(delay_ns);
    end
    if (core) begin
      core_rst_n = 1'b0;
      core_armed = 1'b1;
      core_may_hold_config = 1'b0;
      offer_junk_beat();
    end
    if (ring) begin
      ring_rst_n = 1'b0;
      ring_may_hold_config = 1'b0;
      fork
        ring_junk_during_reset();
      join_none
    end

    #(real'(length_ns));

    if (core) begin
      core_rst_n = 1'b1;
      offer_next_beat();
      occasions_since_reset = 0;
      detections_since_reset = 0;
      eoo_seen_since_reset = 1'b0;
    end
    if (ring)
      ring_release();
    source_paused = 1'b1;
    last_progress = cycle;
  endtask

  task automatic initial_reset();
    int junk_cycles;

    // Random start: inputs move before the first reset
    junk_cycles = 2 + next_random() % 8;
    for (int i = 0; i < junk_cycles; i++) begin
      @(negedge core_clk);
      offer_junk_beat();
      ring_in = 8'(next_random());
      ring_shift = next_random() % 2 == 1;
      ring_update = next_random() % 2 == 1;
      ring_capture = next_random() % 2 == 1;
    end
    #(random_ring_offset_ns());

    core_rst_n = 1'b0;
    ring_rst_n = 1'b0;
    core_armed = 1'b1;
    ring_shift = 1'b0;
    ring_update = 1'b0;
    ring_capture = 1'b0;
    #(real'(RING_RESET_MIN_NS));
    ring_rst_n = 1'b1;
    ring_armed = 1'b1;
    #(real'(CORE_RESET_MIN_NS - RING_RESET_MIN_NS));
    core_rst_n = 1'b1;
    stim_index = -1;
    offer_next_beat();
    run_start_cycle = cycle;
    last_progress = cycle;
  endtask

  // STIMULUS
  task automatic run_stimulus();
    logic [7:0]  op;
    logic [7:0]  argument;
    logic [63:0] data;
    int          start;

    for (stim_index = 0; stim_index < stim_count; stim_index++) begin
      op = stim[stim_index][79:72];
      argument = stim[stim_index][71:64];
      data = stim[stim_index][63:0];
      last_progress = cycle;
      start = cycle;

      case (op)
        OP_BEAT:
          send_beat(data, argument[0], argument[1]);
        OP_GAP: begin
          source_stop();
          idle_cycles(data);
        end
        OP_CONFIG_LOW:
          config_low = data;
        OP_CONFIG_HIGH: begin
          note_config({data, config_low});
          updates_requested++;
          ring_push(RING_WRITE, {data, config_low}, '0);
        end
        OP_WAIT_REPORTS:
          if (64'(reports_total) < data) begin
            source_stop();
            while (64'(reports_total) < data)
              @(posedge core_clk);
          end
        OP_HOLD_READY:
          hold_until = cycle + int'(data);
        OP_CORE_RESET, OP_RING_RESET, OP_BOTH_RESET:
          do_reset(op, argument, data);
        OP_DROP:
          discarding = 1'b1;
        OP_DROP_END:
          discarding = 1'b0;
        OP_IDLE: begin
          source_stop();
          wait_ring_idle();
          idle_cycles(data);
        end
        OP_STATUS_LOW: begin
          status_low_expected = data;
          status_low_mask = argument;
        end
        OP_STATUS_HIGH:
          ring_push(RING_CHECK, {data, status_low_expected}, {argument, status_low_mask});
        OP_STEP_STATUS: begin
          source_stop();
          wait_ring_idle();
          idle_cycles(SETTLE_CYCLES);
          if (spec_ready !== 1'b1)
            fail("spec_ready is low with no beat offered after the configuration was taken");
          ring_push(RING_STEP, {96'd0, data[15:8], data[7:0], data[31:24], data[23:16]}, {15'd0, argument[0]});
          wait_ring_idle();
        end
        default:
          fail($sformatf("no known operation %h", op));
      endcase

      if (op != OP_BEAT && cycle != start)
        source_paused = 1'b1;
    end
    source_stop();
    wait_ring_idle();
  endtask

  // FIGURES
  // The buffer holds one spectrum and its writer never passes the reader, so with the source
  // never paused a spectrum's last beat is accepted a fixed number of cycles from a pass start.
  // Pass starts are therefore measured at the spectrum port alone, as differences of those
  // cycles.
  int occasion_first_spectrum [OCCASIONS_MAX];
  bit occasion_mode8 [OCCASIONS_MAX];

  task automatic assign_spectra();
    int next;
    next = 0;
    for (int i = 0; i < occasion_count; i++) begin
      if (!seq_written[occasion_seq[i]])
        fail($sformatf("occasion %0d carries seq %0d, which no configuration record wrote",
                       occasion_number[i], occasion_seq[i]));
      occasion_first_spectrum[i] = next;
      occasion_mode8[i] = seq_mode8[occasion_seq[i]];
      next += seq_spectra[occasion_seq[i]];
    end
    if (next > spectrum_count || spectrum_count > SPECTRA_MAX)
      fail($sformatf("reported occasions need %0d spectra, %0d were sent", next, spectrum_count));
  endtask

  function automatic int occasion_spectra(input int occasion);
    return seq_spectra[occasion_seq[occasion]];
  endfunction

  // Mean spacing of pass starts over pairs of spectra within one occasion of the given mode
  task automatic pass_spacing(input bit mode8, output real mean, output int pairs);
    longint total;
    total = 0;
    pairs = 0;
    for (int i = 0; i < occasion_count; i++) begin
      if (occasion_mode8[i] == mode8) begin
        for (int j = 0; j + 1 < occasion_spectra(i); j++) begin
          int k;
          k = occasion_first_spectrum[i] + j;
          if (k >= 1 && !spectrum_paused[k] && !spectrum_paused[k + 1]) begin
            total += longint'(spectrum_end_cycle[k + 1]) - longint'(spectrum_end_cycle[k]);
            pairs++;
          end
        end
      end
    end
    mean = pairs > 0 ? real'(total) / real'(pairs) : 0.0;
  endtask

  // Mean spacing of end-of-occasion reports, over occasions whose spectra came without a pause
  task automatic occasion_spacing(output real mean, output int count);
    longint total;
    total = 0;
    count = 0;
    for (int i = 1; i < occasion_count; i++) begin
      bit paused;
      paused = 1'b0;
      for (int k = 0; k < occasion_spectra(i); k++)
        paused |= spectrum_paused[occasion_first_spectrum[i] + k];
      if (!paused) begin
        total += longint'(occasion_done_cycle[i]) - longint'(occasion_done_cycle[i - 1]);
        count++;
      end
    end
    mean = count > 0 ? real'(total) / real'(count) : 0.0;
  endtask

  // Four-root occasions of one mode follow each other with no readout hold, so each one after
  // the first takes its passes and a few cycles more
  task automatic check_occasion_spacing();
    for (int i = 1; i < occasion_count; i++) begin
      bit paused;
      int spacing;
      paused = 1'b0;
      for (int k = 0; k < occasion_spectra(i); k++)
        paused |= spectrum_paused[occasion_first_spectrum[i] + k];
      spacing = occasion_done_cycle[i] - occasion_done_cycle[i - 1];
      if (!paused && !occasion_mode8[i] && !occasion_mode8[i - 1]
          && spacing > occasion_spectra(i) * PASS_CYCLES + BOUNDARY_SLACK)
        fail($sformatf("occasion %0d ends %0d cycles after the one before, its %0d passes take %0d",
                       occasion_number[i], spacing, occasion_spectra(i), occasion_spectra(i) * PASS_CYCLES));
    end
  endtask

  function automatic int occasion_latency(input int occasion);
    int final_spectrum;
    final_spectrum = occasion_first_spectrum[occasion] + occasion_spectra(occasion) - 1;
    return occasion_done_cycle[occasion] - spectrum_end_cycle[final_spectrum];
  endfunction

  task automatic report_figures();
    real mean;
    int pairs;

    if (measure_figures || check_gap_latency || check_eight_root_rate) begin
      if (reports_discarded > 0)
        fail("timing figures need every report, and some were discarded");
      assign_spectra();
    end

    if (measure_figures) begin
      pass_spacing(1'b0, mean, pairs);
      if (pairs == 0)
        fail("no pair of four-root passes within an occasion to measure pass_cycles");
      $display("INFO pass_cycles over %0d pairs of passes: %0.2f", pairs, mean);
      $display("FIGURE pass_cycles %0d", int'(mean));

      occasion_spacing(mean, pairs);
      if (pairs == 0)
        fail("no occasion without a source pause to measure occasion_cycles");
      check_occasion_spacing();
      $display("INFO occasion_cycles over %0d occasions: %0.2f", pairs, mean);
      $display("FIGURE occasion_cycles %0d", int'(mean));

      if (occasion_mode8[0] || stim_holds_ready || random_backpressure)
        fail("report_latency_cycles needs a four-root first occasion with rpt_ready held high");
      $display("FIGURE report_latency_cycles %0d", occasion_latency(0));
    end

    if (check_gap_latency) begin
      if (stim_holds_ready || random_backpressure)
        fail("the gap latencies need rpt_ready held high");
      if (occasion_count == 0)
        fail("no occasion to measure");
      for (int i = 0; i < occasion_count; i++) begin
        $display("INFO occasion %0d: %0d spectra, latency %0d cycles", occasion_number[i], occasion_spectra(i),
                 occasion_latency(i));
        if (!occasion_mode8[i] && occasion_latency(i) > LATENCY_LIMIT)
          fail($sformatf("occasion %0d latency %0d cycles is over the specification's %0d",
                         occasion_number[i], occasion_latency(i), LATENCY_LIMIT));
      end
    end

    if (check_eight_root_rate) begin
      pass_spacing(1'b1, mean, pairs);
      if (pairs == 0)
        fail("no pair of eight-root spectra within an occasion to time");
      $display("INFO eight-root spectrum spacing over %0d pairs: %0.2f cycles", pairs, mean);
      if (int'(mean) > 2 * PASS_CYCLES)
        fail($sformatf("eight-root spectra are %0.2f cycles apart, two passes take %0d",
                       mean, 2 * PASS_CYCLES));
    end
  endtask

  // END OF RUN
  task automatic finish_run();
    stimulus_done = 1'b1;
    while (group_now < group_count)
      @(posedge core_clk);
    for (int i = 0; i < QUIET_CYCLES; i++) begin
      @(posedge core_clk);
      last_progress = cycle;
    end

    ring_push(RING_FINAL, '0, '0);
    wait_ring_idle();

    report_figures();
    $display("INFO %0d reports received, %0d discarded, %0d checked", reports_total, reports_discarded,
             expected_count);
    if (test_name == "transfer_ring")
      $display("INFO %0d of %0d ring resets came before the transfer completed, %0d of the spectra show it",
               kept_count, TRANSFER_STEPS / 2, other_count);
    $display("FIGURE cycles %0d", cycle - run_start_cycle);
    $display("BENCH PASS");
    $finish;
  endtask

  // MAIN
  initial begin
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    if (!$value$plusargs("cases=%s", case_dir))
      case_dir = "tests/cases";
    void'($value$plusargs("period_ns=%f", core_period_ns));
    void'($value$plusargs("seed=%d", seed));
    verbose = $test$plusargs("verbose");
    random_state = 32'h1234_5678 ^ (seed * 32'h9E37_79B9);
    if (random_state == 0)
      random_state = 32'h1;
    ring_phase_ns = random_ring_offset_ns();
    for (int i = 0; i < 256; i++) begin
      seq_spectra[i] = 0;
      seq_mode8[i] = 1'b0;
      seq_written[i] = 1'b0;
    end

    case (test_name)
      "workload": measure_figures = 1'b1;
      "eightroot": check_eight_root_rate = 1'b1;
      "gaps": check_gap_latency = 1'b1;
      "backpressure", "framing", "config", "doppler", "core_reset", "ring_reset", "both_reset", "transfer_core",
      "transfer_ring":
        random_backpressure = 1'b1;
      default: fail($sformatf("no test named %s", test_name));
    endcase
    $display("INFO test %s, seed %0d, core_clk %0.3f ns, ring_clk %0.1f ns from %0.3f ns",
             test_name, seed, core_period_ns, RING_PERIOD_NS, ring_phase_ns);

    if (test_name == "transfer_core" || test_name == "transfer_ring")
      build_transfer_case(test_name == "transfer_ring");
    else
      load_case();

    fork
      run_core_clock();
      run_ring_clock();
      run_ring_host();
    join_none

    initial_reset();
    run_stimulus();
    finish_run();
  end

endmodule
