// Unit testbench of spectrum framing, the spectrum buffer and the pass controller.
`timescale 1ns / 1ps

module spec_path_tb;
  import prach_pkg::*;

  localparam real CORE_PERIOD = 6.51;
  localparam int  IDLE_LIMIT = 3000;

  logic clk = 1'b0;
  logic rst_n = 1'b0;

  always #(CORE_PERIOD / 2.0) clk = ~clk;

  // DEVICE UNDER TEST
  logic         spec_valid = 1'b0;
  logic         spec_ready;
  logic [63:0]  spec_data = 64'd0;
  logic         spec_last = 1'b0;
  logic         spec_first = 1'b0;
  logic [4:0]   occasion_last;
  logic         slot_free;
  logic         beat_valid;
  logic [63:0]  beat_data;
  logic [8:0]   beat_index;
  logic         beat_take;
  logic         spectrum_error;
  logic         framing_pulse;
  logic         command_free;
  logic         reader_idle;
  logic         next_ready;
  logic         release_done;
  logic         pass_start;
  logic         pass_drain;
  logic         pass_release;
  logic         out_valid;
  logic         out_sop;
  logic         out_eop;
  logic [31:0]  out_data;
  logic         out_pop;
  logic         cfg_new = 1'b0;
  logic [127:0] cfg_bytes = 128'd0;
  logic         cfg_room;
  logic         cfg_loaded;
  logic [7:0]   seq_in_use;
  logic [3:0]   st_hold = 4'd0;
  logic         hold_active;
  logic         bc_push;
  logic         bc_sop;
  logic [31:0]  bc_data;
  logic [15:0]  bc_tag;
  logic [39:0]  bc_q;
  logic         occ_valid;
  logic [5:0]   occ_number;
  logic [7:0]   occ_seq;
  logic         occ_mode8;
  logic [9:0]   occ_ncs;
  logic [5:0]   occ_guard;
  logic [7:0]   occ_factor;
  logic         occ_framing;
  logic         occ_done = 1'b0;

  spec_ingress u_ingress (
    .clk            (clk),
    .rst_n          (rst_n),
    .scan_en        (1'b0),
    .enable         (cfg_loaded),
    .spec_valid     (spec_valid),
    .spec_ready     (spec_ready),
    .spec_data      (spec_data),
    .spec_last      (spec_last),
    .spec_first     (spec_first),
    .occasion_last  (occasion_last),
    .slot_free      (slot_free),
    .beat_valid     (beat_valid),
    .beat_data      (beat_data),
    .beat_index     (beat_index),
    .beat_take      (beat_take),
    .spectrum_error (spectrum_error),
    .framing_pulse  (framing_pulse)
  );

  spec_buffer u_buffer (
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_en      (1'b0),
    .beat_valid   (beat_valid),
    .beat_data    (beat_data),
    .beat_index   (beat_index),
    .beat_take    (beat_take),
    .slot_free    (slot_free),
    .pass_start   (pass_start),
    .pass_drain   (pass_drain),
    .pass_release (pass_release),
    .command_free (command_free),
    .reader_idle  (reader_idle),
    .next_ready   (next_ready),
    .release_done (release_done),
    .out_valid    (out_valid),
    .out_sop      (out_sop),
    .out_eop      (out_eop),
    .out_data     (out_data),
    .out_pop      (out_pop)
  );

  pass_ctrl u_pass (
    .clk            (clk),
    .rst_n          (rst_n),
    .scan_en        (1'b0),
    .cfg_new        (cfg_new),
    .cfg_bytes      (cfg_bytes),
    .cfg_room       (cfg_room),
    .cfg_loaded     (cfg_loaded),
    .seq_in_use     (seq_in_use),
    .command_free   (command_free),
    .reader_idle    (reader_idle),
    .next_ready     (next_ready),
    .release_done   (release_done),
    .spectrum_error (spectrum_error),
    .occasion_last  (occasion_last),
    .pass_start     (pass_start),
    .pass_drain     (pass_drain),
    .pass_release   (pass_release),
    .out_valid      (out_valid),
    .out_sop        (out_sop),
    .out_eop        (out_eop),
    .out_data       (out_data),
    .out_pop        (out_pop),
    .st_hold        (st_hold),
    .hold_active    (hold_active),
    .bc_push        (bc_push),
    .bc_sop         (bc_sop),
    .bc_data        (bc_data),
    .bc_tag         (bc_tag),
    .bc_q           (bc_q),
    .occ_valid      (occ_valid),
    .occ_number     (occ_number),
    .occ_seq        (occ_seq),
    .occ_mode8      (occ_mode8),
    .occ_ncs        (occ_ncs),
    .occ_guard      (occ_guard),
    .occ_factor     (occ_factor),
    .occ_framing    (occ_framing),
    .occ_done       (occ_done)
  );

  // CHECK HELPERS
  int errors = 0;
  longint cycle = 0;

  task automatic fail(input string message);
    errors++;
    if (errors <= 20) begin
      $display("ERROR cycle %0d: %s", cycle, message);
    end
  endtask

  function automatic logic [31:0] bin_value(input int spectrum, input int bin);
    return {16'(spectrum + 1), 6'd0, 10'(bin)};
  endfunction

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  // SOURCE MODEL
  // The expected spectra follow the framing rules on the accepted beats. A spectrum cut short,
  // or completed with zeros, is written out in full here, in the order the block frames it.
  logic [31:0] expected_bins [int];
  bit          expected_error [int];
  longint      last_accept_cycle [int];
  longint      first_accept_cycle [int];
  int          model_spectrum = 0;
  int          model_beat = 0;
  bit          model_drop = 1'b0;
  bit          model_discard = 1'b0;
  int          model_size = 1;              // spectra per occasion of the newest configuration
  int          model_left = 0;              // spectra the open occasion still expects
  int          expected_pulses = 0;
  int          framing_pulses = 0;

  task automatic model_end_spectrum(input bit error);
    for (int k = 2 * model_beat; k < 1024; k++) begin
      expected_bins[model_spectrum * 1024 + k] = 32'd0;
    end
    expected_error[model_spectrum] = error;
    if (error) begin
      expected_pulses++;
    end
    last_accept_cycle[model_spectrum] = cycle;
    model_spectrum++;
    model_beat = 0;
    model_left--;
  endtask

  task automatic model_accept(input logic [63:0] data, input bit last, input bit first);
    if (model_drop && !first) begin
      model_drop = !last;
      return;
    end
    model_drop = 1'b0;

    // a marker cuts the spectrum in progress and completes the open occasion with zeros
    if (first && model_beat > 0) begin
      model_end_spectrum(1'b1);
    end
    if (model_beat == 0) begin
      if (first) begin
        model_discard = 1'b0;
        while (model_left > 0) begin
          model_end_spectrum(1'b1);
        end
        model_left = model_size;
      end else if (model_left == 0) begin
        if (!model_discard) begin
          expected_pulses++;
        end
        model_discard = 1'b1;
        return;
      end
      first_accept_cycle[model_spectrum] = cycle;
    end

    expected_bins[model_spectrum * 1024 + 2 * model_beat] = data[31:0];
    expected_bins[model_spectrum * 1024 + 2 * model_beat + 1] = data[63:32];
    model_beat++;
    if (model_beat == 512) begin
      model_drop = !last;
      model_end_spectrum(!last);
    end else if (last) begin
      model_end_spectrum(1'b1);
    end
  endtask

  always @(posedge clk) begin
    if (spec_valid && spec_ready) begin
      model_accept(spec_data, spec_last, spec_first);
    end
    if (framing_pulse) begin
      framing_pulses++;
    end
  end

  // BROADCAST MONITOR
  longint    frame_start [$];
  pass_tag_t frame_tag [$];
  int        frame_spectrum [$];
  logic [39:0] frame_q [$];
  pass_tag_t current_tag;
  int        current_spectrum = -1;
  int        pass0_spectrum = -1;
  int        beat_count = 1024;
  int        next_spectrum = 0;
  bit        final_seen [int];
  bit        occasion_error [int];
  bit        hold_pushes = 1'b0;
  int        hold_stalls = 0;
  int        beats_checked = 0;

  always @(posedge clk) begin
    if (bc_push && hold_active) begin
      hold_pushes = 1'b1;
    end
    if (out_valid && hold_active) begin
      hold_stalls++;
    end
    if (bc_push) begin
      if (bc_sop) begin
        if (beat_count != 1024) begin
          fail($sformatf("frame with %0d beats", beat_count));
        end
        beat_count = 0;
        current_tag = pass_tag_t'(bc_tag);
        if (current_tag.drain) begin
          current_spectrum = -1;
        end else if (current_tag.pass) begin
          current_spectrum = pass0_spectrum;
        end else begin
          current_spectrum = next_spectrum;
          pass0_spectrum = next_spectrum;
          next_spectrum++;
        end
        frame_start.push_back(cycle);
        frame_tag.push_back(current_tag);
        frame_spectrum.push_back(current_spectrum);
        frame_q.push_back(bc_q);
      end else if (beat_count >= 1024) begin
        fail("beat outside a frame");
      end
      if (bc_tag != 16'(current_tag)) begin
        fail("tag changed inside a frame");
      end
      if (current_spectrum < 0) begin
        if (bc_data != 32'd0) begin
          fail("drain beat not zero");
        end
      end else if (!expected_bins.exists(current_spectrum * 1024 + beat_count)) begin
        fail($sformatf("spectrum %0d bin %0d broadcast before it was written", current_spectrum, beat_count));
      end else if (bc_data != expected_bins[current_spectrum * 1024 + beat_count]) begin
        fail($sformatf("spectrum %0d bin %0d is %h, expected %h", current_spectrum, beat_count, bc_data,
                       expected_bins[current_spectrum * 1024 + beat_count]));
      end
      beat_count++;
      beats_checked++;
      if (beat_count == 1024 && current_spectrum >= 0) begin
        occasion_error[current_tag.occasion] |= expected_error[current_spectrum];
        if (current_tag.final_spectrum && (current_tag.pass == current_tag.mode8)) begin
          final_seen[current_tag.occasion] = 1'b1;
        end
      end
    end
  end

  // PICKER MODEL
  // Records leave a while after their occasion's last frame, as in the real picker.
  int records_checked = 0;
  int record_framing [$];
  int record_seq [$];
  longint record_done [$];
  bit picker_stall = 1'b0;

  initial begin
    forever begin
      @(negedge clk);
      if (occ_valid && final_seen.exists(occ_number) && !picker_stall) begin
        repeat (40) @(negedge clk);
        if (occ_framing != occasion_error[occ_number]) begin
          fail($sformatf("occasion %0d framing flag %0b, expected %0b", occ_number, occ_framing,
                         occasion_error[occ_number]));
        end
        record_framing.push_back(int'(occ_framing));
        record_seq.push_back(int'(occ_seq));
        record_done.push_back(cycle);
        final_seen.delete(occ_number);
        records_checked++;
        occ_done = 1'b1;
        @(negedge clk);
        occ_done = 1'b0;
      end
    end
  end

  // STIMULUS
  task automatic configure(input logic [7:0] seq, input bit mode8, input logic [9:0] u0, input logic [9:0] u1,
                           input logic [9:0] u2, input logic [9:0] u3, input int rep, input int ant);
    logic [127:0] bytes;
    bytes = 128'd0;
    bytes[7:0] = seq;
    bytes[8] = mode8;
    bytes[25:16] = u0;
    bytes[41:32] = u1;
    bytes[57:48] = u2;
    bytes[73:64] = u3;
    bytes[89:80] = 10'd26;
    bytes[101:96] = 6'd2;
    bytes[111:104] = 8'd40;
    bytes[115:112] = 4'(rep);
    bytes[119:116] = 4'(ant);
    bytes[123:120] = 4'd3;
    bytes[127:124] = 4'd5;
    model_size = rep * ant;
    @(negedge clk);
    while (!cfg_room) begin
      @(negedge clk);
    end
    cfg_bytes = bytes;
    cfg_new = 1'b1;
    @(negedge clk);
    cfg_new = 1'b0;
  endtask

  // Sends beats 0..beats-1 of a spectrum, with spec_last on beat last_at (none if negative) and
  // spec_first on beat 0 if first is set
  int sent_spectra = 0;

  task automatic send(input int beats, input int last_at, input int gap, input bit first);
    for (int i = 0; i < beats; i++) begin
      @(negedge clk);
      spec_valid = 1'b1;
      spec_data = {bin_value(sent_spectra, 2 * i + 1), bin_value(sent_spectra, 2 * i)};
      spec_last = i == last_at;
      spec_first = first && i == 0;
      while (!spec_ready) begin
        @(negedge clk);
      end
    end
    sent_spectra++;
    if (gap > 0) begin
      @(negedge clk);
      spec_valid = 1'b0;
      spec_last = 1'b0;
      spec_first = 1'b0;
      repeat (gap - 1) @(negedge clk);
    end
  endtask

  task automatic wait_idle();
    int quiet;
    quiet = 0;
    @(negedge clk);
    spec_valid = 1'b0;
    while (quiet < IDLE_LIMIT) begin
      @(negedge clk);
      quiet = (bc_push || occ_valid) ? 0 : quiet + 1;
    end
  endtask

  // Frames from index first_frame on, as kinds: S (spectrum pass 0), T (pass 1), D (drain)
  function automatic string frame_kinds(input int first_frame);
    string kinds;
    kinds = "";
    for (int f = first_frame; f < frame_tag.size(); f++) begin
      if (frame_tag[f].drain) begin
        kinds = {kinds, "D"};
      end else if (frame_tag[f].pass) begin
        kinds = {kinds, "T"};
      end else begin
        kinds = {kinds, "S"};
      end
    end
    return kinds;
  endfunction

  task automatic check_kinds(input string name, input int first_frame, input string expected);
    string kinds;
    kinds = frame_kinds(first_frame);
    if (kinds != expected) begin
      fail($sformatf("%s: frames %s, expected %s", name, kinds, expected));
      for (int f = first_frame; f < frame_tag.size(); f++) begin
        $display("  frame %0d at %0d: tag %h spectrum %0d", f, frame_start[f], 16'(frame_tag[f]), frame_spectrum[f]);
      end
    end else begin
      $display("PASS %s: frames %s", name, kinds);
    end
  endtask

  task automatic check_spacing(input string name, input int first_frame, input int last_frame, input int spacing);
    for (int f = first_frame + 1; f <= last_frame; f++) begin
      if (frame_start[f] - frame_start[f - 1] != longint'(spacing)) begin
        fail($sformatf("%s: frame %0d starts %0d cycles after the previous one, expected %0d", name, f,
                       frame_start[f] - frame_start[f - 1], spacing));
        return;
      end
    end
    $display("PASS %s: %0d frame starts %0d cycles apart", name, last_frame - first_frame + 1, spacing);
  endtask

  int first_frame;
  int records_before;
  longint hold_start;
  int pulses_before;
  int spectrum_frames;
  string marker_kinds;
  logic [11:0] marker_flags = 12'b1010_0101_0101;    // A, C, G, I, M and P

  initial begin
    repeat (5) @(negedge clk);
    rst_n = 1'b1;
    repeat (5) @(negedge clk);
    if (spec_ready) begin
      fail("spec_ready high without a configuration");
    end

    // FOUR ROOTS: cut-through, pass spacing, drain after the final spectrum
    configure(8'd1, 1'b0, 10'd1, 10'd2, 10'd0, 10'd0, 2, 2);
    first_frame = frame_tag.size();
    send(512, 511, 0, 1);
    send(512, 511, 0, 0);
    send(512, 511, 0, 0);
    send(512, 511, 0, 0);
    wait_idle();
    check_kinds("four-root occasion", first_frame, "SSSSDD");
    check_spacing("four-root pass spacing", first_frame, first_frame + 3, 1024);
    if (frame_start[first_frame] >= last_accept_cycle[0]) begin
      fail("first pass did not start before the spectrum's last beat arrived");
    end else begin
      $display("PASS cut-through: pass starts %0d cycles before the last beat is accepted",
               last_accept_cycle[0] - frame_start[first_frame]);
    end
    $display("NOTE first beat accepted to its first bin broadcast: %0d cycles",
             frame_start[first_frame] - first_accept_cycle[0]);
    if (frame_q[first_frame] != {10'd419, 10'd420, 10'd838, 10'd1}) begin
      fail($sformatf("lane q values %h", frame_q[first_frame]));
    end
    for (int f = first_frame; f < first_frame + 4; f++) begin
      if (frame_tag[f].first_spectrum != (f == first_frame) || frame_tag[f].final_spectrum != (f == first_frame + 3)) begin
        fail($sformatf("frame %0d first/final flags", f));
      end
    end

    // GAPS INSIDE AN OCCASION: no drain until the final spectrum, hold on st_hold
    first_frame = frame_tag.size();
    send(512, 511, 1, 1);
    send(512, 511, 6, 0);
    fork
      send(512, 511, 100, 0);
      begin
        repeat (300) @(negedge clk);
        st_hold = 4'b0100;
        hold_start = cycle;
        repeat (57) @(negedge clk);
        st_hold = 4'b0000;
      end
    join
    for (int s = 0; s < 5; s++) begin
      send(512, 511, 0, s == 1);
    end
    wait_idle();
    check_kinds("gaps of 1, 6 and 100 cycles, then the next occasion back to back", first_frame, "SSSSSSSSDD");
    if (hold_pushes || hold_stalls < 50) begin
      fail($sformatf("hold: %0d stalled cycles, beats while held %0b", hold_stalls, hold_pushes));
    end else begin
      $display("PASS hold: broadcast stalled for %0d cycles while st_hold was set, no beat lost", hold_stalls);
    end

    // FRAMING: early, late and missing spec_last
    records_before = record_framing.size();
    first_frame = frame_tag.size();
    send(301, 300, 20, 1);
    send(601, 600, 20, 0);
    send(512, -1, 20, 0);
    send(512, 511, 20, 0);
    for (int s = 0; s < 5; s++) begin
      send(512, 511, 0, s == 1);
    end
    wait_idle();
    check_kinds("framing errors", first_frame, "SSSSSSSSDD");
    if (record_framing.size() != records_before + 2 || record_framing[records_before] != 1
        || record_framing[records_before + 1] != 0) begin
      fail("framing flags of the two occasions");
    end else begin
      $display("PASS framing: flag set on the occasion with bad spectra only");
    end
    if (framing_pulses != 3 || expected_pulses != 3) begin
      fail($sformatf("%0d framing pulses, the model counts %0d, expected 3", framing_pulses, expected_pulses));
    end

    // EIGHT ROOTS: two passes per spectrum
    configure(8'd2, 1'b1, 10'd1, 10'd2, 10'd3, 10'd838, 1, 2);
    while (seq_in_use != 8'd2) begin
      @(negedge clk);
    end
    first_frame = frame_tag.size();
    send(512, 511, 0, 1);
    send(512, 511, 0, 0);
    send(512, 511, 0, 1);
    send(512, 511, 0, 0);
    wait_idle();
    check_kinds("eight-root occasions", first_frame, "STSTSTSTDD");
    check_spacing("eight-root pass spacing, first occasion", first_frame, first_frame + 3, 1024);
    check_spacing("eight-root pass spacing, second occasion", first_frame + 4, first_frame + 7, 1024);
    $display("NOTE occasion boundary: %0d cycles between pass starts", frame_start[first_frame + 4] - frame_start[first_frame + 3]);
    if (frame_q[first_frame + 1] != {10'd1, 10'd838, 10'd559, 10'd280}) begin
      fail($sformatf("second pass lane q values %h", frame_q[first_frame + 1]));
    end
    if (seq_in_use != 8'd2) begin
      fail("sequence number in use");
    end

    // RECORD QUEUE FULL: the third occasion waits for the picker
    configure(8'd3, 1'b0, 10'd1, 10'd838, 10'd0, 10'd0, 1, 1);
    while (seq_in_use != 8'd3) begin
      @(negedge clk);
    end
    records_before = record_done.size();
    first_frame = frame_tag.size();
    picker_stall = 1'b1;
    fork
      begin
        for (int s = 0; s < 4; s++) begin
          send(512, 511, 0, 1);
        end
        @(negedge clk);
        spec_valid = 1'b0;
      end
      begin
        repeat (6000) @(negedge clk);
        picker_stall = 1'b0;
      end
    join
    wait_idle();
    check_kinds("one-spectrum occasions behind a stalled picker", first_frame, "SSSSDD");
    if (frame_start[first_frame + 3] <= record_done[records_before]) begin
      fail("fourth occasion started while three records were queued");
    end else begin
      $display("PASS record queue: fourth occasion starts %0d cycles after the first record leaves",
               frame_start[first_frame + 3] - record_done[records_before]);
    end

    // CONFIGURATION CHANGE INSIDE AN OCCASION
    configure(8'd4, 1'b1, 10'd1, 10'd2, 10'd3, 10'd838, 1, 2);
    while (seq_in_use != 8'd4) begin
      @(negedge clk);
    end
    records_before = record_seq.size();
    first_frame = frame_tag.size();
    fork
      begin
        for (int s = 0; s < 4; s++) begin
          send(512, 511, 0, s % 2 == 0);
        end
        @(negedge clk);
        spec_valid = 1'b0;
      end
      begin
        repeat (200) @(negedge clk);
        configure(8'd5, 1'b0, 10'd1, 10'd838, 10'd0, 10'd0, 1, 2);
      end
    join
    wait_idle();
    check_kinds("eight-root occasion, then four-root after the change", first_frame, "STSTSSDD");
    if (record_seq.size() != records_before + 2 || record_seq[records_before] != 4 || record_seq[records_before + 1] != 5) begin
      fail("sequence numbers of the occasions around the change");
    end else begin
      $display("PASS configuration change: applied at the next occasion boundary");
    end

    // MARKERS: two-spectrum occasions of the configuration in use
    records_before = record_framing.size();
    first_frame = frame_tag.size();
    pulses_before = framing_pulses;
    // spec_last lost on A0, A1 dropped up to its spec_last, B0's marker completes A with zeros
    send(512, -1, 0, 1);
    send(512, 511, 0, 0);
    send(512, 511, 0, 1);
    send(512, 511, 20, 0);
    // spec_last lost on C0, D0's marker ends the drop and is kept
    send(512, -1, 0, 1);
    send(512, 511, 0, 1);
    send(512, 511, 20, 0);
    // a marker at beat 300 of G1 cuts it, and H0 starts
    send(512, 511, 0, 1);
    send(300, -1, 0, 0);
    send(512, 511, 0, 1);
    send(512, 511, 20, 0);
    // a marker at beat 0 of J0 while I still expects a spectrum
    send(512, 511, 0, 1);
    send(512, 511, 0, 1);
    send(512, 511, 20, 0);
    // an occasion without its marker is discarded as one run, then L
    send(512, 511, 0, 0);
    send(512, 511, 0, 0);
    send(512, 511, 0, 1);
    send(512, 511, 0, 0);
    // N0's marker on beat 511 of M1 cuts it there, and P0 is one beat with both markers
    send(512, 511, 0, 1);
    send(511, -1, 0, 0);
    send(512, 511, 0, 1);
    send(512, 511, 0, 0);
    send(1, 0, 0, 1);
    send(512, 511, 0, 0);
    wait_idle();
    marker_kinds = frame_kinds(first_frame);
    spectrum_frames = 0;
    foreach (marker_kinds[i]) begin
      spectrum_frames += marker_kinds[i] == "S";
    end
    if (spectrum_frames != 24) begin
      fail($sformatf("markers: frames %s, expected 24 spectrum frames", marker_kinds));
    end else begin
      $display("PASS markers: frames %s, bins of cut and zero spectra checked", marker_kinds);
    end
    if (record_framing.size() != records_before + 12) begin
      fail($sformatf("markers: %0d occasion records, expected 12", record_framing.size() - records_before));
    end else begin
      for (int r = 0; r < 12; r++) begin
        if (record_framing[records_before + r] != int'(marker_flags[r])) begin
          fail($sformatf("markers: framing flag of occasion %0d is %0d", r, record_framing[records_before + r]));
        end
      end
      $display("PASS markers: framing flag on A, C, G, I, M and P only");
    end
    if (framing_pulses - pulses_before != 9 || expected_pulses != framing_pulses) begin
      fail($sformatf("markers: %0d framing pulses, expected 9 (model total %0d, block total %0d)",
                     framing_pulses - pulses_before, expected_pulses, framing_pulses));
    end else begin
      $display("PASS markers: 9 framing pulses, one for the discarded run");
    end

    if (records_checked != 25) begin
      fail($sformatf("%0d occasion records, expected 25", records_checked));
    end
    $display("%0d broadcast beats checked", beats_checked);
    if (errors == 0) begin
      $display("PASS spec_path_tb");
    end else begin
      $error("FAIL spec_path_tb: %0d errors", errors);
    end
    $finish;
  end

  initial begin
    #(CORE_PERIOD * 200000);
    $error("FAIL spec_path_tb: watchdog");
    $finish;
  end

endmodule
