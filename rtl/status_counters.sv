// Status counters reported through the configuration ring.
module status_counters (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        occ_pulse,
  input  logic        det_pulse,
  input  logic        framing_pulse,
  input  logic        hold_active,
  output logic [15:0] occasions,
  output logic [15:0] detections,
  output logic [7:0]  framing_errors,
  output logic [23:0] hold_cycles
);

  logic        occ_seen;
  logic        det_seen;
  logic        framing_seen;
  logic        hold_seen;
  logic [11:0] hold_low_next;
  logic [11:0] hold_high_next;
  logic        hold_carry;
  logic        hold_full;

  // EVENTS
  // The picker's pulses come from its logic, not from flops, so they are registered first
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      occ_seen <= 1'b0;
      det_seen <= 1'b0;
      framing_seen <= 1'b0;
      hold_seen <= 1'b0;
    end else begin
      occ_seen <= occ_pulse;
      det_seen <= det_pulse;
      framing_seen <= framing_pulse;
      hold_seen <= hold_active;
    end
  end

  // COUNTERS
  // The hold counter's halves count in parallel to keep its carry chain short
  assign hold_low_next = hold_cycles[11:0] + 12'd1;
  assign hold_high_next = hold_cycles[23:12] + 12'd1;
  assign hold_carry = &hold_cycles[11:0];
  assign hold_full = &hold_cycles;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      occasions <= 16'd0;
      detections <= 16'd0;
      framing_errors <= 8'd0;
      hold_cycles <= 24'd0;
    end else begin
      if (occ_seen) begin
        occasions <= occasions + 16'd1;
      end
      if (det_seen) begin
        detections <= detections + 16'd1;
      end
      if (framing_seen) begin
        framing_errors <= framing_errors + 8'd1;
      end
      if (hold_seen & ~hold_full) begin
        hold_cycles[11:0] <= hold_low_next;
        if (hold_carry) begin
          hold_cycles[23:12] <= hold_high_next;
        end
      end
    end
  end

endmodule
