// One-spectrum buffer in four single-port banks with a cut-through pass reader.
module spec_buffer (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        beat_valid,
  input  logic [63:0] beat_data,
  input  logic [8:0]  beat_index,
  output logic        beat_take,
  output logic        slot_free,     // the slot of the next beat may be written
  input  logic        pass_start,    // queue a pass, only while command_free
  input  logic        pass_drain,    // zero frame without buffer reads
  input  logic        pass_release,  // last pass over this spectrum
  output logic        command_free,
  output logic        reader_idle,   // no pass running or queued
  output logic        next_ready,    // while idle: bin 0 of the next spectrum is written
  output logic        release_done,  // the last read of a spectrum is issued
  output logic        out_valid,
  output logic        out_sop,
  output logic        out_eop,
  output logic [31:0] out_data,
  input  logic        out_pop
);

  localparam int DEPTH = 5;

  // Reader and writer progress
  logic        active;
  logic        drain;
  logic        release_pass;
  logic [9:0]  bin;
  logic        read_generation;
  logic        write_generation;
  logic        writer_ahead;
  logic        available;
  logic        credit;
  logic        read_go;
  logic        sram_read;
  logic        last_issue;
  logic        reader_free;
  logic        command_valid;
  logic        command_drain;
  logic        command_release;
  logic        take_command;
  logic        write_free;
  logic        pair_busy;
  logic        write_go;

  // Bank access
  logic [3:0]  bank_cs;
  logic [3:0]  bank_we;
  logic [7:0]  bank_addr [4];
  logic [31:0] write_low;
  logic [31:0] write_high;
  logic        write_clock;
  logic [31:0] read_data [4];
  logic [31:0] capture [4];
  logic [3:0]  capture_clock;

  // Read pipeline
  logic        stage1_valid;
  logic [1:0]  stage1_bank;
  logic        stage1_zero;
  logic        stage1_sop;
  logic        stage1_eop;
  logic        stage2_valid;
  logic [1:0]  stage2_bank;
  logic        stage2_zero;
  logic        stage2_sop;
  logic        stage2_eop;
  logic        stage3_valid;
  logic [1:0]  stage3_bank;
  logic        stage3_zero;
  logic        stage3_sop;
  logic        stage3_eop;
  logic [31:0] stage3_data;
  logic [2:0]  pending;

  // Output queue
  logic [31:0] queue_data [DEPTH];
  logic        queue_sop [DEPTH];
  logic        queue_eop [DEPTH];
  logic [DEPTH-1:0] queue_clock;
  logic [2:0]  queue_count;
  logic [2:0]  queue_write;
  logic [2:0]  queue_read;

  // READER
  // Neither side overtakes the other, so the beat positions are compared for equality only
  assign writer_ahead = write_generation != read_generation;
  assign available = writer_ahead | (beat_index != bin[9:1]);
  assign credit = pending != DEPTH[2:0];
  assign read_go = active & credit & (drain | available);
  assign sram_read = read_go & ~drain;
  assign last_issue = read_go & (bin == 10'd1023);
  assign reader_free = ~active | last_issue;
  assign release_done = last_issue & release_pass;
  assign next_ready = writer_ahead | (beat_index != 9'd0);

`ifndef SYNTHESIS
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

  always @(posedge clk) begin
    if (reset_seen && rst_n && active && !drain) begin
      reader_behind_writer: assert (writer_ahead | (beat_index >= bin[9:1]));
      writer_behind_reader: assert (~writer_ahead | ~release_pass | (beat_index <= bin[9:1]));
    end
  end

  always @(posedge clk) begin
    if (reset_seen && rst_n) begin
      queue_overflow: assert (~stage3_valid | out_pop | (queue_count != 3'(DEPTH)));
    end
  end
`endif

  // PASS COMMAND
  // One pass can wait here, so the next one starts right after the last read of the current one
  assign take_command = command_valid & reader_free;
  assign command_free = ~command_valid;
  assign reader_idle = ~active & ~command_valid;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      command_valid <= 1'b0;
      command_drain <= 1'b0;
      command_release <= 1'b0;
    end else if (pass_start) begin
      command_valid <= 1'b1;
      command_drain <= pass_drain;
      command_release <= pass_release & ~pass_drain;
    end else if (take_command) begin
      command_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      active <= 1'b0;
      drain <= 1'b0;
      release_pass <= 1'b0;
      bin <= 10'd0;
      read_generation <= 1'b0;
    end else begin
      if (take_command) begin
        active <= 1'b1;
        drain <= command_drain;
        release_pass <= command_release;
        bin <= 10'd0;
      end else if (read_go) begin
        bin <= bin + 10'd1;
        if (last_issue) begin
          active <= 1'b0;
        end
      end
      if (release_done) begin
        read_generation <= ~read_generation;
      end
    end
  end

  // WRITER
  // A beat may overwrite the slot only behind the last pass over the spectrum still held there
  assign write_free = ~writer_ahead | (active & release_pass & (bin[9:1] != beat_index));
  assign pair_busy = sram_read & (bin[1] == beat_index[0]);
  assign write_go = beat_valid & write_free & ~pair_busy;
  assign beat_take = write_go;
  assign slot_free = write_free;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_generation <= 1'b0;
    end else if (write_go & (beat_index == 9'd511)) begin
      write_generation <= ~write_generation;
    end
  end

  clock_gate u_cg_write (
    .clk         (clk),
    .enable      (write_go),
    .test_enable (scan_en),
    .gated_clk   (write_clock)
  );

  always_ff @(posedge write_clock) begin
    write_low <= beat_data[31:0];
    write_high <= beat_data[63:32];
  end

  // BANKS
  for (genvar b = 0; b < 4; b++) begin : g_bank
    logic read_here;
    logic write_here;

    assign read_here = sram_read & (bin[1:0] == b);
    assign write_here = write_go & (beat_index[0] == b[1]);

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        bank_cs[b] <= 1'b0;
        bank_we[b] <= 1'b0;
      end else begin
        bank_cs[b] <= read_here | write_here;
        bank_we[b] <= write_here;
      end
    end

    always_ff @(posedge clk) begin
      bank_addr[b] <= write_here ? beat_index[8:1] : bin[9:2];
    end

    sram_sp_256x32 u_sram (
      .clk   (clk),
      .cs    (bank_cs[b]),
      .we    (bank_we[b]),
      .addr  (bank_addr[b]),
      .wdata (b[0] ? write_high : write_low),
      .rdata (read_data[b])
    );

    // Read data goes straight into this register because of the macro's clock-to-output time
    clock_gate u_cg_capture (
      .clk         (clk),
      .enable      (stage2_valid & ~stage2_zero & (stage2_bank == b)),
      .test_enable (scan_en),
      .gated_clk   (capture_clock[b])
    );

    logic [31:0] captured;

    always_ff @(posedge capture_clock[b]) begin
      captured <= read_data[b];
    end

    assign capture[b] = captured;
  end

  // READ PIPELINE
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage1_valid <= 1'b0;
      stage2_valid <= 1'b0;
      stage3_valid <= 1'b0;
    end else begin
      stage1_valid <= read_go;
      stage2_valid <= stage1_valid;
      stage3_valid <= stage2_valid;
    end
  end

  always_ff @(posedge clk) begin
    stage1_bank <= bin[1:0];
    stage1_zero <= drain;
    stage1_sop <= bin == 10'd0;
    stage1_eop <= bin == 10'd1023;
    stage2_bank <= stage1_bank;
    stage2_zero <= stage1_zero;
    stage2_sop <= stage1_sop;
    stage2_eop <= stage1_eop;
    stage3_bank <= stage2_bank;
    stage3_zero <= stage2_zero;
    stage3_sop <= stage2_sop;
    stage3_eop <= stage2_eop;
  end

  assign stage3_data = stage3_zero ? 32'd0 : capture[stage3_bank];

  // Reads are issued only against free queue entries, counting those still in the pipeline
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pending <= 3'd0;
    end else begin
      pending <= pending + {2'd0, read_go} - {2'd0, out_pop};
    end
  end

  // OUTPUT QUEUE
  for (genvar e = 0; e < DEPTH; e++) begin : g_entry
    clock_gate u_cg_entry (
      .clk         (clk),
      .enable      (stage3_valid & (queue_write == e)),
      .test_enable (scan_en),
      .gated_clk   (queue_clock[e])
    );

    logic [31:0] data;
    logic        sop;
    logic        eop;

    always_ff @(posedge queue_clock[e]) begin
      data <= stage3_data;
      sop <= stage3_sop;
      eop <= stage3_eop;
    end

    assign queue_data[e] = data;
    assign queue_sop[e] = sop;
    assign queue_eop[e] = eop;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      queue_count <= 3'd0;
      queue_write <= 3'd0;
      queue_read <= 3'd0;
    end else begin
      queue_count <= queue_count + {2'd0, stage3_valid} - {2'd0, out_pop};
      if (stage3_valid) begin
        queue_write <= (queue_write == DEPTH[2:0] - 3'd1) ? 3'd0 : queue_write + 3'd1;
      end
      if (out_pop) begin
        queue_read <= (queue_read == DEPTH[2:0] - 3'd1) ? 3'd0 : queue_read + 3'd1;
      end
    end
  end

  assign out_valid = queue_count != 3'd0;
  // The pointer never passes the last entry; the loop keeps the read inside the array
  always_comb begin
    out_data = queue_data[0];
    out_sop = queue_sop[0];
    out_eop = queue_eop[0];
    for (int e = 1; e < DEPTH; e++) begin
      if (queue_read == 3'(e)) begin
        out_data = queue_data[e];
        out_sop = queue_sop[e];
        out_eop = queue_eop[e];
      end
    end
  end

endmodule
