// Unit testbench of spectrum framing, the spectrum buffer and the pass controller of release 2.0.
`timescale 1ns / 1ps

module spec_path_v2_tb;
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
  logic         occasion_cut;
  logic [4:0]   cut_index;
  logic         pass_cancel;
  logic         pass_guard;
  logic         pass_long;
  logic         pass_cut;
  logic         guarded;
  logic         next_part;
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
  logic         occ_skip;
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
    .framing_pulse  (framing_pulse),
    .occasion_cut   (occasion_cut),
    .cut_index      (cut_index)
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
    .pass_cancel  (pass_cancel),
    .pass_guard   (pass_guard),
    .pass_long    (pass_long),
    .pass_cut     (pass_cut),
    .guarded      (guarded),
    .command_free (command_free),
    .reader_idle  (reader_idle),
    .next_ready   (next_ready),
    .next_part    (next_part),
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
    .next_part      (next_part),
    .release_done   (release_done),
    .spectrum_error (spectrum_error),
    .occasion_last  (occasion_last),
    .occasion_cut   (occasion_cut),
    .cut_index      (cut_index),
    .pass_start     (pass_start),
    .pass_drain     (pass_drain),
    .pass_release   (pass_release),
    .pass_cancel    (pass_cancel),
    .pass_guard     (pass_guard),
    .pass_long      (pass_long),
    .pass_cut       (pass_cut),
    .guarded        (guarded),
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
    .occ_skip       (occ_skip),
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
  // or the zero spectrum that ends an occasion early, is written out in full here, in the order
  // the block frames it.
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

    // a marker cuts the spectrum in progress and ends the open occasion with one zero spectrum
    if (first && model_beat > 0) begin
      model_end_spectrum(1'b1);
    end
    if (model_beat == 0) begin
      if (first) begin
        model_discard = 1'b0;
        if (model_left > 0) begin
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

  longint accept_cycles [$];
  bit     accept_first [$];

  always @(posedge clk) begin
    if (spec_valid && spec_ready) begin
      model_accept(spec_data, spec_last, spec_first);
      accept_cycles.push_back(cycle);
      accept_first.push_back(spec_first);
    end
    if (framing_pulse) begin
      framing_pulses++;
    end
  end

  // BROADCAST MONITOR
  // A guarded pass that is cut goes on with zero bins, and the next frame must repeat it from
  // bin 0 with the same tag and roots. Kinds: S and T for passes 0 and 1, D for a drain frame,
  // C for a cut pass and R for its repeat.
  longint    frame_start [$];
  longint    frame_end [$];
  longint    frame_bin31 [$];
  pass_tag_t frame_tag [$];
  int        frame_spectrum [$];
  logic [39:0] frame_q [$];
  logic [31:0] frame_bin0 [$];
  bit        frame_cut [$];
  int        frame_cut_bin [$];
  bit        frame_repeat [$];
  bit        frame_quiet [$];            // no st_hold and no stalled picker during the frame
  pass_tag_t current_tag;
  int        current_spectrum = -1;
  int        pass0_spectrum = -1;
  int        beat_count = 1024;
  int        next_spectrum = 0;
  int        cut_bin = -1;
  bit        repeat_due = 1'b0;
  bit        final_seen [bit [5:0]];
  bit        occasion_error [bit [5:0]];
  bit        occasion_skip [bit [5:0]];
  bit        hold_pushes = 1'b0;
  int        hold_stalls = 0;
  int        beats_checked = 0;
  bit        picker_stall = 1'b0;

  always @(posedge clk) begin
    if (bc_push && hold_active) begin
      hold_pushes = 1'b1;
    end
    if (out_valid && hold_active) begin
      hold_stalls++;
    end
    if ((st_hold != 4'd0 || picker_stall) && frame_quiet.size() > 0) begin
      frame_quiet[frame_quiet.size() - 1] = 1'b0;
    end
    if (bc_push) begin
      if (bc_sop) begin
        if (beat_count != 1024) begin
          fail($sformatf("frame with %0d beats", beat_count));
        end
        beat_count = 0;
        cut_bin = -1;
        current_tag = pass_tag_t'(bc_tag);
        frame_repeat.push_back(repeat_due);
        if (repeat_due) begin
          if (bc_tag != 16'(frame_tag[frame_tag.size() - 1]) || bc_q != frame_q[frame_q.size() - 1]) begin
            fail($sformatf("cut pass repeated with tag %h and roots %h, expected %h and %h", bc_tag, bc_q,
                           16'(frame_tag[frame_tag.size() - 1]), frame_q[frame_q.size() - 1]));
          end
          current_spectrum = pass0_spectrum;
        end else if (current_tag.drain) begin
          current_spectrum = -1;
        end else if (current_tag.pass) begin
          current_spectrum = pass0_spectrum;
        end else begin
          current_spectrum = next_spectrum;
          pass0_spectrum = next_spectrum;
          next_spectrum++;
        end
        repeat_due = 1'b0;
        frame_start.push_back(cycle);
        frame_end.push_back(-1);
        frame_bin31.push_back(-1);
        frame_tag.push_back(current_tag);
        frame_spectrum.push_back(current_spectrum);
        frame_q.push_back(bc_q);
        frame_bin0.push_back(bc_data);
        frame_cut.push_back(1'b0);
        frame_cut_bin.push_back(-1);
        frame_quiet.push_back(st_hold == 4'd0 && !picker_stall);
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
      end else if (cut_bin >= 0) begin
        if (bc_data != 32'd0) begin
          fail($sformatf("spectrum %0d bin %0d is %h after the pass was cut at bin %0d", current_spectrum,
                         beat_count, bc_data, cut_bin));
        end
      end else if (!expected_bins.exists(current_spectrum * 1024 + beat_count)) begin
        if (bc_data == 32'd0 && current_tag.first_spectrum && !current_tag.pass && !frame_repeat[frame_repeat.size() - 1]) begin
          cut_bin = beat_count;
        end else begin
          fail($sformatf("spectrum %0d bin %0d broadcast before it was written", current_spectrum, beat_count));
        end
      end else if (bc_data != expected_bins[current_spectrum * 1024 + beat_count]) begin
        // every bin that the source sends is nonzero, so a zero can only start a cut
        if (bc_data == 32'd0 && current_tag.first_spectrum && !current_tag.pass && !frame_repeat[frame_repeat.size() - 1]) begin
          cut_bin = beat_count;
        end else begin
          fail($sformatf("spectrum %0d bin %0d is %h, expected %h", current_spectrum, beat_count, bc_data,
                         expected_bins[current_spectrum * 1024 + beat_count]));
        end
      end
      if (beat_count == 31) begin
        frame_bin31[frame_bin31.size() - 1] = cycle;
      end
      beat_count++;
      beats_checked++;
      if (beat_count == 1024) begin
        frame_end[frame_end.size() - 1] = cycle;
        if (cut_bin >= 0) begin
          frame_cut[frame_cut.size() - 1] = 1'b1;
          frame_cut_bin[frame_cut_bin.size() - 1] = cut_bin;
          repeat_due = 1'b1;
          if (current_tag.final_spectrum) begin
            occasion_skip[current_tag.occasion] = 1'b1;
          end
        end else if (current_spectrum >= 0) begin
          occasion_error[current_tag.occasion] |= expected_error[current_spectrum];
          if (current_tag.final_spectrum && (current_tag.pass == current_tag.mode8)) begin
            final_seen[current_tag.occasion] = 1'b1;
          end
        end
      end
    end
  end

  function automatic bit pass_seen(input logic [31:0] bin0);
    for (int f = frame_bin0.size() - 1; f >= 0 && f >= frame_bin0.size() - 4; f--) begin
      if (frame_bin0[f] == bin0) begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  // PICKER MODEL
  // Records leave a while after their occasion's last frame, as in the real picker. A cut final
  // pass does not finish its occasion, its repeat does.
  int records_checked = 0;
  int record_framing [$];
  int record_seq [$];
  int record_skip [$];
  longint record_done [$];

  initial begin
    forever begin
      @(negedge clk);
      if (occ_valid && final_seen.exists(occ_number) && !picker_stall) begin
        repeat (40) @(negedge clk);
        if (occ_framing != occasion_error[occ_number]) begin
          fail($sformatf("occasion %0d framing flag %0b, expected %0b", occ_number, occ_framing,
                         occasion_error[occ_number]));
        end
        if (occ_skip != occasion_skip.exists(occ_number)) begin
          fail($sformatf("occasion %0d skip flag %0b, expected %0b", occ_number, occ_skip,
                         occasion_skip.exists(occ_number)));
        end
        record_framing.push_back(int'(occ_framing));
        record_seq.push_back(int'(occ_seq));
        record_skip.push_back(int'(occ_skip));
        record_done.push_back(cycle);
        final_seen.delete(occ_number);
        occasion_skip.delete(occ_number);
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

  task automatic configure_and_wait(input logic [7:0] seq, input bit mode8, input logic [9:0] u0,
                                    input logic [9:0] u1, input logic [9:0] u2, input logic [9:0] u3,
                                    input int rep, input int ant);
    configure(seq, mode8, u0, u1, u2, u3, rep, ant);
    while (seq_in_use != seq) begin
      @(negedge clk);
    end
  endtask

  int sent_spectra = 0;

  task automatic release_port();
    @(negedge clk);
    spec_valid = 1'b0;
    spec_last = 1'b0;
    spec_first = 1'b0;
  endtask

  task automatic stop_source(input int idle);
    release_port();
    repeat (idle - 1) @(negedge clk);
  endtask

  task automatic drive_beat(input int beat, input bit last, input bit first);
    @(negedge clk);
    spec_valid = 1'b1;
    spec_data = {bin_value(sent_spectra, 2 * beat + 1), bin_value(sent_spectra, 2 * beat)};
    spec_last = last;
    spec_first = first;
    while (!spec_ready) begin
      @(negedge clk);
    end
  endtask

  // Sends beats 0..beats-1 of a spectrum, with spec_last on beat last_at (none if negative) and
  // spec_first on beat 0 if first is set
  task automatic send(input int beats, input int last_at, input int gap, input bit first);
    for (int i = 0; i < beats; i++) begin
      drive_beat(i, i == last_at, first && i == 0);
    end
    sent_spectra++;
    if (gap > 0) begin
      stop_source(gap);
    end
  endtask

  // Sends whole spectra, one for each character of marks ("1" for spec_first on beat 0), and the
  // gap after the last of them
  task automatic send_whole(input string marks, input int gap = 0);
    for (int s = 0; s < marks.len(); s++) begin
      send(512, 511, (s == marks.len() - 1) ? gap : 0, marks[s] == "1");
    end
  endtask

  // Sends whole spectra back to back, then lowers spec_valid and leaves spec_last and spec_first
  // as the last beat set them
  task automatic send_whole_and_drop_valid(input string marks);
    send_whole(marks);
    @(negedge clk);
    spec_valid = 1'b0;
  endtask

  // Sends one whole spectrum with a pause before beat split_at, and another one before beat
  // early_at if it is set. With wait_pass set the pause is counted from the first broadcast bin of
  // this spectrum's pass, so the pass waits for bins.
  task automatic send_split(input int split_at, input int pause, input bit wait_pass, input bit first,
                            input int early_at = -1, input int early_pause = 0);
    for (int i = 0; i < 512; i++) begin
      if (i == early_at) begin
        stop_source(early_pause);
      end
      if (i == split_at) begin
        release_port();
        if (wait_pass) begin
          while (!pass_seen(bin_value(sent_spectra, 0))) begin
            @(negedge clk);
          end
        end
        repeat (pause - 1) @(negedge clk);
      end
      drive_beat(i, i == 511, first && i == 0);
    end
    sent_spectra++;
  endtask

  // Cycles from the newest marked beat's acceptance at the port to the acceptance of the second
  // beat after it
  task automatic check_marker_hold(input string name, input int limit);
    int index;
    index = -1;
    for (int i = accept_first.size() - 1; i >= 0 && index < 0; i--) begin
      if (accept_first[i]) begin
        index = i;
      end
    end
    if (index < 0 || accept_cycles.size() < index + 3) begin
      fail($sformatf("%s: marked beat not found", name));
    end else if (accept_cycles[index + 2] - accept_cycles[index] > longint'(limit)) begin
      fail($sformatf("%s: spec_ready held the source for %0d cycles, limit %0d", name,
                     accept_cycles[index + 2] - accept_cycles[index], limit));
    end else begin
      $display("PASS %s: source held %0d cycles (limit %0d)", name,
               accept_cycles[index + 2] - accept_cycles[index], limit);
    end
  endtask

  // Records from index first_record on: framing flags, skip flags and sequence numbers
  task automatic check_records(input string name, input int first_record, input string framing,
                               input string skip, input int seq [$]);
    string got_framing;
    string got_skip;
    bit    seq_ok;
    got_framing = "";
    got_skip = "";
    seq_ok = record_seq.size() == first_record + seq.size();
    for (int r = first_record; r < record_seq.size(); r++) begin
      got_framing = {got_framing, record_framing[r] != 0 ? "1" : "0"};
      got_skip = {got_skip, record_skip[r] != 0 ? "1" : "0"};
      if (seq_ok && record_seq[r] != seq[r - first_record]) begin
        seq_ok = 1'b0;
      end
    end
    if (got_framing != framing || got_skip != skip) begin
      fail($sformatf("%s: records with framing flags %s and skip flags %s, expected %s and %s", name, got_framing,
                     got_skip, framing, skip));
    end else if (!seq_ok) begin
      fail($sformatf("%s: %0d records or their sequence numbers differ from the %0d expected", name,
                     record_seq.size() - first_record, seq.size()));
    end else begin
      $display("PASS %s: %0d records, framing flags %s, skip flags %s", name, seq.size(), framing, skip);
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

  // Frames from index first_frame on, as kinds
  function automatic string frame_kinds(input int first_frame);
    string kinds;
    kinds = "";
    for (int f = first_frame; f < frame_tag.size(); f++) begin
      if (frame_cut[f]) begin
        kinds = {kinds, "C"};
      end else if (frame_repeat[f]) begin
        kinds = {kinds, "R"};
      end else if (frame_tag[f].drain) begin
        kinds = {kinds, "D"};
      end else if (frame_tag[f].pass) begin
        kinds = {kinds, "T"};
      end else begin
        kinds = {kinds, "S"};
      end
    end
    return kinds;
  endfunction

  function automatic int spectrum_frame_count(input string kinds);
    int count;
    count = 0;
    foreach (kinds[i]) begin
      count += kinds[i] == "S";
    end
    return count;
  endfunction

  task automatic list_frames(input int first_frame);
    for (int f = first_frame; f < frame_tag.size(); f++) begin
      $display("  frame %0d at %0d: tag %h spectrum %0d", f, frame_start[f], 16'(frame_tag[f]), frame_spectrum[f]);
    end
  endtask

  task automatic check_kinds(input string name, input int first_frame, input string expected);
    string kinds;
    kinds = frame_kinds(first_frame);
    if (kinds != expected) begin
      fail($sformatf("%s: frames %s, expected %s", name, kinds, expected));
      list_frames(first_frame);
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
  int pulses_before;
  int spectrum_frames;
  int errors_before;
  string marker_kinds;
  logic [11:0] marker_flags = 12'b1010_0101_0101;    // A, C, G, I, M and P
  int owed_frame;
  longint longest;
  bit pulses_ok;

  // SCENARIO HELPERS
  task automatic mark_scenario();
    records_before = record_seq.size();
    first_frame = frame_tag.size();
    pulses_before = framing_pulses;
  endtask

  task automatic check_kinds_when_idle(input string name, input string expected);
    wait_idle();
    check_kinds(name, first_frame, expected);
  endtask

  // Leaves the open occasion unfinished, loads a one-spectrum configuration and sends its
  // spectrum after a pause
  task automatic switch_to_single_spectrum(input logic [7:0] seq, input bit mode8, input int pause);
    stop_source(1);
    configure(seq, mode8, 10'd1, 10'd838, 10'd2, 10'd837, 1, 1);
    repeat (pause) @(negedge clk);
    send_whole("1");
  endtask

  // Framing pulses since the scenario began, which the model must also count
  task automatic check_pulses(input string name, input int expected, output bit ok);
    ok = framing_pulses - pulses_before == expected && expected_pulses == framing_pulses;
    if (!ok) begin
      fail($sformatf("%s: %0d framing pulses, expected %0d (model total %0d, block total %0d)", name,
                     framing_pulses - pulses_before, expected, expected_pulses, framing_pulses));
    end
  endtask

  // Cycles from the end of the frame before frame f to the start of frame f
  function automatic longint frame_gap(input int f);
    return frame_start[f] - frame_end[f - 1];
  endfunction

  initial begin
    repeat (5) @(negedge clk);
    rst_n = 1'b1;
    repeat (5) @(negedge clk);
    if (spec_ready) begin
      fail("spec_ready high without a configuration");
    end

    // FOUR ROOTS: cut-through, pass spacing, drain after the final spectrum
    configure(8'd1, 1'b0, 10'd1, 10'd2, 10'd0, 10'd0, 2, 2);
    mark_scenario();
    send_whole("1000");
    check_kinds_when_idle("four-root occasion", "SSSSDD");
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
    mark_scenario();
    send_whole("1", 1);
    send_whole("0", 6);
    fork
      send_whole("0", 100);
      begin
        repeat (300) @(negedge clk);
        st_hold = 4'b0100;
        repeat (57) @(negedge clk);
        st_hold = 4'b0000;
      end
    join
    send_whole("01000");
    check_kinds_when_idle("gaps of 1, 6 and 100 cycles, then the next occasion back to back", "SSSSSSSSDD");
    if (hold_pushes || hold_stalls < 50) begin
      fail($sformatf("hold: %0d stalled cycles, beats while held %0b", hold_stalls, hold_pushes));
    end else begin
      $display("PASS hold: broadcast stalled for %0d cycles while st_hold was set, no beat lost", hold_stalls);
    end

    // FRAMING: early, late and missing spec_last
    mark_scenario();
    send(301, 300, 20, 1);
    send(601, 600, 20, 0);
    send(512, -1, 20, 0);
    send_whole("0", 20);
    send_whole("01000");
    check_kinds_when_idle("framing errors", "SSSSSSSSDD");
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
    configure_and_wait(8'd2, 1'b1, 10'd1, 10'd2, 10'd3, 10'd838, 1, 2);
    mark_scenario();
    send_whole("1010");
    check_kinds_when_idle("eight-root occasions", "STSTSTSTDD");
    check_spacing("eight-root pass spacing, first occasion", first_frame, first_frame + 3, 1024);
    // The second occasion's first pass is guarded, and its second pass is the second owed frame,
    // which is decided only once the reader is idle (two cycles)
    check_spacing("eight-root pass spacing, second occasion", first_frame + 4, first_frame + 5, 1026);
    check_spacing("eight-root pass spacing, second occasion", first_frame + 5, first_frame + 7, 1024);
    $display("NOTE occasion boundary: %0d cycles between pass starts", frame_start[first_frame + 4] - frame_start[first_frame + 3]);
    if (frame_q[first_frame + 1] != {10'd1, 10'd838, 10'd559, 10'd280}) begin
      fail($sformatf("second pass lane q values %h", frame_q[first_frame + 1]));
    end
    if (seq_in_use != 8'd2) begin
      fail("sequence number in use");
    end

    // RECORD QUEUE FULL: the third occasion waits for the picker
    configure_and_wait(8'd3, 1'b0, 10'd1, 10'd838, 10'd0, 10'd0, 1, 1);
    mark_scenario();
    picker_stall = 1'b1;
    fork
      send_whole_and_drop_valid("1111");
      begin
        repeat (6000) @(negedge clk);
        picker_stall = 1'b0;
      end
    join
    check_kinds_when_idle("one-spectrum occasions behind a stalled picker", "SSSSDD");
    if (frame_start[first_frame + 3] <= record_done[records_before]) begin
      fail("fourth occasion started while three records were queued");
    end else begin
      $display("PASS record queue: fourth occasion starts %0d cycles after the first record leaves",
               frame_start[first_frame + 3] - record_done[records_before]);
    end

    // CONFIGURATION CHANGE INSIDE AN OCCASION
    configure_and_wait(8'd4, 1'b1, 10'd1, 10'd2, 10'd3, 10'd838, 1, 2);
    mark_scenario();
    fork
      send_whole_and_drop_valid("1010");
      begin
        repeat (200) @(negedge clk);
        configure(8'd5, 1'b0, 10'd1, 10'd838, 10'd0, 10'd0, 1, 2);
      end
    join
    check_kinds_when_idle("eight-root occasion, then four-root after the change", "STSTSSDD");
    if (record_seq.size() != records_before + 2 || record_seq[records_before] != 4 || record_seq[records_before + 1] != 5) begin
      fail("sequence numbers of the occasions around the change");
    end else begin
      $display("PASS configuration change: applied at the next occasion boundary");
    end

    // MARKERS: two-spectrum occasions of the configuration in use
    mark_scenario();
    // spec_last lost on A0, A1 dropped up to its spec_last, B0's marker completes A with zeros
    send(512, -1, 0, 1);
    send_whole("010", 20);
    // spec_last lost on C0, D0's marker ends the drop and is kept
    send(512, -1, 0, 1);
    send_whole("10", 20);
    // a marker at beat 300 of G1 cuts it, and H0 starts
    send_whole("1");
    send(300, -1, 0, 0);
    send_whole("10", 20);
    // a marker at beat 0 of J0 while I still expects a spectrum
    send_whole("110", 20);
    // an occasion without its marker is discarded as one run, then L
    send_whole("0010");
    // N0's marker on beat 511 of M1 cuts it there, and P0 is one beat with both markers
    send_whole("1");
    send(511, -1, 0, 0);
    send_whole("10");
    send(1, 0, 0, 1);
    send_whole("0");
    wait_idle();
    marker_kinds = frame_kinds(first_frame);
    spectrum_frames = spectrum_frame_count(marker_kinds);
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
    check_pulses("markers", 9, pulses_ok);
    if (pulses_ok) begin
      $display("PASS markers: 9 framing pulses, one for the discarded run");
    end

    // SHORT OCCASIONS: occasions of 32 spectra cut after one and two, in both modes. The second
    // cut comes while the broadcast is held, so passes wait in the queue when the marker arrives,
    // and the next occasion takes a configuration of one spectrum written while the cut one ran.
    for (int mode8 = 0; mode8 < 2; mode8++) begin
      string name;
      name = mode8 != 0 ? "eight-root short occasions" : "four-root short occasions";
      configure_and_wait(8'(6 + 2 * mode8), 1'(mode8), 10'd1, 10'd838, 10'd2, 10'd837, 8, 4);
      mark_scenario();
      send_whole("1");
      fork
        send_whole_and_drop_valid("101");
        begin
          repeat (mode8 != 0 ? 5000 : 2500) @(negedge clk);
          configure(8'(7 + 2 * mode8), 1'(mode8), 10'd1, 10'd838, 10'd2, 10'd837, 1, 1);
          repeat (mode8 != 0 ? 800 : 400) @(negedge clk);
          st_hold = 4'b0010;
          repeat (1500) @(negedge clk);
          st_hold = 4'b0000;
        end
      join
      check_kinds_when_idle(name, mode8 != 0 ? "STSTSTSTSTSTDD" : "SSSSSSDD");
      // A0, its zero spectrum, B0, B1, B's zero spectrum, C0
      errors_before = errors;
      for (int f = first_frame; f < frame_tag.size(); f++) begin
        if (!frame_tag[f].drain && frame_tag[f].final_spectrum != (frame_spectrum[f] == next_spectrum - 1
            || frame_spectrum[f] == next_spectrum - 2 || frame_spectrum[f] == next_spectrum - 5)) begin
          fail($sformatf("%s: frame %0d of spectrum %0d final flag %0b", name, f, frame_spectrum[f],
                         frame_tag[f].final_spectrum));
        end
      end
      if (record_framing.size() != records_before + 3 || record_framing[records_before] != 1
          || record_framing[records_before + 1] != 1 || record_framing[records_before + 2] != 0) begin
        fail($sformatf("%s: occasion records or their framing flags", name));
      end else if (framing_pulses - pulses_before != 2 || expected_pulses != framing_pulses) begin
        fail($sformatf("%s: %0d framing pulses, expected 2", name, framing_pulses - pulses_before));
      end else if (errors == errors_before) begin
        $display("PASS %s: one zero spectrum ends each, final flags, framing flags and 2 pulses", name);
      end
    end

    // OWED FRAMES: one-spectrum occasions, each followed by a different source behaviour. X1 is
    // followed by a pause, X2 by Y2 begun with 10 beats and paused for 1,700 cycles, X3 by 10 beats
    // and a pause of 60 cycles, X5's pass waits 800 cycles for bins and is cut, X6's waits 500.
    // Y7 has both pauses of X3 and X5, which is the longest case of the interface's latency bound.
    configure_and_wait(8'd10, 1'b0, 10'd1, 10'd838, 10'd0, 10'd0, 1, 1);
    mark_scenario();
    send_whole("1");
    stop_source(3000);
    send_whole("1");
    send_split(10, 1700, 1'b0, 1'b1);
    send_split(10, 60, 1'b0, 1'b1);
    send_whole("1");
    send_split(40, 800, 1'b1, 1'b1);
    send_split(40, 500, 1'b1, 1'b1);
    send_whole("1");
    send_split(40, 800, 1'b1, 1'b1, 10, 60);
    check_kinds_when_idle("owed frames, four roots", "SDDSDDSSSCRSSCRDD");
    if (frame_kinds(first_frame) == "SDDSDDSSSCRSSCRDD") begin
      // a spectrum not yet begun gets drain frames at once, a begun one after 128 and 256 cycles
      if (frame_gap(first_frame + 1) >= 128 || frame_gap(first_frame + 2) >= 128) begin
        fail("owed frames: drain frames behind a pause did not start at once");
      end else if (frame_gap(first_frame + 4) < 128 || frame_gap(first_frame + 5) < 256) begin
        fail($sformatf("owed frames: drain frames %0d and %0d cycles behind a begun spectrum, expected 128 and 256 or more",
                       frame_gap(first_frame + 4), frame_gap(first_frame + 5)));
      end else begin
        $display("PASS owed frames: drains after %0d and %0d cycles behind a pause, %0d and %0d behind a begun spectrum",
                 frame_gap(first_frame + 1), frame_gap(first_frame + 2), frame_gap(first_frame + 4),
                 frame_gap(first_frame + 5));
      end
      $display("NOTE cut pass: %0d cycles from its first bin to its last, zeros from bin %0d",
               frame_end[first_frame + 9] - frame_start[first_frame + 9], frame_cut_bin[first_frame + 9]);
    end
    check_records("owed frames, four roots", records_before, "000000000", "000001001",
                  {10, 10, 10, 10, 10, 10, 10, 10, 10});

    // CONFIGURATION DURING A CUT PASS: the repeat keeps the cut pass's roots and tag, and the new
    // configuration is current from the next occasion
    mark_scenario();
    send_whole("1");
    fork
      send_split(40, 800, 1'b1, 1'b1);
      begin
        while (!pass_seen(bin_value(sent_spectra, 0))) begin
          @(negedge clk);
        end
        configure(8'd12, 1'b0, 10'd2, 10'd837, 10'd0, 10'd0, 1, 1);
      end
    join
    send_whole("1");
    check_kinds_when_idle("configuration during a cut pass", "SCRSDD");
    if (frame_q.size() >= first_frame + 4 && (frame_q[first_frame + 1] != {10'd1, 10'd838, 10'd838, 10'd1}
        || frame_q[first_frame + 3] != {10'd420, 10'd419, 10'd419, 10'd420})) begin
      fail($sformatf("configuration during a cut pass: roots %h and %h", frame_q[first_frame + 1], frame_q[first_frame + 3]));
    end
    check_records("configuration during a cut pass", records_before, "000", "010", {10, 10, 12});

    // CUT FIRST PASS OF A TWO-SPECTRUM OCCASION: the repeat replaces it, and the readout is not skipped
    configure_and_wait(8'd13, 1'b0, 10'd1, 10'd838, 10'd0, 10'd0, 2, 1);
    mark_scenario();
    send_whole("10");
    send_split(40, 800, 1'b1, 1'b1);
    send_whole("0");
    check_kinds_when_idle("cut first pass of a two-spectrum occasion", "SSCRSDD");
    check_records("cut first pass of a two-spectrum occasion", records_before, "00", "00", {13, 13});

    // OWED FRAMES, EIGHT ROOTS: the guarded pass may wait 1,024 cycles, Y's waits 1,200 and is
    // cut, Z's waits 900
    configure_and_wait(8'd14, 1'b1, 10'd1, 10'd838, 10'd2, 10'd837, 1, 1);
    mark_scenario();
    send_whole("1");
    send_split(40, 1200, 1'b1, 1'b1);
    send_split(40, 900, 1'b1, 1'b1);
    check_kinds_when_idle("owed frames, eight roots", "STCRTSTDD");
    check_records("owed frames, eight roots", records_before, "000", "010", {14, 14, 14});

    // EARLY MARKERS AND THE SOURCE: occasions of 32 spectra ended by markers on beat 0, and one on
    // beat 100, each holding the source for at most one spectrum's time
    configure_and_wait(8'd15, 1'b0, 10'd1, 10'd838, 10'd2, 10'd837, 8, 4);
    mark_scenario();
    send_whole("11");
    check_marker_hold("four-root marker on beat 0", 1040);
    send_whole("0");
    send(100, -1, 0, 0);
    send_whole("1");
    check_marker_hold("four-root marker on beat 100", 1040 + 2 * (512 - 100));
    send_whole("1");
    check_marker_hold("four-root marker on beat 0 of the spectrum after a marker", 1040);
    switch_to_single_spectrum(8'd16, 1'b0, 4000);
    wait_idle();
    marker_kinds = frame_kinds(first_frame);
    spectrum_frames = spectrum_frame_count(marker_kinds);
    // A0, A's zero spectrum, B0, B1, B2 filled from beat 100, B's zero spectrum, C0, C's, D0, D's, E0
    if (spectrum_frames != 11) begin
      fail($sformatf("early markers: frames %s, expected 11 spectrum frames", marker_kinds));
      list_frames(first_frame);
    end
    check_pulses("early markers", 5, pulses_ok);
    check_records("early markers, four roots", records_before, "11110", "00000", {15, 15, 15, 15, 16});

    configure_and_wait(8'd17, 1'b1, 10'd1, 10'd838, 10'd2, 10'd837, 8, 4);
    mark_scenario();
    send_whole("11");
    check_marker_hold("eight-root marker on beat 0", 3088);
    switch_to_single_spectrum(8'd18, 1'b1, 6000);
    check_marker_hold("eight-root marker on beat 0 after a pause", 3088);
    wait_idle();
    check_records("early markers, eight roots", records_before, "110", "000", {17, 17, 18});

    // REPORT LATENCY: from a final pass's last bin to bin 31 of the second frame after it, which
    // the lanes need for the final spectrum's last outputs, wherever the broadcast was not held
    // and the picker took its records. The limits leave 536 cycles of the interface's 2,620 and
    // 3,004 to the lanes, the picker and the egress.
    owed_frame = 0;
    longest = 0;
    for (int f = 0; f + 2 < frame_tag.size(); f++) begin
      longint latency;
      if (frame_tag[f].drain || frame_cut[f] || !frame_tag[f].final_spectrum || frame_tag[f].pass != frame_tag[f].mode8) begin
        continue;
      end
      latency = frame_bin31[f + 2] - frame_end[f];
      if (!(frame_quiet[f] && frame_quiet[f + 1] && frame_quiet[f + 2])) begin
        continue;
      end
      owed_frame++;
      if (latency > (frame_tag[f].mode8 ? 2468 : 2084)) begin
        fail($sformatf("final pass of frame %0d (tag %h): bin 31 of the second owed frame %0d cycles after its last bin",
                       f, 16'(frame_tag[f]), latency));
      end
      if (latency > longest) begin
        longest = latency;
      end
    end
    $display("NOTE owed frames: %0d final passes timed, the longest took %0d cycles to bin 31 of the second owed frame",
             owed_frame, longest);

    if (records_checked != 56) begin
      fail($sformatf("%0d occasion records, expected 56", records_checked));
    end
    $display("%0d broadcast beats checked", beats_checked);
    if (errors == 0) begin
      $display("PASS spec_path_v2_tb");
    end else begin
      $error("FAIL spec_path_v2_tb: %0d errors", errors);
    end
    $finish;
  end

  initial begin
    #(CORE_PERIOD * 400000);
    $error("FAIL spec_path_v2_tb: watchdog");
    $finish;
  end

endmodule
