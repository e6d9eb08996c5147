// Pass sequencing, configuration sets, pass tags and the occasion records.
module pass_ctrl
  import prach_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         cfg_new,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [127:0] cfg_bytes,      // reserved bits are not read
  /* verilator lint_on UNUSEDSIGNAL */
  output logic         cfg_room,
  output logic         cfg_loaded,
  output logic [7:0]   seq_in_use,
  input  logic         command_free,
  input  logic         reader_idle,
  input  logic         next_ready,
  input  logic         release_done,
  input  logic         spectrum_error,
  output logic [4:0]   occasion_last,  // last spectrum index of the newest occasion
  output logic         pass_start,
  output logic         pass_drain,
  output logic         pass_release,
  input  logic         out_valid,
  input  logic         out_sop,
  input  logic         out_eop,
  input  logic [31:0]  out_data,
  output logic         out_pop,
  input  logic [3:0]   st_hold,        // registered next to the lanes
  output logic         hold_active,
  output logic         bc_push,
  output logic         bc_sop,
  output logic [31:0]  bc_data,
  output logic [15:0]  bc_tag,
  output logic [39:0]  bc_q,           // lane i in bits 10i+9:10i
  output logic         occ_valid,
  output logic [5:0]   occ_number,
  output logic [7:0]   occ_seq,
  output logic         occ_mode8,
  output logic [9:0]   occ_ncs,
  output logic [5:0]   occ_guard,
  output logic [7:0]   occ_factor,
  output logic         occ_framing,
  input  logic         occ_done
);

  localparam logic [9:0] NZC_Q = 10'd839;

  // A final spectrum's last IFFT outputs leave during the second frame after it, so one-spectrum
  // occasions need three records in flight, and a source pause needs two drain frames.
  localparam int RECORDS = 3;
  localparam logic [1:0] DRAIN_FRAMES = 2'd2;

  // Staged configuration fields
  logic [7:0]  staged_seq;
  logic        staged_mode8;
  logic [39:0] staged_roots;
  logic [9:0]  staged_ncs;
  logic [5:0]  staged_guard;
  logic [7:0]  staged_factor;
  logic [4:0]  staged_product;
  logic [4:0]  staged_last;
  logic [3:0]  staged_shift;
  logic        staged_valid;
  logic        derived;
  logic [39:0] derived_q;
  logic [39:0] derived_conj;
  logic        waiting;
  logic        promote;
  logic        promote_clock;

  // Current configuration
  logic        current_valid;
  logic [7:0]  current_seq;
  logic        current_mode8;
  logic [9:0]  current_ncs;
  logic [5:0]  current_guard;
  logic [7:0]  current_factor;
  logic [4:0]  current_last;
  logic [3:0]  current_shift;
  logic [39:0] current_q;
  logic [39:0] current_conj;

  // Sequencing
  logic        in_occasion;
  logic [4:0]  spectrum_index;
  logic [4:0]  this_index;
  logic        second_pending;
  logic [1:0]  flush_frames;         // drain frames still owed to the last occasion
  logic        flush_pending;
  logic [5:0]  occasion_count;
  logic [5:0]  occasion_now;
  pass_tag_t   last_tag;
  logic [39:0] second_q;
  logic        last_clock;
  logic        new_occasion;
  logic        boundary;
  logic        decide;
  logic        start_within;
  logic        start_new;
  logic        start_spectrum;
  logic        start_second;
  logic        start_drain;
  pass_tag_t   spectrum_tag;
  pass_tag_t   second_tag;
  pass_tag_t   drain_tag;
  pass_tag_t   start_tag;
  logic [39:0] start_q;

  // Descriptor queue
  logic [15:0] desc_tag [2];
  logic [39:0] desc_q [2];
  logic [1:0]  desc_clock;
  logic [1:0]  desc_count;
  logic        desc_write;
  logic        desc_read;
  logic        desc_room;
  logic        desc_pop;

  // Occasion record queue
  logic [38:0] record_fields [RECORDS];
  logic [RECORDS-1:0] record_framing;
  logic [RECORDS-1:0] record_clock;
  logic [1:0]  record_count;
  logic [1:0]  record_write;
  logic [1:0]  record_read;
  logic [1:0]  record_newest;
  logic        record_room;
  logic        record_push;

  // STAGED CONFIGURATION
  assign staged_seq = cfg_bytes[7:0];
  assign staged_mode8 = cfg_bytes[8];
  assign staged_roots = {cfg_bytes[73:72], cfg_bytes[71:64], cfg_bytes[57:56], cfg_bytes[55:48], cfg_bytes[41:40], cfg_bytes[39:32], cfg_bytes[25:24], cfg_bytes[23:16]};
  assign staged_ncs = {cfg_bytes[89:88], cfg_bytes[87:80]};
  assign staged_guard = cfg_bytes[101:96];
  assign staged_factor = cfg_bytes[111:104];
  // rep x ant is at most 32, so the product is taken modulo 32 and 32 gives a last index of 31
  assign staged_product = {1'b0, cfg_bytes[115:112]} * {1'b0, cfg_bytes[119:116]};
  assign staged_last = staged_product - 5'd1;
  assign staged_shift = staged_mode8 ? cfg_bytes[127:124] : cfg_bytes[123:120];

  qinv_serial u_qinv (
    .clk      (clk),
    .rst_n    (rst_n),
    .scan_en  (scan_en),
    .start    (cfg_new),
    .roots    (staged_roots),
    .done     (derived),
    .inverses (derived_q)
  );

  // Lanes 1 and 3 carry the conjugate roots 839 - u, whose inverses are 839 - q
  for (genvar r = 0; r < 4; r++) begin : g_conj
    assign derived_conj[10*r +: 10] = NZC_Q - derived_q[10*r +: 10];
  end

  // The link holds cfg_bytes until the next cfg_new, and none comes while a staged set waits
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      staged_valid <= 1'b0;
    end else if (cfg_new) begin
      staged_valid <= 1'b1;
    end else if (promote) begin
      staged_valid <= 1'b0;
    end
  end

  assign cfg_room = ~staged_valid;

  // A derived set becomes current only between occasions, and the next occasion starts a cycle later
  assign waiting = staged_valid & derived;
  assign promote = waiting & ~in_occasion & ~second_pending;

  // CURRENT CONFIGURATION
  clock_gate u_cg_current (
    .clk         (clk),
    .enable      (promote),
    .test_enable (scan_en),
    .gated_clk   (promote_clock)
  );

  always_ff @(posedge promote_clock) begin
    current_mode8 <= staged_mode8;
    current_ncs <= staged_ncs;
    current_guard <= staged_guard;
    current_factor <= staged_factor;
    current_last <= staged_last;
    current_shift <= staged_shift;
    current_q <= derived_q;
    current_conj <= derived_conj;
  end

  // The sequence number reaches the status bytes, so it reads 0 until a configuration is current
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      current_valid <= 1'b0;
      current_seq <= 8'd0;
    end else if (promote) begin
      current_valid <= 1'b1;
      current_seq <= staged_seq;
    end
  end

  assign cfg_loaded = current_valid;
  assign seq_in_use = current_seq;

  // PASS DECISIONS
  // Passes inside an occasion are queued as soon as the command slot frees, and the reader waits
  // for their bins. Between occasions the decision waits until the reader is idle, and each of the
  // two drain frames owed after a final pass is sent only if the next spectrum has not begun.
  assign new_occasion = ~in_occasion;
  assign boundary = ~in_occasion & ~second_pending;
  assign decide = boundary & reader_idle & desc_room;
  assign start_second = second_pending & command_free & desc_room;
  assign start_within = in_occasion & ~second_pending & command_free & desc_room;
  assign start_new = decide & next_ready & record_room & current_valid & ~waiting;
  assign flush_pending = flush_frames != 2'd0;
  assign start_drain = decide & flush_pending & ~next_ready;
  assign start_spectrum = start_within | start_new;

  assign pass_start = start_spectrum | start_second | start_drain;
  assign pass_drain = start_drain;
  assign pass_release = start_second | (start_spectrum & ~current_mode8);

  assign this_index = new_occasion ? 5'd0 : spectrum_index;

  always_comb begin
    spectrum_tag = '0;
    spectrum_tag.occasion = new_occasion ? occasion_count : occasion_now;
    spectrum_tag.first_spectrum = new_occasion;
    spectrum_tag.final_spectrum = this_index == current_last;
    spectrum_tag.mode8 = current_mode8;
    spectrum_tag.parity = spectrum_tag.occasion[0];
    spectrum_tag.shift = current_shift;
  end

  always_comb begin
    second_tag = last_tag;
    second_tag.pass = 1'b1;
  end

  // A drain frame carries the finished occasion's fields, but lanes only use its drain bit
  always_comb begin
    drain_tag = last_tag;
    drain_tag.drain = 1'b1;
    drain_tag.pass = 1'b0;
    drain_tag.first_spectrum = 1'b0;
    drain_tag.final_spectrum = 1'b0;
  end

  always_comb begin
    if (start_second) begin
      start_tag = second_tag;
    end else if (start_drain) begin
      start_tag = drain_tag;
    end else begin
      start_tag = spectrum_tag;
    end
  end

  // LANE ROOTS
  // Pass 0 gives lanes 0 to 3 the inverses of u0, 839 - u0, u1 and 839 - u1, pass 1 those of u2 and u3
  always_comb begin
    if (start_second | start_drain) begin
      start_q = second_q;
    end else begin
      start_q = {current_conj[19:10], current_q[19:10], current_conj[9:0], current_q[9:0]};
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      in_occasion <= 1'b0;
      spectrum_index <= 5'd0;
      second_pending <= 1'b0;
      flush_frames <= 2'd0;
      occasion_count <= 6'd0;
      occasion_now <= 6'd0;
    end else begin
      if (start_spectrum) begin
        in_occasion <= ~spectrum_tag.final_spectrum;
        spectrum_index <= this_index + 5'd1;
        second_pending <= current_mode8;
        flush_frames <= (spectrum_tag.final_spectrum & ~current_mode8) ? DRAIN_FRAMES : 2'd0;
        if (new_occasion) begin
          occasion_now <= occasion_count;
          occasion_count <= occasion_count + 6'd1;
        end
      end else if (start_second) begin
        second_pending <= 1'b0;
        flush_frames <= last_tag.final_spectrum ? DRAIN_FRAMES : 2'd0;
      end else if (start_drain) begin
        flush_frames <= flush_frames - 2'd1;
      end
    end
  end

  // The writer may still be on an occasion whose final pass is queued when the next set is promoted
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      occasion_last <= 5'd0;
    end else if (start_new) begin
      occasion_last <= current_last;
    end
  end

  // Pass 1 and a drain frame repeat the fields of the last spectrum pass
  clock_gate u_cg_last (
    .clk         (clk),
    .enable      (start_spectrum),
    .test_enable (scan_en),
    .gated_clk   (last_clock)
  );

  always_ff @(posedge last_clock) begin
    last_tag <= spectrum_tag;
    second_q <= {current_conj[39:30], current_q[39:30], current_conj[29:20], current_q[29:20]};
  end

  // DESCRIPTOR QUEUE
  assign desc_room = desc_count != 2'd2;
  assign desc_pop = bc_push & out_eop;

  for (genvar e = 0; e < 2; e++) begin : g_desc
    clock_gate u_cg_desc (
      .clk         (clk),
      .enable      (pass_start & (desc_write == e)),
      .test_enable (scan_en),
      .gated_clk   (desc_clock[e])
    );

    logic [15:0] tag;
    logic [39:0] q;

    always_ff @(posedge desc_clock[e]) begin
      tag <= start_tag;
      q <= start_q;
    end

    assign desc_tag[e] = tag;
    assign desc_q[e] = q;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      desc_count <= 2'd0;
      desc_write <= 1'b0;
      desc_read <= 1'b0;
    end else begin
      desc_count <= desc_count + {1'b0, pass_start} - {1'b0, desc_pop};
      desc_write <= desc_write ^ pass_start;
      desc_read <= desc_read ^ desc_pop;
    end
  end

  // BROADCAST
  assign hold_active = |st_hold;
  assign bc_push = out_valid & ~hold_active;
  assign out_pop = bc_push;
  assign bc_sop = out_sop;
  assign bc_data = out_data;
  assign bc_tag = desc_tag[desc_read];
  assign bc_q = desc_q[desc_read];

  // OCCASION RECORDS
  assign record_room = record_count != 2'(RECORDS);
  assign record_push = start_spectrum & new_occasion;

  // A framing error is known when the spectrum's last pass has read it, and its occasion is the newest record
  assign record_newest = (record_write == 2'd0) ? 2'(RECORDS - 1) : record_write - 2'd1;

  for (genvar e = 0; e < RECORDS; e++) begin : g_record
    clock_gate u_cg_record (
      .clk         (clk),
      .enable      (record_push & (record_write == e)),
      .test_enable (scan_en),
      .gated_clk   (record_clock[e])
    );

    logic [38:0] fields;

    always_ff @(posedge record_clock[e]) begin
      fields <= {occasion_count, current_seq, current_mode8, current_ncs, current_guard, current_factor};
    end

    assign record_fields[e] = fields;

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        record_framing[e] <= 1'b0;
      end else if (record_push & (record_write == e)) begin
        record_framing[e] <= 1'b0;
      end else if (release_done & spectrum_error & (record_newest == e)) begin
        record_framing[e] <= 1'b1;
      end
    end
  end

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
    if (reset_seen && rst_n) begin
      record_overflow: assert (~record_push | (record_count != 2'(RECORDS)));
    end
  end
`endif

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      record_count <= 2'd0;
      record_write <= 2'd0;
      record_read <= 2'd0;
    end else begin
      record_count <= record_count + {1'b0, record_push} - {1'b0, occ_done};
      if (record_push) begin
        record_write <= (record_write == 2'(RECORDS - 1)) ? 2'd0 : record_write + 2'd1;
      end
      if (occ_done) begin
        record_read <= (record_read == 2'(RECORDS - 1)) ? 2'd0 : record_read + 2'd1;
      end
    end
  end

  assign occ_valid = record_count != 2'd0;
  // The pointer never passes the last entry; the loop keeps the read inside the array
  always_comb begin
    {occ_number, occ_seq, occ_mode8, occ_ncs, occ_guard, occ_factor} = record_fields[0];
    occ_framing = record_framing[0];
    for (int e = 1; e < RECORDS; e++) begin
      if (record_read == 2'(e)) begin
        {occ_number, occ_seq, occ_mode8, occ_ncs, occ_guard, occ_factor} = record_fields[e];
        occ_framing = record_framing[e];
      end
    end
  end

endmodule
