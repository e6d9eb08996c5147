diff --git a/rtl/conj_mult.sv b/rtl/conj_mult.sv
index b85845d..ac6f4af 100644
--- a/rtl/conj_mult.sv
+++ b/rtl/conj_mult.sv
@@ -20,17 +20,36 @@ module conj_mult (
     .gated_clk  (clk_adv)
   );
 
+  // PRE-ADDS
+  // Three products: re = root_re (bin_re + bin_im) - bin_im (root_re - root_im) and
+  // im = root_re (bin_re + bin_im) - bin_re (root_re + root_im). The pre-adds take a stage of
+  // their own, so that no adder sits in front of a multiplier.
+  logic signed [15:0] held_bin_re;
+  logic signed [15:0] held_bin_im;
+  logic signed [16:0] bin_sum;
+  logic signed [15:0] held_root_re;
+  logic signed [16:0] root_sum;
+  logic signed [16:0] root_diff;
+
+  always_ff @(posedge clk_adv) begin
+    held_bin_re  <= bin_re;
+    held_bin_im  <= bin_im;
+    bin_sum      <= 17'(bin_re) + 17'(bin_im);
+    held_root_re <= root_re;
+    root_sum     <= 17'(root_re) + 17'(root_im);
+    root_diff    <= 17'(root_re) - 17'(root_im);
+  end
+
   // PRODUCTS
-  logic signed [31:0] re_re;
-  logic signed [31:0] im_im;
-  logic signed [31:0] im_re;
-  logic signed [31:0] re_im;
+  // The root can be -32768, so the shared product and the imaginary term reach 2^31.
+  logic signed [32:0] product_shared;
+  logic signed [31:0] product_re_term;
+  logic signed [32:0] product_im_term;
 
   always_ff @(posedge clk_adv) begin
-    re_re <= bin_re * root_re;
-    im_im <= bin_im * root_im;
-    im_re <= bin_im * root_re;
-    re_im <= bin_re * root_im;
+    product_shared  <= 33'(bin_sum * held_root_re);
+    product_re_term <= 32'(held_bin_im * root_diff);
+    product_im_term <= 33'(held_bin_re * root_sum);
   end
 
   // ROUNDED SUMS
@@ -39,21 +58,14 @@ module conj_mult (
   logic signed [32:0] sum_re;
   logic signed [32:0] sum_im;
   /* verilator lint_on UNUSEDSIGNAL */
-  logic signed [18:0] scaled_re;
-  logic signed [18:0] scaled_im;
 
-  assign sum_re = 33'(re_re) + 33'(im_im) + 33'sd8192;
-  assign sum_im = 33'(im_re) - 33'(re_im) + 33'sd8192;
-
-  always_ff @(posedge clk_adv) begin
-    scaled_re <= sum_re[32:14];
-    scaled_im <= sum_im[32:14];
-  end
+  assign sum_re = product_shared - 33'(product_re_term) + 33'sd8192;
+  assign sum_im = product_shared - product_im_term + 33'sd8192;
 
   // SATURATION
   always_ff @(posedge clk_adv) begin
-    out_re <= saturate(scaled_re);
-    out_im <= saturate(scaled_im);
+    out_re <= saturate(sum_re[32:14]);
+    out_im <= saturate(sum_im[32:14]);
   end
 
   function automatic logic signed [15:0] saturate(input logic signed [18:0] value);
diff --git a/rtl/delay_line_flop.sv b/rtl/delay_line_flop.sv
index c35efc9..e91f1b5 100644
--- a/rtl/delay_line_flop.sv
+++ b/rtl/delay_line_flop.sv
@@ -1,17 +1,17 @@
-// Shift-register delay line that moves one word per advance.
+// Flop delay line that moves one word per advance, as a ring of clock-gated segments from 16 words up.
 module delay_line_flop #(
   parameter int WIDTH = 32,
   parameter int DEPTH = 64
 ) (
   input  logic             clk,
+  input  logic             rst_n,
   input  logic             scan_en,
   input  logic             adv,
   input  logic [WIDTH-1:0] in_data,
   output logic [WIDTH-1:0] out_data
 );
 
-  logic             shift_clk;
-  logic [WIDTH-1:0] taps [DEPTH];
+  logic shift_clk;
 
   clock_gate u_gate (
     .clk         (clk),
@@ -20,13 +20,76 @@ module delay_line_flop #(
     .gated_clk   (shift_clk)
   );
 
-  always_ff @(posedge shift_clk) begin
-    taps[0] <= in_data;
-    for (int i = 1; i < DEPTH; i++) begin
-      taps[i] <= taps[i-1];
+  if (DEPTH < 16) begin : g_shift
+    logic             unused_rst_n;
+    logic [WIDTH-1:0] taps [DEPTH];
+
+    assign unused_rst_n = rst_n;
+
+    always_ff @(posedge shift_clk) begin
+      taps[0] <= in_data;
+      for (int i = 1; i < DEPTH; i++) begin
+        taps[i] <= taps[i-1];
+      end
     end
-  end
 
-  assign out_data = taps[DEPTH-1];
+    assign out_data = taps[DEPTH-1];
+  end else begin : g_ring
+    // A word waits one turn of the ring (DEPTH-1 advances) in its segment and one more in
+    // out_data, as in a shift register of DEPTH taps. Each segment is a register array of its
+    // own, because the layout stitches every bit of such an array as one scan segment.
+    localparam int SEGMENTS    = (DEPTH + 6) / 8;
+    localparam int COUNT_BITS  = $clog2(DEPTH - 1);
+    localparam int SELECT_BITS = COUNT_BITS - 3;
+
+    logic [COUNT_BITS-1:0]  count;       // advances since reset, modulo DEPTH-1
+    logic [SELECT_BITS-1:0] active;
+    logic [WIDTH-1:0]       tails [SEGMENTS];
+
+    // ACTIVE SEGMENT
+    assign active = count[COUNT_BITS-1:3];
+
+    always_ff @(posedge shift_clk or negedge rst_n) begin
+      if (!rst_n) begin
+        count <= '0;
+      end else if (count == COUNT_BITS'(DEPTH - 2)) begin
+        count <= '0;
+      end else begin
+        count <= count + 1'b1;
+      end
+    end
+
+    // SEGMENTS
+    for (genvar k = 0; k < SEGMENTS; k++) begin : g_segment
+      localparam int LENGTH = (k < SEGMENTS - 1) ? 8 : DEPTH - 1 - 8 * (SEGMENTS - 1);
+
+      logic             segment_enable;
+      logic             segment_clk;
+      logic [WIDTH-1:0] taps [LENGTH];
+
+      assign segment_enable = adv && (active == SELECT_BITS'(k));
+
+      clock_gate u_gate (
+        .clk         (clk),
+        .enable      (segment_enable),
+        .test_enable (scan_en),
+        .gated_clk   (segment_clk)
+      );
+
+      always_ff @(posedge segment_clk) begin
+        taps[0] <= in_data;
+        for (int i = 1; i < LENGTH; i++) begin
+          taps[i] <= taps[i-1];
+        end
+      end
+
+      assign tails[k] = taps[LENGTH-1];
+    end
+
+    // OUTPUT REGISTER
+    always_ff @(posedge shift_clk) begin
+      out_data <= tails[active];
+    end
+  end
 
 endmodule
diff --git a/rtl/ifft_delay.sv b/rtl/ifft_delay.sv
index 70bf2f2..b5db482 100644
--- a/rtl/ifft_delay.sv
+++ b/rtl/ifft_delay.sv
@@ -46,15 +46,12 @@ module ifft_delay #(
       .out_data (out_data)
     );
   end else begin : g_flops
-    logic unused_rst_n;
-
-    assign unused_rst_n = rst_n;
-
     delay_line_flop #(
       .WIDTH (32),
       .DEPTH (DEPTH)
     ) u_line (
       .clk      (clk),
+      .rst_n    (rst_n),
       .scan_en  (scan_en),
       .adv      (adv),
       .in_data  (in_data),
diff --git a/rtl/ifft_twiddle.sv b/rtl/ifft_twiddle.sv
index d28ae0d..b4760c9 100644
--- a/rtl/ifft_twiddle.sv
+++ b/rtl/ifft_twiddle.sv
@@ -31,12 +31,15 @@ module ifft_twiddle #(
   logic signed [15:0]        fold_sin;
   logic signed [15:0]        w_re;
   logic signed [15:0]        w_im;
-  logic signed [30:0]        product_rr;
-  logic signed [30:0]        product_ii;
-  logic signed [30:0]        product_ri;
-  logic signed [30:0]        product_ir;
-  logic signed [31:0]        sum_re;
-  logic signed [31:0]        sum_im;
+  logic signed [15:0]        sample_re;
+  logic signed [15:0]        sample_im;
+  logic signed [16:0]        sample_sum;      // in_re + in_im
+  logic signed [15:0]        coef_re;
+  logic signed [15:0]        coef_diff;       // w_im - w_re
+  logic signed [15:0]        coef_sum;        // w_re + w_im
+  logic signed [31:0]        product_shared;  // w_re (in_re + in_im)
+  logic signed [30:0]        product_re_term; // in_im (w_re + w_im)
+  logic signed [30:0]        product_im_term; // in_re (w_im - w_re)
 
   clock_gate u_gate (
     .clk         (clk),
@@ -106,19 +109,27 @@ module ifft_twiddle #(
     endcase
   end
 
-  // PRODUCTS
-  // The coefficients lie within +-16384, so each product fits 31 bits.
+  // PRE-ADDS
+  // Three products: re = w_re (in_re + in_im) - in_im (w_re + w_im) and
+  // im = w_re (in_re + in_im) + in_re (w_im - w_re). The pre-adds take a stage of their own, so
+  // that no adder sits in front of a multiplier. The coefficient sums stay within +-23170 over
+  // the whole table, so they fit 16 bits.
   always_ff @(posedge pipe_clk) begin
-    product_rr <= 31'(in_re * w_re);
-    product_ii <= 31'(in_im * w_im);
-    product_ri <= 31'(in_re * w_im);
-    product_ir <= 31'(in_im * w_re);
+    sample_re  <= in_re;
+    sample_im  <= in_im;
+    sample_sum <= 17'(in_re) + 17'(in_im);
+    coef_re    <= w_re;
+    coef_diff  <= w_im - w_re;
+    coef_sum   <= w_re + w_im;
   end
 
-  // SUMS
+  // PRODUCTS
+  // The shared product reaches 2^30 (-16384 times -65536), so it takes 32 bits. The other two
+  // stay within 32768 x 23170 and take 31.
   always_ff @(posedge pipe_clk) begin
-    sum_re <= 32'(product_rr) - 32'(product_ii);
-    sum_im <= 32'(product_ri) + 32'(product_ir);
+    product_shared  <= 32'(sample_sum * coef_re);
+    product_re_term <= 31'(sample_im * coef_sum);
+    product_im_term <= 31'(sample_re * coef_diff);
   end
 
   // ROUND AND SATURATE
@@ -135,8 +146,8 @@ module ifft_twiddle #(
   endfunction
 
   always_ff @(posedge pipe_clk) begin
-    out_re <= scale(sum_re);
-    out_im <= scale(sum_im);
+    out_re <= scale(product_shared - 32'(product_re_term));
+    out_im <= scale(product_shared + 32'(product_im_term));
   end
 
 endmodule
