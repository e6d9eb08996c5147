// Peak picker: window maxima of the four profile streams, pair matching and reports.
module peak_picker (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,        // test enable of the clock gates
  input  logic [3:0]   pdp_valid,
  input  logic [3:0]   pdp_head,
  input  logic [255:0] pdp_data,
  output logic         pdp_take,
  input  logic         occ_valid,
  input  logic [5:0]   occ_number,
  input  logic [7:0]   occ_seq,
  input  logic         occ_mode8,
  input  logic [9:0]   occ_ncs,
  input  logic [5:0]   occ_guard,
  input  logic [7:0]   occ_factor,
  input  logic         occ_framing,
  output logic         occ_done,
  output logic         rpt_valid,
  input  logic         rpt_ready,
  output logic [63:0]  rpt_data,
  output logic         det_pulse,
  output logic         occ_pulse
);

  typedef enum logic [3:0] {
    IDLE,
    SETUP,
    HEAD,
    SETTLE,
    SCAN,
    MERGE,
    FINISH,
    CLOSE,
    DRAIN,
    DONE
  } state_t;

  state_t      state;
  logic        group;
  logic [8:0]  beat;
  logic [1:0]  timer;
  logic        all_valid;
  logic        take_head;
  logic        advance;
  logic        fifo_full;
  logic        push;
  logic [63:0] push_data;
  logic        push_eoo;
  logic [3:0]  slot_valid;
  logic [3:0]  slot_pop;
  logic        slots_empty;
  logic        test_lower;
  logic        test_upper;
  logic        test_clash;
  logic        upper_wait;

  // WINDOW GEOMETRY
  logic        setup_start;
  logic        setup_done;
  logic [9:0]  quotient;
  logic [9:0]  remainder;
  logic [9:0]  remainder_step;
  logic [5:0]  last_v;
  logic [9:0]  last_r;
  logic [9:0]  w0_last;
  logic [10:0] w0_core2;
  logic [10:0] gap_last;
  logic [10:0] lastwin_last;
  logic [10:0] lastwin_core2;
  logic        mid_found;
  logic [5:0]  mid_v;
  logic [9:0]  mid_r;
  logic [8:0]  mid_offset;
  logic [10:0] mid_last;
  logic [10:0] mid_core2;
  logic        straddle;

  assign setup_start = (state == IDLE) && occ_valid;
  assign straddle = mid_found && (mid_offset != 9'd0);

  window_setup u_setup (
    .clk           (clk),
    .rst_n         (rst_n),
    .start         (setup_start),
    .ncs           (occ_ncs),
    .guard         (occ_guard),
    .done          (setup_done),
    .quotient      (quotient),
    .remainder     (remainder),
    .remainder_step(remainder_step),
    .last_v        (last_v),
    .last_r        (last_r),
    .w0_last       (w0_last),
    .w0_core2      (w0_core2),
    .gap_last      (gap_last),
    .lastwin_last  (lastwin_last),
    .lastwin_core2 (lastwin_core2),
    .mid_found     (mid_found),
    .mid_v         (mid_v),
    .mid_r         (mid_r),
    .mid_offset    (mid_offset),
    .mid_last      (mid_last),
    .mid_core2     (mid_core2)
  );

  // BEAT INTAKE
  // Beats are taken from the FIFO heads without a register, so the running maxima compare
  // the head entries directly.
  assign all_valid = &pdp_valid;
  assign take_head = (state == HEAD) && all_valid;
  assign advance = (state == SCAN) && all_valid && !fifo_full && !test_clash;
  assign pdp_take = take_head || advance;

  // CONTROL
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= IDLE;
      group <= 1'b0;
      beat <= '0;
      timer <= '0;
    end else begin
      case (state)
        IDLE: begin
          group <= 1'b0;
          if (occ_valid) begin
            state <= SETUP;
          end
        end
        SETUP: begin
          if (setup_done) begin
            state <= HEAD;
          end
        end
        HEAD: begin
          beat <= '0;
          timer <= '0;
          if (take_head) begin
            state <= SETTLE;
          end
        end
        SETTLE: begin
          // Three cycles let the trackers' next-window pipelines settle on the new state.
          timer <= timer + 2'd1;
          if (timer == 2'd2) begin
            state <= SCAN;
          end
        end
        SCAN: begin
          if (advance) begin
            beat <= beat + 9'd1;
            if (beat == 9'd511) begin
              state <= MERGE;
            end
          end
        end
        MERGE: begin
          state <= FINISH;
        end
        FINISH: begin
          if (slots_empty && !upper_wait) begin
            state <= CLOSE;
          end
        end
        CLOSE: begin
          state <= DRAIN;
        end
        DRAIN: begin
          if (push_eoo) begin
            if (occ_mode8 && !group) begin
              group <= 1'b1;
              state <= HEAD;
            end else begin
              state <= DONE;
            end
          end
        end
        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  // HEADERS AND THRESHOLDS
  // The products start from the header beat and take 16 cycles, which ends before the first
  // complete window (15 beats after the settle cycles) can close.
  logic         header_clk;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [33:0]  mean_sum;             // the low bits only carry
  /* verilator lint_on UNUSEDSIGNAL */
  logic [31:0]  noise_floor;
  logic         saturated;
  logic [4:0]   mult_step;
  logic         mult_busy;
  logic         mult_clk;
  logic [39:0]  product [4];

  assign mean_sum = {2'd0, pdp_data[31:0]} + {2'd0, pdp_data[95:64]}
                  + {2'd0, pdp_data[159:128]} + {2'd0, pdp_data[223:192]};

  clock_gate u_header_gate (
    .clk        (clk),
    .enable     (take_head),
    .test_enable(scan_en),
    .gated_clk  (header_clk)
  );

  always_ff @(posedge header_clk) begin
    noise_floor <= mean_sum[33:2];
    saturated <= pdp_data[55] || pdp_data[119] || pdp_data[183] || pdp_data[247];
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      mult_step <= '0;
    end else if (take_head) begin
      mult_step <= 5'd16;
    end else if (mult_busy) begin
      mult_step <= mult_step - 5'd1;
    end
  end

  assign mult_busy = (mult_step != 5'd0);

  clock_gate u_mult_gate (
    .clk        (clk),
    .enable     (take_head || mult_busy),
    .test_enable(scan_en),
    .gated_clk  (mult_clk)
  );

  for (genvar i = 0; i < 4; i++) begin : g_mult
    threshold_mult u_mult (
      .clk    (mult_clk),
      .load   (take_head),
      .mean   (pdp_data[64 * i +: 32]),
      .factor (occ_factor),
      .product(product[i])
    );
  end

  // WINDOW TRACKERS
  logic        merge_lower;
  logic        merge_upper;
  logic        finish;
  logic        lower_active;
  logic        lower_first;
  logic [8:0]  lower_offset;
  logic        lower_close;
  logic        lower_partial;
  logic [5:0]  lower_v;
  logic [10:0] lower_core2;
  logic        upper_active;
  logic        upper_first;
  logic [8:0]  upper_offset;
  logic        upper_close;
  logic        upper_partial;
  logic [5:0]  upper_v;
  logic [10:0] upper_core2;

  assign merge_lower = (state == MERGE) && straddle;
  assign merge_upper = (state == MERGE) && (occ_guard != 6'd0);
  assign finish = (state == FINISH) && slots_empty && !upper_wait;

  // TEST ORDER
  assign test_lower = lower_close && !lower_partial;
  assign test_clash = test_lower && ((upper_close && !upper_partial) || upper_wait);
  assign test_upper = ((upper_close && !upper_partial) || upper_wait) && !test_lower;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      upper_wait <= 1'b0;
    end else begin
      upper_wait <= test_clash;
    end
  end

  window_track #(.UPPER(1'b0)) u_lower_track (
    .clk           (clk),
    .rst_n         (rst_n),
    .init          (take_head),
    .advance       (advance),
    .finish        (finish),
    .beat          (beat),
    .quotient      (quotient),
    .remainder     (remainder),
    .remainder_step(remainder_step),
    .guard         (occ_guard),
    .last_v        (last_v),
    .last_r        (last_r),
    .w0_last       (w0_last),
    .w0_core2      (w0_core2),
    .gap_last      (gap_last),
    .lastwin_last  (lastwin_last),
    .lastwin_core2 (lastwin_core2),
    .mid_found     (mid_found),
    .mid_v         (mid_v),
    .mid_r         (mid_r),
    .mid_offset    (mid_offset),
    .mid_last      (mid_last),
    .mid_core2     (mid_core2),
    .beat_active   (lower_active),
    .beat_first    (lower_first),
    .beat_offset   (lower_offset),
    .close         (lower_close),
    .close_partial (lower_partial),
    .close_v       (lower_v),
    .close_core2   (lower_core2)
  );

  window_track #(.UPPER(1'b1)) u_upper_track (
    .clk           (clk),
    .rst_n         (rst_n),
    .init          (take_head),
    .advance       (advance),
    .finish        (finish),
    .beat          (beat),
    .quotient      (quotient),
    .remainder     (remainder),
    .remainder_step(remainder_step),
    .guard         (occ_guard),
    .last_v        (last_v),
    .last_r        (last_r),
    .w0_last       (w0_last),
    .w0_core2      (w0_core2),
    .gap_last      (gap_last),
    .lastwin_last  (lastwin_last),
    .lastwin_core2 (lastwin_core2),
    .mid_found     (mid_found),
    .mid_v         (mid_v),
    .mid_r         (mid_r),
    .mid_offset    (mid_offset),
    .mid_last      (mid_last),
    .mid_core2     (mid_core2),
    .beat_active   (upper_active),
    .beat_first    (upper_first),
    .beat_offset   (upper_offset),
    .close         (upper_close),
    .close_partial (upper_partial),
    .close_v       (upper_v),
    .close_core2   (upper_core2)
  );

  // ROOT PAIRS
  logic [53:0] slot_data [4];

  for (genvar p = 0; p < 2; p++) begin : g_pair
    picker_pair u_pair (
      .clk          (clk),
      .rst_n        (rst_n),
      .scan_en      (scan_en),
      .advance      (advance),
      .merge_lower  (merge_lower),
      .merge_upper  (merge_upper),
      .data_u       (pdp_data[128 * p +: 64]),
      .data_c       (pdp_data[128 * p + 64 +: 64]),
      .product_u    (product[2 * p][39:3]),
      .product_c    (product[2 * p + 1][39:3]),
      .guard        (occ_guard),
      .test_lower   (test_lower),
      .test_upper   (test_upper),
      .lower_active (lower_active),
      .lower_first  (lower_first),
      .lower_offset (lower_offset),
      .lower_close  (lower_close),
      .lower_partial(lower_partial),
      .lower_v      (lower_v),
      .lower_core2  (lower_core2),
      .upper_active (upper_active),
      .upper_first  (upper_first),
      .upper_offset (upper_offset),
      .upper_close  (upper_close),
      .upper_partial(upper_partial),
      .upper_v      (upper_v),
      .upper_core2  (upper_core2),
      .slot_pop     (slot_pop[2 * p +: 2]),
      .slot_valid   (slot_valid[2 * p +: 2]),
      .slot_lower   (slot_data[2 * p]),
      .slot_upper   (slot_data[2 * p + 1])
    );
  end

  // REPORT SELECTION
  logic [1:0]  slot_pick;
  logic        pick_pair;
  logic        push_detection;
  logic [7:0]  detections;
  logic [63:0] detection_word;
  logic [63:0] eoo_word;

  assign slots_empty = (slot_valid == 4'd0);

  always_comb begin
    slot_pick = 2'd0;
    for (int i = 3; i >= 0; i--) begin
      if (slot_valid[i]) begin
        slot_pick = 2'(i);
      end
    end
  end

  assign pick_pair = slot_pick[1];
  assign push_detection = !slots_empty && !fifo_full;
  assign slot_pop = push_detection ? (4'd1 << slot_pick) : 4'd0;
  assign push_eoo = (state == DRAIN) && slots_empty && !upper_wait && !fifo_full;
  assign push = push_detection || push_eoo;

  assign detection_word = {2'b01, occ_number, group, pick_pair, slot_data[slot_pick]};
  assign eoo_word = {2'b10, occ_number, group, 1'b0, occ_seq, 2'b00, saturated, occ_framing,
                     detections, 2'b00, noise_floor};
  assign push_data = push_detection ? detection_word : eoo_word;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      detections <= '0;
    end else if (take_head) begin
      detections <= '0;
    end else if (push_detection && (detections != 8'hff)) begin
      detections <= detections + 8'd1;
    end
  end

  assign det_pulse = push_detection;
  assign occ_pulse = push_eoo && !(occ_mode8 && !group);
  assign occ_done = (state == DONE);

  // REPORT FIFO
  report_fifo u_fifo (
    .clk      (clk),
    .rst_n    (rst_n),
    .scan_en  (scan_en),
    .push     (push),
    .push_data(push_data),
    .full     (fifo_full),
    .rpt_valid(rpt_valid),
    .rpt_ready(rpt_ready),
    .rpt_data (rpt_data)
  );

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

  // ASSERTIONS
  // Thresholds are ready long before the first complete window can close.
  assert property (@(posedge clk) disable iff (!reset_seen || !rst_n)
    !(mult_busy && ((lower_close && !lower_partial) || (upper_close && !upper_partial))));
  assert property (@(posedge clk) disable iff (!reset_seen || !rst_n) !(take_head && (pdp_head != 4'hf)));
  assert property (@(posedge clk) disable iff (!reset_seen || !rst_n) !(advance && (pdp_head != 4'h0)));
  assert property (@(posedge clk) disable iff (!reset_seen || !rst_n)
    !(take_head && ((pdp_data[57] != group) || (pdp_data[63:58] != occ_number))));
  /* verilator lint_on SYNCASYNCNET */
`endif

endmodule
