// Window maxima, partial stashes and the detection test of one conjugate root pair.
module picker_pair (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        advance,
  input  logic        merge_lower,    // fold the straddle stash into the lower stream
  input  logic        merge_upper,    // fold the window 0 stash into the upper stream
  input  logic [63:0] data_u,         // {entry(d + 512), entry(d)} of root u
  input  logic [63:0] data_c,         // same for the conjugate root
  input  logic [36:0] product_u,      // (mean * factor) >> 3 of root u
  input  logic [36:0] product_c,
  input  logic [5:0]  guard,
  input  logic        test_lower,     // test the lower stream's closed window
  input  logic        test_upper,     // test the upper stream's closed window
  input  logic        lower_active,
  input  logic        lower_first,
  input  logic [8:0]  lower_offset,
  input  logic        lower_close,
  input  logic        lower_partial,
  input  logic [5:0]  lower_v,
  input  logic [10:0] lower_core2,
  input  logic        upper_active,
  input  logic        upper_first,
  input  logic [8:0]  upper_offset,
  input  logic        upper_close,
  input  logic        upper_partial,
  input  logic [5:0]  upper_v,
  input  logic [10:0] upper_core2,
  input  logic [1:0]  slot_pop,       // 0: lower stream, 1: upper stream
  output logic [1:0]  slot_valid,
  output logic [53:0] slot_lower,     // {v, delay2, doppler2, level}
  output logic [53:0] slot_upper
);

  // RUNNING MAXIMA
  logic        max_gate_enable;
  logic        max_clk;
  logic [31:0] lower_max_u;
  logic [31:0] lower_max_c;
  logic [31:0] upper_max_u;
  logic [31:0] upper_max_c;
  logic [8:0]  lower_pos_u;
  logic [8:0]  lower_pos_c;
  logic [8:0]  upper_pos_u;
  logic [8:0]  upper_pos_c;
  logic [31:0] straddle_max_u;
  logic [31:0] straddle_max_c;
  logic [8:0]  straddle_pos_u;
  logic [8:0]  straddle_pos_c;
  logic [31:0] zero_max_u;
  logic [31:0] zero_max_c;
  logic [8:0]  zero_pos_u;
  logic [8:0]  zero_pos_c;

  assign max_gate_enable = advance || merge_lower || merge_upper;

  clock_gate u_max_gate (
    .clk        (clk),
    .enable     (max_gate_enable),
    .test_enable(scan_en),
    .gated_clk  (max_clk)
  );

  running_max u_lower_u (
    .clk       (max_clk),
    .advance   (advance),
    .merge     (merge_lower),
    .first     (lower_first),
    .active    (lower_active),
    .entry     (merge_lower ? straddle_max_u : data_u[31:0]),
    .offset    (merge_lower ? straddle_pos_u : lower_offset),
    .max_value (lower_max_u),
    .max_offset(lower_pos_u)
  );

  running_max u_lower_c (
    .clk       (max_clk),
    .advance   (advance),
    .merge     (merge_lower),
    .first     (lower_first),
    .active    (lower_active),
    .entry     (merge_lower ? straddle_max_c : data_c[31:0]),
    .offset    (merge_lower ? straddle_pos_c : lower_offset),
    .max_value (lower_max_c),
    .max_offset(lower_pos_c)
  );

  running_max u_upper_u (
    .clk       (max_clk),
    .advance   (advance),
    .merge     (merge_upper),
    .first     (upper_first),
    .active    (upper_active),
    .entry     (merge_upper ? zero_max_u : data_u[63:32]),
    .offset    (merge_upper ? zero_pos_u : upper_offset),
    .max_value (upper_max_u),
    .max_offset(upper_pos_u)
  );

  running_max u_upper_c (
    .clk       (max_clk),
    .advance   (advance),
    .merge     (merge_upper),
    .first     (upper_first),
    .active    (upper_active),
    .entry     (merge_upper ? zero_max_c : data_c[63:32]),
    .offset    (merge_upper ? zero_pos_c : upper_offset),
    .max_value (upper_max_c),
    .max_offset(upper_pos_c)
  );

  // PARTIAL STASHES
  // Window 0 from delay 0 comes first in the lower stream, and the straddling window's upper
  // part closes during the scan. Both wait here for the rest of their window.
  logic zero_stash;
  logic straddle_stash;
  logic zero_clk;
  logic straddle_clk;

  assign zero_stash = lower_close && lower_partial;
  assign straddle_stash = upper_close && upper_partial;

  clock_gate u_zero_gate (
    .clk        (clk),
    .enable     (zero_stash),
    .test_enable(scan_en),
    .gated_clk  (zero_clk)
  );

  clock_gate u_straddle_gate (
    .clk        (clk),
    .enable     (straddle_stash),
    .test_enable(scan_en),
    .gated_clk  (straddle_clk)
  );

  always_ff @(posedge zero_clk) begin
    zero_max_u <= lower_max_u;
    zero_max_c <= lower_max_c;
    zero_pos_u <= lower_pos_u;
    zero_pos_c <= lower_pos_c;
  end

  always_ff @(posedge straddle_clk) begin
    straddle_max_u <= upper_max_u;
    straddle_max_c <= upper_max_c;
    straddle_pos_u <= upper_pos_u;
    straddle_pos_c <= upper_pos_c;
  end

  // DETECTION TEST
  // One test serves both streams. When both close together the upper one waits a cycle,
  // and the picker takes no beat meanwhile, so its maxima stay in place.
  logic        found;
  logic [53:0] report;
  logic [1:0]  fill;
  logic        lower_clk;
  logic        upper_clk;

  pair_test u_test (
    .max_u    (test_upper ? upper_max_u : lower_max_u),
    .max_c    (test_upper ? upper_max_c : lower_max_c),
    .pos_u    (test_upper ? upper_pos_u : lower_pos_u),
    .pos_c    (test_upper ? upper_pos_c : lower_pos_c),
    .scaled_u (product_u),
    .scaled_c (product_c),
    .guard    (guard),
    .v        (test_upper ? upper_v : lower_v),
    .core2    (test_upper ? upper_core2 : lower_core2),
    .found    (found),
    .report   (report)
  );

  // PENDING REPORTS
  assign fill[0] = test_lower && found;
  assign fill[1] = test_upper && found;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      slot_valid <= '0;
    end else begin
      slot_valid <= (slot_valid & ~slot_pop) | fill;
    end
  end

  clock_gate u_lower_gate (
    .clk        (clk),
    .enable     (fill[0]),
    .test_enable(scan_en),
    .gated_clk  (lower_clk)
  );

  clock_gate u_upper_gate (
    .clk        (clk),
    .enable     (fill[1]),
    .test_enable(scan_en),
    .gated_clk  (upper_clk)
  );

  always_ff @(posedge lower_clk) begin
    slot_lower <= report;
  end

  always_ff @(posedge upper_clk) begin
    slot_upper <= report;
  end

`ifndef SYNTHESIS
  /* verilator lint_off SYNCASYNCNET */
  // Checks wait for a reset held over three clock edges, because flops start unknown and the
  // reset synchronizer alone can hold a reset for two.
  logic [1:0] reset_edges = 2'd0;
  logic       reset_seen;

  always @(posedge clk) begin
    if (!reset_seen) begin
      reset_edges <= (rst_n === 1'b0) ? reset_edges + 2'd1 : 2'd0;
    end
  end

  assign reset_seen = reset_edges == 2'd3;

  // A slot is refilled only after it has left, because windows are at least 15 beats long and
  // the picker stops taking beats while the report FIFO is full.
  assert property (@(posedge clk) disable iff (!reset_seen || !rst_n) !(fill[0] && slot_valid[0] && !slot_pop[0]));
  assert property (@(posedge clk) disable iff (!reset_seen || !rst_n) !(fill[1] && slot_valid[1] && !slot_pop[1]));
  /* verilator lint_on SYNCASYNCNET */
`endif

endmodule
