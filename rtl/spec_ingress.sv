// Spectrum input skid buffer and beat framing.
module spec_ingress (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        enable,          // a derived configuration is current
  input  logic        spec_valid,
  output logic        spec_ready,
  input  logic [63:0] spec_data,
  input  logic        spec_last,
  output logic        beat_valid,
  output logic [63:0] beat_data,
  output logic [8:0]  beat_index,
  input  logic        beat_take,
  output logic        spectrum_error,  // framing error of the last completed spectrum
  output logic        framing_pulse
);

  logic [1:0]  count;
  logic [1:0]  count_next;
  logic        write_pointer;
  logic        read_pointer;
  logic        accept;
  logic        pop;
  logic        store0;
  logic        store1;
  logic        clock0;
  logic        clock1;
  logic [63:0] data0;
  logic [63:0] data1;
  logic        last0;
  logic        last1;
  logic [63:0] head_data;
  logic        head_last;
  logic        head_present;

  logic [8:0]  beat_count;
  logic        fill;
  logic        drop;
  logic        error;
  logic        final_beat;
  logic        early;
  logic        late;
  logic        drop_pop;

  // SKID BUFFER
  assign accept = spec_valid & spec_ready;
  assign store0 = accept & ~write_pointer;
  assign store1 = accept & write_pointer;

  clock_gate u_cg_entry0 (
    .clk         (clk),
    .enable      (store0),
    .test_enable (scan_en),
    .gated_clk   (clock0)
  );

  clock_gate u_cg_entry1 (
    .clk         (clk),
    .enable      (store1),
    .test_enable (scan_en),
    .gated_clk   (clock1)
  );

  always_ff @(posedge clock0) begin
    data0 <= spec_data;
    last0 <= spec_last;
  end

  always_ff @(posedge clock1) begin
    data1 <= spec_data;
    last1 <= spec_last;
  end

  assign head_present = count != 2'd0;
  assign head_data = read_pointer ? data1 : data0;
  assign head_last = read_pointer ? last1 : last0;

  assign drop_pop = drop & head_present;
  assign pop = (beat_take & ~fill) | drop_pop;
  assign count_next = count + {1'b0, accept} - {1'b0, pop};

  // Ready comes from a flop, so it may only be high when an entry is still free after any beat it lets in
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      count <= 2'd0;
      write_pointer <= 1'b0;
      read_pointer <= 1'b0;
      spec_ready <= 1'b0;
    end else begin
      count <= count_next;
      write_pointer <= write_pointer ^ accept;
      read_pointer <= read_pointer ^ pop;
      spec_ready <= enable & (count_next != 2'd2);
    end
  end

  // FRAMING
  assign beat_valid = fill | (~drop & head_present);
  assign beat_data = fill ? 64'd0 : head_data;
  assign beat_index = beat_count;

  assign final_beat = beat_count == 9'd511;
  assign early = ~fill & head_last & ~final_beat;
  assign late = ~fill & ~head_last & final_beat;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      beat_count <= 9'd0;
      fill <= 1'b0;
      drop <= 1'b0;
      error <= 1'b0;
      spectrum_error <= 1'b0;
      framing_pulse <= 1'b0;
    end else begin
      framing_pulse <= 1'b0;
      if (beat_take) begin
        beat_count <= beat_count + 9'd1;
        if (final_beat) begin
          fill <= 1'b0;
          drop <= late;
          error <= 1'b0;
          spectrum_error <= error | late;
          framing_pulse <= error | late;
        end else begin
          fill <= fill | early;
          error <= error | early;
        end
      end else if (drop_pop & head_last) begin
        drop <= 1'b0;
      end
    end
  end

endmodule
