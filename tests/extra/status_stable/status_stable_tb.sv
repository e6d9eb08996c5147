// The status copy stays stable while the ring side may take it, through core and ring resets.
module status_stable_tb;
  timeunit 1ns;
  timeprecision 1ps;

  localparam int SHOWN_ERRORS = 10;

  // SETTINGS
  int  core_period_ps;
  int  ring_period_ps;
  int  core_offset_ps;
  int  ring_offset_ps;
  int  aperture_ps;
  int  episodes;
  real core_reset_min_ns;
  real ring_reset_min_ns;

  initial begin
    if (!$value$plusargs("core_period_ps=%d", core_period_ps))
      core_period_ps = 6510;
    if (!$value$plusargs("ring_period_ps=%d", ring_period_ps))
      ring_period_ps = 40000;
    if (!$value$plusargs("core_offset_ps=%d", core_offset_ps))
      core_offset_ps = 300;
    if (!$value$plusargs("ring_offset_ps=%d", ring_offset_ps))
      ring_offset_ps = 500;
    if (!$value$plusargs("aperture_ps=%d", aperture_ps))
      aperture_ps = 1000;
    if (!$value$plusargs("episodes=%d", episodes))
      episodes = 3000;
    if (!$value$plusargs("core_reset_min_ns=%f", core_reset_min_ns))
      core_reset_min_ns = 160.0;
    if (!$value$plusargs("ring_reset_min_ns=%f", ring_reset_min_ns))
      ring_reset_min_ns = 80.0;
  end

  // CLOCKS
  // Odd periods split into unequal halves on the 1 ps grid
  logic ring_clk = 1'b0;
  logic core_clk = 1'b0;

  initial begin
    #1ps;
    #(ring_offset_ps * 1ps);
    forever begin
      ring_clk = 1'b1;
      #((ring_period_ps / 2) * 1ps);
      ring_clk = 1'b0;
      #((ring_period_ps - ring_period_ps / 2) * 1ps);
    end
  end

  initial begin
    #1ps;
    #(core_offset_ps * 1ps);
    forever begin
      core_clk = 1'b1;
      #((core_period_ps / 2) * 1ps);
      core_clk = 1'b0;
      #((core_period_ps - core_period_ps / 2) * 1ps);
    end
  end

  // RESETS
  // The core reset passes through its synchronizer as at the top, the ring's inside the link
  logic ring_rst_pin_n = 1'b0;
  logic core_rst_pin_n = 1'b0;
  logic core_rst_n;
  logic test_mode = 1'b0;

  reset_sync u_core_reset_sync (
    .clk       (core_clk),
    .rst_in_n  (core_rst_pin_n),
    .test_mode (test_mode),
    .rst_out_n (core_rst_n)
  );

  // STATUS FIELDS
  // The fields change at every core edge, in reset too, so every load of the copy changes it
  logic [23:0] count = 24'd0;

  always @(posedge core_clk)
    count <= count + 24'd1;

  function automatic logic [71:0] fields(input logic [23:0] cycle);
    return {cycle, cycle[7:0] + 8'd77, ~cycle[23:8], cycle[15:0] ^ 16'h5a5a, cycle[7:0] ^ cycle[23:16]};
  endfunction

  logic [71:0] status_core;

  assign status_core = fields(count);

  // DEVICE UNDER TEST
  logic [7:0]   ring_out;
  logic         cfg_new;
  logic [127:0] cfg_bytes;

  cfg_link dut (
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_pin_n),
    .test_mode      (test_mode),
    .ring_in        (8'd0),
    .ring_shift     (1'b0),
    .ring_capture   (1'b0),
    .ring_update    (1'b0),
    .ring_out       (ring_out),
    .core_clk       (core_clk),
    .core_rst_n     (core_rst_n),
    .cfg_room       (1'b1),
    .cfg_new        (cfg_new),
    .cfg_bytes      (cfg_bytes),
    .st_seq_in_use  (status_core[7:0]),
    .st_occasions   (status_core[23:8]),
    .st_detections  (status_core[39:24]),
    .st_framing     (status_core[47:40]),
    .st_hold_cycles (status_core[71:48])
  );

  // HANDSHAKE SIGNALS
  logic [71:0] hold;
  logic        request;
  logic        request_first;
  logic        request_ring;
  logic        acknowledge;
  logic        take;
  logic        ring_side_rst_n;
  logic        core_side_rst_n;

  assign hold = dut.u_status_cdc.hold;
  assign request = dut.u_status_cdc.request;
  assign request_first = dut.u_status_cdc.u_request_sync.meta;
  assign request_ring = dut.u_status_cdc.request_ring;
  assign acknowledge = dut.u_status_cdc.acknowledge;
  assign take = dut.u_status_cdc.take;
  assign ring_side_rst_n = dut.u_status_cdc.ring_rst_n;
  assign core_side_rst_n = dut.u_status_cdc.core_rst_n;

  // METASTABLE SHADOW
  // A ring edge within the aperture after the request falls may still catch it in silicon.
  // The shadow is the first stage and the second as they would be if every such edge caught it.
  realtime request_fall = -1.0e9;
  logic    shadow_first = 1'b0;
  logic    shadow_ring = 1'b0;

  always @(negedge request)
    request_fall = $realtime;

  always @(posedge ring_clk or negedge ring_side_rst_n) begin
    if (!ring_side_rst_n) begin
      shadow_first <= 1'b0;
      shadow_ring <= 1'b0;
    end else begin
      shadow_first <= request || ($realtime - request_fall <= aperture_ps / 1000.0);
      shadow_ring <= shadow_first;
    end
  end

  // TAKE WINDOW
  // The ring may still take the copy while it has not acknowledged and a request is raised, in
  // its synchronizer, or possibly there. A take sets the acknowledge and closes the window.
  function automatic logic take_window();
    return !acknowledge && (request || request_first || request_ring || shadow_first || shadow_ring);
  endfunction

  // FAILURES
  int errors = 0;

  function automatic void fail(input string reason);
    errors++;
    if (errors <= SHOWN_ERRORS)
      $display("STATUS_STABLE FAIL: %s", reason);
  endfunction

  // ASSERTION
  // Values before the core edge, compared half a cycle later. Checks start when the first
  // resets have cleared the random start state.
  logic        armed = 1'b0;
  logic [71:0] hold_before;
  logic        window_before = 1'b0;
  logic [5:0]  state_before;
  logic        reset_before;
  realtime     edge_time;
  int          window_edges = 0;
  int          window_reset_edges = 0;
  int          checked_edges = 0;

  always @(posedge core_clk) begin
    hold_before = hold;
    window_before = take_window();
    state_before = {request, request_first, request_ring, acknowledge, shadow_first, shadow_ring};
    reset_before = !core_side_rst_n;
    edge_time = $realtime;
  end

  always @(negedge core_clk) begin
    note_change();
    if (armed)
      checked_edges++;
    if (armed && window_before) begin
      window_edges++;
      if (reset_before)
        window_reset_edges++;
      if (hold !== hold_before)
        fail($sformatf("copy changed at the core edge at %0.3f ns%s while the ring may take it (before the edge: request %b, first stage %b, second %b, acknowledge %b, shadow %b%b)",
                       edge_time, reset_before ? " in a core reset" : "", state_before[5], state_before[4],
                       state_before[3], state_before[2], state_before[1], state_before[0]));
    end
  end

  // The copy changes only at core edges, so a change seen later is dated to the last one
  realtime     hold_change = -1.0e9;
  logic [71:0] hold_seen;

  function automatic void note_change();
    if (hold !== hold_seen) begin
      hold_change = edge_time;
      hold_seen = hold;
    end
  endfunction

  // COVERAGE
  // Takes during a core reset and core resets that fall inside an open window show that the
  // hazard was reached. The closest change of the copy before a take is reported.
  realtime closest = 1.0e9;
  int      takes = 0;
  int      takes_in_core_reset = 0;
  int      cut_windows = 0;

  always @(posedge ring_clk) begin
    note_change();
    if (armed && take && ring_side_rst_n) begin
      takes++;
      if (!core_side_rst_n)
        takes_in_core_reset++;
      if ($realtime - hold_change < closest)
        closest = $realtime - hold_change;
    end
  end

  always @(negedge core_side_rst_n) begin
    if (armed && take_window())
      cut_windows++;
  end

  // EPISODES
  // The start is random over the handshake's six ring cycles and the phase of both clocks.
  // Lengths are at the minimum up to 40 ns over it, or up to 400 ns or 3 us over it.
  int kinds [3] = '{0, 0, 0};

  function automatic real reset_length(input real minimum);
    int spread;
    case ($urandom_range(0, 3))
      0, 1:    spread = 40000;
      2:       spread = 400000;
      default: spread = 3000000;
    endcase
    return minimum + $urandom_range(0, spread) / 1000.0;
  endfunction

  task automatic pulse_core(input real start_ns, input real length_ns);
    #(start_ns);
    core_rst_pin_n = 1'b0;
    #(length_ns);
    core_rst_pin_n = 1'b1;
  endtask

  task automatic pulse_ring(input real start_ns, input real length_ns);
    #(start_ns);
    ring_rst_pin_n = 1'b0;
    #(length_ns);
    ring_rst_pin_n = 1'b1;
  endtask

  task automatic episode();
    int  kind;
    real core_length;
    real ring_length;
    real ring_start;

    repeat ($urandom_range(0, 15)) @(posedge ring_clk);
    #($urandom_range(0, ring_period_ps) / 1000.0);

    kind = $urandom_range(0, 2);
    kinds[kind]++;
    core_length = reset_length(core_reset_min_ns);
    ring_length = reset_length(ring_reset_min_ns);
    case (kind)
      0: pulse_core(0.0, core_length);
      1: pulse_ring(0.0, ring_length);
      default: begin
        // Both low together, either one first and either one released first
        ring_start = $urandom_range(0, int'((core_length + ring_length) * 1000.0) - 2) / 1000.0 - ring_length + 0.001;
        fork
          pulse_core(ring_start < 0.0 ? -ring_start : 0.0, core_length);
          pulse_ring(ring_start < 0.0 ? 0.0 : ring_start, ring_length);
        join
      end
    endcase

    repeat ($urandom_range(2, 40)) @(posedge ring_clk);
  endtask

  // SEQUENCE
  initial begin
    #1ps;
    $display("STATUS_STABLE INFO core_clk %0d ps from %0d ps, ring_clk %0d ps from %0d ps, aperture %0d ps, resets from %0.1f and %0.1f ns",
             core_period_ps, core_offset_ps, ring_period_ps, ring_offset_ps, aperture_ps, core_reset_min_ns,
             ring_reset_min_ns);
    #300.0;
    armed = 1'b1;
    core_rst_pin_n = 1'b1;
    #($urandom_range(0, ring_period_ps) / 1000.0);
    ring_rst_pin_n = 1'b1;
    repeat (20) @(posedge ring_clk);

    for (int i = 0; i < episodes; i++)
      episode();

    $display("FIGURE status_stable_episodes core %0d ring %0d both %0d", kinds[0], kinds[1], kinds[2]);
    $display("FIGURE status_stable_window_edges %0d of %0d, %0d in a core reset", window_edges, checked_edges,
             window_reset_edges);
    $display("FIGURE status_stable_cut_windows %0d", cut_windows);
    $display("FIGURE status_stable_takes %0d, %0d in a core reset", takes, takes_in_core_reset);
    $display("FIGURE status_stable_closest_change_ns %0.3f", closest);
    if (episodes > 0 && (cut_windows == 0 || takes_in_core_reset == 0 || window_reset_edges == 0))
      fail("no core reset cut a window, so the hazard was not reached");
    if (errors != 0) begin
      $display("STATUS_STABLE FAIL: %0d errors over %0d episodes", errors, episodes);
      $fatal(1, "status copy check failed");
    end
    $display("STATUS_STABLE PASS: %0d episodes, %0d core edges in a take window, %0d takes, closest change %0.3f ns before a take",
             episodes, window_edges, takes, closest);
    $finish;
  end

endmodule
