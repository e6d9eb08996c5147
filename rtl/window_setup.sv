// Derives the cyclic-shift window edges of one occasion from ncs and the guard.
module window_setup (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        start,          // one cycle, with ncs and guard stable until done
  input  logic [9:0]  ncs,
  input  logic [5:0]  guard,
  output logic        done,           // level, until the next start
  output logic [9:0]  quotient,       // Q = floor(ncs * 1024 / 839)
  output logic [9:0]  remainder,      // R = ncs * 1024 mod 839
  output logic [9:0]  remainder_step, // 839 - R
  output logic [5:0]  last_v,         // nwin - 1
  output logic [9:0]  last_r,         // r(nwin - 1)
  output logic [9:0]  w0_last,        // last position of window 0 before the gap
  output logic [10:0] w0_core2,       // 2 * (Q - 2G)
  output logic [10:0] gap_last,       // last position of the gap
  output logic [10:0] lastwin_last,   // last position of window nwin - 1
  output logic [10:0] lastwin_core2,
  output logic        mid_found,      // delay 512 lies in a window v >= 1
  output logic [5:0]  mid_v,
  output logic [9:0]  mid_r,
  output logic [8:0]  mid_offset,     // offset of delay 512 inside window mid_v
  output logic [10:0] mid_last,
  output logic [10:0] mid_core2
);

  localparam logic [10:0] NZC = 11'd839;

  typedef enum logic [2:0] {
    IDLE,
    DIVIDE,
    SCAN,
    LENGTHS,
    EDGES,
    DONE
  } state_t;

  state_t      state;
  logic [3:0]  step;
  logic [5:0]  v;
  logic [9:0]  b;
  logic [9:0]  r;
  logic [10:0] span;           // (v + 2) * ncs
  logic [9:0]  mid_b;
  logic [9:0]  last_b;
  logic [10:0] last_len;
  logic [10:0] mid_len;
  logic [10:0] mid_edge;

  // STEP TERMS
  logic [10:0] rem_shift;
  logic [10:0] rem_sub;
  logic [10:0] r_sum;
  logic [10:0] r_wrap;
  logic [9:0]  r_next;
  logic [9:0]  b_next;
  logic [9:0]  mid_bound;
  logic [9:0]  rem_final;

  assign rem_shift = {r, 1'b0};
  assign rem_sub = rem_shift - NZC;
  assign r_sum = {1'b0, r} + {1'b0, remainder};
  assign r_wrap = r_sum - NZC;
  assign r_next = r_wrap[10] ? r_sum[9:0] : r_wrap[9:0];
  assign b_next = b + quotient + {9'd0, ~r_wrap[10]};
  assign mid_bound = 10'd512 - {4'd0, guard};
  assign rem_final = rem_sub[10] ? rem_shift[9:0] : rem_sub[9:0];

  // CONTROL
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= IDLE;
      step <= '0;
    end else begin
      case (state)
        IDLE: begin
          if (start) begin
            state <= DIVIDE;
          end
          step <= '0;
        end
        DIVIDE: begin
          step <= step + 4'd1;
          if (step == 4'd9) begin
            state <= SCAN;
          end
        end
        SCAN: begin
          if (span > NZC) begin
            state <= LENGTHS;
          end
        end
        LENGTHS: begin
          state <= EDGES;
        end
        EDGES: begin
          state <= DONE;
        end
        default: begin
          if (start) begin
            state <= DIVIDE;
          end
          step <= '0;
        end
      endcase
    end
  end

  assign done = (state == DONE) && !start;

  // DIVISION AND WINDOW SCAN
  // Restoring division of ncs * 1024 by 839 shifts in the ten zero bits, then the scan walks
  // b(v) upwards to find the last window and the window that holds delay 512.
  always_ff @(posedge clk) begin
    case (state)
      IDLE, DONE: begin
        if (start) begin
          r <= ncs;
          quotient <= '0;
          span <= {ncs, 1'b0} + {1'b0, ncs};
          v <= 6'd1;
          mid_found <= 1'b0;
        end
      end
      DIVIDE: begin
        if (rem_sub[10]) begin
          r <= rem_shift[9:0];
          quotient <= {quotient[8:0], 1'b0};
        end else begin
          r <= rem_sub[9:0];
          quotient <= {quotient[8:0], 1'b1};
        end
        // Edges of windows v >= 1 use b(v) rounded up, so that a user at zero delay, whose
        // peak lies up to one bin below 1024 - v * ncs * 1024 / 839, stays in window v.
        if (step == 4'd9) begin
          b <= {quotient[8:0], ~rem_sub[10]} + {9'd0, (rem_final != 10'd0)};
          r <= (rem_final == 10'd0) ? 10'd838 : rem_final - 10'd1;
          remainder <= rem_final;
        end
      end
      SCAN: begin
        if (!mid_found && (b >= mid_bound)) begin
          mid_found <= 1'b1;
          mid_v <= v;
          mid_b <= b;
          mid_r <= r;
        end
        if (span > NZC) begin
          last_v <= v;
          last_b <= b;
          last_r <= r;
        end else begin
          v <= v + 6'd1;
          b <= b_next;
          r <= r_next;
          span <= span + {1'b0, ncs};
        end
      end
      LENGTHS: begin
        remainder_step <= NZC[9:0] - remainder;
        last_len <= {1'b0, quotient} + {10'd0, (last_r < remainder)};
        mid_len <= {1'b0, quotient} + {10'd0, (mid_r < remainder)};
        mid_edge <= 11'd1024 - {1'b0, mid_b} - {5'd0, guard};
        w0_last <= quotient - {4'd0, guard} - 10'd1;
        gap_last <= 11'd1023 - {1'b0, last_b} - {5'd0, guard};
      end
      EDGES: begin
        w0_core2 <= {quotient, 1'b0} - {3'd0, guard, 2'b0};
        lastwin_last <= gap_last + last_len;
        lastwin_core2 <= {last_len[9:0], 1'b0} - {3'd0, guard, 2'b0};
        mid_offset <= 9'(11'd512 - mid_edge);
        mid_last <= mid_edge + mid_len - 11'd1;
        mid_core2 <= {mid_len[9:0], 1'b0} - {3'd0, guard, 2'b0};
      end
      default: begin
      end
    endcase
  end

endmodule
