// Lane testbench: broadcast beats in, profile stream checked against the reference model.
module prach_lane_tb;

  localparam int MAX_BEATS = 65536;
  localparam int HOLD_DELAY = 3;           // st_hold to bc_valid through the top's registers
  localparam int QUEUE_DEPTH = 6;          // top's profile queue behind its pin registers

  logic        clk;
  logic        rst_n;
  logic        bc_valid;
  logic        bc_sop;
  logic [31:0] bc_data;
  logic [15:0] bc_tag;
  logic [9:0]  cfg_q;
  logic        pdp_valid;
  logic        pdp_head;
  logic [63:0] pdp_data;
  logic        pdp_ready;
  logic        st_hold;
  // Not checked, since scan_en is held low
  /* verilator lint_off UNUSEDSIGNAL */
  logic [7:0]  scan_out;
  /* verilator lint_on UNUSEDSIGNAL */

  prach_lane dut (
    .core_clk  (clk),
    .core_rst_n(rst_n),
    .scan_en   (1'b0),
    .test_mode (1'b0),
    .scan_in   (8'd0),
    .scan_out  (scan_out),
    .bc_valid  (bc_valid),
    .bc_sop    (bc_sop),
    .bc_data   (bc_data),
    .bc_tag    (bc_tag),
    .cfg_q     (cfg_q),
    .pdp_valid (pdp_valid),
    .pdp_head  (pdp_head),
    .pdp_data  (pdp_data),
    .pdp_ready (pdp_ready),
    .st_hold   (st_hold)
  );

  initial begin
    clk = 1'b0;
    forever #5 clk = ~clk;
  end

  logic [63:0] stim [MAX_BEATS + 1];
  logic [63:0] expected [MAX_BEATS + 1];
  string       stim_file;
  string       expect_file;
  bit          stress;
  int          total_beats;
  int          total_expected;
  int          errors;
  int          received;
  int          hold_cycles;
  bit          stimulus_done;
  longint      cycle;
  longint      final_beat_cycle;
  longint      header_cycle;

  // BROADCAST
  logic [HOLD_DELAY-1:0] hold_line;

  always_ff @(posedge clk) hold_line <= {hold_line[HOLD_DELAY-2:0], st_hold};

  initial begin
    if (!$value$plusargs("stim=%s", stim_file)) $fatal(1, "no +stim=FILE");
    if (!$value$plusargs("expect=%s", expect_file)) $fatal(1, "no +expect=FILE");
    $readmemh(stim_file, stim);
    $readmemh(expect_file, expected);
    total_beats = int'(stim[0]);
    total_expected = int'(expected[0]);
    stress = $test$plusargs("stress");
    errors = 0;
    hold_cycles = 0;
    stimulus_done = 1'b0;
    final_beat_cycle = -1;
    header_cycle = -1;
    hold_line = '0;
    // A falling edge, so that the asynchronous reset acts from any start state.
    rst_n = 1'b1;
    #1 rst_n = 1'b0;
    bc_valid = 1'b0;
    bc_sop = 1'b0;
    bc_data = '0;
    bc_tag = '0;
    cfg_q = '0;
    repeat (5) @(negedge clk);
    rst_n = 1'b1;
    repeat (3) @(negedge clk);

    for (int i = 1; i <= total_beats; i++) begin
      bc_valid = 1'b0;
      while (hold_line[HOLD_DELAY-1] || (stress && $urandom_range(7) == 0)) @(negedge clk);
      bc_valid = 1'b1;
      bc_sop = stim[i][60];
      bc_tag = stim[i][59:44];
      cfg_q = stim[i][41:32];
      bc_data = stim[i][31:0];
      if (final_beat_cycle < 0 && stim[i][52] && !stim[i][59] && i > 1023 && stim[i - 1023][60])
        final_beat_cycle = cycle;
      @(negedge clk);
    end
    bc_valid = 1'b0;
    stimulus_done = 1'b1;
  end

  always @(posedge clk) if (st_hold) hold_cycles++;

  initial cycle = 0;

  always @(posedge clk) begin
    cycle++;
    if (pdp_valid && pdp_head && header_cycle < 0) header_cycle = cycle;
  end

  // PROFILE QUEUE
  // Every beat with pdp_valid is taken; pdp_ready only asks the lane to stop.
  logic        valid_q;
  logic        head_q;
  logic [63:0] data_q;
  int          queue_count;
  bit          take;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid_q <= 1'b0;
      pdp_ready <= 1'b0;
      queue_count = 0;
    end else begin
      take = (queue_count > 0) && (!stress || $urandom_range(2) == 0);
      if (valid_q) begin
        if (received >= total_expected) begin
          errors++;
          $display("ERROR unexpected beat %h", data_q);
        end else if (data_q !== expected[received + 1] || head_q !== (received % 513 == 0)) begin
          errors++;
          if (errors <= 10)
            $display("MISMATCH profile %0d beat %0d: head %b data %h, want %h",
                     received / 513, received % 513, head_q, data_q, expected[received + 1]);
        end
        received++;
      end
      queue_count = queue_count + int'(valid_q) - int'(take);
      if (queue_count > QUEUE_DEPTH) begin
        errors++;
        $display("ERROR profile queue overflow");
      end
      pdp_ready <= queue_count < 2;
      valid_q <= pdp_valid;
      head_q <= pdp_head;
      data_q <= pdp_data;
    end
  end

  initial received = 0;

  // END
  initial begin
    #2;
    wait (rst_n);
    fork
      wait (received == total_expected);
      begin
        wait (stimulus_done);
        repeat (20000) @(posedge clk);
        $display("ERROR time-out with %0d of %0d beats", received, total_expected);
        errors++;
      end
    join_any
    repeat (50) @(posedge clk);
    $display("beats %0d of %0d, hold cycles %0d", received, total_expected, hold_cycles);
    $display("cycles from the first final spectrum's last beat at the pins to its header at the pins: %0d",
             header_cycle - final_beat_cycle);
    if (errors != 0) $fatal(1, "FAIL prach_lane: %0d errors", errors);
    $display("PASS prach_lane");
    $finish;
  end

endmodule
