diff --git a/designs/prach_lane.json b/designs/prach_lane.json
index d107fc5..ba1bbde 100644
--- a/designs/prach_lane.json
+++ b/designs/prach_lane.json
@@ -6,6 +6,7 @@
     "rtl/gen/zc_table.sv",
     "rtl/conj_mult.sv",
     "rtl/delay_line_flop.sv",
+    "rtl/delay_line_pair.sv",
     "rtl/delay_line_sram.sv",
     "rtl/ifft_1024.sv",
     "rtl/ifft_bf1.sv",
@@ -20,7 +21,9 @@
     "rtl/zc_gen.sv",
     "rtl/ihp/clock_gate.sv",
     "rtl/ihp/sram_2p_256x32.sv",
-    "rtl/ihp/sram_sp_256x64.sv"
+    "rtl/ihp/sram_2p_64x32.sv",
+    "rtl/ihp/sram_sp_256x64.sv",
+    "rtl/ihp/sram_sp_64x64.sv"
   ],
   "inc": [],
   "clocks": [
@@ -89,7 +92,9 @@
   "model": "model/lane.py",
   "macros": [
     "RM_IHPSG13_2P_256x32_c2_bm_bist",
-    "RM_IHPSG13_1P_256x64_c2_bm_bist"
+    "RM_IHPSG13_1P_256x64_c2_bm_bist",
+    "RM_IHPSG13_1P_64x64_c2_bm_bist",
+    "RM_IHPSG13_2P_64x32_c2"
   ],
   "platform": "ihp-sg13g2",
   "flow": {
diff --git a/designs/shorebird_prach.json b/designs/shorebird_prach.json
index 4b11ddf..8945ce2 100644
--- a/designs/shorebird_prach.json
+++ b/designs/shorebird_prach.json
@@ -10,6 +10,7 @@
     "rtl/cfg_status_cdc.sv",
     "rtl/conj_mult.sv",
     "rtl/delay_line_flop.sv",
+    "rtl/delay_line_pair.sv",
     "rtl/delay_line_sram.sv",
     "rtl/ifft_1024.sv",
     "rtl/ifft_bf1.sv",
@@ -41,8 +42,10 @@
     "rtl/zc_gen.sv",
     "rtl/ihp/clock_gate.sv",
     "rtl/ihp/sram_2p_256x32.sv",
+    "rtl/ihp/sram_2p_64x32.sv",
     "rtl/ihp/sram_sp_256x32.sv",
-    "rtl/ihp/sram_sp_256x64.sv"
+    "rtl/ihp/sram_sp_256x64.sv",
+    "rtl/ihp/sram_sp_64x64.sv"
   ],
   "inc": [],
   "clocks": [
@@ -102,6 +105,8 @@
     "RM_IHPSG13_1P_256x32_c2_bm_bist",
     "RM_IHPSG13_2P_256x32_c2_bm_bist",
     "RM_IHPSG13_1P_256x64_c2_bm_bist",
+    "RM_IHPSG13_1P_64x64_c2_bm_bist",
+    "RM_IHPSG13_2P_64x32_c2",
     "prach_lane"
   ],
   "platform": "ihp-sg13g2",
diff --git a/rtl/cfg_status_cdc.sv b/rtl/cfg_status_cdc.sv
index b7d987c..03a843b 100644
--- a/rtl/cfg_status_cdc.sv
+++ b/rtl/cfg_status_cdc.sv
@@ -8,7 +8,7 @@ module cfg_status_cdc (
   output logic [71:0] status_ring
 );
 
-  logic [71:0] hold;                  // core domain, stable from request to acknowledge
+  logic [71:0] hold;                  // core domain, stable from request to acknowledge and in reset
   logic        request;               // core domain
   logic        acknowledge_core;
   logic        load;
@@ -24,7 +24,9 @@ module cfg_status_cdc (
     .q     (acknowledge_core)
   );
 
-  assign load = ~request & ~acknowledge_core;
+  // The copy holds through a core reset. The reset drops the request at once, but the ring can
+  // still take the copy for up to three ring_clk edges, until its synchronizer has seen the drop.
+  assign load = core_rst_n & ~request & ~acknowledge_core;
 
   always_ff @(posedge core_clk or negedge core_rst_n) begin
     if (!core_rst_n) begin
diff --git a/rtl/delay_line_pair.sv b/rtl/delay_line_pair.sv
new file mode 100644
index 0000000..d362bed
--- /dev/null
+++ b/rtl/delay_line_pair.sv
@@ -0,0 +1,128 @@
+// Delay line of DEPTH advances in one single-port SRAM of ROWS rows, two words a row.
+module delay_line_pair #(
+  parameter int DEPTH = 512,
+  parameter int ROWS  = 256
+) (
+  input  logic        clk,
+  input  logic        rst_n,
+  input  logic        scan_en,
+  input  logic        adv,
+  input  logic [31:0] in_data,
+  output logic [31:0] out_data
+);
+
+  // Each advance makes one access: even advances (since reset) write the pair of words that
+  // entered on the two advances before, odd ones read a pair. Pair i (words 2i and 2i+1) is
+  // written on advance 2i+2 and read on advance 2i+DEPTH-3, one pair ahead of the advance that
+  // first shows it. The row is rewritten on advance 2i+2*ROWS+2, after the read, for an even
+  // DEPTH with 6 <= DEPTH <= 2*ROWS+4.
+  localparam int ADDR_BITS = $clog2(ROWS);
+  localparam logic [ADDR_BITS-1:0] WRITE_START = ADDR_BITS'(ROWS - 1);
+  localparam logic [ADDR_BITS-1:0] READ_START  = ADDR_BITS'((ROWS + 2 - DEPTH / 2 % ROWS) % ROWS);
+
+  logic                 low_clk;
+  logic                 odd_clk;
+  logic                 ahead_clk;
+  logic                 odd;                  // the next advance is odd
+  logic                 read_pending;         // a read was issued last cycle
+  logic [ADDR_BITS-1:0] write_row;
+  logic [ADDR_BITS-1:0] read_row;
+  logic [31:0]          write_low;
+  logic [31:0]          write_high;
+  logic [63:0]          read_data;
+  logic [63:0]          ahead;                // pair read, waiting for its turn
+  logic [63:0]          current;              // pair on the output
+
+  // PHASE AND ROWS
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      odd          <= 1'b0;
+      write_row    <= WRITE_START;
+      read_row     <= READ_START;
+      read_pending <= 1'b0;
+    end else begin
+      read_pending <= adv & odd;
+      if (adv) begin
+        odd <= ~odd;
+        if (odd) begin
+          write_row <= write_row + 1'b1;
+          read_row  <= read_row + 1'b1;
+        end
+      end
+    end
+  end
+
+  // WRITE PAIR
+  clock_gate u_low_gate (
+    .clk         (clk),
+    .enable      (adv & ~odd),
+    .test_enable (scan_en),
+    .gated_clk   (low_clk)
+  );
+
+  clock_gate u_odd_gate (
+    .clk         (clk),
+    .enable      (adv & odd),
+    .test_enable (scan_en),
+    .gated_clk   (odd_clk)
+  );
+
+  always_ff @(posedge low_clk) begin
+    write_low <= in_data;
+  end
+
+  always_ff @(posedge odd_clk) begin
+    write_high <= in_data;
+  end
+
+  // MEMORY
+  if (ROWS == 64) begin : g_rows64
+    sram_sp_64x64 u_ram (
+      .clk   (clk),
+      .cs    (adv),
+      .we    (~odd),
+      .addr  (odd ? read_row : write_row),
+      .wdata ({write_high, write_low}),
+      .rdata (read_data)
+    );
+  end else begin : g_rows256
+    sram_sp_256x64 u_ram (
+      .clk   (clk),
+      .cs    (adv),
+      .we    (~odd),
+      .addr  (odd ? read_row : write_row),
+      .wdata ({write_high, write_low}),
+      .rdata (read_data)
+    );
+  end
+
+  // READ PAIRS
+  // Read data is valid only in the cycle after the read, so it is captured then whether or not
+  // that cycle advances. The pair moves to the output on the odd advance after, when the last
+  // word of the pair before it has gone.
+  clock_gate u_ahead_gate (
+    .clk         (clk),
+    .enable      (read_pending),
+    .test_enable (scan_en),
+    .gated_clk   (ahead_clk)
+  );
+
+  always_ff @(posedge ahead_clk) begin
+    ahead <= read_data;
+  end
+
+  always_ff @(posedge odd_clk) begin
+    current <= ahead;
+  end
+
+  assign out_data = odd ? current[63:32] : current[31:0];
+
+`ifndef SYNTHESIS
+  initial begin
+    if ((ROWS != 64 && ROWS != 256) || DEPTH % 2 != 0 || DEPTH < 6 || DEPTH > 2 * ROWS + 4) begin
+      $fatal(1, "delay_line_pair: DEPTH %0d does not fit %0d rows of two words", DEPTH, ROWS);
+    end
+  end
+`endif
+
+endmodule
diff --git a/rtl/delay_line_sram.sv b/rtl/delay_line_sram.sv
index 1846882..2539073 100644
--- a/rtl/delay_line_sram.sv
+++ b/rtl/delay_line_sram.sv
@@ -1,6 +1,7 @@
-// Delay line of DEPTH advances in one two-port 256x32 SRAM.
+// Delay line of DEPTH advances in one two-port SRAM of ROWS words of 32 bits.
 module delay_line_sram #(
-  parameter int DEPTH = 256
+  parameter int DEPTH = 256,
+  parameter int ROWS  = 256
 ) (
   input  logic        clk,
   input  logic        rst_n,
@@ -12,15 +13,16 @@ module delay_line_sram #(
 
   // A word enters the write register on advance k, is written on advance k+1
   // and is read on advance k+DEPTH-2, so the read pointer leads the write
-  // pointer by 3-DEPTH modulo 256. That lead is never zero for 4 <= DEPTH <= 258,
+  // pointer by 3-DEPTH modulo ROWS. That lead is never zero for 4 <= DEPTH <= ROWS+2,
   // so the macro never reads and writes one row in the same cycle.
-  localparam logic [7:0] READ_LEAD = 8'((259 - DEPTH) % 256);
+  localparam int ADDR_BITS = $clog2(ROWS);
+  localparam logic [ADDR_BITS-1:0] READ_LEAD = ADDR_BITS'((ROWS + 3 - DEPTH) % ROWS);
 
   logic        write_clk;
   logic        capture_clk;
   logic [31:0] write_data;
-  logic [7:0]  write_addr;
-  logic [7:0]  read_addr;
+  logic [ADDR_BITS-1:0] write_addr;
+  logic [ADDR_BITS-1:0] read_addr;
   logic        read_pending;                // a read was issued last cycle
   logic [31:0] read_data;
   logic [31:0] captured;                     // newest read word
@@ -41,27 +43,39 @@ module delay_line_sram #(
   // POINTERS
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
-      write_addr   <= 8'd0;
+      write_addr   <= '0;
       read_addr    <= READ_LEAD;
       read_pending <= 1'b0;
     end else begin
       read_pending <= adv;
       if (adv) begin
-        write_addr <= write_addr + 8'd1;
-        read_addr  <= read_addr + 8'd1;
+        write_addr <= write_addr + 1'b1;
+        read_addr  <= read_addr + 1'b1;
       end
     end
   end
 
-  sram_2p_256x32 u_ram (
-    .clk     (clk),
-    .wr_en   (adv),
-    .wr_addr (write_addr),
-    .wr_data (write_data),
-    .rd_en   (adv),
-    .rd_addr (read_addr),
-    .rd_data (read_data)
-  );
+  if (ROWS == 64) begin : g_rows64
+    sram_2p_64x32 u_ram (
+      .clk     (clk),
+      .wr_en   (adv),
+      .wr_addr (write_addr),
+      .wr_data (write_data),
+      .rd_en   (adv),
+      .rd_addr (read_addr),
+      .rd_data (read_data)
+    );
+  end else begin : g_rows256
+    sram_2p_256x32 u_ram (
+      .clk     (clk),
+      .wr_en   (adv),
+      .wr_addr (write_addr),
+      .wr_data (write_data),
+      .rd_en   (adv),
+      .rd_addr (read_addr),
+      .rd_data (read_data)
+    );
+  end
 
   // READ CAPTURE
   // Read data is valid only in the cycle after the read, so it is captured
@@ -82,6 +96,12 @@ module delay_line_sram #(
   assign out_data = read_pending ? captured : held;
 
 `ifndef SYNTHESIS
+  initial begin
+    if ((ROWS != 64 && ROWS != 256) || DEPTH < 4 || DEPTH > ROWS + 2) begin
+      $fatal(1, "delay_line_sram: DEPTH %0d does not fit %0d rows", DEPTH, ROWS);
+    end
+  end
+
   // The check waits for a reset held over three clock edges, because flops start unknown and
   // the reset synchronizer alone can hold a reset for two.
   logic [1:0] reset_edges = 2'd0;
diff --git a/rtl/ifft_delay.sv b/rtl/ifft_delay.sv
index b5db482..0eca7be 100644
--- a/rtl/ifft_delay.sv
+++ b/rtl/ifft_delay.sv
@@ -1,4 +1,4 @@
-// IFFT butterfly delay line, in SRAM from 128 words up and in flops below.
+// IFFT butterfly delay line, in SRAM from 64 words up and in flops below.
 module ifft_delay #(
   parameter int DEPTH = 64
 ) (
@@ -10,33 +10,48 @@ module ifft_delay #(
   output logic [31:0] out_data
 );
 
-  if (DEPTH == 512) begin : g_two_macros
-    logic [31:0] middle;
-
-    delay_line_sram #(
-      .DEPTH (256)
-    ) u_first (
+  // The 512- and 128-word lines keep two words a row in single-port macros, the 256- and
+  // 64-word lines one word a row in two-port macros.
+  if (DEPTH == 512) begin : g_pair256
+    delay_line_pair #(
+      .DEPTH (512),
+      .ROWS  (256)
+    ) u_line (
       .clk      (clk),
       .rst_n    (rst_n),
       .scan_en  (scan_en),
       .adv      (adv),
       .in_data  (in_data),
-      .out_data (middle)
+      .out_data (out_data)
     );
-
-    delay_line_sram #(
-      .DEPTH (256)
-    ) u_second (
+  end else if (DEPTH == 128) begin : g_pair64
+    delay_line_pair #(
+      .DEPTH (128),
+      .ROWS  (64)
+    ) u_line (
       .clk      (clk),
       .rst_n    (rst_n),
       .scan_en  (scan_en),
       .adv      (adv),
-      .in_data  (middle),
+      .in_data  (in_data),
       .out_data (out_data)
     );
   end else if (DEPTH >= 128) begin : g_macro
     delay_line_sram #(
-      .DEPTH (DEPTH)
+      .DEPTH (DEPTH),
+      .ROWS  (256)
+    ) u_line (
+      .clk      (clk),
+      .rst_n    (rst_n),
+      .scan_en  (scan_en),
+      .adv      (adv),
+      .in_data  (in_data),
+      .out_data (out_data)
+    );
+  end else if (DEPTH == 64) begin : g_macro64
+    delay_line_sram #(
+      .DEPTH (64),
+      .ROWS  (64)
     ) u_line (
       .clk      (clk),
       .rst_n    (rst_n),
diff --git a/rtl/ihp/sram_2p_64x32.sv b/rtl/ihp/sram_2p_64x32.sv
new file mode 100644
index 0000000..6af005d
--- /dev/null
+++ b/rtl/ihp/sram_2p_64x32.sv
@@ -0,0 +1,33 @@
+// Two-port 64x32 SRAM on the IHP macro: port A writes, port B reads.
+module sram_2p_64x32 (
+  input  logic        clk,
+  input  logic        wr_en,
+  input  logic [5:0]  wr_addr,
+  input  logic [31:0] wr_data,
+  input  logic        rd_en,
+  input  logic [5:0]  rd_addr,
+  output logic [31:0] rd_data
+);
+
+  logic [31:0] unused_write_port_data;
+
+  RM_IHPSG13_2P_64x32_c2 u_macro (
+    .A_CLK  (clk),
+    .A_MEN  (wr_en),
+    .A_WEN  (wr_en),
+    .A_REN  (1'b0),
+    .A_ADDR (wr_addr),
+    .A_DIN  (wr_data),
+    .A_DLY  (1'b1),
+    .A_DOUT (unused_write_port_data),
+    .B_CLK  (clk),
+    .B_MEN  (rd_en),
+    .B_WEN  (1'b0),
+    .B_REN  (rd_en),
+    .B_ADDR (rd_addr),
+    .B_DIN  (32'd0),
+    .B_DLY  (1'b1),
+    .B_DOUT (rd_data)
+  );
+
+endmodule
diff --git a/rtl/ihp/sram_sp_64x64.sv b/rtl/ihp/sram_sp_64x64.sv
new file mode 100644
index 0000000..e430d22
--- /dev/null
+++ b/rtl/ihp/sram_sp_64x64.sv
@@ -0,0 +1,31 @@
+// Single-port 64x64 SRAM on the IHP macro.
+module sram_sp_64x64 (
+  input  logic        clk,
+  input  logic        cs,
+  input  logic        we,
+  input  logic [5:0]  addr,
+  input  logic [63:0] wdata,
+  output logic [63:0] rdata
+);
+
+  RM_IHPSG13_1P_64x64_c2_bm_bist u_macro (
+    .A_CLK       (clk),
+    .A_MEN       (cs),
+    .A_WEN       (cs & we),
+    .A_REN       (cs & ~we),
+    .A_ADDR      (addr),
+    .A_DIN       (wdata),
+    .A_DLY       (1'b1),
+    .A_DOUT      (rdata),
+    .A_BM        ({64{1'b1}}),
+    .A_BIST_CLK  (1'b0),
+    .A_BIST_EN   (1'b0),
+    .A_BIST_MEN  (1'b0),
+    .A_BIST_WEN  (1'b0),
+    .A_BIST_REN  (1'b0),
+    .A_BIST_ADDR (6'd0),
+    .A_BIST_DIN  (64'd0),
+    .A_BIST_BM   (64'd0)
+  );
+
+endmodule
diff --git a/rtl/sky130/sram_2p_64x32.sv b/rtl/sky130/sram_2p_64x32.sv
new file mode 100644
index 0000000..5afcdc1
--- /dev/null
+++ b/rtl/sky130/sram_2p_64x32.sv
@@ -0,0 +1,34 @@
+// Two-port 64x32 SRAM on the lowest quarter of a sky130 1RW+1R macro: port 0 writes, port 1 reads.
+module sram_2p_64x32 (
+  input  logic        clk,
+  input  logic        wr_en,
+  input  logic [5:0]  wr_addr,
+  input  logic [31:0] wr_data,
+  input  logic        rd_en,
+  input  logic [5:0]  rd_addr,
+  output logic [31:0] rd_data
+);
+
+  logic [31:0] unused_write_port_data;
+
+  // The kit model logs every access unless VERBOSE is 0. The Liberty cell takes
+  // no parameter, so the override is made in simulation only.
+  sky130_sram_1kbyte_1rw1r_32x256_8
+`ifndef SYNTHESIS
+    #(.VERBOSE (0))
+`endif
+    u_macro (
+    .clk0   (clk),
+    .csb0   (~wr_en),
+    .web0   (1'b0),
+    .wmask0 (4'hf),
+    .addr0  ({2'b00, wr_addr}),
+    .din0   (wr_data),
+    .dout0  (unused_write_port_data),
+    .clk1   (clk),
+    .csb1   (~rd_en),
+    .addr1  ({2'b00, rd_addr}),
+    .dout1  (rd_data)
+  );
+
+endmodule
diff --git a/rtl/sky130/sram_sp_64x64.sv b/rtl/sky130/sram_sp_64x64.sv
new file mode 100644
index 0000000..aa84b8c
--- /dev/null
+++ b/rtl/sky130/sram_sp_64x64.sv
@@ -0,0 +1,52 @@
+// Single-port 64x64 SRAM on the lowest quarter of two sky130 1RW+1R macros side by side.
+module sram_sp_64x64 (
+  input  logic        clk,
+  input  logic        cs,
+  input  logic        we,
+  input  logic [5:0]  addr,
+  input  logic [63:0] wdata,
+  output logic [63:0] rdata
+);
+
+  logic [31:0] unused_read_port_low;
+  logic [31:0] unused_read_port_high;
+
+  // The kit model logs every access unless VERBOSE is 0. The Liberty cell takes
+  // no parameter, so the override is made in simulation only.
+  sky130_sram_1kbyte_1rw1r_32x256_8
+`ifndef SYNTHESIS
+    #(.VERBOSE (0))
+`endif
+    u_macro_low (
+    .clk0   (clk),
+    .csb0   (~cs),
+    .web0   (~we),
+    .wmask0 (4'hf),
+    .addr0  ({2'b00, addr}),
+    .din0   (wdata[31:0]),
+    .dout0  (rdata[31:0]),
+    .clk1   (clk),
+    .csb1   (1'b1),
+    .addr1  (8'd0),
+    .dout1  (unused_read_port_low)
+  );
+
+  sky130_sram_1kbyte_1rw1r_32x256_8
+`ifndef SYNTHESIS
+    #(.VERBOSE (0))
+`endif
+    u_macro_high (
+    .clk0   (clk),
+    .csb0   (~cs),
+    .web0   (~we),
+    .wmask0 (4'hf),
+    .addr0  ({2'b00, addr}),
+    .din0   (wdata[63:32]),
+    .dout0  (rdata[63:32]),
+    .clk1   (clk),
+    .csb1   (1'b1),
+    .addr1  (8'd0),
+    .dout1  (unused_read_port_high)
+  );
+
+endmodule
diff --git a/tests/tests.mk b/tests/tests.mk
index 0ff4be2..51f6f96 100644
--- a/tests/tests.mk
+++ b/tests/tests.mk
@@ -30,8 +30,10 @@ model-check:
 # UNIT BENCHES
 # Benches without the kit's cell models take the behavioural clock gate of tests/unit.
 KIT_SRAM := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
-SRAM_1P_MODELS := $(KIT_SRAM)/RM_IHPSG13_1P_256x64_c2_bm_bist.v $(KIT_SRAM)/RM_IHPSG13_1P_core_behavioral_bm_bist.v
-SRAM_2P_MODELS := $(KIT_SRAM)/RM_IHPSG13_2P_256x32_c2_bm_bist.v $(KIT_SRAM)/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v
+SRAM_1P_MODELS := $(KIT_SRAM)/RM_IHPSG13_1P_256x64_c2_bm_bist.v $(KIT_SRAM)/RM_IHPSG13_1P_64x64_c2_bm_bist.v \
+  $(KIT_SRAM)/RM_IHPSG13_1P_core_behavioral_bm_bist.v
+SRAM_2P_MODELS := $(KIT_SRAM)/RM_IHPSG13_2P_256x32_c2_bm_bist.v $(KIT_SRAM)/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v \
+  $(KIT_SRAM)/RM_IHPSG13_2P_64x32_c2.v $(KIT_SRAM)/RM_IHPSG13_2P_core_behavioral_ideal.v
 UNIT_GATE := tests/unit/clock_gate.sv
 
 # Every lint warning is on and fatal, an open port included, less the waivers in lint.vlt. The
@@ -41,12 +43,13 @@ unit-ifft unit-zc unit-pdp-accum unit-lane unit-delay-line unit-twiddle unit-con
   SIM_LINT = $(UNIT_LINT)
 
 IFFT_RTL := rtl/prach_pkg.sv rtl/gen/ifft_twiddle_rom.sv rtl/delay_line_flop.sv rtl/delay_line_sram.sv \
-  rtl/ifft_delay.sv rtl/ifft_bf1.sv rtl/ifft_bf2.sv rtl/ifft_twiddle.sv rtl/ifft_1024.sv rtl/ihp/sram_2p_256x32.sv
+  rtl/delay_line_pair.sv rtl/ifft_delay.sv rtl/ifft_bf1.sv rtl/ifft_bf2.sv rtl/ifft_twiddle.sv rtl/ifft_1024.sv \
+  rtl/ihp/sram_2p_256x32.sv rtl/ihp/sram_2p_64x32.sv rtl/ihp/sram_sp_64x64.sv rtl/ihp/sram_sp_256x64.sv
 ZC_RTL := rtl/prach_pkg.sv rtl/gen/zc_table.sv rtl/zc_gen.sv
 PDP_RTL := rtl/prach_pkg.sv rtl/pdp_fifo.sv rtl/pdp_readout.sv rtl/pdp_accum.sv rtl/ihp/sram_sp_256x64.sv
 LANE_RTL := $(sort $(IFFT_RTL) $(ZC_RTL) $(PDP_RTL)) rtl/conj_mult.sv rtl/reset_sync.sv rtl/prach_lane.sv
 
-IFFT_FILES := $(UNIT_GATE) $(IFFT_RTL) $(SRAM_2P_MODELS) tests/unit/ifft_tb.sv
+IFFT_FILES := $(UNIT_GATE) $(IFFT_RTL) $(SRAM_1P_MODELS) $(SRAM_2P_MODELS) tests/unit/ifft_tb.sv
 ZC_FILES := $(UNIT_GATE) $(ZC_RTL) tests/unit/zc_gen_tb.sv
 PDP_FILES := $(UNIT_GATE) $(PDP_RTL) $(SRAM_1P_MODELS) tests/unit/pdp_accum_tb.sv
 LANE_FILES := rtl/prach_pkg.sv $(UNIT_GATE) $(filter-out rtl/prach_pkg.sv,$(LANE_RTL)) $(SRAM_1P_MODELS) $(SRAM_2P_MODELS) \
