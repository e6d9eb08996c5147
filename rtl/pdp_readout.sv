// Profile readout: header beat and 512 data beats per profile, with back-pressure.
module pdp_readout (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  // profile ready for readout
  input  logic        request,
  input  logic        request_group,
  input  logic [1:0]  info_mode8,          // per group, from its final pass
  input  logic [1:0]  info_parity,
  input  logic [11:0] info_occasion,
  input  logic [1:0]  info_saturated,
  input  logic [63:0] info_mean,

  // bank reads
  output logic        read_want,
  output logic        read_bank,
  output logic [7:0]  read_row,
  input  logic        read_grant,
  input  logic [63:0] bank0_data,          // read data flops at the macros
  input  logic [63:0] bank1_data,

  // write ordering against the readout
  input  logic        write_mode8,
  input  logic        write_bank,
  input  logic [8:0]  write_visit,
  output logic        write_blocked,

  // profile stream
  input  logic        ready,               // pin register of pdp_ready
  output logic        pdp_valid,
  output logic        pdp_head,
  output logic [63:0] pdp_data
);

  localparam int SKID_DEPTH = 4;

  // REQUEST QUEUE
  // At most one profile waits while another is read, because the next
  // writes to a bank wait for that bank's readout.
  logic       queue_valid [2];
  logic       queue_group [2];
  logic       start;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      queue_valid[0] <= 1'b0;
      queue_valid[1] <= 1'b0;
      queue_group[0] <= 1'b0;
      queue_group[1] <= 1'b0;
    end else begin
      if (start) begin
        queue_valid[0] <= queue_valid[1] || request;
        queue_group[0] <= queue_valid[1] ? queue_group[1] : request_group;
        queue_valid[1] <= queue_valid[1] && request;
        queue_group[1] <= request_group;
      end else if (request) begin
        if (!queue_valid[0]) begin
          queue_valid[0] <= 1'b1;
          queue_group[0] <= request_group;
        end else begin
          queue_valid[1] <= 1'b1;
          queue_group[1] <= request_group;
        end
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
      queue_overflow: assert (!request || start || !queue_valid[1]);
    end
  end
`endif

  // SEQUENCER
  logic        active;                     // header or reads left to issue
  logic        header_left;
  logic [9:0]  pointer;                    // data reads issued
  logic        mode8;
  logic        group;
  logic        parity;
  logic [2:0]  in_flight;
  logic [2:0]  skid_count;
  logic        skid_valid;
  logic [64:0] skid_head;
  logic        credit;
  logic        issue_header;
  logic        issue_read;

  assign start = !active && queue_valid[0];
  assign credit = (in_flight + 3'(skid_count)) < 3'(SKID_DEPTH);
  assign issue_header = active && header_left && credit;
  assign read_want = active && !header_left && credit;
  assign issue_read = read_want && read_grant;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      active      <= 1'b0;
      header_left <= 1'b0;
      pointer     <= '0;
      mode8       <= 1'b0;
      group       <= 1'b0;
      parity      <= 1'b0;
    end else if (start) begin
      active      <= 1'b1;
      header_left <= 1'b1;
      pointer     <= '0;
      mode8       <= info_mode8[queue_group[0]];
      group       <= queue_group[0];
      parity      <= info_parity[queue_group[0]];
    end else begin
      if (issue_header) header_left <= 1'b0;
      if (issue_read) begin
        pointer <= pointer + 10'd1;
        if (pointer == 10'd511) active <= 1'b0;
      end
    end
  end

  // HEADER WORD
  logic        clk_header;
  logic [63:0] header;

  clock_gate u_gate_header (
    .clk        (clk),
    .enable     (start),
    .test_enable(scan_en),
    .gated_clk  (clk_header)
  );

  always_ff @(posedge clk_header) begin
    header <= {info_occasion[6*queue_group[0] +: 6], queue_group[0], info_mode8[queue_group[0]],
               info_saturated[queue_group[0]], 23'd0, info_mean[32*queue_group[0] +: 32]};
  end

  // READ ADDRESS
  logic [8:0] visit;
  logic [7:0] reversed;                    // bitrev9(visit)[8:1], also bitrev8 of the word

  assign visit = pointer[8:0];
  assign reversed = {<<{visit[7:0]}};

  // Four-root reads visit locations in the order of the next occasion's
  // accumulation, so the next first-spectrum writes can follow the readout.
  always_comb begin
    if (mode8) begin
      read_bank = group;
      read_row  = reversed;
    end else begin
      read_bank = visit[0] ^ visit[8];
      read_row  = parity ? visit[8:1] : reversed;
    end
  end

  // READ PIPELINE
  logic stage1_valid;
  logic stage1_head;
  logic stage1_bank;
  logic stage1_mode8;
  logic stage1_upper;
  logic stage2_valid;
  logic stage2_head;
  logic stage2_bank;
  logic stage2_mode8;
  logic stage2_upper;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage1_valid <= 1'b0;
      stage2_valid <= 1'b0;
    end else begin
      stage1_valid <= issue_header || issue_read;
      stage2_valid <= stage1_valid;
    end
  end

  always_ff @(posedge clk) begin
    stage1_head  <= issue_header;
    stage1_bank  <= read_bank;
    stage1_mode8 <= mode8;
    stage1_upper <= visit[8];
    stage2_head  <= stage1_head;
    stage2_bank  <= stage1_bank;
    stage2_mode8 <= stage1_mode8;
    stage2_upper <= stage1_upper;
  end

  assign in_flight = {2'd0, stage1_valid} + {2'd0, stage2_valid};

  // BEAT FORMAT
  logic [63:0] word;
  logic [63:0] beat;

  assign word = stage2_bank ? bank1_data : bank0_data;

  always_comb begin
    if (stage2_head) begin
      beat = header;
    end else if (!stage2_mode8) begin
      beat = word;
    end else if (stage2_upper) begin
      beat = {16'd0, word[63:48], 16'd0, word[47:32]};
    end else begin
      beat = {16'd0, word[31:16], 16'd0, word[15:0]};
    end
  end

  // SKID BUFFER
  // It holds every beat in flight when the registered ready falls.
  logic        pop;

  pdp_fifo #(
    .WIDTH(65),
    .DEPTH(SKID_DEPTH)
  ) u_skid (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .push      (stage2_valid),
    .push_data ({stage2_head, beat}),
    .pop       (pop),
    .head_valid(skid_valid),
    .head_data (skid_head),
    .count     (skid_count)
  );

  assign pop = ready && skid_valid;

  // OUTPUT REGISTERS
  logic clk_output;

  clock_gate u_gate_output (
    .clk        (clk),
    .enable     (pop),
    .test_enable(scan_en),
    .gated_clk  (clk_output)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) pdp_valid <= 1'b0;
    else pdp_valid <= pop;
  end

  always_ff @(posedge clk_output or negedge rst_n) begin
    if (!rst_n) pdp_head <= 1'b0;
    else pdp_head <= skid_head[64];
  end

  always_ff @(posedge clk_output) begin
    pdp_data <= skid_head[63:0];
  end

  // WRITE ORDERING
  // A write waits while a readout of its bank is queued, or running and not
  // yet past the write's visit (four-root readout and write only).
  logic running_blocks;
  logic queued_blocks [2];

  always_comb begin
    if (!active) begin
      running_blocks = 1'b0;
    end else if (mode8) begin
      running_blocks = (write_bank == group);
    end else begin
      running_blocks = write_mode8 || (pointer <= {1'b0, write_visit});
    end
    for (int i = 0; i < 2; i++) begin
      queued_blocks[i] = queue_valid[i] &&
                         (!info_mode8[queue_group[i]] || write_bank == queue_group[i]);
    end
  end

  assign write_blocked = running_blocks || queued_blocks[0] || queued_blocks[1];

endmodule
