module complex_multiply (
  input  logic               clk,
  input  logic signed [11:0] sample_i,
  input  logic signed [11:0] sample_q,
  input  logic signed [13:0] cosine,
  input  logic signed [13:0] sine,
  output logic signed [16:0] mixed_i,
  output logic signed [16:0] mixed_q
);

  logic signed [5:0]  i_high;
  logic signed [6:0]  i_low;
  logic signed [5:0]  q_high;
  logic signed [6:0]  q_low;
  logic signed [19:0] i_cos_high;
  logic signed [19:0] i_cos_low;
  logic signed [19:0] q_sin_high;
  logic signed [19:0] q_sin_low;
  logic signed [19:0] q_cos_high;
  logic signed [19:0] q_cos_low;
  logic signed [19:0] i_sin_high;
  logic signed [19:0] i_sin_low;
  logic signed [26:0] sum_i;
  logic signed [26:0] sum_q;

  // split each sample at bit 6 so that one cycle holds a 6 by 14 product
  assign i_high = sample_i[11:6];
  assign i_low = {1'b0, sample_i[5:0]};
  assign q_high = sample_q[11:6];
  assign q_low = {1'b0, sample_q[5:0]};

  always_ff @(posedge clk) begin
    i_cos_high <= i_high * cosine;
    i_cos_low <= i_low * cosine;
    q_sin_high <= q_high * sine;
    q_sin_low <= q_low * sine;
    q_cos_high <= q_high * cosine;
    q_cos_low <= q_low * cosine;
    i_sin_high <= i_high * sine;
    i_sin_low <= i_low * sine;
  end

  // partial product sums
  assign sum_i = (27'(i_cos_high) <<< 6) + 27'(i_cos_low) + (27'(q_sin_high) <<< 6) + 27'(q_sin_low);
  assign sum_q = (27'(q_cos_high) <<< 6) + 27'(q_cos_low) - (27'(i_sin_high) <<< 6) - 27'(i_sin_low);

  always_ff @(posedge clk) begin
    mixed_i <= 17'(sum_i >>> 10);
    mixed_q <= 17'(sum_q >>> 10);
  end

endmodule
