// Unit testbench of the configuration ring and its clock-domain crossings.
`timescale 1ns / 1ps

module cfg_link_tb;

  localparam real RING_PERIOD = 40.0;
  localparam real CORE_PERIOD = 6.51;
  localparam real CORE_RESET_MIN = 160.0;
  localparam real RING_RESET_MIN = 80.0;
  localparam int  CORE_ONLY = 0;
  localparam int  RING_ONLY = 1;
  localparam int  BOTH = 2;
  localparam int  SWEEP_STEPS = 130;  // half core cycles from the update edge, past the end of the handshake
  localparam int  RANDOM_CONFIGS = 300;

  // CLOCKS AND RESETS
  logic ring_clk = 1'b0;
  logic core_clk = 1'b0;
  logic ring_rst_pin_n = 1'b1;
  logic core_rst_pin_n = 1'b1;
  logic core_rst_n;
  logic test_mode = 1'b0;
  real  core_phase;

  always #(RING_PERIOD / 2.0) ring_clk = ~ring_clk;

  initial begin
    core_phase = 0.1 + 0.01 * $urandom_range(0, 600);
    #(core_phase);
    forever #(CORE_PERIOD / 2.0) core_clk = ~core_clk;
  end

  // The top releases its core reset through its own synchronizer
  reset_sync u_core_reset_sync (
    .clk       (core_clk),
    .rst_in_n  (core_rst_pin_n),
    .test_mode (test_mode),
    .rst_out_n (core_rst_n)
  );

  // DEVICE UNDER TEST
  logic [7:0]   ring_in = 8'd0;
  logic         ring_shift = 1'b0;
  logic         ring_capture = 1'b0;
  logic         ring_update = 1'b0;
  logic [7:0]   ring_out;
  logic         cfg_room = 1'b1;
  logic         cfg_new;
  logic [127:0] cfg_bytes;
  logic [7:0]   st_seq_in_use = 8'd0;
  logic [15:0]  st_occasions = 16'd0;
  logic [15:0]  st_detections = 16'd0;
  logic [7:0]   st_framing = 8'd0;
  logic [23:0]  st_hold_cycles = 24'd0;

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
    .cfg_room       (cfg_room),
    .cfg_new        (cfg_new),
    .cfg_bytes      (cfg_bytes),
    .st_seq_in_use  (st_seq_in_use),
    .st_occasions   (st_occasions),
    .st_detections  (st_detections),
    .st_framing     (st_framing),
    .st_hold_cycles (st_hold_cycles)
  );

  int errors = 0;

  task automatic fail(input string message);
    errors++;
    $display("ERROR %0t: %s", $time, message);
  endtask

  // CONFIGURATION MODEL
  function automatic logic [127:0] make_config(input logic [7:0] seq, input logic mode8,
                                               input logic [9:0] u0, input logic [9:0] u1,
                                               input logic [9:0] u2, input logic [9:0] u3,
                                               input logic [9:0] ncs, input logic [5:0] guard,
                                               input logic [7:0] factor, input logic [3:0] rep,
                                               input logic [3:0] ant, input logic [7:0] shifts);
    logic [127:0] c;
    c = '0;
    c[7:0] = seq;
    c[8] = mode8;
    c[25:16] = u0;
    c[41:32] = u1;
    c[57:48] = u2;
    c[73:64] = u3;
    c[89:80] = ncs;
    c[101:96] = guard;
    c[111:104] = factor;
    c[115:112] = rep;
    c[119:116] = ant;
    c[127:120] = shifts;
    return c;
  endfunction

  function automatic bit root_bad(input int u);
    return (u == 0) || (u >= 839);
  endfunction

  function automatic bit model_accept(input logic [127:0] c);
    int u0;
    int u1;
    int u2;
    int u3;
    int ncs;
    int guard;
    int rep;
    int ant;
    int q;
    bit mode8;
    mode8 = c[8];
    u0 = int'(c[25:16]);
    u1 = int'(c[41:32]);
    u2 = int'(c[57:48]);
    u3 = int'(c[73:64]);
    ncs = int'(c[89:80]);
    guard = int'(c[101:96]);
    rep = int'(c[115:112]);
    ant = int'(c[119:116]);
    q = (ncs * 1024) / 839;
    if (root_bad(u0) || root_bad(u1)) return 0;
    if (mode8 && (root_bad(u2) || root_bad(u3))) return 0;
    if (rep == 0 || ant == 0 || rep * ant > 32) return 0;
    if (ncs < 13 || ncs > 419) return 0;
    if (q <= 2 * guard) return 0;
    return 1;
  endfunction

  function automatic logic [9:0] pick_root();
    case ($urandom_range(0, 39))
      0: return 10'd0;
      1: return 10'd839;
      2: return 10'(1023);
      3: return 10'($urandom_range(840, 1022));
      4: return 10'd1;
      5: return 10'd838;
      default: return 10'($urandom_range(1, 838));
    endcase
  endfunction

  // Fields are drawn near their limits, and the spare bits are random.
  function automatic logic [127:0] random_config(input logic [7:0] seq, input bit force_valid);
    logic [127:0] c;
    int ncs;
    int guard;
    int q;
    int rep;
    int ant;
    do begin
      case ($urandom_range(0, 19))
        0: ncs = 12;
        1: ncs = 13;
        2: ncs = 419;
        3: ncs = 420;
        4: ncs = $urandom_range(0, 1023);
        5: ncs = 13;
        6: ncs = 419;
        default: ncs = $urandom_range(13, 419);
      endcase
      q = (ncs * 1024) / 839;
      case ($urandom_range(0, 7))
        0: guard = (q - 1) / 2;
        1: guard = (q + 1) / 2;
        2: guard = q / 2;
        3: guard = $urandom_range(0, 63);
        default: guard = $urandom_range(0, (q - 1) / 2);
      endcase
      if (guard < 0) guard = 0;
      if (guard > 63) guard = $urandom_range(0, 63);
      case ($urandom_range(0, 15))
        0: begin rep = 0; ant = $urandom_range(0, 15); end
        1: begin rep = $urandom_range(1, 15); ant = 0; end
        2: begin rep = 4; ant = 8; end
        3: begin rep = 3; ant = 11; end
        4: begin rep = 11; ant = 3; end
        default: begin rep = $urandom_range(1, 8); ant = $urandom_range(1, 4); end
      endcase
      c = make_config(seq, 1'($urandom_range(0, 1)), pick_root(), pick_root(), pick_root(), pick_root(),
                      10'(ncs), 6'(guard), 8'($urandom), 4'(rep), 4'(ant), 8'($urandom));
      c[15:9] = 7'($urandom);
      c[31:26] = 6'($urandom);
      c[47:42] = 6'($urandom);
      c[63:58] = 6'($urandom);
      c[79:74] = 6'($urandom);
      c[95:90] = 6'($urandom);
      c[103:102] = 2'($urandom);
    end while (force_valid && !model_accept(c));
    return c;
  endfunction

  // CORE MODEL AND CHECKS
  // The core holds the last committed word until its own reset.
  logic [127:0] allowed_old = '0;
  logic [127:0] allowed_new = '0;
  bit           commit_forbidden = 1'b1;
  bit           core_has = 1'b0;
  logic [127:0] core_config;
  int           commits = 0;
  realtime      last_commit_time = 0;
  realtime      update_time = 0;
  bit           measure = 1'b0;
  real          latency_min = 1.0e9;
  real          latency_max = 0.0;
  logic         cfg_new_before = 1'b0;
  logic [127:0] cfg_bytes_before;
  bit           bytes_known = 1'b0;

  always @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      core_has <= 1'b0;
      cfg_new_before <= 1'b0;
    end else begin
      cfg_new_before <= cfg_new;
      if (cfg_new && cfg_new_before) fail("cfg_new high for two cycles");
      if (cfg_new) begin
        commits++;
        last_commit_time = $realtime;
        if (commit_forbidden) fail($sformatf("commit while none is allowed: %h", cfg_bytes));
        if (cfg_bytes !== allowed_old && cfg_bytes !== allowed_new) begin
          fail($sformatf("committed a mix: %h (old %h new %h)", cfg_bytes, allowed_old, allowed_new));
        end
        // cfg_new rose one core edge before this one
        if (measure && cfg_bytes === allowed_new) begin
          if (($realtime - CORE_PERIOD - update_time) / CORE_PERIOD < latency_min) latency_min = ($realtime - CORE_PERIOD - update_time) / CORE_PERIOD;
          if (($realtime - CORE_PERIOD - update_time) / CORE_PERIOD > latency_max) latency_max = ($realtime - CORE_PERIOD - update_time) / CORE_PERIOD;
        end
        core_has <= 1'b1;
        core_config <= cfg_bytes;
      end
    end
  end

  // cfg_bytes must hold from one cfg_new to the next; a reset may cut a cfg_new pulse short
  always @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      bytes_known <= 1'b0;
    end else begin
      if (bytes_known && !cfg_new && cfg_bytes !== cfg_bytes_before) fail("cfg_bytes changed without cfg_new");
      if (cfg_new) bytes_known <= 1'b1;
      cfg_bytes_before <= cfg_bytes;
    end
  end

  // Length of a whole handshake, update edge to the ring side idle again
  logic busy_seen = 1'b0;
  real  handshake_max = 0.0;

  always @(posedge ring_clk) begin
    #0.01;
    if (measure && busy_seen === 1'b1 && dut.busy === 1'b0 && ($realtime - update_time) / CORE_PERIOD > handshake_max) begin
      handshake_max = ($realtime - update_time) / CORE_PERIOD;
    end
    busy_seen = dut.busy;
  end

  // The core must take the held word only after it settled, before the request rose
  realtime held_change_time = 0;
  realtime request_rise_time = 0;

  logic [127:0] held_seen;
  logic         request_seen = 1'b0;

  always @(posedge ring_clk) begin
    #0.01;
    if (dut.u_cdc.held !== held_seen) held_change_time = $realtime;
    if (dut.u_cdc.request === 1'b1 && request_seen !== 1'b1) request_rise_time = $realtime;
    held_seen = dut.u_cdc.held;
    request_seen = dut.u_cdc.request;
  end

  always @(posedge core_clk) begin
    if (core_rst_n && dut.u_cdc.take) begin
      if (!(held_change_time < request_rise_time)) fail("held word changed after the request rose");
      if ($realtime - request_rise_time < 2.0 * CORE_PERIOD - 0.02) fail("held word taken before the request passed two core flops");
    end
  end

  // The same for the status word in the other direction, which is launched on the edge that raises its request
  realtime hold_change_time = 0;
  realtime status_request_time = 0;

  realtime last_status_take = 0;
  real     status_gap_max = 0.0;

  logic [71:0] hold_seen;
  logic        status_request_seen = 1'b0;

  always @(posedge core_clk) begin
    #0.01;
    if (dut.u_status_cdc.hold !== hold_seen) hold_change_time = $realtime;
    if (dut.u_status_cdc.request === 1'b1 && status_request_seen !== 1'b1) status_request_time = $realtime;
    hold_seen = dut.u_status_cdc.hold;
    status_request_seen = dut.u_status_cdc.request;
  end

  always @(posedge ring_clk) begin
    if (!dut.ring_rst_sync_n || !core_rst_n) last_status_take = 0;
    if (dut.ring_rst_sync_n && dut.u_status_cdc.take) begin
      if (!(hold_change_time <= status_request_time)) fail("status word changed after its request rose");
      if ($realtime - status_request_time < 2.0 * RING_PERIOD - 0.02) fail("status word taken before its request passed two ring flops");
      if (last_status_take > 0 && $realtime - last_status_take > status_gap_max) status_gap_max = $realtime - last_status_take;
      last_status_take = $realtime;
    end
  end

  // HOST ON THE RING
  // Inputs change on the falling edge and are taken on the next rising edge.
  task automatic idle_ring(input int cycles);
    repeat (cycles) @(negedge ring_clk);
  endtask

  task automatic shift_in(input logic [127:0] bytes);
    for (int i = 15; i >= 0; i--) begin
      @(negedge ring_clk);
      ring_shift = 1'b1;
      ring_in = bytes[8 * i +: 8];
    end
    @(negedge ring_clk);
    ring_shift = 1'b0;
    ring_in = 8'd0;
  endtask

  task automatic shift_out(output logic [127:0] bytes);
    for (int i = 15; i >= 0; i--) begin
      @(negedge ring_clk);
      bytes[8 * i +: 8] = ring_out;
      ring_shift = 1'b1;
      ring_in = 8'd0;
    end
    @(negedge ring_clk);
    ring_shift = 1'b0;
  endtask

  // Pulses ring_update; a reset of the given kind may start reset_delay ns after the update edge
  task automatic update(input int reset_kind, input real reset_delay);
    @(negedge ring_clk);
    ring_update = 1'b1;
    @(posedge ring_clk);
    update_time = $realtime;
    if (reset_kind >= 0) begin
      fork
        begin
          #(reset_delay);
          pulse_resets(reset_kind);
        end
      join_none
    end
    @(negedge ring_clk);
    ring_update = 1'b0;
  endtask

  task automatic capture();
    @(negedge ring_clk);
    ring_capture = 1'b1;
    @(negedge ring_clk);
    ring_capture = 1'b0;
  endtask

  task automatic read_status(output logic [127:0] bytes);
    capture();
    shift_out(bytes);
  endtask

  realtime reset_start_time = 0;
  realtime core_release_time = 0;
  real     resend;
  real     resend_min = 1.0e9;
  real     resend_max = 0.0;
  bit      resetting = 1'b0;

  task automatic pulse_resets(input int kind);
    resetting = 1'b1;
    reset_start_time = $realtime;
    if (kind != RING_ONLY) core_rst_pin_n = 1'b0;
    if (kind != CORE_ONLY) ring_rst_pin_n = 1'b0;
    if (kind == CORE_ONLY) begin
      #(CORE_RESET_MIN);
      core_rst_pin_n = 1'b1;
      core_release_time = $realtime;
    end else if (kind == RING_ONLY) begin
      #(RING_RESET_MIN);
      ring_rst_pin_n = 1'b1;
    end else begin
      #(RING_RESET_MIN);
      ring_rst_pin_n = 1'b1;
      #(CORE_RESET_MIN - RING_RESET_MIN);
      core_rst_pin_n = 1'b1;
    end
    resetting = 1'b0;
  endtask

  // After the ring reset pin rises the ring is still in reset for two edges; the third takes the first operation
  task automatic wait_ring_ready();
    wait (ring_rst_pin_n === 1'b1);
    @(posedge ring_clk);
    @(posedge ring_clk);
  endtask

  task automatic wait_commit(input logic [127:0] expected, input string what);
    realtime start;
    start = $realtime;
    while (!(core_has && core_config === expected) && $realtime - start < 4000.0) begin
      @(posedge core_clk);
    end
    if (!(core_has && core_config === expected)) fail($sformatf("%s: no commit of %h", what, expected));
  endtask

  task automatic check_flags(input logic [127:0] status, input bit valid, input bit busy,
                             input bit rejected, input bit ignored, input logic [7:0] seq,
                             input string what);
    if (status[3:0] !== {ignored, rejected, busy, valid}) begin
      fail($sformatf("%s: flags %b, expected %b", what, status[3:0], {ignored, rejected, busy, valid}));
    end
    if (status[7:4] !== 4'd0) fail($sformatf("%s: spare flag bits %b", what, status[7:4]));
    if (status[15:8] !== seq) fail($sformatf("%s: last seq %h, expected %h", what, status[15:8], seq));
  endtask

  // Loads a configuration with both resets clean, so each sweep step starts alike
  task automatic clean_start(input logic [127:0] first);
    commit_forbidden = 1'b1;
    core_rst_pin_n = 1'b0;
    ring_rst_pin_n = 1'b0;
    #(300.0 + 0.37 * $urandom_range(0, 100));
    ring_rst_pin_n = 1'b1;
    core_rst_pin_n = 1'b1;
    wait_ring_ready();
    allowed_old = first;
    allowed_new = first;
    commit_forbidden = 1'b0;
    shift_in(first);
    update(-1, 0.0);
    wait_commit(first, "clean start");
  endtask

  // TESTS
  logic [127:0] status;
  logic [127:0] config_a;
  logic [127:0] config_b;
  logic [127:0] config_c;
  int           accepted = 0;
  int           rejected_count = 0;
  int           outcome_none = 0;
  int           outcome_old = 0;
  int           outcome_new = 0;

  task automatic test_power_up();
    // Both resets together at their minimum lengths, from a random state
    #0.5;
    core_rst_pin_n = 1'b0;
    ring_rst_pin_n = 1'b0;
    fork
      begin
        #(CORE_RESET_MIN);
        core_rst_pin_n = 1'b1;
      end
      begin
        #(RING_RESET_MIN);
        ring_rst_pin_n = 1'b1;
      end
    join
    idle_ring(30);
    if (commits != 0) fail("commit after power-up reset");
    if (ring_out !== 8'd0) fail("ring_out not zero after reset");
    if (cfg_new !== 1'b0) fail("cfg_new unknown or high after reset");
    shift_out(status);
    if (status !== '0) fail($sformatf("chain not cleared by reset: %h", status));
    read_status(status);
    check_flags(status, 1'b0, 1'b0, 1'b0, 1'b0, 8'd0, "power-up");
  endtask

  task automatic test_transfer();
    config_a = make_config(8'h11, 1'b0, 10'd25, 10'd814, 10'd0, 10'd0, 10'd26, 6'd4, 8'd40, 4'd2, 4'd2, 8'h63);
    allowed_old = config_a;
    allowed_new = config_a;
    commit_forbidden = 1'b0;
    shift_in(config_a);
    update(-1, 0.0);
    wait_commit(config_a, "first transfer");
    if (cfg_bytes !== config_a) fail("cfg_bytes differ from the shifted configuration");
    idle_ring(10);
    read_status(status);
    check_flags(status, 1'b1, 1'b0, 1'b0, 1'b0, 8'h11, "after transfer");
  endtask

  task automatic test_status();
    logic [127:0] expected;
    for (int round = 0; round < 4; round++) begin
      st_seq_in_use = 8'($urandom);
      st_occasions = 16'($urandom);
      st_detections = 16'($urandom);
      st_framing = 8'($urandom);
      st_hold_cycles = 24'($urandom);
      // refreshed continuously, so a few ring cycles are enough
      idle_ring(12);
      read_status(status);
      expected = {40'd0, st_hold_cycles, st_framing, st_detections, st_occasions, st_seq_in_use, 8'h11, 8'h01};
      if (status !== expected) fail($sformatf("status %h, expected %h", status, expected));
    end
  endtask

  task automatic test_priority();
    int commits_before;
    config_b = make_config(8'h22, 1'b1, 10'd1, 10'd838, 10'd420, 10'd419, 10'd13, 6'd7, 8'd12, 4'd4, 4'd8, 8'h21);
    shift_in(config_b);
    commits_before = commits;

    // capture and update together: capture only
    @(negedge ring_clk);
    ring_capture = 1'b1;
    ring_update = 1'b1;
    ring_shift = 1'b1;
    @(negedge ring_clk);
    ring_capture = 1'b0;
    ring_update = 1'b0;
    ring_shift = 1'b0;
    idle_ring(20);
    if (commits != commits_before) fail("update carried out together with capture");
    shift_out(status);
    check_flags(status, 1'b1, 1'b0, 1'b0, 1'b0, 8'h11, "capture with update");

    // update and shift together: update only
    allowed_old = config_a;
    allowed_new = config_b;
    shift_in(config_b);
    @(negedge ring_clk);
    ring_update = 1'b1;
    ring_shift = 1'b1;
    ring_in = 8'hEE;
    @(negedge ring_clk);
    ring_update = 1'b0;
    ring_shift = 1'b0;
    ring_in = 8'h00;
    wait_commit(config_b, "update with shift");
    shift_out(status);
    if (status !== config_b) fail("chain shifted together with update");
    config_a = config_b;
  endtask

  task automatic test_rejects();
    logic [127:0] bad [10];
    int commits_start;
    bad[0] = make_config(8'h30, 1'b0, 10'd0, 10'd5, 10'd0, 10'd0, 10'd26, 6'd4, 8'd8, 4'd1, 4'd1, 8'h00);
    bad[1] = make_config(8'h31, 1'b0, 10'd5, 10'd839, 10'd0, 10'd0, 10'd26, 6'd4, 8'd8, 4'd1, 4'd1, 8'h00);
    bad[2] = make_config(8'h32, 1'b1, 10'd5, 10'd6, 10'd0, 10'd7, 10'd26, 6'd4, 8'd8, 4'd1, 4'd1, 8'h00);
    bad[3] = make_config(8'h33, 1'b1, 10'd5, 10'd6, 10'd7, 10'd1023, 10'd26, 6'd4, 8'd8, 4'd1, 4'd1, 8'h00);
    bad[4] = make_config(8'h34, 1'b0, 10'd5, 10'd6, 10'd0, 10'd0, 10'd26, 6'd4, 8'd8, 4'd0, 4'd1, 8'h00);
    bad[5] = make_config(8'h35, 1'b0, 10'd5, 10'd6, 10'd0, 10'd0, 10'd26, 6'd4, 8'd8, 4'd3, 4'd11, 8'h00);
    bad[6] = make_config(8'h36, 1'b0, 10'd5, 10'd6, 10'd0, 10'd0, 10'd12, 6'd0, 8'd8, 4'd1, 4'd1, 8'h00);
    bad[7] = make_config(8'h37, 1'b0, 10'd5, 10'd6, 10'd0, 10'd0, 10'd420, 6'd0, 8'd8, 4'd1, 4'd1, 8'h00);
    // ncs 13 gives 15 bins, so a guard of 8 leaves no core bin
    bad[8] = make_config(8'h38, 1'b0, 10'd5, 10'd6, 10'd0, 10'd0, 10'd13, 6'd8, 8'd8, 4'd1, 4'd1, 8'h00);
    bad[9] = make_config(8'h39, 1'b0, 10'd5, 10'd6, 10'd0, 10'd0, 10'd26, 6'd4, 8'd8, 4'd1, 4'd0, 8'h00);
    for (int i = 0; i < 10; i++) begin
      if (model_accept(bad[i])) fail($sformatf("model accepts reject case %0d", i));
      commits_start = commits;
      shift_in(bad[i]);
      update(-1, 0.0);
      idle_ring(10);
      if (commits != commits_start) fail($sformatf("rejected case %0d was transferred", i));
      read_status(status);
      check_flags(status, 1'b1, 1'b0, 1'b1, 1'b0, config_a[7:0], $sformatf("reject case %0d", i));
    end
  endtask

  task automatic test_ignored();
    int commits_start;
    config_b = make_config(8'h41, 1'b0, 10'd129, 10'd710, 10'd0, 10'd0, 10'd59, 6'd10, 8'd20, 4'd8, 4'd4, 8'h00);
    config_c = make_config(8'h42, 1'b0, 10'd130, 10'd709, 10'd0, 10'd0, 10'd59, 6'd10, 8'd20, 4'd8, 4'd4, 8'h00);
    cfg_room = 1'b0;
    allowed_old = config_a;
    allowed_new = config_b;
    commits_start = commits;
    shift_in(config_b);
    update(-1, 0.0);
    shift_in(config_c);
    update(-1, 0.0);
    idle_ring(10);
    if (commits != commits_start) fail("commit while cfg_room is low");
    read_status(status);
    check_flags(status, 1'b1, 1'b1, 1'b0, 1'b1, 8'h41, "update while busy");
    // an invalid word while busy is ignored, not checked
    shift_in('0);
    update(-1, 0.0);
    read_status(status);
    check_flags(status, 1'b1, 1'b1, 1'b0, 1'b1, 8'h41, "invalid update while busy");
    cfg_room = 1'b1;
    wait_commit(config_b, "pending transfer");
    idle_ring(10);
    read_status(status);
    check_flags(status, 1'b1, 1'b0, 1'b0, 1'b1, 8'h41, "after pending transfer");
    allowed_old = config_b;
    allowed_new = config_c;
    shift_in(config_c);
    update(-1, 0.0);
    wait_commit(config_c, "after ignored update");
    idle_ring(10);
    read_status(status);
    check_flags(status, 1'b1, 1'b0, 1'b0, 1'b0, 8'h42, "after ignored update");
    config_a = config_c;
  endtask

  task automatic test_random(input bit toggle_room);
    logic [127:0] next;
    bit           good;
    int           commits_start;
    for (int i = 0; i < RANDOM_CONFIGS; i++) begin
      next = random_config(8'($urandom), 1'b0);
      good = model_accept(next);
      allowed_old = config_a;
      allowed_new = next;
      commits_start = commits;
      shift_in(next);
      update(-1, 0.0);
      if (good) begin
        accepted++;
        wait_commit(next, "random configuration");
        config_a = next;
      end else begin
        rejected_count++;
        idle_ring(8);
        if (commits != commits_start) fail($sformatf("rejected configuration %h was transferred", next));
      end
      // let the last transfer finish before the next update
      idle_ring(8);
      read_status(status);
      check_flags(status, 1'b1, 1'b0, !good, 1'b0, config_a[7:0], "random configuration");
    end
    if (toggle_room) cfg_room = 1'b1;
  endtask

  // cfg_room toggles while random configurations go through
  bit room_toggling = 1'b0;

  always @(posedge core_clk) begin
    if (room_toggling) cfg_room <= ($urandom_range(0, 3) != 0);
  end

  task automatic sweep(input int kind);
    realtime      quiet_after;
    for (int step = 0; step < SWEEP_STEPS; step++) begin
      config_a = random_config(8'(2 * step), 1'b1);
      config_b = random_config(8'(2 * step + 1), 1'b1);
      clean_start(config_a);
      idle_ring($urandom_range(0, 3));
      #(0.13 * $urandom_range(0, 300));
      allowed_old = config_a;
      allowed_new = config_b;
      shift_in(config_b);
      update(kind, step * CORE_PERIOD / 2.0);
      wait (resetting == 1'b1);
      wait (resetting == 1'b0);

      if (kind == CORE_ONLY) begin
        // the ring sends the held word again by itself
        wait_commit(config_b, $sformatf("core reset step %0d", step));
        resend = ($realtime - CORE_PERIOD - core_release_time) / CORE_PERIOD;
        if (resend < resend_min) resend_min = resend;
        if (resend > resend_max) resend_max = resend;
        idle_ring(10);
        read_status(status);
        check_flags(status, 1'b1, 1'b0, 1'b0, 1'b0, config_b[7:0], $sformatf("core reset step %0d", step));
      end else begin
        // the first operation right after the ring reset loads a new word
        wait_ring_ready();
        quiet_after = reset_start_time + 4.0 * CORE_PERIOD;
        if (last_commit_time > quiet_after) fail($sformatf("commit after the ring reset, step %0d", step));
        if (kind == BOTH && core_has) fail($sformatf("core kept a configuration through its reset, step %0d", step));
        if (kind == RING_ONLY && !core_has) fail($sformatf("core lost its configuration, step %0d", step));
        if (kind == RING_ONLY && core_config !== config_a && core_config !== config_b) begin
          fail($sformatf("core holds a mix after the ring reset, step %0d", step));
        end
        if (kind == RING_ONLY && core_config === config_a) outcome_old++;
        if (kind == RING_ONLY && core_config === config_b) outcome_new++;
        if (kind == BOTH && last_commit_time < update_time) outcome_none++;
        config_c = random_config(8'(2 * step + 100), 1'b1);
        allowed_old = config_c;
        allowed_new = config_c;
        if (step % 2 == 1) begin
          read_status(status);
          check_flags(status, 1'b0, 1'b0, 1'b0, 1'b0, 8'd0, $sformatf("ring reset step %0d", step));
        end
        shift_in(config_c);
        update(-1, 0.0);
        if (last_commit_time > quiet_after && last_commit_time < update_time) begin
          fail($sformatf("transfer without update after the ring reset, step %0d", step));
        end
        wait_commit(config_c, $sformatf("after ring reset step %0d", step));
      end
    end
  endtask

  task automatic test_reset_held_ring();
    // operations during the ring reset and its two release edges are not taken
    @(negedge ring_clk);
    ring_rst_pin_n = 1'b0;
    ring_shift = 1'b1;
    ring_in = 8'hA5;
    #(RING_RESET_MIN);
    ring_rst_pin_n = 1'b1;
    @(posedge ring_clk);
    @(posedge ring_clk);
    @(negedge ring_clk);
    ring_shift = 1'b0;
    ring_in = 8'h00;
    shift_out(status);
    if (status !== '0) fail($sformatf("shift taken while the ring was in reset: %h", status));
  endtask

  initial begin
    test_power_up();
    test_transfer();
    test_status();
    test_priority();
    test_rejects();
    test_ignored();
    test_reset_held_ring();
    shift_in(config_a);
    allowed_old = config_a;
    allowed_new = config_a;
    update(-1, 0.0);
    wait_commit(config_a, "reload after ring reset test");
    idle_ring(20);

    measure = 1'b1;
    test_random(1'b0);
    measure = 1'b0;
    room_toggling = 1'b1;
    test_random(1'b1);
    room_toggling = 1'b0;
    cfg_room = 1'b1;

    sweep(CORE_ONLY);
    sweep(RING_ONLY);
    sweep(BOTH);

    $display("transfers accepted %0d, rejected %0d", accepted, rejected_count);
    $display("ring reset sweep: core kept old %0d, took new %0d", outcome_old, outcome_new);
    $display("both resets sweep: no commit after update %0d of %0d", outcome_none, SWEEP_STEPS);
    $display("latency ring_update edge to cfg_new: %0.1f to %0.1f core cycles", latency_min, latency_max);
    $display("core reset pin release to cfg_new of the resent word: %0.1f to %0.1f core cycles", resend_min, resend_max);
    $display("longest gap between status copies: %0.1f ns", status_gap_max);
    $display("longest handshake, update edge to busy low: %0.1f core cycles, sweep covers %0.1f", handshake_max, SWEEP_STEPS / 2.0);
    if (errors != 0) begin
      $fatal(1, "FAIL: %0d errors", errors);
    end
    $display("PASS");
    $finish;
  end

  initial begin
    #(20.0e6);
    $fatal(1, "FAIL: watchdog");
  end

endmodule
