// Serial modular inverse q = u^-1 mod 839 of the four configured roots.
module qinv_serial (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        start,
  input  logic [39:0] roots,       // u3..u0, stable from start to done
  output logic        done,        // level, until the next start
  output logic [39:0] inverses     // q3..q0
);

  localparam logic [10:0] NZC = 11'd839;

  logic        busy;
  logic        load;
  logic [1:0]  index;
  logic [9:0]  selected;
  logic [9:0]  root;
  logic [10:0] root_less;          // u - 839, negative
  logic        unusable;
  logic [9:0]  sum;
  logic [9:0]  count;
  logic [9:0]  plain;
  logic [10:0] wrapped;
  logic        finish;
  logic        result_clock;

  // CONTROL
  // Each root takes one load cycle, then one step per cycle until the running sum reaches 1
  assign selected = roots[10*index +: 10];
  assign finish = busy & ~load & (unusable | (sum == 10'd1));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      busy <= 1'b0;
      load <= 1'b0;
      done <= 1'b0;
      index <= 2'd0;
    end else if (start) begin
      busy <= 1'b1;
      load <= 1'b1;
      done <= 1'b0;
      index <= 2'd0;
    end else if (load) begin
      load <= 1'b0;
    end else if (finish) begin
      index <= index + 2'd1;
      load <= index != 2'd3;
      busy <= index != 2'd3;
      done <= index == 2'd3;
    end
  end

  // RUNNING SUM
  // u and u - 839 are held in registers, so a step is two parallel adds and a select
  assign plain = sum + root;
  assign wrapped = {1'b0, sum} + root_less;

  always_ff @(posedge clk) begin
    if (load) begin
      root <= selected;
      root_less <= {1'b0, selected} - NZC;
      unusable <= (selected == 10'd0) | ({1'b0, selected} >= NZC);
      sum <= selected;
      count <= 10'd1;
    end else if (busy) begin
      sum <= wrapped[10] ? plain : wrapped[9:0];
      count <= count + 10'd1;
    end
  end

  // RESULTS
  // Results shift in from the top, so q0 ends in the low bits after the fourth root
  clock_gate u_cg_result (
    .clk         (clk),
    .enable      (finish),
    .test_enable (scan_en),
    .gated_clk   (result_clock)
  );

  always_ff @(posedge result_clock) begin
    inverses <= {unusable ? 10'd0 : count, inverses[39:10]};
  end

endmodule
