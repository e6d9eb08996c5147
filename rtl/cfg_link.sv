// Configuration ring on ring_clk and its crossings to and from the core clock.
module cfg_link (
  input  logic         ring_clk,
  input  logic         ring_rst_n,
  input  logic         test_mode,
  input  logic [7:0]   ring_in,
  input  logic         ring_shift,
  input  logic         ring_capture,
  input  logic         ring_update,
  output logic [7:0]   ring_out,
  input  logic         core_clk,
  input  logic         core_rst_n,
  input  logic         cfg_room,
  output logic         cfg_new,
  output logic [127:0] cfg_bytes,
  input  logic [7:0]   st_seq_in_use,
  input  logic [15:0]  st_occasions,
  input  logic [15:0]  st_detections,
  input  logic [7:0]   st_framing,
  input  logic [23:0]  st_hold_cycles
);

  logic         ring_rst_sync_n;
  logic         offer;
  logic         valid;
  logic         busy;
  logic [127:0] held;
  logic [71:0]  status_core;          // status bytes R10..R2
  logic [71:0]  status_ring;

  reset_sync u_ring_reset_sync (
    .clk       (ring_clk),
    .rst_in_n  (ring_rst_n),
    .test_mode (test_mode),
    .rst_out_n (ring_rst_sync_n)
  );

  cfg_ring u_ring (
    .clk          (ring_clk),
    .rst_n        (ring_rst_sync_n),
    .ring_in      (ring_in),
    .ring_shift   (ring_shift),
    .ring_capture (ring_capture),
    .ring_update  (ring_update),
    .ring_out     (ring_out),
    .busy         (busy),
    .status       (status_ring),
    .offer        (offer),
    .valid        (valid),
    .held         (held)
  );

  cfg_cdc u_cdc (
    .ring_clk   (ring_clk),
    .ring_rst_n (ring_rst_sync_n),
    .offer      (offer),
    .valid      (valid),
    .held       (held),
    .busy       (busy),
    .core_clk   (core_clk),
    .core_rst_n (core_rst_n),
    .cfg_room   (cfg_room),
    .cfg_new    (cfg_new),
    .cfg_bytes  (cfg_bytes)
  );

  assign status_core = {st_hold_cycles, st_framing, st_detections, st_occasions, st_seq_in_use};

  cfg_status_cdc u_status_cdc (
    .core_clk    (core_clk),
    .core_rst_n  (core_rst_n),
    .status_core (status_core),
    .ring_clk    (ring_clk),
    .ring_rst_n  (ring_rst_sync_n),
    .status_ring (status_ring)
  );

endmodule
