// Follows the widened windows along one half-profile stream of delays.
module window_track #(
  parameter bit UPPER = 1'b0       // 0: delays 0..511, 1: delays 512..1023
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        init,            // header beat taken
  input  logic        advance,         // data beat taken
  input  logic        finish,          // close the window still open after the last beat
  input  logic [8:0]  beat,            // index of the beat being taken
  input  logic [9:0]  quotient,
  input  logic [9:0]  remainder,
  input  logic [9:0]  remainder_step,
  input  logic [5:0]  guard,
  input  logic [5:0]  last_v,
  input  logic [9:0]  last_r,
  input  logic [9:0]  w0_last,
  input  logic [10:0] w0_core2,
  input  logic [10:0] gap_last,
  input  logic [10:0] lastwin_last,
  input  logic [10:0] lastwin_core2,
  input  logic        mid_found,
  input  logic [5:0]  mid_v,
  input  logic [9:0]  mid_r,
  input  logic [8:0]  mid_offset,
  input  logic [10:0] mid_last,
  input  logic [10:0] mid_core2,
  output logic        beat_active,     // the next beat lies in a window
  output logic        beat_first,      // the next beat is the first of its window here
  output logic [8:0]  beat_offset,     // offset of the next beat from the widened window start
  output logic        close,           // one cycle: the window just left is in the running maxima
  output logic        close_partial,   // the window continues in a stash
  output logic [5:0]  close_v,
  output logic [10:0] close_core2      // twice the core length
);

  typedef enum logic [1:0] {
    ZERO,                            // window 0 from delay 0
    GAP,
    SHIFT,                           // windows v >= 1, counted down from the end
    WRAP                             // window 0 from delay 1024 - G
  } segment_t;

  localparam logic [10:0] NEVER = 11'h7ff;

  segment_t    segment;
  logic [5:0]  v;
  logic [9:0]  r;
  logic [10:0] last_pos;
  logic [10:0] core2;
  logic        partial;               // current window is cut at a stream edge
  logic [9:0]  pos;

  // NEXT WINDOW PIPELINE
  // These run every cycle from r and last_pos, so they settle three cycles after a change.
  // Windows v >= 1 are at least 15 bins long, which leaves them time.
  logic [9:0]  next_r;
  logic [9:0]  next_len;
  logic [10:0] next_last;
  logic [10:0] next_core2;
  logic [10:0] r_less;
  logic [9:0]  r_more;

  assign r_less = {1'b0, r} - {1'b0, remainder};
  assign r_more = r + remainder_step;

  always_ff @(posedge clk) begin
    next_r <= r_less[10] ? r_more : r_less[9:0];
    next_len <= quotient + {9'd0, (next_r < remainder)};
    next_last <= last_pos + {1'b0, next_len};
    next_core2 <= {next_len, 1'b0} - {3'd0, guard, 2'b0};
  end

  // SEGMENT WALK
  logic        at_end;
  logic        in_window;

  assign pos = {UPPER, beat};
  assign at_end = ({1'b0, pos} == last_pos);
  assign in_window = (segment != GAP);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      segment <= ZERO;
      beat_active <= 1'b0;
      beat_first <= 1'b0;
      partial <= 1'b0;
      close <= 1'b0;
      close_partial <= 1'b0;
    end else begin
      close <= 1'b0;
      if (init) begin
        beat_first <= !UPPER || mid_found;
        if (!UPPER) begin
          segment <= ZERO;
          beat_active <= 1'b1;
          partial <= (guard != 6'd0);
        end else if (mid_found) begin
          segment <= SHIFT;
          beat_active <= 1'b1;
          partial <= (mid_offset != 9'd0);
        end else begin
          segment <= GAP;
          beat_active <= 1'b0;
          partial <= 1'b0;
        end
      end else if (advance) begin
        beat_first <= at_end && (segment != ZERO);
        if (at_end) begin
          close <= in_window;
          close_partial <= partial;
          partial <= 1'b0;
          case (segment)
            ZERO: begin
              segment <= GAP;
              beat_active <= 1'b0;
            end
            GAP: begin
              segment <= SHIFT;
              beat_active <= 1'b1;
            end
            SHIFT: begin
              if (v == 6'd1) begin
                segment <= WRAP;
              end
            end
            default: begin
            end
          endcase
        end
      end else if (finish) begin
        // A window that ended on the stream's last beat has closed already, and the segment
        // after it holds no beats.
        close <= beat_active && !beat_first;
        close_partial <= 1'b0;
      end
    end
  end

  // WINDOW STATE
  always_ff @(posedge clk) begin
    if (init) begin
      beat_offset <= '0;
      if (!UPPER) begin
        v <= 6'd0;
        last_pos <= {1'b0, w0_last};
        core2 <= w0_core2;
        beat_offset <= {3'd0, guard};
      end else if (mid_found) begin
        v <= mid_v;
        r <= mid_r;
        last_pos <= mid_last;
        core2 <= mid_core2;
        beat_offset <= mid_offset;
      end else begin
        last_pos <= gap_last;
      end
    end else if (advance) begin
      beat_offset <= beat_offset + 9'd1;
      if (at_end) begin
        beat_offset <= '0;
        close_v <= v;
        close_core2 <= core2;
        case (segment)
          ZERO: begin
            last_pos <= gap_last;
          end
          GAP: begin
            v <= last_v;
            r <= last_r;
            last_pos <= lastwin_last;
            core2 <= lastwin_core2;
          end
          SHIFT: begin
            v <= v - 6'd1;
            r <= next_r;
            if (v == 6'd1) begin
              last_pos <= NEVER;
              core2 <= w0_core2;
            end else begin
              last_pos <= next_last;
              core2 <= next_core2;
            end
          end
          default: begin
          end
        endcase
      end
    end else if (finish) begin
      close_v <= v;
      close_core2 <= core2;
    end
  end

`ifndef SYNTHESIS
  // ASSERTIONS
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

  logic [1:0] settle_age;

  always_ff @(posedge clk) begin
    if (init || (advance && at_end)) begin
      settle_age <= 2'd0;
    end else if (settle_age != 2'd3) begin
      settle_age <= settle_age + 2'd1;
    end
  end

  // A window v > 1 must not end before the next-window pipeline has settled on it.
  assert property (@(posedge clk) disable iff (!reset_seen || !rst_n)
    !(advance && at_end && (segment == SHIFT) && (v != 6'd1) && (settle_age != 2'd3)));
  /* verilator lint_on SYNCASYNCNET */
`endif

endmodule
