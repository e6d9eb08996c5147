// Registers and profile queue on the top side of one lane's pins.
module lane_hop (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        bc_push,
  input  logic        bc_sop_in,
  input  logic [31:0] bc_data_in,
  input  logic [15:0] bc_tag_in,
  input  logic [9:0]  bc_q_in,
  output logic        bc_valid,
  output logic        bc_sop,
  output logic [31:0] bc_data,
  output logic [15:0] bc_tag,
  output logic [9:0]  cfg_q,
  input  logic        pdp_valid,
  input  logic        pdp_head,
  input  logic [63:0] pdp_data,
  output logic        pdp_ready,
  output logic        profile_valid,
  output logic        profile_head,
  output logic [63:0] profile_data,
  input  logic        profile_take,
  input  logic        st_hold,
  output logic        hold
);

  localparam int DEPTH = 6;

  logic        beat_clock;
  logic        tag_clock;
  logic        pdp_valid_q;
  logic        pdp_head_q;
  logic [63:0] pdp_data_q;
  logic        pdp_clock;
  logic [63:0] queue_data [DEPTH];
  logic        queue_head [DEPTH];
  logic [DEPTH-1:0] queue_clock;
  logic [2:0]  queue_count;
  logic [2:0]  count_next;
  logic [2:0]  queue_write;
  logic [2:0]  queue_read;

  // BROADCAST REGISTERS
  clock_gate u_cg_beat (
    .clk         (clk),
    .enable      (bc_push),
    .test_enable (scan_en),
    .gated_clk   (beat_clock)
  );

  clock_gate u_cg_tag (
    .clk         (clk),
    .enable      (bc_push & bc_sop_in),
    .test_enable (scan_en),
    .gated_clk   (tag_clock)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bc_valid <= 1'b0;
      hold <= 1'b0;
      pdp_valid_q <= 1'b0;
    end else begin
      bc_valid <= bc_push;
      hold <= st_hold;
      pdp_valid_q <= pdp_valid;
    end
  end

  always_ff @(posedge beat_clock) begin
    bc_sop <= bc_sop_in;
    bc_data <= bc_data_in;
  end

  // Tag and q change only with the first beat of a frame
  always_ff @(posedge tag_clock) begin
    bc_tag <= bc_tag_in;
    cfg_q <= bc_q_in;
  end

  // PROFILE REGISTERS
  clock_gate u_cg_pdp (
    .clk         (clk),
    .enable      (pdp_valid),
    .test_enable (scan_en),
    .gated_clk   (pdp_clock)
  );

  always_ff @(posedge pdp_clock) begin
    pdp_head_q <= pdp_head;
    pdp_data_q <= pdp_data;
  end

  // PROFILE QUEUE
  for (genvar e = 0; e < DEPTH; e++) begin : g_entry
    clock_gate u_cg_entry (
      .clk         (clk),
      .enable      (pdp_valid_q & (queue_write == e)),
      .test_enable (scan_en),
      .gated_clk   (queue_clock[e])
    );

    logic [63:0] data;
    logic        head;

    always_ff @(posedge queue_clock[e]) begin
      data <= pdp_data_q;
      head <= pdp_head_q;
    end

    assign queue_data[e] = data;
    assign queue_head[e] = head;
  end

  assign count_next = queue_count + {2'd0, pdp_valid_q} - {2'd0, profile_take};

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
      profile_overflow: assert (~pdp_valid_q | profile_take | (queue_count != 3'(DEPTH)));
    end
  end
`endif

  // Ready falls at two entries; the four entries left take the beats still on their way from the lane
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      queue_count <= 3'd0;
      queue_write <= 3'd0;
      queue_read <= 3'd0;
      pdp_ready <= 1'b0;
    end else begin
      queue_count <= count_next;
      if (pdp_valid_q) begin
        queue_write <= (queue_write == DEPTH[2:0] - 3'd1) ? 3'd0 : queue_write + 3'd1;
      end
      if (profile_take) begin
        queue_read <= (queue_read == DEPTH[2:0] - 3'd1) ? 3'd0 : queue_read + 3'd1;
      end
      pdp_ready <= count_next < 3'd2;
    end
  end

  assign profile_valid = queue_count != 3'd0;
  // The pointer never passes the last entry; the loop keeps the read inside the array
  always_comb begin
    profile_head = queue_head[0];
    profile_data = queue_data[0];
    for (int e = 1; e < DEPTH; e++) begin
      if (queue_read == 3'(e)) begin
        profile_head = queue_head[e];
        profile_data = queue_data[e];
      end
    end
  end

endmodule
