module output_stage (
  input  logic        clk,
  input  logic [13:0] out_i,
  input  logic [13:0] out_q,
  output logic [27:0] beam_out
);

  always_ff @(posedge clk) begin
    beam_out <= {out_q, out_i};
  end

endmodule
