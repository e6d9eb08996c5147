// Power-delay profile accumulation in two single-port banks, with noise floor and readout.
module pdp_accum (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               scan_en,
  input  logic               advance,
  input  logic               in_sop,      // present IFFT output is index 0 of a frame
  input  logic signed [15:0] in_re,
  input  logic signed [15:0] in_im,
  input  logic [15:0]        in_tag,      // tag of that frame, read with in_sop
  input  logic               ready,       // pin register of pdp_ready
  output logic               pdp_valid,
  output logic               pdp_head,
  output logic [63:0]        pdp_data,
  output logic               hold         // registered
);

  logic clk_adv;

  clock_gate u_gate_adv (
    .clk        (clk),
    .enable     (advance),
    .test_enable(scan_en),
    .gated_clk  (clk_adv)
  );

  // FRAME TAG AND OUTPUT INDEX
  logic        live;                       // a frame has reached the output
  logic [15:0] frame_tag;
  logic [9:0]  index_count;
  logic [15:0] tag;
  logic [9:0]  index;
  logic        active;

  // TAG FIELDS
  prach_pkg::pass_tag_t fields;
  logic [5:0]           tag_occasion;
  logic                 tag_pass;
  logic                 tag_first;
  logic                 tag_final;
  logic                 tag_mode8;
  logic                 tag_parity;
  logic [3:0]           tag_shift;

  assign fields       = tag;
  assign tag_occasion = fields.occasion;
  assign tag_pass     = fields.pass;
  assign tag_first    = fields.first_spectrum;
  assign tag_final    = fields.final_spectrum;
  assign tag_mode8    = fields.mode8;
  assign tag_parity   = fields.parity;
  assign tag_shift    = fields.shift;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) live <= 1'b0;
    else if (advance && in_sop) live <= 1'b1;
  end

  assign tag = in_sop ? in_tag : frame_tag;
  assign index = in_sop ? 10'd0 : index_count;
  assign active = (live || in_sop) && !fields.drain;

  always_ff @(posedge clk_adv) begin
    frame_tag   <= tag;
    index_count <= index + 10'd1;
  end

  // ACCUMULATION READ
  // The old word is read when the first output of a word is presented, four
  // advances (four-root) or six (eight-root) before its sum is formed.
  logic       word_start;
  logic       acc_read;
  logic       acc_bank;
  logic [7:0] acc_row;
  logic [8:0] visit;
  logic [7:0] visit_reversed;              // bitrev9(visit)[8:1]

  assign word_start = tag_mode8 ? (index[1:0] == 2'd0) : !index[0];
  assign acc_read = advance && active && !tag_first && word_start;
  assign visit = tag_mode8 ? {1'b0, index[9:2]} : index[9:1];
  assign visit_reversed = {<<{visit[7:0]}};

  always_comb begin
    if (tag_mode8) begin
      acc_bank = tag_pass;
      acc_row  = visit[7:0];
    end else begin
      acc_bank = visit[0] ^ visit[8];
      acc_row  = tag_parity ? visit_reversed : visit[8:1];
    end
  end

  // STAGE 1: SQUARES
  logic [30:0] square_re;
  logic [30:0] square_im;
  logic        s1_active;
  logic [9:0]  s1_index;
  logic [5:0]  s1_occasion;
  logic        s1_pass;
  logic        s1_first;
  logic        s1_final;
  logic        s1_mode8;
  logic        s1_parity;
  logic [3:0]  s1_shift;

  always_ff @(posedge clk_adv) begin
    square_re   <= 31'(in_re * in_re);
    square_im   <= 31'(in_im * in_im);
    s1_index    <= index;
    s1_occasion <= tag_occasion;
    s1_pass     <= tag_pass;
    s1_first    <= tag_first;
    s1_final    <= tag_final;
    s1_mode8    <= tag_mode8;
    s1_parity   <= tag_parity;
    s1_shift    <= tag_shift;
  end

  // STAGE 2: MAGNITUDE SQUARED
  logic [31:0] magnitude;
  logic        s2_active;
  logic [9:0]  s2_index;
  logic [5:0]  s2_occasion;
  logic        s2_pass;
  logic        s2_first;
  logic        s2_final;
  logic        s2_mode8;
  logic        s2_parity;
  logic [3:0]  s2_shift;

  always_ff @(posedge clk_adv) begin
    magnitude   <= 32'(square_re) + 32'(square_im);
    s2_index    <= s1_index;
    s2_occasion <= s1_occasion;
    s2_pass     <= s1_pass;
    s2_first    <= s1_first;
    s2_final    <= s1_final;
    s2_mode8    <= s1_mode8;
    s2_parity   <= s1_parity;
    s2_shift    <= s1_shift;
  end

  // STAGE 3: SHIFT
  logic [31:0] shifted;
  logic        shifted_wide;
  logic [31:0] value;
  logic        s3_clip;
  logic        s3_active;
  logic [9:0]  s3_index;
  logic [5:0]  s3_occasion;
  logic        s3_pass;
  logic        s3_first;
  logic        s3_final;
  logic        s3_mode8;
  logic        s3_parity;

  assign shifted = magnitude >> s2_shift;
  assign shifted_wide = (shifted[31:16] != 16'd0);

  always_ff @(posedge clk_adv) begin
    if (!s2_mode8) value <= shifted;
    else if (shifted_wide) value <= 32'h0000_ffff;
    else value <= {16'd0, shifted[15:0]};
    s3_clip     <= s2_mode8 && shifted_wide;
    s3_index    <= s2_index;
    s3_occasion <= s2_occasion;
    s3_pass     <= s2_pass;
    s3_first    <= s2_first;
    s3_final    <= s2_final;
    s3_mode8    <= s2_mode8;
    s3_parity   <= s2_parity;
  end

  // Stage valid bits are reset so that no word is formed from the
  // pipeline's power-up content.
  always_ff @(posedge clk_adv or negedge rst_n) begin
    if (!rst_n) begin
      s1_active <= 1'b0;
      s2_active <= 1'b0;
      s3_active <= 1'b0;
    end else begin
      s1_active <= active;
      s2_active <= s1_active;
      s3_active <= s2_active;
    end
  end

  // WORD GATHER
  logic        s3_word_last;
  logic [1:0]  s3_position;
  logic        gather0;
  logic        gather1;
  logic        gather2;
  logic        clk_part0;
  logic        clk_part1;
  logic        clk_part2;
  logic [31:0] part0;
  logic [15:0] part1;
  logic [15:0] part2;
  logic        part_clip;

  assign s3_position = s3_mode8 ? s3_index[1:0] : {1'b0, s3_index[0]};
  assign s3_word_last = s3_mode8 ? (s3_index[1:0] == 2'd3) : s3_index[0];
  assign gather0 = advance && s3_active && s3_position == 2'd0;
  assign gather1 = advance && s3_active && s3_mode8 && s3_position == 2'd1;
  assign gather2 = advance && s3_active && s3_mode8 && s3_position == 2'd2;

  clock_gate u_gate_part0 (
    .clk        (clk),
    .enable     (gather0),
    .test_enable(scan_en),
    .gated_clk  (clk_part0)
  );

  clock_gate u_gate_part1 (
    .clk        (clk),
    .enable     (gather1),
    .test_enable(scan_en),
    .gated_clk  (clk_part1)
  );

  clock_gate u_gate_part2 (
    .clk        (clk),
    .enable     (gather2),
    .test_enable(scan_en),
    .gated_clk  (clk_part2)
  );

  always_ff @(posedge clk_part0) part0 <= value;
  always_ff @(posedge clk_part1) part1 <= value[15:0];
  always_ff @(posedge clk_part2) part2 <= value[15:0];

  always_ff @(posedge clk_adv) begin
    part_clip <= (s3_position == 2'd0) ? s3_clip : part_clip || s3_clip;
  end

  // OLD WORD CAPTURE
  // Read data reaches the bank's flop one cycle after the read and a slot of
  // the old-word pair one cycle later. The slot is the visit's low bit, since
  // two words are in flight between read and sum.
  logic        acc_read_d1;
  logic        acc_read_d2;
  logic        acc_bank_d1;
  logic        acc_bank_d2;
  logic        acc_slot_d1;
  logic        acc_slot_d2;
  logic [63:0] bank_data [2];
  logic [63:0] old_word [2];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      acc_read_d1 <= 1'b0;
      acc_read_d2 <= 1'b0;
    end else begin
      acc_read_d1 <= acc_read;
      acc_read_d2 <= acc_read_d1;
    end
  end

  always_ff @(posedge clk) begin
    acc_bank_d1 <= acc_bank;
    acc_bank_d2 <= acc_bank_d1;
    acc_slot_d1 <= visit[0];
    acc_slot_d2 <= acc_slot_d1;
  end

  for (genvar i = 0; i < 2; i++) begin : g_old
    logic clk_old;

    clock_gate u_gate_old (
      .clk        (clk),
      .enable     (acc_read_d2 && acc_slot_d2 == 1'(i)),
      .test_enable(scan_en),
      .gated_clk  (clk_old)
    );

    logic [63:0] slot_word;

    always_ff @(posedge clk_old) begin
      slot_word <= bank_data[acc_bank_d2];
    end

    assign old_word[i] = slot_word;
  end

  // STAGE 4: ACCUMULATE
  logic [8:0]  s3_visit;
  logic [7:0]  s3_visit_reversed;
  logic [63:0] old;
  logic [63:0] fresh;
  logic [63:0] sum;
  logic        sum_clip;
  logic        load4;
  logic        clk_s4;
  logic [63:0] s4_word;
  logic        s4_bank;
  logic [7:0]  s4_row;
  logic [8:0]  s4_visit;
  logic        s4_mode8;
  logic        s4_group;
  logic        s4_first;
  logic        s4_final;
  logic        s4_last;
  logic        s4_clip;
  logic [5:0]  s4_occasion;
  logic        s4_parity;
  logic        s4_new;

  assign s3_visit = s3_mode8 ? {1'b0, s3_index[9:2]} : s3_index[9:1];
  assign s3_visit_reversed = {<<{s3_visit[7:0]}};
  assign old = s3_first ? 64'd0 : old_word[s3_visit[0]];
  assign fresh = s3_mode8 ? {value[15:0], part2, part1, part0[15:0]} : {value, part0};
  assign load4 = advance && s3_active && s3_word_last;

  always_comb begin
    logic [32:0] wide;
    logic [16:0] narrow;
    sum = '0;
    sum_clip = 1'b0;
    wide = '0;
    narrow = '0;
    if (s3_mode8) begin
      for (int j = 0; j < 4; j++) begin
        narrow = {1'b0, old[16*j +: 16]} + {1'b0, fresh[16*j +: 16]};
        sum[16*j +: 16] = narrow[16] ? 16'hffff : narrow[15:0];
        sum_clip = sum_clip || narrow[16];
      end
    end else begin
      for (int j = 0; j < 2; j++) begin
        wide = {1'b0, old[32*j +: 32]} + {1'b0, fresh[32*j +: 32]};
        sum[32*j +: 32] = wide[32] ? 32'hffff_ffff : wide[31:0];
        sum_clip = sum_clip || wide[32];
      end
    end
  end

  clock_gate u_gate_s4 (
    .clk        (clk),
    .enable     (load4),
    .test_enable(scan_en),
    .gated_clk  (clk_s4)
  );

  always_ff @(posedge clk_s4) begin
    s4_word     <= sum;
    s4_bank     <= s3_mode8 ? s3_pass : s3_visit[0] ^ s3_visit[8];
    s4_row      <= s3_mode8 ? s3_visit[7:0] : (s3_parity ? s3_visit_reversed : s3_visit[8:1]);
    s4_visit    <= s3_visit;
    s4_mode8    <= s3_mode8;
    s4_group    <= s3_pass;
    s4_first    <= s3_first;
    s4_final    <= s3_final;
    s4_last     <= (s3_index == 10'd1023);
    s4_clip     <= part_clip || s3_clip || sum_clip;
    s4_occasion <= s3_occasion;
    s4_parity   <= s3_parity;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) s4_new <= 1'b0;
    else s4_new <= load4;
  end

  // NOISE FLOOR AND SATURATION
  // Both run one and two cycles after a word is formed; the readout reads
  // them no earlier than three cycles after the last word of a final pass.
  logic [32:0] pair_sum;
  logic [32:0] pair;
  logic        pair_valid;
  logic        pair_restart;
  logic        pair_last;
  logic        pair_group;
  logic [41:0] floor_sum;
  logic [41:0] floor_next;
  logic [1:0]  saturation_run;
  logic [1:0]  info_mode8;
  logic [1:0]  info_parity;
  logic [11:0] info_occasion;
  logic [1:0]  info_saturated;
  logic [63:0] info_mean;
  logic        s4_restart;
  logic        clk_pair;
  logic        clk_floor;
  logic        clk_info [2];
  logic        clk_mean [2];

  assign pair_sum = s4_mode8 ? 33'(s4_word[15:0]) + 33'(s4_word[31:16]) + 33'(s4_word[47:32]) + 33'(s4_word[63:48])
                             : 33'(s4_word[31:0]) + 33'(s4_word[63:32]);
  assign s4_restart = (s4_visit == 9'd0);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) pair_valid <= 1'b0;
    else pair_valid <= s4_new && s4_final;
  end

  clock_gate u_gate_pair (
    .clk        (clk),
    .enable     (s4_new && s4_final),
    .test_enable(scan_en),
    .gated_clk  (clk_pair)
  );

  always_ff @(posedge clk_pair) begin
    pair         <= pair_sum;
    pair_restart <= s4_restart;
    pair_last    <= s4_last;
    pair_group   <= s4_group;
  end

  assign floor_next = pair_restart ? 42'(pair) : floor_sum + 42'(pair);

  clock_gate u_gate_floor (
    .clk        (clk),
    .enable     (pair_valid),
    .test_enable(scan_en),
    .gated_clk  (clk_floor)
  );

  always_ff @(posedge clk_floor) floor_sum <= floor_next;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      saturation_run <= '0;
    end else if (s4_new) begin
      saturation_run[s4_group] <= (s4_first && s4_restart) ? s4_clip : saturation_run[s4_group] || s4_clip;
    end
  end

  for (genvar g = 0; g < 2; g++) begin : g_info
    clock_gate u_gate_info (
      .clk        (clk),
      .enable     (s4_new && s4_final && s4_last && s4_group == 1'(g)),
      .test_enable(scan_en),
      .gated_clk  (clk_info[g])
    );

    logic        group_mode8;
    logic        group_parity;
    logic [5:0]  group_occasion;
    logic        group_saturated;
    logic [31:0] group_mean;

    always_ff @(posedge clk_info[g]) begin
      group_mode8     <= s4_mode8;
      group_parity    <= s4_parity;
      group_occasion  <= s4_occasion;
      group_saturated <= (s4_first && s4_restart) ? s4_clip : saturation_run[g] || s4_clip;
    end

    clock_gate u_gate_mean (
      .clk        (clk),
      .enable     (pair_valid && pair_last && pair_group == 1'(g)),
      .test_enable(scan_en),
      .gated_clk  (clk_mean[g])
    );

    always_ff @(posedge clk_mean[g]) group_mean <= floor_next[41:10];

    assign info_mode8[g] = group_mode8;
    assign info_parity[g] = group_parity;
    assign info_occasion[6*g +: 6] = group_occasion;
    assign info_saturated[g] = group_saturated;
    assign info_mean[32*g +: 32] = group_mean;
  end

  // WRITE FIFO
  // Writes wait here while a readout has not passed their location, or while
  // a read holds their bank in this cycle.
  localparam int ENTRY_W = 85;

  logic               fifo_valid;
  logic [ENTRY_W-1:0] fifo_head;
  logic [3:0]         fifo_count;
  logic               write;
  logic               head_done;
  logic               head_group;
  logic               head_mode8;
  logic [8:0]         head_visit;
  logic               head_bank;
  logic [7:0]         head_row;
  logic [63:0]        head_word;

  pdp_fifo #(
    .WIDTH(ENTRY_W),
    .DEPTH(8)
  ) u_write_fifo (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .push      (s4_new),
    .push_data ({s4_final && s4_last, s4_group, s4_mode8, s4_visit, s4_bank, s4_row, s4_word}),
    .pop       (write),
    .head_valid(fifo_valid),
    .head_data (fifo_head),
    .count     (fifo_count)
  );

  assign {head_done, head_group, head_mode8, head_visit, head_bank, head_row, head_word} = fifo_head;

  // READOUT
  logic       read_want;
  logic       read_bank;
  logic [7:0] read_row;
  logic       read_grant;
  logic       write_blocked;

  pdp_readout u_readout (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (scan_en),
    .request       (write && head_done),
    .request_group (head_group),
    .info_mode8    (info_mode8),
    .info_parity   (info_parity),
    .info_occasion (info_occasion),
    .info_saturated(info_saturated),
    .info_mean     (info_mean),
    .read_want     (read_want),
    .read_bank     (read_bank),
    .read_row      (read_row),
    .read_grant    (read_grant),
    .bank0_data    (bank_data[0]),
    .bank1_data    (bank_data[1]),
    .write_mode8   (head_mode8),
    .write_bank    (head_bank),
    .write_visit   (head_visit),
    .write_blocked (write_blocked),
    .ready         (ready),
    .pdp_valid     (pdp_valid),
    .pdp_head      (pdp_head),
    .pdp_data      (pdp_data)
  );

  // BANK ARBITRATION
  // Accumulation reads cannot wait, the readout comes next, and writes take
  // what is left.
  assign read_grant = read_want && !(acc_read && acc_bank == read_bank);
  assign write = fifo_valid && !write_blocked
                 && !(acc_read && acc_bank == head_bank)
                 && !(read_want && read_bank == head_bank);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) hold <= 1'b0;
    else hold <= (fifo_count >= 4'd3) || (fifo_valid && head_mode8 && write_blocked);
  end

  // BANKS
  logic [1:0] read_issued;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) read_issued <= '0;
    else begin
      for (int b = 0; b < 2; b++) begin
        read_issued[b] <= (acc_read && acc_bank == 1'(b)) || (read_grant && read_bank == 1'(b));
      end
    end
  end

  for (genvar b = 0; b < 2; b++) begin : g_bank
    logic        select_acc;
    logic        select_readout;
    logic        select_write;
    logic        bank_cs;
    logic [7:0]  bank_addr;
    logic [63:0] bank_rdata;
    logic        clk_data;

    assign select_acc = acc_read && acc_bank == 1'(b);
    assign select_readout = read_grant && read_bank == 1'(b);
    assign select_write = write && head_bank == 1'(b);
    assign bank_cs = select_acc || select_readout || select_write;
    assign bank_addr = select_acc ? acc_row : (select_readout ? read_row : head_row);

    sram_sp_256x64 u_sram (
      .clk  (clk),
      .cs   (bank_cs),
      .we   (select_write),
      .addr (bank_addr),
      .wdata(head_word),
      .rdata(bank_rdata)
    );

    // Read data goes straight into this flop; the macro's clock to output
    // leaves no room for logic ahead of it.
    clock_gate u_gate_data (
      .clk        (clk),
      .enable     (read_issued[b]),
      .test_enable(scan_en),
      .gated_clk  (clk_data)
    );

    logic [63:0] data_flop;

    always_ff @(posedge clk_data) data_flop <= bank_rdata;

    assign bank_data[b] = data_flop;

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

    one_access: assert property (@(posedge clk) disable iff (!reset_seen) !(select_acc && select_readout) && !(select_write && (select_acc || select_readout)));
`endif
  end

endmodule
