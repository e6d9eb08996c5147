// Continuous four-phase copy of the core status counters into the ring clock domain.
module cfg_status_cdc (
  input  logic        core_clk,
  input  logic        core_rst_n,     // synchronized core reset
  input  logic [71:0] status_core,
  input  logic        ring_clk,
  input  logic        ring_rst_n,     // synchronized ring reset
  output logic [71:0] status_ring
);

  logic [71:0] hold;                  // core domain, stable from request to acknowledge
  logic        request;               // core domain
  logic        acknowledge_core;
  logic        load;
  logic        request_ring;
  logic        acknowledge;           // ring domain
  logic        take;

  // CORE SIDE
  sync_2ff u_acknowledge_sync (
    .clk   (core_clk),
    .rst_n (core_rst_n),
    .d     (acknowledge),
    .q     (acknowledge_core)
  );

  assign load = ~request & ~acknowledge_core;

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      request <= 1'b0;
    end else if (load) begin
      request <= 1'b1;
    end else if (acknowledge_core) begin
      request <= 1'b0;
    end
  end

  always_ff @(posedge core_clk) begin
    if (load) begin
      hold <= status_core;
    end
  end

  // RING SIDE
  sync_2ff u_request_sync (
    .clk   (ring_clk),
    .rst_n (ring_rst_n),
    .d     (request),
    .q     (request_ring)
  );

  assign take = request_ring & ~acknowledge;

  always_ff @(posedge ring_clk or negedge ring_rst_n) begin
    if (!ring_rst_n) begin
      acknowledge <= 1'b0;
    end else begin
      acknowledge <= request_ring;
    end
  end

  always_ff @(posedge ring_clk or negedge ring_rst_n) begin
    if (!ring_rst_n) begin
      status_ring <= '0;
    end else if (take) begin
      status_ring <= hold;
    end
  end

endmodule
