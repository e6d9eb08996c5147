diff -ruN a/rtl/pass_ctrl.sv b/rtl/pass_ctrl.sv
--- a/rtl/pass_ctrl.sv
+++ b/rtl/pass_ctrl.sv
@@ -18,9 +18,12 @@
   input  logic         release_done,
   input  logic         spectrum_error,
   output logic [4:0]   occasion_last,  // last spectrum index of the newest occasion
+  input  logic         occasion_cut,
+  input  logic [4:0]   cut_index,
   output logic         pass_start,
   output logic         pass_drain,
   output logic         pass_release,
+  output logic         pass_cancel,
   input  logic         out_valid,
   input  logic         out_sop,
   input  logic         out_eop,
@@ -100,6 +103,7 @@
   logic        start_new;
   logic        start_spectrum;
   logic        start_second;
+  logic        second_ready;
   logic        start_drain;
   pass_tag_t   spectrum_tag;
   pass_tag_t   second_tag;
@@ -107,9 +111,21 @@
   pass_tag_t   start_tag;
   logic [39:0] start_q;
 
+  // Early end of an occasion
+  logic [4:0]  occasion_final;       // last spectrum index of the occasion being sequenced
+  logic        cut_final;            // pass 1 of the cut spectrum is still to start
+  logic        shorten;
+  logic        cut_started;
+  logic [4:0]  last_index;
+
   // Descriptor queue
   logic [15:0] desc_tag [2];
   logic [39:0] desc_q [2];
+  logic [4:0]  desc_index [2];
+  logic [1:0]  desc_final;           // retagged as the occasion's final pass
+  logic [1:0]  desc_zero;            // retagged as a drain frame
+  logic [1:0]  desc_retag;
+  pass_tag_t   read_tag;
   logic [1:0]  desc_clock;
   logic [1:0]  desc_count;
   logic        desc_write;
@@ -209,11 +225,15 @@
   // Passes inside an occasion are queued as soon as the command slot frees, and the reader waits
   // for their bins. Between occasions the decision waits until the reader is idle, and each of the
   // two drain frames owed after a final pass is sent only if the next spectrum has not begun.
+  // No pass of the occasion starts in the cycle in which an early marker shortens it, so the
+  // queue is retagged against a settled set of passes. The reader is busy then, so no
+  // decision between occasions falls in that cycle either.
   assign new_occasion = ~in_occasion;
   assign boundary = ~in_occasion & ~second_pending;
   assign decide = boundary & reader_idle & desc_room;
-  assign start_second = second_pending & command_free & desc_room;
-  assign start_within = in_occasion & ~second_pending & command_free & desc_room;
+  assign second_ready = second_pending & command_free & desc_room;
+  assign start_second = second_ready & ~shorten;
+  assign start_within = in_occasion & ~second_pending & command_free & desc_room & ~shorten;
   assign start_new = decide & next_ready & record_room & current_valid & ~waiting;
   assign flush_pending = flush_frames != 2'd0;
   assign start_drain = decide & flush_pending & ~next_ready;
@@ -229,7 +249,7 @@
     spectrum_tag = '0;
     spectrum_tag.occasion = new_occasion ? occasion_count : occasion_now;
     spectrum_tag.first_spectrum = new_occasion;
-    spectrum_tag.final_spectrum = this_index == current_last;
+    spectrum_tag.final_spectrum = this_index == (new_occasion ? current_last : occasion_final);
     spectrum_tag.mode8 = current_mode8;
     spectrum_tag.parity = spectrum_tag.occasion[0];
     spectrum_tag.shift = current_shift;
@@ -238,6 +258,7 @@
   always_comb begin
     second_tag = last_tag;
     second_tag.pass = 1'b1;
+    second_tag.final_spectrum = last_tag.final_spectrum | cut_final;
   end
 
   // A drain frame carries the finished occasion's fields, but lanes only use its drain bit
@@ -250,7 +271,7 @@
   end
 
   always_comb begin
-    if (start_second) begin
+    if (second_ready) begin
       start_tag = second_tag;
     end else if (start_drain) begin
       start_tag = drain_tag;
@@ -262,7 +283,7 @@
   // LANE ROOTS
   // Pass 0 gives lanes 0 to 3 the inverses of u0, 839 - u0, u1 and 839 - u1, pass 1 those of u2 and u3
   always_comb begin
-    if (start_second | start_drain) begin
+    if (second_ready | start_drain) begin
       start_q = second_q;
     end else begin
       start_q = {current_conj[19:10], current_q[19:10], current_conj[9:0], current_q[9:0]};
@@ -289,9 +310,39 @@
         end
       end else if (start_second) begin
         second_pending <= 1'b0;
-        flush_frames <= last_tag.final_spectrum ? DRAIN_FRAMES : 2'd0;
+        flush_frames <= second_tag.final_spectrum ? DRAIN_FRAMES : 2'd0;
       end else if (start_drain) begin
         flush_frames <= flush_frames - 2'd1;
+      end else if (shorten & cut_started) begin
+        in_occasion <= 1'b0;
+        flush_frames <= second_pending ? 2'd0 : DRAIN_FRAMES;
+      end
+    end
+  end
+
+  // EARLY END
+  // An early marker at beat 0 makes the spectrum at cut_index the occasion's last. Passes over
+  // it that are already queued leave as final passes, and a pass already queued for the next
+  // spectrum leaves as a zero frame, which the lanes take as a drain frame.
+  assign shorten = occasion_cut & (cut_index != occasion_final);
+  assign cut_started = ~in_occasion | (spectrum_index != cut_index);
+  assign last_index = spectrum_index - 5'd1;
+  assign pass_cancel = |(desc_retag & ~{desc_index[1] == cut_index, desc_index[0] == cut_index});
+
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      occasion_final <= 5'd0;
+      cut_final <= 1'b0;
+    end else begin
+      if (start_new) begin
+        occasion_final <= current_last;
+      end else if (shorten) begin
+        occasion_final <= cut_index;
+      end
+      if (start_spectrum) begin
+        cut_final <= 1'b0;
+      end else if (shorten & cut_started & second_pending) begin
+        cut_final <= 1'b1;
       end
     end
   end
@@ -332,14 +383,35 @@
 
     logic [15:0] tag;
     logic [39:0] q;
+    logic [4:0]  index;
+    /* verilator lint_off UNUSEDSIGNAL */
+    pass_tag_t   fields;                 // only the occasion and the drain bit are read
+    /* verilator lint_on UNUSEDSIGNAL */
 
     always_ff @(posedge desc_clock[e]) begin
       tag <= start_tag;
       q <= start_q;
+      index <= second_ready ? last_index : this_index;
     end
 
     assign desc_tag[e] = tag;
     assign desc_q[e] = q;
+    assign desc_index[e] = index;
+    assign fields = tag;
+    assign desc_retag[e] = shorten & (fields.occasion == occasion_now) & ~fields.drain & (index >= cut_index);
+
+    always_ff @(posedge clk or negedge rst_n) begin
+      if (!rst_n) begin
+        desc_final[e] <= 1'b0;
+        desc_zero[e] <= 1'b0;
+      end else if (pass_start & (desc_write == e)) begin
+        desc_final[e] <= 1'b0;
+        desc_zero[e] <= 1'b0;
+      end else if (desc_retag[e]) begin
+        desc_final[e] <= index == cut_index;
+        desc_zero[e] <= index != cut_index;
+      end
+    end
   end
 
   always_ff @(posedge clk or negedge rst_n) begin
@@ -360,7 +432,19 @@
   assign out_pop = bc_push;
   assign bc_sop = out_sop;
   assign bc_data = out_data;
-  assign bc_tag = desc_tag[desc_read];
+  always_comb begin
+    read_tag = desc_tag[desc_read];
+    if (desc_zero[desc_read]) begin
+      read_tag.drain = 1'b1;
+      read_tag.pass = 1'b0;
+      read_tag.first_spectrum = 1'b0;
+      read_tag.final_spectrum = 1'b0;
+    end else if (desc_final[desc_read]) begin
+      read_tag.final_spectrum = 1'b1;
+    end
+  end
+
+  assign bc_tag = read_tag;
   assign bc_q = desc_q[desc_read];
 
   // OCCASION RECORDS
@@ -414,6 +498,7 @@
   always @(posedge clk) begin
     if (reset_seen && rst_n) begin
       record_overflow: assert (~record_push | (record_count != 2'(RECORDS)));
+      shorten_while_idle: assert (~(shorten & decide));
     end
   end
 `endif
diff -ruN a/rtl/shorebird_prach.sv b/rtl/shorebird_prach.sv
--- a/rtl/shorebird_prach.sv
+++ b/rtl/shorebird_prach.sv
@@ -34,6 +34,9 @@
   logic         beat_take;
   logic         slot_free;
   logic [4:0]   occasion_last;
+  logic         occasion_cut;
+  logic [4:0]   cut_index;
+  logic         pass_cancel;
   logic         spectrum_error;
   logic         framing_pulse;
 
@@ -122,7 +125,9 @@
     .beat_index     (beat_index),
     .beat_take      (beat_take),
     .spectrum_error (spectrum_error),
-    .framing_pulse  (framing_pulse)
+    .framing_pulse  (framing_pulse),
+    .occasion_cut   (occasion_cut),
+    .cut_index      (cut_index)
   );
 
   spec_buffer u_buffer (
@@ -137,6 +142,7 @@
     .pass_start   (pass_start),
     .pass_drain   (pass_drain),
     .pass_release (pass_release),
+    .pass_cancel  (pass_cancel),
     .command_free (command_free),
     .reader_idle  (reader_idle),
     .next_ready   (next_ready),
@@ -164,9 +170,12 @@
     .release_done   (release_done),
     .spectrum_error (spectrum_error),
     .occasion_last  (occasion_last),
+    .occasion_cut   (occasion_cut),
+    .cut_index      (cut_index),
     .pass_start     (pass_start),
     .pass_drain     (pass_drain),
     .pass_release   (pass_release),
+    .pass_cancel    (pass_cancel),
     .out_valid      (out_valid),
     .out_sop        (out_sop),
     .out_eop        (out_eop),
diff -ruN a/rtl/spec_buffer.sv b/rtl/spec_buffer.sv
--- a/rtl/spec_buffer.sv
+++ b/rtl/spec_buffer.sv
@@ -11,6 +11,7 @@
   input  logic        pass_start,    // queue a pass, only while command_free
   input  logic        pass_drain,    // zero frame without buffer reads
   input  logic        pass_release,  // last pass over this spectrum
+  input  logic        pass_cancel,   // the waiting pass becomes a zero frame
   output logic        command_free,
   output logic        reader_idle,   // no pass running or queued
   output logic        next_ready,    // while idle: bin 0 of the next spectrum is written
@@ -140,8 +141,14 @@
       command_valid <= 1'b1;
       command_drain <= pass_drain;
       command_release <= pass_release & ~pass_drain;
-    end else if (take_command) begin
-      command_valid <= 1'b0;
+    end else begin
+      if (take_command) begin
+        command_valid <= 1'b0;
+      end
+      if (pass_cancel) begin
+        command_drain <= 1'b1;
+        command_release <= 1'b0;
+      end
     end
   end
 
diff -ruN a/rtl/spec_ingress.sv b/rtl/spec_ingress.sv
--- a/rtl/spec_ingress.sv
+++ b/rtl/spec_ingress.sv
@@ -16,7 +16,9 @@
   output logic [8:0]  beat_index,
   input  logic        beat_take,
   output logic        spectrum_error,  // framing error of the last completed spectrum
-  output logic        framing_pulse
+  output logic        framing_pulse,
+  output logic        occasion_cut,    // the open occasion ends with the spectrum at cut_index
+  output logic [4:0]  cut_index
 );
 
   logic [1:0]  count;
@@ -57,6 +59,8 @@
   logic        discarding;
   logic [5:0]  spectra_done;    // spectra written in the newest occasion, 63 before the first
   logic        occasion_open;
+  logic        cut_start;
+  logic        cutting;
 
   // SKID BUFFER
   assign accept = spec_valid & spec_ready;
@@ -114,8 +118,9 @@
 
   // FRAMING
   // A marker away from beat 0, or at beat 0 of a spectrum that the open occasion still expects,
-  // is held at the head while zero beats complete the spectrum. The occasion is then completed
-  // with zero spectra, so a lost beat never shifts later spectra into the wrong occasion.
+  // is held at the head while zero beats complete the spectrum. A marker at beat 0 makes that
+  // all-zero spectrum the occasion's last, so a lost beat never shifts later spectra into the
+  // wrong occasion and the source waits for one spectrum at most.
   // A second spectrum's beat 0 is written only once the first one's pass has started, so
   // occasion_last is that occasion's own whenever slot_free lets a beat 0 be taken or discarded.
   assign spectrum_start = beat_count == 9'd0;
@@ -134,6 +139,8 @@
   assign beat_data = zero_beat ? 64'd0 : head_data;
   assign beat_index = beat_count;
 
+  assign cut_start = beat_take & marker_cut & spectrum_start;
+
   assign final_beat = beat_count == 9'd511;
   assign early = ~zero_beat & head_last & ~final_beat;
   assign late = ~zero_beat & ~head_last & final_beat;
@@ -148,13 +155,21 @@
       spectra_done <= 6'd63;
       spectrum_error <= 1'b0;
       framing_pulse <= 1'b0;
+      cutting <= 1'b0;
+      occasion_cut <= 1'b0;
+      cut_index <= 5'd0;
     end else begin
       framing_pulse <= 1'b0;
+      occasion_cut <= cut_start;
+      if (cut_start) begin
+        cut_index <= spectra_done[4:0];
+      end
       if (beat_take) begin
         beat_count <= beat_count + 9'd1;
         discarding <= 1'b0;
         if (final_beat) begin
-          spectra_done <= spectra_done + 6'd1;
+          spectra_done <= cutting ? 6'd63 : spectra_done + 6'd1;
+          cutting <= 1'b0;
           fill <= 1'b0;
           drop <= late;
           error <= 1'b0;
@@ -166,6 +181,7 @@
           end
           fill <= fill | early | marker_cut;
           error <= error | early | marker_cut;
+          cutting <= cutting | cut_start;
         end
       end else if (discard_pop) begin
         // One framing error for each run of discarded beats
