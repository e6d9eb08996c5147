// Broadcast hold episodes and the status hold count, bound into the top.
module hold8_check (
  input logic       core_clk,
  input logic       core_rst_n,
  input logic       rst_n,            // the top's synchronized core reset
  input logic [3:0] lane_hold,        // st_hold of each lane as the pass controller takes it
  input logic       ring_clk,
  input logic       ring_rst_n,
  input logic       ring_shift,
  input logic       ring_capture,
  input logic       ring_update,
  input logic [7:0] ring_out
);
  timeunit 1ns;
  timeprecision 1ps;

  // LIMITS
  // A cut in 8-root mode holds the broadcast for up to 512 cycles (Shorebird-PRACH interface,
  // section Report latency).
  localparam int HOLD_LIMIT = 512;
  // A capture shows the counters of one core cycle at most 347 ns before it (Shorebird-PRACH
  // interface, section Status bytes). The counter is a register behind the hold and the copy is
  // loaded from it a cycle later, so four core cycles are added to the window.
  localparam real COPY_AGE_NS = 347.0;
  localparam int  COUNTER_LAG_CYCLES = 4;
  localparam int  HISTORY = 256;

  // FAILURE
  bit failed = 1'b0;

  task automatic fail(input string reason);
    if (!failed) begin
      failed = 1'b1;
      $display("HOLD8 FAIL: %s", reason);
      $fatal(1, "broadcast hold check failed");
    end
  endtask

  // HOLD EPISODES
  int  cycle = 0;
  bit  reset_seen = 1'b0;
  bit  started = 1'b0;
  int  held_cycles = 0;
  int  run_length = 0;
  int  run_start = 0;
  int  episodes = 0;
  int  longest = 0;
  real period_ns = 0.0;
  real last_edge_ns = -1.0;
  real history_ns [HISTORY];
  int  history_count [HISTORY];

  // The cycle number is the bench's, which counts core edges from time zero
  always @(posedge core_clk) begin
    if (last_edge_ns >= 0.0)
      period_ns = $realtime - last_edge_ns;
    last_edge_ns = $realtime;

    // The run starts at the release of the first reset at the port, and the synchronizer's
    // output may pulse before it
    if (started && rst_n !== 1'b1)
      fail($sformatf("core reset in cycle %0d after the start, which this check does not cover", cycle));
    if (core_rst_n === 1'b0)
      reset_seen = 1'b1;
    if (reset_seen && rst_n === 1'b1)
      started = 1'b1;

    if (started) begin
      if ($isunknown(lane_hold))
        fail($sformatf("lane hold unknown in cycle %0d", cycle));
      if (|lane_hold) begin
        if (run_length == 0)
          run_start = cycle;
        run_length++;
        held_cycles++;
        if (run_length > HOLD_LIMIT)
          fail($sformatf("broadcast held for over %0d cycles from cycle %0d", HOLD_LIMIT, run_start));
      end else if (run_length > 0) begin
        end_episode();
      end
    end

    history_ns[cycle % HISTORY] = $realtime;
    history_count[cycle % HISTORY] = held_cycles;
    cycle++;
  end

  task automatic end_episode();
    episodes++;
    if (run_length > longest)
      longest = run_length;
    $display("HOLD8 INFO broadcast held for %0d cycles from cycle %0d", run_length, run_start);
    run_length = 0;
  endtask

  // The count of held cycles at the newest core edge at or before the given time
  function automatic int held_before(input real time_ns);
    int index;
    for (int age = 1; age <= HISTORY; age++) begin
      index = (cycle - age) % HISTORY;
      if (index < 0)
        index += HISTORY;
      if (history_ns[index] <= time_ns && history_ns[index] > 0.0)
        return history_count[index];
    end
    return 0;
  endfunction

  // STATUS READS
  // The host captures and then reads R15 first, one byte a shift. A read is checked once all
  // sixteen bytes have passed ring_out, against the held cycles over the capture's window.
  bit          reading = 1'b0;
  int          bytes_read;
  logic [7:0]  status [16];
  int          lowest;
  int          highest;
  int          reads = 0;
  int          capture_cycle;
  bit          settled = 1'b0;               // a read has shown every held cycle of the run
  int          settled_count;

  always @(posedge ring_clk) begin
    if (ring_rst_n !== 1'b1) begin
      reading = 1'b0;
    end else if (ring_capture === 1'b1) begin
      reading = 1'b1;
      bytes_read = 0;
      capture_cycle = cycle;
      highest = held_cycles;
      lowest = held_before($realtime - COPY_AGE_NS - COUNTER_LAG_CYCLES * period_ns);
    end else if (ring_update === 1'b1) begin
      reading = 1'b0;
    end else if (ring_shift === 1'b1 && reading) begin
      status[15 - bytes_read] = ring_out;
      bytes_read++;
      if (bytes_read == 16) begin
        reading = 1'b0;
        check_read();
      end
    end
  end

  task automatic check_read();
    int shown;
    shown = int'({status[10], status[9], status[8]});
    reads++;
    $display("HOLD8 INFO status read %0d captured near cycle %0d: R8 to R10 give %0d, held cycles %0d to %0d in the window",
             reads, capture_cycle, shown, lowest, highest);
    if ($isunknown({status[10], status[9], status[8]}))
      fail($sformatf("status read %0d: R8 to R10 unknown", reads));
    if (shown < lowest || shown > highest)
      fail($sformatf("status read %0d: hold count %0d, the broadcast was held for %0d cycles%s", reads, shown,
                     highest, lowest == highest ? "" : $sformatf(" (%0d at the window's start)", lowest)));
    if (lowest == highest && run_length == 0) begin
      settled = 1'b1;
      settled_count = shown;
    end
  endtask

  // END OF RUN
  final begin
    if (!failed) begin
      if (run_length > 0)
        end_episode();
      if (episodes == 0)
        $display("HOLD8 FAIL: the broadcast was never held, so the run checks nothing");
      else if (!settled || settled_count != held_cycles)
        $display("HOLD8 FAIL: no status read after the last hold shows its %0d held cycles", held_cycles);
      else
        $display("HOLD8 PASS: %0d hold episodes, longest %0d cycles (limit %0d), %0d cycles held, status hold count %0d",
                 episodes, longest, HOLD_LIMIT, held_cycles, settled_count);
    end
  end

endmodule

bind shorebird_prach hold8_check u_hold8_check (
  .core_clk     (core_clk),
  .core_rst_n   (core_rst_n),
  .rst_n        (rst_n),
  .lane_hold    (hold),
  .ring_clk     (ring_clk),
  .ring_rst_n   (ring_rst_n),
  .ring_shift   (ring_shift),
  .ring_capture (ring_capture),
  .ring_update  (ring_update),
  .ring_out     (ring_out)
);
