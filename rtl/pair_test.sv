// Detection test and report fields of one closed window of a root pair.
module pair_test (
  input  logic [31:0] max_u,
  input  logic [31:0] max_c,
  input  logic [8:0]  pos_u,          // offsets from the widened window start
  input  logic [8:0]  pos_c,
  input  logic [36:0] scaled_u,       // (mean * factor) >> 3, saturated here to 32 bits
  input  logic [36:0] scaled_c,
  input  logic [5:0]  guard,
  input  logic [5:0]  v,
  input  logic [10:0] core2,          // twice the core length
  output logic        found,
  output logic [53:0] report          // {v, delay2, doppler2, level}
);

  logic        above_u;
  logic        above_c;
  logic [11:0] delay2;                // x_u + x_c = pos_u + pos_c - 2G
  logic [10:0] doppler2;
  logic        in_core;
  logic [25:0] level;

  // THRESHOLDS
  assign above_u = (scaled_u[36:32] == 5'd0) && (max_u > scaled_u[31:0]);
  assign above_c = (scaled_c[36:32] == 5'd0) && (max_c > scaled_c[31:0]);

  // PAIR POSITION
  assign delay2 = {3'd0, pos_u} + {3'd0, pos_c} - {5'd0, guard, 1'b0};
  assign doppler2 = {2'b00, pos_u} - {2'b00, pos_c};
  assign in_core = !delay2[11] && (delay2[10:0] < core2);

  assign found = above_u && above_c && in_core;

  // REPORT FIELDS
  assign level = (max_u[31:6] < max_c[31:6]) ? max_u[31:6] : max_c[31:6];
  assign report = {v, delay2[10:0], doppler2, level};

endmodule
