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
  input  logic        spec_first,
  input  logic [4:0]  occasion_last,   // set when the occasion's first pass starts
  input  logic        slot_free,       // the buffer can take the next beat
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
  logic        first0;
  logic        first1;
  logic [63:0] head_data;
  logic        head_last;
  logic        head_first;
  logic        head_present;

  logic [8:0]  beat_count;
  logic        fill;
  logic        drop;
  logic        error;
  logic        final_beat;
  logic        early;
  logic        late;
  logic        drop_pop;
  logic        drop_end;
  logic        spectrum_start;
  logic        marker_cut;
  logic        zero_beat;
  logic        unexpected;
  logic        discard_pop;
  logic        discarding;
  logic [5:0]  spectra_done;    // spectra written in the newest occasion, 63 before the first
  logic        occasion_open;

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
    first0 <= spec_first;
  end

  always_ff @(posedge clock1) begin
    data1 <= spec_data;
    last1 <= spec_last;
    first1 <= spec_first;
  end

  assign head_present = count != 2'd0;
  assign head_data = read_pointer ? data1 : data0;
  assign head_last = read_pointer ? last1 : last0;
  assign head_first = read_pointer ? first1 : first0;

  assign pop = (beat_take & ~zero_beat) | drop_pop | discard_pop;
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
  // A marker away from beat 0, or at beat 0 of a spectrum that the open occasion still expects,
  // is held at the head while zero beats complete the spectrum. The occasion is then completed
  // with zero spectra, so a lost beat never shifts later spectra into the wrong occasion.
  // A second spectrum's beat 0 is written only once the first one's pass has started, so
  // occasion_last is that occasion's own whenever slot_free lets a beat 0 be taken or discarded.
  assign spectrum_start = beat_count == 9'd0;
  assign occasion_open = spectra_done <= {1'b0, occasion_last};
  assign marker_cut = ~fill & ~drop & head_present & head_first & (~spectrum_start | occasion_open);
  assign zero_beat = fill | marker_cut;

  // Beats that would start an occasion without its marker are discarded, also after a reset
  assign unexpected = ~drop & head_present & ~head_first & spectrum_start & ~occasion_open;
  assign discard_pop = unexpected & slot_free;

  assign drop_pop = drop & head_present & ~head_first;
  assign drop_end = drop & head_present & (head_first | head_last);

  assign beat_valid = zero_beat | (~drop & head_present & ~unexpected);
  assign beat_data = zero_beat ? 64'd0 : head_data;
  assign beat_index = beat_count;

  assign final_beat = beat_count == 9'd511;
  assign early = ~zero_beat & head_last & ~final_beat;
  assign late = ~zero_beat & ~head_last & final_beat;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      beat_count <= 9'd0;
      fill <= 1'b0;
      drop <= 1'b0;
      error <= 1'b0;
      discarding <= 1'b0;
      spectra_done <= 6'd63;
      spectrum_error <= 1'b0;
      framing_pulse <= 1'b0;
    end else begin
      framing_pulse <= 1'b0;
      if (beat_take) begin
        beat_count <= beat_count + 9'd1;
        discarding <= 1'b0;
        if (final_beat) begin
          spectra_done <= spectra_done + 6'd1;
          fill <= 1'b0;
          drop <= late;
          error <= 1'b0;
          spectrum_error <= error | late | marker_cut;
          framing_pulse <= error | late | marker_cut;
        end else begin
          if (spectrum_start & head_first & ~marker_cut) begin
            spectra_done <= 6'd0;
          end
          fill <= fill | early | marker_cut;
          error <= error | early | marker_cut;
        end
      end else if (discard_pop) begin
        // One framing error for each run of discarded beats
        discarding <= 1'b1;
        framing_pulse <= ~discarding;
      end else if (drop_end) begin
        drop <= 1'b0;
      end
    end
  end

endmodule
