// PRACH preamble detector top level: spectrum buffer, broadcast, four root lanes and the peak picker.
module shorebird_prach (
  input  logic        core_clk,
  input  logic        core_rst_n,
  input  logic        spec_valid,
  output logic        spec_ready,
  input  logic [63:0] spec_data,
  input  logic        spec_last,
  input  logic        spec_first,
  output logic        rpt_valid,
  input  logic        rpt_ready,
  output logic [63:0] rpt_data,
  input  logic        ring_clk,
  input  logic        ring_rst_n,
  input  logic [7:0]  ring_in,
  input  logic        ring_shift,
  input  logic        ring_capture,
  input  logic        ring_update,
  output logic [7:0]  ring_out,
  input  logic        scan_en,
  input  logic        test_mode,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [7:0]  scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [7:0]  scan_out
);

  logic         rst_n;

  // Ingress to buffer
  logic         beat_valid;
  logic [63:0]  beat_data;
  logic [8:0]   beat_index;
  logic         beat_take;
  logic         slot_free;
  logic [4:0]   occasion_last;
  logic         spectrum_error;
  logic         framing_pulse;

  // Buffer to pass controller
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

  // Configuration
  logic         cfg_room;
  logic         cfg_new;
  logic [127:0] cfg_bytes;
  logic         cfg_loaded;
  logic [7:0]   seq_in_use;

  // Broadcast and lane hops
  logic         bc_push;
  logic         bc_sop;
  logic [31:0]  bc_data;
  logic [15:0]  bc_tag;
  logic [39:0]  bc_q;
  logic [3:0]   hold;
  logic         hold_active;
  logic [3:0]   profile_valid;
  logic [3:0]   profile_head;
  logic [255:0] profile_data;
  logic         profile_take;

  // Occasion records
  logic         occ_valid;
  logic [5:0]   occ_number;
  logic [7:0]   occ_seq;
  logic         occ_mode8;
  logic [9:0]   occ_ncs;
  logic [5:0]   occ_guard;
  logic [7:0]   occ_factor;
  logic         occ_framing;
  logic         occ_done;

  // Reports and status
  logic         picker_valid;
  logic         picker_ready;
  logic [63:0]  picker_data;
  logic         det_pulse;
  logic         occ_pulse;
  logic [15:0]  st_occasions;
  logic [15:0]  st_detections;
  logic [7:0]   st_framing;
  logic [23:0]  st_hold_cycles;

  // Scan chains are inserted after synthesis
  assign scan_out = 8'd0;

  // CORE RESET
  reset_sync u_core_reset_sync (
    .clk       (core_clk),
    .rst_in_n  (core_rst_n),
    .test_mode (test_mode),
    .rst_out_n (rst_n)
  );

  // SPECTRUM INGRESS AND BUFFER
  spec_ingress u_ingress (
    .clk            (core_clk),
    .rst_n          (rst_n),
    .scan_en        (scan_en),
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
    .clk          (core_clk),
    .rst_n        (rst_n),
    .scan_en      (scan_en),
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

  // PASS CONTROL
  pass_ctrl u_pass (
    .clk            (core_clk),
    .rst_n          (rst_n),
    .scan_en        (scan_en),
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
    .st_hold        (hold),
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

  // LANES
  for (genvar i = 0; i < 4; i++) begin : g_lane
    logic        bc_valid;
    logic        lane_sop;
    logic [31:0] lane_data;
    logic [15:0] lane_tag;
    logic [9:0]  lane_q;
    logic        pdp_valid;
    logic        pdp_head;
    logic [63:0] pdp_data;
    logic        pdp_ready;
    logic        st_hold;

    lane_hop u_hop (
      .clk           (core_clk),
      .rst_n         (rst_n),
      .scan_en       (scan_en),
      .bc_push       (bc_push),
      .bc_sop_in     (bc_sop),
      .bc_data_in    (bc_data),
      .bc_tag_in     (bc_tag),
      .bc_q_in       (bc_q[10*i +: 10]),
      .bc_valid      (bc_valid),
      .bc_sop        (lane_sop),
      .bc_data       (lane_data),
      .bc_tag        (lane_tag),
      .cfg_q         (lane_q),
      .pdp_valid     (pdp_valid),
      .pdp_head      (pdp_head),
      .pdp_data      (pdp_data),
      .pdp_ready     (pdp_ready),
      .profile_valid (profile_valid[i]),
      .profile_head  (profile_head[i]),
      .profile_data  (profile_data[64*i +: 64]),
      .profile_take  (profile_take),
      .st_hold       (st_hold),
      .hold          (hold[i])
    );
  end

  // Lane scan outputs are joined to the chains after synthesis
  /* verilator lint_off PINCONNECTEMPTY */
  prach_lane u_lane0 (
    .core_clk   (core_clk),
    .core_rst_n (core_rst_n),
    .scan_en    (scan_en),
    .test_mode  (test_mode),
    .scan_in    (8'd0),
    .scan_out   (),
    .bc_valid   (g_lane[0].bc_valid),
    .bc_sop     (g_lane[0].lane_sop),
    .bc_data    (g_lane[0].lane_data),
    .bc_tag     (g_lane[0].lane_tag),
    .cfg_q      (g_lane[0].lane_q),
    .pdp_valid  (g_lane[0].pdp_valid),
    .pdp_head   (g_lane[0].pdp_head),
    .pdp_data   (g_lane[0].pdp_data),
    .pdp_ready  (g_lane[0].pdp_ready),
    .st_hold    (g_lane[0].st_hold)
  );

  prach_lane u_lane1 (
    .core_clk   (core_clk),
    .core_rst_n (core_rst_n),
    .scan_en    (scan_en),
    .test_mode  (test_mode),
    .scan_in    (8'd0),
    .scan_out   (),
    .bc_valid   (g_lane[1].bc_valid),
    .bc_sop     (g_lane[1].lane_sop),
    .bc_data    (g_lane[1].lane_data),
    .bc_tag     (g_lane[1].lane_tag),
    .cfg_q      (g_lane[1].lane_q),
    .pdp_valid  (g_lane[1].pdp_valid),
    .pdp_head   (g_lane[1].pdp_head),
    .pdp_data   (g_lane[1].pdp_data),
    .pdp_ready  (g_lane[1].pdp_ready),
    .st_hold    (g_lane[1].st_hold)
  );

  prach_lane u_lane2 (
    .core_clk   (core_clk),
    .core_rst_n (core_rst_n),
    .scan_en    (scan_en),
    .test_mode  (test_mode),
    .scan_in    (8'd0),
    .scan_out   (),
    .bc_valid   (g_lane[2].bc_valid),
    .bc_sop     (g_lane[2].lane_sop),
    .bc_data    (g_lane[2].lane_data),
    .bc_tag     (g_lane[2].lane_tag),
    .cfg_q      (g_lane[2].lane_q),
    .pdp_valid  (g_lane[2].pdp_valid),
    .pdp_head   (g_lane[2].pdp_head),
    .pdp_data   (g_lane[2].pdp_data),
    .pdp_ready  (g_lane[2].pdp_ready),
    .st_hold    (g_lane[2].st_hold)
  );

  prach_lane u_lane3 (
    .core_clk   (core_clk),
    .core_rst_n (core_rst_n),
    .scan_en    (scan_en),
    .test_mode  (test_mode),
    .scan_in    (8'd0),
    .scan_out   (),
    .bc_valid   (g_lane[3].bc_valid),
    .bc_sop     (g_lane[3].lane_sop),
    .bc_data    (g_lane[3].lane_data),
    .bc_tag     (g_lane[3].lane_tag),
    .cfg_q      (g_lane[3].lane_q),
    .pdp_valid  (g_lane[3].pdp_valid),
    .pdp_head   (g_lane[3].pdp_head),
    .pdp_data   (g_lane[3].pdp_data),
    .pdp_ready  (g_lane[3].pdp_ready),
    .st_hold    (g_lane[3].st_hold)
  );

  /* verilator lint_on PINCONNECTEMPTY */

  // PEAK PICKER AND REPORTS
  peak_picker u_picker (
    .clk          (core_clk),
    .rst_n        (rst_n),
    .scan_en      (scan_en),
    .pdp_valid    (profile_valid),
    .pdp_head     (profile_head),
    .pdp_data     (profile_data),
    .pdp_take     (profile_take),
    .occ_valid    (occ_valid),
    .occ_number   (occ_number),
    .occ_seq      (occ_seq),
    .occ_mode8    (occ_mode8),
    .occ_ncs      (occ_ncs),
    .occ_guard    (occ_guard),
    .occ_factor   (occ_factor),
    .occ_framing  (occ_framing),
    .occ_done     (occ_done),
    .rpt_valid    (picker_valid),
    .rpt_ready    (picker_ready),
    .rpt_data     (picker_data),
    .det_pulse    (det_pulse),
    .occ_pulse    (occ_pulse)
  );

  rpt_egress u_egress (
    .clk       (core_clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .in_valid  (picker_valid),
    .in_ready  (picker_ready),
    .in_data   (picker_data),
    .rpt_valid (rpt_valid),
    .rpt_ready (rpt_ready),
    .rpt_data  (rpt_data)
  );

  // STATUS AND CONFIGURATION RING
  status_counters u_status (
    .clk            (core_clk),
    .rst_n          (rst_n),
    .occ_pulse      (occ_pulse),
    .det_pulse      (det_pulse),
    .framing_pulse  (framing_pulse),
    .hold_active    (hold_active),
    .occasions      (st_occasions),
    .detections     (st_detections),
    .framing_errors (st_framing),
    .hold_cycles    (st_hold_cycles)
  );

  cfg_link u_link (
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .test_mode      (test_mode),
    .ring_in        (ring_in),
    .ring_shift     (ring_shift),
    .ring_capture   (ring_capture),
    .ring_update    (ring_update),
    .ring_out       (ring_out),
    .core_clk       (core_clk),
    .core_rst_n     (rst_n),
    .cfg_room       (cfg_room),
    .cfg_new        (cfg_new),
    .cfg_bytes      (cfg_bytes),
    .st_seq_in_use  (seq_in_use),
    .st_occasions   (st_occasions),
    .st_detections  (st_detections),
    .st_framing     (st_framing),
    .st_hold_cycles (st_hold_cycles)
  );

endmodule
