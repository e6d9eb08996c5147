// Four-phase transfer of the held configuration from the ring clock to the core clock.
module cfg_cdc (
  input  logic         ring_clk,
  input  logic         ring_rst_n,    // synchronized ring reset
  input  logic         offer,         // accepted update
  input  logic         valid,
  input  logic [127:0] held,          // stable from request to acknowledge
  output logic         busy,
  input  logic         core_clk,
  input  logic         core_rst_n,    // synchronized core reset
  input  logic         cfg_room,
  output logic         cfg_new,
  output logic [127:0] cfg_bytes
);

  logic request;                      // ring domain
  logic releasing;                    // ring domain, request dropped, waiting for the acknowledge to fall
  logic fresh;                        // ring domain, accepted update not yet requested
  logic acknowledge_ring;
  logic need_ring;
  logic start;
  logic request_core;
  logic acknowledge;                  // core domain
  logic need;                         // core domain, no configuration since reset
  logic take;

  // RING SIDE
  sync_2ff u_acknowledge_sync (
    .clk   (ring_clk),
    .rst_n (ring_rst_n),
    .d     (acknowledge),
    .q     (acknowledge_ring)
  );

  sync_2ff u_need_sync (
    .clk   (ring_clk),
    .rst_n (ring_rst_n),
    .d     (need),
    .q     (need_ring)
  );

  assign start = valid & (fresh | need_ring) & ~request & ~releasing & ~acknowledge_ring;

  always_ff @(posedge ring_clk or negedge ring_rst_n) begin
    if (!ring_rst_n) begin
      fresh <= 1'b0;
      request <= 1'b0;
      releasing <= 1'b0;
    end else begin
      if (offer) begin
        fresh <= 1'b1;
      end else if (start) begin
        fresh <= 1'b0;
      end
      if (start) begin
        request <= 1'b1;
      end else if (acknowledge_ring) begin
        request <= 1'b0;
      end
      if (request & acknowledge_ring) begin
        releasing <= 1'b1;
      end else if (~acknowledge_ring) begin
        releasing <= 1'b0;
      end
    end
  end

  // A core asking again counts as busy, so an update cannot load the held word in the cycle the request rises.
  assign busy = fresh | request | releasing | (valid & need_ring);

  // CORE SIDE
  sync_2ff u_request_sync (
    .clk   (core_clk),
    .rst_n (core_rst_n),
    .d     (request),
    .q     (request_core)
  );

  assign take = request_core & ~acknowledge & cfg_room;

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      acknowledge <= 1'b0;
      need <= 1'b1;
      cfg_new <= 1'b0;
    end else begin
      cfg_new <= take;
      if (take) begin
        acknowledge <= 1'b1;
      end else if (~request_core) begin
        acknowledge <= 1'b0;
      end
      if (take) begin
        need <= 1'b0;
      end
    end
  end

  // Sampled only under the synchronized request, while the ring holds the word.
  always_ff @(posedge core_clk) begin
    if (take) begin
      cfg_bytes <= held;
    end
  end

endmodule
