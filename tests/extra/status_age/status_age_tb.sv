// Age of the ring's status copy at a capture, over the capture's phase and after ring resets.
module status_age_tb;
  timeunit 1ns;
  timeprecision 1ps;

  // CLOCKS
  // 153.6 MHz on the 1 ps grid, and the ring at 25 MHz
  localparam real CORE_PERIOD = 6.510;
  localparam real RING_PERIOD = 40.0;
  localparam int  HISTORY = 1024;
  localparam int  SHOWN_ERRORS = 10;

  // SETTINGS
  real bound_ns;
  int  reads;
  int  ring_offset_ps;
  int  reset_episodes;
  real long_reset_ns;

  logic ring_clk = 1'b0;
  logic core_clk = 1'b0;
  logic ring_rst_pin_n = 1'b0;
  logic core_rst_pin_n = 1'b0;
  logic core_rst_n;
  logic test_mode = 1'b0;

  initial begin
    if (!$value$plusargs("ring_offset_ps=%d", ring_offset_ps))
      ring_offset_ps = 0;
    #(0.5 + ring_offset_ps / 1000.0);
    forever #(RING_PERIOD / 2.0) ring_clk = ~ring_clk;
  end

  initial begin
    #0.3;
    forever #(CORE_PERIOD / 2.0) core_clk = ~core_clk;
  end

  reset_sync u_core_reset_sync (
    .clk       (core_clk),
    .rst_in_n  (core_rst_pin_n),
    .test_mode (test_mode),
    .rst_out_n (core_rst_n)
  );

  // CORE COUNT
  // Every status field is a function of one core cycle number, which changes at every edge, so
  // a read tells the core cycle that was copied and whether all fields come from it.
  logic [23:0] count = 24'd0;
  int          edges = 0;
  realtime     edge_time [HISTORY];

  always @(posedge core_clk) begin
    edges++;
    edge_time[edges % HISTORY] = $realtime;
    count <= 24'(edges);
  end

  function automatic logic [71:0] fields(input logic [23:0] cycle);
    logic [7:0]  sequence_number;
    logic [15:0] occasions;
    logic [15:0] detections;
    logic [7:0]  framing;
    sequence_number = cycle[7:0] ^ cycle[23:16];
    occasions = cycle[15:0] ^ 16'h5a5a;
    detections = ~cycle[23:8];
    framing = cycle[7:0] + 8'd77;
    return {cycle, framing, detections, occasions, sequence_number};
  endfunction

  // DEVICE UNDER TEST
  logic [7:0]   ring_in = 8'd0;
  logic         ring_shift = 1'b0;
  logic         ring_capture = 1'b0;
  logic         ring_update = 1'b0;
  logic [7:0]   ring_out;
  logic         cfg_new;
  logic [127:0] cfg_bytes;
  logic [71:0]  status_core;

  assign status_core = fields(count);

  cfg_link dut (
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_pin_n),
    .test_mode      (test_mode),
    .ring_in        (ring_in),
    .ring_shift     (ring_shift),
    .ring_capture   (ring_capture),
    .ring_update    (ring_update),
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

  // FAILURES
  int errors = 0;

  function automatic void fail(input string reason);
    errors++;
    if (errors <= SHOWN_ERRORS)
      $display("STATUS_AGE FAIL: %s", reason);
  endfunction

  // HOST READS
  // Inputs change on the falling edge. A read is a capture and fifteen shifts, R15 first.
  realtime     capture_time;
  logic [7:0]  status [16];

  task automatic idle_ring(input int cycles);
    repeat (cycles) @(negedge ring_clk);
  endtask

  task automatic read_status();
    ring_capture = 1'b1;
    @(posedge ring_clk);
    capture_time = $realtime;
    @(negedge ring_clk);
    ring_capture = 1'b0;
    for (int i = 15; i >= 0; i--) begin
      status[i] = ring_out;
      ring_shift = (i > 0);
      @(negedge ring_clk);
    end
  endtask

  // The core cycle whose counters a read shows, checked field by field
  function automatic bit decode(input string what, output logic [23:0] cycle);
    logic [71:0] shown;
    shown = {status[10], status[9], status[8], status[7], status[6], status[5], status[4], status[3], status[2]};
    cycle = shown[71:48];
    if ($isunknown({status[15], status[14], status[13], status[12], status[11], shown})) begin
      fail($sformatf("%s captured at %0.3f ns: unknown status bytes", what, capture_time));
      return 1'b0;
    end
    if ({status[15], status[14], status[13], status[12], status[11]} != 40'd0) begin
      fail($sformatf("%s captured at %0.3f ns: R11 to R15 not zero", what, capture_time));
      return 1'b0;
    end
    if (shown != fields(cycle)) begin
      fail($sformatf("%s captured at %0.3f ns: R2 to R10 %h mix core cycles (R8 to R10 give cycle %0d)", what,
                     capture_time, shown, cycle));
      return 1'b0;
    end
    return 1'b1;
  endfunction

  // Cycle N's counters stand until core edge N + 1, which is the edge that loads them into the copy
  function automatic real loaded_at(input logic [23:0] cycle);
    int edge_number;
    edge_number = int'(cycle) + 1;
    if (edge_number > edges || edges - edge_number >= HISTORY)
      return -1.0;
    return edge_time[edge_number % HISTORY];
  endfunction

  // STEADY STATE
  real largest = 0.0;
  real smallest = 1.0e9;
  real largest_at;
  int  checked = 0;

  task automatic steady_read(input string what);
    logic [23:0] cycle;
    real         load_time;
    real         age;
    read_status();
    if (!decode(what, cycle))
      return;
    load_time = loaded_at(cycle);
    if (load_time < 0.0) begin
      fail($sformatf("%s captured at %0.3f ns shows core cycle %0d, which is not in the history", what,
                     capture_time, cycle));
      return;
    end
    age = capture_time - load_time;
    checked++;
    if (age > largest) begin
      largest = age;
      largest_at = capture_time;
    end
    if (age < smallest)
      smallest = age;
    if (age > bound_ns)
      fail($sformatf("%s captured at %0.3f ns shows the counters of core cycle %0d, loaded at %0.3f ns, %0.3f ns old (bound %0.3f ns)",
                     what, capture_time, cycle, load_time, age, bound_ns));
  endtask

  // RING RESETS
  // The first copy after a ring reset is the one the core loaded around the reset's start, and
  // it stands until the next copy six ring cycles later. Captures at release edges 3 to 14 are
  // checked against that, the later ones against the bound.
  localparam int FIRST_EDGE = 3;
  localparam int LAST_EDGE = 14;
  localparam int ZERO_UNTIL = 5;
  localparam int STALE_UNTIL = 11;
  real stale_largest = 0.0;
  real stale_earliest = 1.0e9;
  real stale_latest = -1.0e9;

  task automatic reset_read(input int episode);
    int          release_edge;
    real         reset_ns;
    real         assert_time;
    logic [23:0] cycle;
    real         load_time;
    string       what;

    reset_ns = (episode % 2 == 0) ? 80.0 : long_reset_ns;
    release_edge = FIRST_EDGE + (episode / 2) % (LAST_EDGE - FIRST_EDGE + 1);
    what = $sformatf("read at edge %0d after a ring reset of %0.0f ns", release_edge, reset_ns);

    ring_rst_pin_n = 1'b0;
    assert_time = $realtime;
    #(reset_ns);
    ring_rst_pin_n = 1'b1;
    repeat (release_edge - 1) @(posedge ring_clk);
    @(negedge ring_clk);

    if (release_edge > STALE_UNTIL) begin
      steady_read(what);
      return;
    end
    read_status();
    if (release_edge <= ZERO_UNTIL) begin
      for (int i = 0; i < 16; i++) begin
        if (status[i] !== 8'd0)
          fail($sformatf("%s: R%0d is %h before the first copy", what, i, status[i]));
      end
      return;
    end
    if (!decode(what, cycle))
      return;
    load_time = loaded_at(cycle);
    if (load_time < 0.0) begin
      fail($sformatf("%s shows core cycle %0d, which is not in the history", what, cycle));
      return;
    end
    $display("STATUS_AGE INFO %s: copy loaded %0.3f ns from the reset's start, %0.3f ns old", what,
             load_time - assert_time, capture_time - load_time);
    if (capture_time - load_time > stale_largest)
      stale_largest = capture_time - load_time;
    if (load_time - assert_time < stale_earliest)
      stale_earliest = load_time - assert_time;
    if (load_time - assert_time > stale_latest)
      stale_latest = load_time - assert_time;
    if (load_time < assert_time - 3.0 * RING_PERIOD || load_time > assert_time + 4.0 * CORE_PERIOD)
      fail($sformatf("%s: copy loaded %0.3f ns from the reset's start, outside %0.3f to %0.3f ns", what,
                     load_time - assert_time, -3.0 * RING_PERIOD, 4.0 * CORE_PERIOD));
  endtask

  // SEQUENCE
  initial begin
    int gap;
    if (!$value$plusargs("bound_ns=%f", bound_ns)) begin
      $display("STATUS_AGE FAIL: no +bound_ns given");
      $fatal(1, "no bound");
    end
    if (!$value$plusargs("reads=%d", reads))
      reads = 4000;
    if (!$value$plusargs("reset_episodes=%d", reset_episodes))
      reset_episodes = 48;
    if (!$value$plusargs("long_reset_ns=%f", long_reset_ns))
      long_reset_ns = 2000.0;
    $display("STATUS_AGE INFO core_clk %0.3f ns, ring_clk %0.1f ns from %0.3f ns, bound %0.3f ns", CORE_PERIOD,
             RING_PERIOD, 0.5 + ring_offset_ps / 1000.0, bound_ns);

    #200.0;
    core_rst_pin_n = 1'b1;
    @(negedge ring_clk);
    ring_rst_pin_n = 1'b1;
    idle_ring(20);

    // Random gaps move the capture through the six ring cycles between copies, and the core's
    // phase drifts against the ring's by 0.87 ns a copy.
    for (int i = 0; i < reads; i++) begin
      steady_read($sformatf("read %0d", i));
      gap = $urandom_range(0, 11);
      idle_ring(gap);
    end

    for (int episode = 0; episode < reset_episodes; episode++) begin
      idle_ring($urandom_range(0, 7));
      #($urandom_range(0, 38) + 0.25);
      reset_read(episode);
      idle_ring(2);
    end

    $display("FIGURE status_age_largest_ns %0.3f", largest);
    $display("FIGURE status_age_smallest_ns %0.3f", smallest);
    $display("FIGURE status_age_after_ring_reset_ns %0.3f", stale_largest);
    if (checked == 0) begin
      fail("no read was checked");
    end else if (reset_episodes > 0 && stale_largest == 0.0) begin
      fail("no read after a ring reset showed the first copy");
    end
    if (errors != 0) begin
      $display("STATUS_AGE FAIL: %0d errors, %0d reads measured", errors, checked);
      $fatal(1, "status age check failed");
    end
    $display("STATUS_AGE PASS: %0d reads, age %0.3f to %0.3f ns (largest at %0.3f ns, bound %0.3f ns), first copy after a ring reset loaded %0.3f to %0.3f ns from its start",
             checked, smallest, largest, largest_at, bound_ns, stale_earliest, stale_latest);
    $finish;
  end

endmodule
