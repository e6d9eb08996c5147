diff --git a/rtl/cfg_status_cdc.sv b/rtl/cfg_status_cdc.sv
index 03a843b..f2c8566 100644
--- a/rtl/cfg_status_cdc.sv
+++ b/rtl/cfg_status_cdc.sv
@@ -10,6 +10,8 @@ module cfg_status_cdc (
 
   logic [71:0] hold;                  // core domain, stable from request to acknowledge and in reset
   logic        request;               // core domain
+  logic        request_next;
+  logic        idle;                  // core domain: the inverse of the request, 0 in reset
   logic        acknowledge_core;
   logic        load;
   logic        request_ring;
@@ -17,24 +19,29 @@ module cfg_status_cdc (
   logic        take;
 
   // CORE SIDE
+  // The acknowledge's synchronizer has no core reset, so that a core reset cannot change it.
   sync_2ff u_acknowledge_sync (
     .clk   (core_clk),
-    .rst_n (core_rst_n),
+    .rst_n (1'b1),
     .d     (acknowledge),
     .q     (acknowledge_core)
   );
 
   // The copy holds through a core reset. The reset drops the request at once, but the ring can
   // still take the copy for up to three ring_clk edges, until its synchronizer has seen the drop.
-  assign load = core_rst_n & ~request & ~acknowledge_core;
+  // Of the inputs of load the reset clears two and changes none, so it can only lower load,
+  // whatever the delays of its branches. idle is the inverse of the request outside a reset; it
+  // rises at the first edge after the release, and load then waits for the acknowledge to fall.
+  assign load = core_rst_n & idle & ~acknowledge_core;
+  assign request_next = load | (request & ~acknowledge_core);
 
   always_ff @(posedge core_clk or negedge core_rst_n) begin
     if (!core_rst_n) begin
       request <= 1'b0;
-    end else if (load) begin
-      request <= 1'b1;
-    end else if (acknowledge_core) begin
-      request <= 1'b0;
+      idle <= 1'b0;
+    end else begin
+      request <= request_next;
+      idle <= ~request_next;
     end
   end
 
diff --git a/rtl/pass_ctrl.sv b/rtl/pass_ctrl.sv
index af5c938..bdca5ae 100644
--- a/rtl/pass_ctrl.sv
+++ b/rtl/pass_ctrl.sv
@@ -19,6 +19,10 @@ module pass_ctrl
   input  logic         release_done,
   input  logic         spectrum_error,
   output logic [4:0]   occasion_last,  // last spectrum index of the newest occasion
+  output logic         cfg_staged,     // a configuration has come and is not yet current
+  output logic         cfg_promote,    // it becomes current at this edge
+  input  logic         occasion_begin, // an occasion's first beat is written to the buffer
+  input  logic         marker_waiting, // a marked beat taken before the staged configuration waits
   input  logic         occasion_cut,
   input  logic [4:0]   cut_index,
   output logic         pass_start,
@@ -77,6 +81,7 @@ module pass_ctrl
   logic [39:0] derived_q;
   logic [39:0] derived_conj;
   logic        waiting;
+  logic        begun;                // an occasion's first beat is written, its first pass not started
   logic        promote;
   logic        promote_clock;
 
@@ -202,11 +207,23 @@ module pass_ctrl
   end
 
   assign cfg_room = ~staged_valid;
+  assign cfg_staged = staged_valid;
+  assign cfg_promote = promote;
+
+  // The occasions whose marked beats came before the staged set keep the current one, so it
+  // stays current until the last of them has started its passes
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      begun <= 1'b0;
+    end else begin
+      begun <= occasion_begin | (begun & ~start_new);
+    end
+  end
 
   // A derived set becomes current only between occasions, and the next occasion starts a cycle later
   assign waiting = staged_valid & derived;
   // A guarded pass may be repeated, so its configuration stays current until it has run
-  assign promote = waiting & ~in_occasion & ~second_pending & ~repeat_pending & ~guarded;
+  assign promote = waiting & ~in_occasion & ~second_pending & ~repeat_pending & ~guarded & ~begun & ~marker_waiting;
 
   // CURRENT CONFIGURATION
   clock_gate u_cg_current (
@@ -262,7 +279,7 @@ module pass_ctrl
   assign start_second = second_ready & ~shorten;
   assign start_within = in_occasion & ~second_pending & ~repeat_pending & command_free & desc_room & ~shorten
                       & (~flush_pending | reader_idle & usable);
-  assign start_new = decide & next_ready & record_room & current_valid & ~waiting & (~flush_pending | usable);
+  assign start_new = decide & next_ready & record_room & current_valid & (~waiting | begun) & (~flush_pending | usable);
   assign start_repeat = due & repeat_pending & (~flush_pending | usable) & ~shorten;
   assign waits = next_ready | (follow & (flush_frames == 2'd1));
   assign start_drain = due & flush_pending & ~usable & ~shorten & (~waits | settle_over);
diff --git a/rtl/shorebird_prach.sv b/rtl/shorebird_prach.sv
index 700b2b5..a722c13 100644
--- a/rtl/shorebird_prach.sv
+++ b/rtl/shorebird_prach.sv
@@ -34,6 +34,10 @@ module shorebird_prach (
   logic         beat_take;
   logic         slot_free;
   logic [4:0]   occasion_last;
+  logic         cfg_staged;
+  logic         cfg_promote;
+  logic         occasion_begin;
+  logic         marker_waiting;
   logic         occasion_cut;
   logic [4:0]   cut_index;
   logic         pass_cancel;
@@ -125,6 +129,10 @@ module shorebird_prach (
     .spec_last      (spec_last),
     .spec_first     (spec_first),
     .occasion_last  (occasion_last),
+    .staged         (cfg_staged),
+    .promote        (cfg_promote),
+    .occasion_begin (occasion_begin),
+    .marker_waiting (marker_waiting),
     .slot_free      (slot_free),
     .beat_valid     (beat_valid),
     .beat_data      (beat_data),
@@ -182,6 +190,10 @@ module shorebird_prach (
     .release_done   (release_done),
     .spectrum_error (spectrum_error),
     .occasion_last  (occasion_last),
+    .cfg_staged     (cfg_staged),
+    .cfg_promote    (cfg_promote),
+    .occasion_begin (occasion_begin),
+    .marker_waiting (marker_waiting),
     .occasion_cut   (occasion_cut),
     .cut_index      (cut_index),
     .pass_start     (pass_start),
diff --git a/rtl/spec_ingress.sv b/rtl/spec_ingress.sv
index 53f2233..bcf0e81 100644
--- a/rtl/spec_ingress.sv
+++ b/rtl/spec_ingress.sv
@@ -10,6 +10,10 @@ module spec_ingress (
   input  logic        spec_last,
   input  logic        spec_first,
   input  logic [4:0]  occasion_last,   // set when the occasion's first pass starts
+  input  logic        staged,          // a configuration has come and is not yet current
+  input  logic        promote,         // it becomes current at this edge
+  output logic        occasion_begin,  // the first beat of an occasion is written
+  output logic        marker_waiting,  // a marked beat taken before the staged configuration waits here
   input  logic        slot_free,       // the buffer can take the next beat
   output logic        beat_valid,
   output logic [63:0] beat_data,
@@ -37,6 +41,13 @@ module spec_ingress (
   logic        last1;
   logic        first0;
   logic        first1;
+  logic        late0;                   // taken while a configuration was staged
+  logic        late1;
+  logic        old0;
+  logic        old1;
+  logic        head_late;
+  logic        begins;
+  logic        held;
   logic [63:0] head_data;
   logic        head_last;
   logic        head_first;
@@ -97,6 +108,26 @@ module spec_ingress (
   assign head_data = read_pointer ? data1 : data0;
   assign head_last = read_pointer ? last1 : last0;
   assign head_first = read_pointer ? first1 : first0;
+  assign head_late = read_pointer ? late1 : late0;
+
+  // CONFIGURATION OF AN OCCASION
+  // An occasion takes the configuration that is newest when its marked beat is taken at the port.
+  // A marked beat taken while a configuration is staged waits at the head until that configuration
+  // is current, and the staged one becomes current only once no marked beat taken before it is
+  // still waiting here or in the buffer for its occasion's first pass.
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      late0 <= 1'b0;
+      late1 <= 1'b0;
+    end else begin
+      late0 <= store0 ? staged & ~promote : late0 & ~promote;
+      late1 <= store1 ? staged & ~promote : late1 & ~promote;
+    end
+  end
+
+  assign old0 = (count == 2'd2 | count == 2'd1 & ~read_pointer) & first0 & ~late0;
+  assign old1 = (count == 2'd2 | count == 2'd1 & read_pointer) & first1 & ~late1;
+  assign marker_waiting = old0 | old1;
 
   assign pop = (beat_take & ~zero_beat) | drop_pop | discard_pop;
   assign count_next = count + {1'b0, accept} - {1'b0, pop};
@@ -135,7 +166,12 @@ module spec_ingress (
   assign drop_pop = drop & head_present & ~head_first;
   assign drop_end = drop & head_present & (head_first | head_last);
 
-  assign beat_valid = zero_beat | (~drop & head_present & ~unexpected);
+  // A marked beat that begins an occasion waits while it is late
+  assign begins = ~fill & ~drop & head_present & head_first & spectrum_start & ~occasion_open;
+  assign held = begins & head_late;
+  assign occasion_begin = beat_take & begins;
+
+  assign beat_valid = zero_beat | (~drop & head_present & ~unexpected & ~held);
   assign beat_data = zero_beat ? 64'd0 : head_data;
   assign beat_index = beat_count;
 
diff --git a/tb/README.rst b/tb/README.rst
index f6b39c9..43bac18 100644
--- a/tb/README.rst
+++ b/tb/README.rst
@@ -138,8 +138,9 @@ checks show the same configuration, for these reasons:
 
 - The configurations of a run differ only in the sequence number (R0 of the chain), so a word
   taken in part or from the wrong step shows in R2 exactly as it would in a report.
-- R2 is the sequence number of the configuration current in the core, and an occasion takes the
-  current configuration when its first pass starts, so the next spectrum must carry R2.
+- R2 is the sequence number of the configuration current in the core, and an occasion whose
+  marked beat comes while no configuration is staged takes the current one, so the next spectrum
+  must carry R2.
   ``spec_ready`` high shows that the roots were derived and the configuration made current.
 - The 100 cycles cover the commit (9 cycles after the update edge, 6 after a core release), the
   derivation for roots 1 and 420 (11 cycles), ``spec_ready`` one cycle later and the status copy
diff --git a/tests/unit/spec_path_v2_tb.sv b/tests/unit/spec_path_v2_tb.sv
index 2772715..cca08d7 100644
--- a/tests/unit/spec_path_v2_tb.sv
+++ b/tests/unit/spec_path_v2_tb.sv
@@ -19,6 +19,10 @@ module spec_path_v2_tb;
   logic         spec_last = 1'b0;
   logic         spec_first = 1'b0;
   logic [4:0]   occasion_last;
+  logic         cfg_staged;
+  logic         cfg_promote;
+  logic         occasion_begin;
+  logic         marker_waiting;
   logic         slot_free;
   logic         beat_valid;
   logic [63:0]  beat_data;
@@ -80,6 +84,10 @@ module spec_path_v2_tb;
     .spec_last      (spec_last),
     .spec_first     (spec_first),
     .occasion_last  (occasion_last),
+    .staged         (cfg_staged),
+    .promote        (cfg_promote),
+    .occasion_begin (occasion_begin),
+    .marker_waiting (marker_waiting),
     .slot_free      (slot_free),
     .beat_valid     (beat_valid),
     .beat_data      (beat_data),
@@ -136,6 +144,10 @@ module spec_path_v2_tb;
     .release_done   (release_done),
     .spectrum_error (spectrum_error),
     .occasion_last  (occasion_last),
+    .cfg_staged     (cfg_staged),
+    .cfg_promote    (cfg_promote),
+    .occasion_begin (occasion_begin),
+    .marker_waiting (marker_waiting),
     .occasion_cut   (occasion_cut),
     .cut_index      (cut_index),
     .pass_start     (pass_start),
