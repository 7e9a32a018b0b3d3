module phase_detector (
  input  logic               clk,
  input  logic signed [16:0] mixed_i,
  input  logic signed [16:0] mixed_q,
  output logic signed [11:0] error
);

  logic [15:0]  magnitude_i;
  logic [15:0]  magnitude_q;
  logic         swap;
  logic [15:0]  larger;
  logic [15:0]  smaller;
  logic [15:4]  larger_8;
  logic [15:4]  smaller_8;
  logic [15:8]  larger_4;
  logic [15:8]  smaller_4;
  logic [15:10] larger_2;
  logic [15:10] smaller_2;
  logic [3:0]   larger_top;
  logic [4:0]   smaller_top;
  logic [3:0]   larger_mantissa;
  logic [4:0]   smaller_mantissa;
  logic         swapped;
  logic         negative_i;
  logic         negative_q;
  logic         zero;
  logic [9:0]   table_angle;
  logic [10:0]  octant_angle;
  logic [11:0]  half_turn;
  logic [11:0]  angle;

  // ones' complement magnitudes, then order them
  assign magnitude_i = mixed_i[16] ? ~mixed_i[15:0] : mixed_i[15:0];
  assign magnitude_q = mixed_q[16] ? ~mixed_q[15:0] : mixed_q[15:0];
  assign swap = magnitude_q > magnitude_i;
  assign larger = swap ? magnitude_q : magnitude_i;
  assign smaller = swap ? magnitude_i : magnitude_q;

  // normalize until bit 15 of the larger value is set, keeping only the bits that can reach [15:11]
  assign larger_8 = (larger[15:8] == 8'd0) ? {larger[7:0], 4'd0} : larger[15:4];
  assign smaller_8 = (larger[15:8] == 8'd0) ? {smaller[7:0], 4'd0} : smaller[15:4];
  assign larger_4 = (larger_8[15:12] == 4'd0) ? larger_8[11:4] : larger_8[15:8];
  assign smaller_4 = (larger_8[15:12] == 4'd0) ? smaller_8[11:4] : smaller_8[15:8];
  assign larger_2 = (larger_4[15:14] == 2'd0) ? larger_4[13:8] : larger_4[15:10];
  assign smaller_2 = (larger_4[15:14] == 2'd0) ? smaller_4[13:8] : smaller_4[15:10];
  assign larger_top = larger_2[15] ? larger_2[14:11] : larger_2[13:10];
  assign smaller_top = larger_2[15] ? smaller_2[15:11] : smaller_2[14:10];

  always_ff @(posedge clk) begin
    larger_mantissa <= larger_top;
    smaller_mantissa <= smaller_top;
    swapped <= swap;
    negative_i <= mixed_i[16];
    negative_q <= mixed_q[16];
    zero <= (larger == 16'd0);
  end

  // arctangent of the first octant
  atan_rom u_atan_rom (
    .address ({larger_mantissa, smaller_mantissa}),
    .angle   (table_angle)
  );

  // unfold into the quadrant of (mixed_i, mixed_q)
  assign octant_angle = swapped ? 11'd1024 - 11'(table_angle) : 11'(table_angle);
  assign half_turn = negative_i ? 12'd2048 : 12'd0;
  assign angle = (negative_i ^ negative_q) ? half_turn - 12'(octant_angle) : half_turn + 12'(octant_angle);

  always_ff @(posedge clk) begin
    error <= zero ? 12'sd0 : $signed(angle);
  end

endmodule
