diff --git a/rtl/pass_ctrl.sv b/rtl/pass_ctrl.sv
index 51733af..af5c938 100644
--- a/rtl/pass_ctrl.sv
+++ b/rtl/pass_ctrl.sv
@@ -15,6 +15,7 @@ module pass_ctrl
   input  logic         command_free,
   input  logic         reader_idle,
   input  logic         next_ready,
+  input  logic         next_part,
   input  logic         release_done,
   input  logic         spectrum_error,
   output logic [4:0]   occasion_last,  // last spectrum index of the newest occasion
@@ -24,6 +25,10 @@ module pass_ctrl
   output logic         pass_drain,
   output logic         pass_release,
   output logic         pass_cancel,
+  output logic         pass_guard,
+  output logic         pass_long,
+  input  logic         pass_cut,
+  input  logic         guarded,
   input  logic         out_valid,
   input  logic         out_sop,
   input  logic         out_eop,
@@ -44,6 +49,7 @@ module pass_ctrl
   output logic [5:0]   occ_guard,
   output logic [7:0]   occ_factor,
   output logic         occ_framing,
+  output logic         occ_skip,
   input  logic         occ_done
 );
 
@@ -53,6 +59,8 @@ module pass_ctrl
   // occasions need three records in flight, and a source pause needs two drain frames.
   localparam int RECORDS = 3;
   localparam logic [1:0] DRAIN_FRAMES = 2'd2;
+  localparam logic [8:0] FIRST_WAIT_LAST = 9'd127;   // first owed frame, a begun spectrum to reach 32 beats
+  localparam logic [8:0] SECOND_WAIT_LAST = 9'd255;  // second owed frame, after a pass
 
   // Staged configuration fields
   logic [7:0]  staged_seq;
@@ -91,6 +99,16 @@ module pass_ctrl
   logic        second_pending;
   logic [1:0]  flush_frames;         // drain frames still owed to the last occasion
   logic        flush_pending;
+  logic [1:0]  flush_next;
+  logic        usable;
+  logic        due;
+  logic        settling;
+  logic        settle_over;
+  logic [8:0]  wait_count;
+  logic        follow;               // the first owed frame was a pass, so the source is sending
+  logic        waits;
+  logic        repeat_pending;       // a guarded pass was cut and its spectrum goes again
+  logic        start_repeat;
   logic [5:0]  occasion_count;
   logic [5:0]  occasion_now;
   pass_tag_t   last_tag;
@@ -136,6 +154,7 @@ module pass_ctrl
   // Occasion record queue
   logic [38:0] record_fields [RECORDS];
   logic [RECORDS-1:0] record_framing;
+  logic [RECORDS-1:0] record_skip;
   logic [RECORDS-1:0] record_clock;
   logic [1:0]  record_count;
   logic [1:0]  record_write;
@@ -186,7 +205,8 @@ module pass_ctrl
 
   // A derived set becomes current only between occasions, and the next occasion starts a cycle later
   assign waiting = staged_valid & derived;
-  assign promote = waiting & ~in_occasion & ~second_pending;
+  // A guarded pass may be repeated, so its configuration stays current until it has run
+  assign promote = waiting & ~in_occasion & ~second_pending & ~repeat_pending & ~guarded;
 
   // CURRENT CONFIGURATION
   clock_gate u_cg_current (
@@ -223,25 +243,36 @@ module pass_ctrl
 
   // PASS DECISIONS
   // Passes inside an occasion are queued as soon as the command slot frees, and the reader waits
-  // for their bins. Between occasions the decision waits until the reader is idle, and each of the
-  // two drain frames owed after a final pass is sent only if the next spectrum has not begun.
+  // for their bins. Between occasions the decision waits until the reader is idle, and so does each
+  // of the two frames owed to an ended occasion, which carry its last outputs. An owed frame is a
+  // pass over a spectrum with 32 beats written, since the last outputs need 32 bins of the second
+  // one, and the first one is guarded so that it cannot stall for long. Otherwise a drain frame is
+  // sent, after a wait unless the spectrum has not begun and no owed pass came before.
   // No pass of the occasion starts in the cycle in which an early marker shortens it, so the
   // queue is retagged against a settled set of passes. The reader is busy then, so no
   // decision between occasions falls in that cycle either.
   assign new_occasion = ~in_occasion;
   assign boundary = ~in_occasion & ~second_pending;
-  assign decide = boundary & reader_idle & desc_room;
-  assign second_ready = second_pending & command_free & desc_room;
-  assign start_second = second_ready & ~shorten;
-  assign start_within = in_occasion & ~second_pending & command_free & desc_room & ~shorten;
-  assign start_new = decide & next_ready & record_room & current_valid & ~waiting;
   assign flush_pending = flush_frames != 2'd0;
-  assign start_drain = decide & flush_pending & ~next_ready;
+  assign flush_next = flush_pending ? flush_frames - 2'd1 : 2'd0;
+  assign decide = boundary & reader_idle & desc_room & ~repeat_pending;
+  assign due = (boundary | flush_pending & ~second_pending | repeat_pending) & reader_idle & desc_room;
+  assign usable = next_part;
+  assign second_ready = second_pending & command_free & desc_room & ~guarded & ~repeat_pending;
+  assign start_second = second_ready & ~shorten;
+  assign start_within = in_occasion & ~second_pending & ~repeat_pending & command_free & desc_room & ~shorten
+                      & (~flush_pending | reader_idle & usable);
+  assign start_new = decide & next_ready & record_room & current_valid & ~waiting & (~flush_pending | usable);
+  assign start_repeat = due & repeat_pending & (~flush_pending | usable) & ~shorten;
+  assign waits = next_ready | (follow & (flush_frames == 2'd1));
+  assign start_drain = due & flush_pending & ~usable & ~shorten & (~waits | settle_over);
   assign start_spectrum = start_within | start_new;
 
-  assign pass_start = start_spectrum | start_second | start_drain;
+  assign pass_start = start_spectrum | start_second | start_drain | start_repeat;
   assign pass_drain = start_drain;
-  assign pass_release = start_second | (start_spectrum & ~current_mode8);
+  assign pass_release = start_second | ((start_spectrum | start_repeat) & ~current_mode8);
+  assign pass_guard = start_new & (flush_frames == 2'd2);
+  assign pass_long = pass_guard & current_mode8;
 
   assign this_index = new_occasion ? 5'd0 : spectrum_index;
 
@@ -275,6 +306,8 @@ module pass_ctrl
       start_tag = second_tag;
     end else if (start_drain) begin
       start_tag = drain_tag;
+    end else if (start_repeat) begin
+      start_tag = last_tag;
     end else begin
       start_tag = spectrum_tag;
     end
@@ -303,23 +336,69 @@ module pass_ctrl
         in_occasion <= ~spectrum_tag.final_spectrum;
         spectrum_index <= this_index + 5'd1;
         second_pending <= current_mode8;
-        flush_frames <= (spectrum_tag.final_spectrum & ~current_mode8) ? DRAIN_FRAMES : 2'd0;
+        flush_frames <= (spectrum_tag.final_spectrum & ~current_mode8) ? DRAIN_FRAMES : flush_next;
         if (new_occasion) begin
           occasion_now <= occasion_count;
           occasion_count <= occasion_count + 6'd1;
         end
       end else if (start_second) begin
         second_pending <= 1'b0;
-        flush_frames <= second_tag.final_spectrum ? DRAIN_FRAMES : 2'd0;
+        flush_frames <= second_tag.final_spectrum ? DRAIN_FRAMES : flush_next;
+      end else if (start_repeat) begin
+        flush_frames <= (last_tag.final_spectrum & ~current_mode8) ? DRAIN_FRAMES : flush_next;
       end else if (start_drain) begin
         flush_frames <= flush_frames - 2'd1;
+      end else if (pass_cut) begin
+        // the cut frame was the first frame owed, and the repeat's own frames come after it
+        flush_frames <= 2'd1;
       end else if (shorten & cut_started) begin
+        // a pass turned into a zero frame is the first frame owed
         in_occasion <= 1'b0;
-        flush_frames <= second_pending ? 2'd0 : DRAIN_FRAMES;
+        flush_frames <= second_pending ? 2'd0 : (pass_cancel ? DRAIN_FRAMES - 2'd1 : DRAIN_FRAMES);
       end
     end
   end
 
+  // OWED FRAMES
+  // The first waits up to 128 cycles for a begun spectrum to reach 32 beats. The second waits up
+  // to 256 cycles, also for a spectrum not yet begun when a pass was the first, so that a short
+  // pause between two spectra does not put a drain frame in front of the later one.
+  assign settling = due & flush_pending & ~usable & waits;
+  assign settle_over = wait_count == ((flush_frames == 2'd1) ? SECOND_WAIT_LAST : FIRST_WAIT_LAST);
+
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      wait_count <= 9'd0;
+    end else if (!settling) begin
+      wait_count <= 9'd0;
+    end else if (!settle_over) begin
+      wait_count <= wait_count + 9'd1;
+    end
+  end
+
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      follow <= 1'b0;
+    end else if (start_spectrum) begin
+      follow <= 1'b1;
+    end else if (start_drain | pass_cut | shorten) begin
+      follow <= 1'b0;
+    end
+  end
+
+  // REPEAT
+  // A cut pass over an occasion's final spectrum has started the lanes' readout of garbage, which
+  // the picker skips (occ_skip on the occasion's record).
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      repeat_pending <= 1'b0;
+    end else if (pass_cut) begin
+      repeat_pending <= 1'b1;
+    end else if (start_repeat) begin
+      repeat_pending <= 1'b0;
+    end
+  end
+
   // EARLY END
   // An early marker at beat 0 makes the spectrum at cut_index the occasion's last. Passes over
   // it that are already queued leave as final passes, and a pass already queued for the next
@@ -391,7 +470,7 @@ module pass_ctrl
     always_ff @(posedge desc_clock[e]) begin
       tag <= start_tag;
       q <= start_q;
-      index <= second_ready ? last_index : this_index;
+      index <= (second_ready | start_repeat) ? last_index : this_index;
     end
 
     assign desc_tag[e] = tag;
@@ -479,6 +558,16 @@ module pass_ctrl
         record_framing[e] <= 1'b1;
       end
     end
+
+    always_ff @(posedge clk or negedge rst_n) begin
+      if (!rst_n) begin
+        record_skip[e] <= 1'b0;
+      end else if (record_push & (record_write == e)) begin
+        record_skip[e] <= 1'b0;
+      end else if (pass_cut & last_tag.final_spectrum & (record_newest == e)) begin
+        record_skip[e] <= 1'b1;
+      end
+    end
   end
 
 `ifndef SYNTHESIS
@@ -499,6 +588,7 @@ module pass_ctrl
     if (reset_seen && rst_n) begin
       record_overflow: assert (~record_push | (record_count != 2'(RECORDS)));
       shorten_while_idle: assert (~(shorten & decide));
+      cut_while_shorten: assert (~(shorten & pass_cut));
     end
   end
 `endif
@@ -524,10 +614,12 @@ module pass_ctrl
   always_comb begin
     {occ_number, occ_seq, occ_mode8, occ_ncs, occ_guard, occ_factor} = record_fields[0];
     occ_framing = record_framing[0];
+    occ_skip = record_skip[0];
     for (int e = 1; e < RECORDS; e++) begin
       if (record_read == 2'(e)) begin
         {occ_number, occ_seq, occ_mode8, occ_ncs, occ_guard, occ_factor} = record_fields[e];
         occ_framing = record_framing[e];
+        occ_skip = record_skip[e];
       end
     end
   end
diff --git a/rtl/peak_picker.sv b/rtl/peak_picker.sv
index d63af3d..4007faa 100644
--- a/rtl/peak_picker.sv
+++ b/rtl/peak_picker.sv
@@ -15,6 +15,7 @@ module peak_picker (
   input  logic [5:0]   occ_guard,
   input  logic [7:0]   occ_factor,
   input  logic         occ_framing,
+  input  logic         occ_skip,       // the first readout of group 0 is garbage from a cut pass
   output logic         occ_done,
   output logic         rpt_valid,
   input  logic         rpt_ready,
@@ -33,11 +34,14 @@ module peak_picker (
     FINISH,
     CLOSE,
     DRAIN,
-    DONE
+    DONE,
+    SKIP
   } state_t;
 
   state_t      state;
   logic        group;
+  logic        skipped;
+  logic        skip_take;
   logic [8:0]  beat;
   logic [1:0]  timer;
   logic        all_valid;
@@ -110,19 +114,22 @@ module peak_picker (
   assign all_valid = &pdp_valid;
   assign take_head = (state == HEAD) && all_valid;
   assign advance = (state == SCAN) && all_valid && !fifo_full && !test_clash;
-  assign pdp_take = take_head || advance;
+  assign skip_take = (state == SKIP) && all_valid;
+  assign pdp_take = take_head || advance || skip_take;
 
   // CONTROL
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
       state <= IDLE;
       group <= 1'b0;
+      skipped <= 1'b0;
       beat <= '0;
       timer <= '0;
     end else begin
       case (state)
         IDLE: begin
           group <= 1'b0;
+          skipped <= 1'b0;
           if (occ_valid) begin
             state <= SETUP;
           end
@@ -136,7 +143,17 @@ module peak_picker (
           beat <= '0;
           timer <= '0;
           if (take_head) begin
-            state <= SETTLE;
+            state <= (occ_skip && !skipped && !group) ? SKIP : SETTLE;
+          end
+        end
+        SKIP: begin
+          // The readout is taken and dropped; the header beat's loads are made again at the next one.
+          if (skip_take) begin
+            beat <= beat + 9'd1;
+            if (beat == 9'd511) begin
+              skipped <= 1'b1;
+              state <= HEAD;
+            end
           end
         end
         SETTLE: begin
diff --git a/rtl/shorebird_prach.sv b/rtl/shorebird_prach.sv
index b4d5fe4..700b2b5 100644
--- a/rtl/shorebird_prach.sv
+++ b/rtl/shorebird_prach.sv
@@ -37,6 +37,12 @@ module shorebird_prach (
   logic         occasion_cut;
   logic [4:0]   cut_index;
   logic         pass_cancel;
+  logic         pass_guard;
+  logic         pass_long;
+  logic         pass_cut;
+  logic         guarded;
+  logic         next_part;
+  logic         occ_skip;
   logic         spectrum_error;
   logic         framing_pulse;
 
@@ -143,9 +149,14 @@ module shorebird_prach (
     .pass_drain   (pass_drain),
     .pass_release (pass_release),
     .pass_cancel  (pass_cancel),
+    .pass_guard   (pass_guard),
+    .pass_long    (pass_long),
+    .pass_cut     (pass_cut),
+    .guarded      (guarded),
     .command_free (command_free),
     .reader_idle  (reader_idle),
     .next_ready   (next_ready),
+    .next_part    (next_part),
     .release_done (release_done),
     .out_valid    (out_valid),
     .out_sop      (out_sop),
@@ -167,6 +178,7 @@ module shorebird_prach (
     .command_free   (command_free),
     .reader_idle    (reader_idle),
     .next_ready     (next_ready),
+    .next_part      (next_part),
     .release_done   (release_done),
     .spectrum_error (spectrum_error),
     .occasion_last  (occasion_last),
@@ -176,6 +188,10 @@ module shorebird_prach (
     .pass_drain     (pass_drain),
     .pass_release   (pass_release),
     .pass_cancel    (pass_cancel),
+    .pass_guard     (pass_guard),
+    .pass_long      (pass_long),
+    .pass_cut       (pass_cut),
+    .guarded        (guarded),
     .out_valid      (out_valid),
     .out_sop        (out_sop),
     .out_eop        (out_eop),
@@ -196,6 +212,7 @@ module shorebird_prach (
     .occ_guard      (occ_guard),
     .occ_factor     (occ_factor),
     .occ_framing    (occ_framing),
+    .occ_skip       (occ_skip),
     .occ_done       (occ_done)
   );
 
@@ -336,6 +353,7 @@ module shorebird_prach (
     .occ_guard    (occ_guard),
     .occ_factor   (occ_factor),
     .occ_framing  (occ_framing),
+    .occ_skip     (occ_skip),
     .occ_done     (occ_done),
     .rpt_valid    (picker_valid),
     .rpt_ready    (picker_ready),
diff --git a/rtl/spec_buffer.sv b/rtl/spec_buffer.sv
index a91205d..f2b3d9f 100644
--- a/rtl/spec_buffer.sv
+++ b/rtl/spec_buffer.sv
@@ -12,9 +12,14 @@ module spec_buffer (
   input  logic        pass_drain,    // zero frame without buffer reads
   input  logic        pass_release,  // last pass over this spectrum
   input  logic        pass_cancel,   // the waiting pass becomes a zero frame
+  input  logic        pass_guard,    // the queued pass goes on as zeros if its bins stop coming
+  input  logic        pass_long,     // a guarded 8-root pass, which may wait longer
+  output logic        pass_cut,      // a guarded pass waited too long and goes on as zeros
+  output logic        guarded,       // a guarded pass is queued or running
   output logic        command_free,
   output logic        reader_idle,   // no pass running or queued
   output logic        next_ready,    // while idle: bin 0 of the next spectrum is written
+  output logic        next_part,     // while idle: 32 beats of the next spectrum are written
   output logic        release_done,  // the last read of a spectrum is issued
   output logic        out_valid,
   output logic        out_sop,
@@ -24,6 +29,8 @@ module spec_buffer (
 );
 
   localparam int DEPTH = 5;
+  localparam logic [9:0] STALL_LAST = 10'd639;       // cycles a guarded pass may wait for bins
+  localparam logic [9:0] STALL_LONG_LAST = 10'd1023; // the same in 8-root mode
 
   // Reader and writer progress
   logic        active;
@@ -42,6 +49,12 @@ module spec_buffer (
   logic        command_valid;
   logic        command_drain;
   logic        command_release;
+  logic        command_guard;
+  logic        command_long;
+  logic        guard;
+  logic        long_wait;
+  logic        stall;
+  logic [9:0]  stall_count;
   logic        take_command;
   logic        write_free;
   logic        pair_busy;
@@ -97,6 +110,7 @@ module spec_buffer (
   assign reader_free = ~active | last_issue;
   assign release_done = last_issue & release_pass;
   assign next_ready = writer_ahead | (beat_index != 9'd0);
+  assign next_part = writer_ahead | (beat_index[8:5] != 4'd0);
 
 `ifndef SYNTHESIS
   // Checks wait for a reset held over three clock edges, because flops start unknown and the
@@ -137,10 +151,14 @@ module spec_buffer (
       command_valid <= 1'b0;
       command_drain <= 1'b0;
       command_release <= 1'b0;
+      command_guard <= 1'b0;
+      command_long <= 1'b0;
     end else if (pass_start) begin
       command_valid <= 1'b1;
       command_drain <= pass_drain;
       command_release <= pass_release & ~pass_drain;
+      command_guard <= pass_guard & ~pass_drain;
+      command_long <= pass_long;
     end else begin
       if (take_command) begin
         command_valid <= 1'b0;
@@ -148,15 +166,37 @@ module spec_buffer (
       if (pass_cancel) begin
         command_drain <= 1'b1;
         command_release <= 1'b0;
+        command_guard <= 1'b0;
       end
     end
   end
 
+  // GUARDED PASS
+  // A guarded pass carries the last outputs of an ended occasion through the lanes, so it must
+  // not wait on the source for long. Once it has waited 640 cycles for bins (1,024 in 8-root mode,
+  // whose sources may send one beat every four cycles), the rest of the frame goes as zeros and
+  // the spectrum stays in the buffer for a repeat of the pass.
+  assign stall = active & guard & ~drain & credit & ~available;
+  assign guarded = (command_valid & command_guard) | (active & guard);
+  assign pass_cut = stall & (stall_count == (long_wait ? STALL_LONG_LAST : STALL_LAST));
+
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      stall_count <= 10'd0;
+    end else if (take_command) begin
+      stall_count <= 10'd0;
+    end else if (stall & ~pass_cut) begin
+      stall_count <= stall_count + 10'd1;
+    end
+  end
+
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
       active <= 1'b0;
       drain <= 1'b0;
       release_pass <= 1'b0;
+      guard <= 1'b0;
+      long_wait <= 1'b0;
       bin <= 10'd0;
       read_generation <= 1'b0;
     end else begin
@@ -164,7 +204,13 @@ module spec_buffer (
         active <= 1'b1;
         drain <= command_drain;
         release_pass <= command_release;
+        guard <= command_guard;
+        long_wait <= command_long;
         bin <= 10'd0;
+      end else if (pass_cut) begin
+        drain <= 1'b1;
+        release_pass <= 1'b0;
+        guard <= 1'b0;
       end else if (read_go) begin
         bin <= bin + 10'd1;
         if (last_issue) begin
