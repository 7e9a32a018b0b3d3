module seed_multiplier (
  input  logic               clk,
  input  logic signed [47:0] multiplicand,
  input  logic        [14:0] multiplier,
  output logic signed [62:0] product
);

  logic signed [47:0] multiplicand_reg;
  logic        [14:0] multiplier_reg;
  logic signed [52:0] partial_low;
  logic signed [52:0] partial_middle;
  logic signed [52:0] partial_high;
  logic signed [57:0] sum_low;
  logic signed [52:0] partial_high_delayed;

  // operands
  always_ff @(posedge clk) begin
    multiplicand_reg <= multiplicand;
    multiplier_reg <= multiplier;
  end

  // three 48x5 partial products
  always_ff @(posedge clk) begin
    partial_low <= multiplicand_reg * $signed({1'b0, multiplier_reg[4:0]});
    partial_middle <= multiplicand_reg * $signed({1'b0, multiplier_reg[9:5]});
    partial_high <= multiplicand_reg * $signed({1'b0, multiplier_reg[14:10]});
  end

  // sum
  always_ff @(posedge clk) begin
    sum_low <= 58'(partial_low) + (58'(partial_middle) <<< 5);
    partial_high_delayed <= partial_high;
  end

  always_ff @(posedge clk) begin
    product <= 63'(sum_low) + (63'(partial_high_delayed) <<< 10);
  end

endmodule
