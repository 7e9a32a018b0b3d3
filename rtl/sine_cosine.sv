module sine_cosine (
  input  logic               clk,
  input  logic [11:0]        phase,
  output logic signed [13:0] sine,
  output logic signed [13:0] cosine
);

  logic [1:0]  quadrant;
  logic [9:0]  index;
  logic [9:0]  mirror;
  logic [9:0]  sine_index;
  logic [9:0]  cosine_index;
  logic [12:0] sine_lookup;
  logic [12:0] cosine_lookup;
  logic [12:0] sine_magnitude;
  logic [12:0] cosine_magnitude;
  logic        sine_negative;
  logic        cosine_negative;

  // quarter-wave fold
  assign quadrant = phase[11:10];
  assign index = phase[9:0];
  assign mirror = ~index;
  assign sine_index = quadrant[0] ? mirror : index;
  assign cosine_index = quadrant[0] ? index : mirror;

  sine_rom u_sine_rom (
    .index     (sine_index),
    .magnitude (sine_lookup)
  );

  sine_rom u_cosine_rom (
    .index     (cosine_index),
    .magnitude (cosine_lookup)
  );

  always_ff @(posedge clk) begin
    sine_magnitude <= sine_lookup;
    cosine_magnitude <= cosine_lookup;
    sine_negative <= quadrant[1];
    cosine_negative <= quadrant[1] ^ quadrant[0];
  end

  // signs
  always_ff @(posedge clk) begin
    sine <= sine_negative ? -$signed({1'b0, sine_magnitude}) : $signed({1'b0, sine_magnitude});
    cosine <= cosine_negative ? -$signed({1'b0, cosine_magnitude}) : $signed({1'b0, cosine_magnitude});
  end

endmodule
