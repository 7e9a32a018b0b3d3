// Two-stage synchronizer for the handshake proof: the first stage may take
// the value from before a change that happened in the step of its edge,
// bit by bit, as a metastable flop resolves either way.
module synchronizer #(
  parameter int WIDTH = 1
) (
  input  logic             clk,
  input  logic [WIDTH-1:0] async_in,
  output logic [WIDTH-1:0] sync_out
);

`ifdef SYNC_SETTLED
  logic [WIDTH-1:0] resolve_old = '0;
`else
  (* anyseq *) logic [WIDTH-1:0] resolve_old;
`endif
  logic [WIDTH-1:0] previous_in;
  logic [WIDTH-1:0] stage1;
  logic [WIDTH-1:0] stage2;

  always @($global_clock) previous_in <= async_in;

  always_ff @(posedge clk) begin
    stage1 <= (resolve_old & (previous_in ^ async_in) & previous_in) | (~(resolve_old & (previous_in ^ async_in)) & async_in);
    stage2 <= stage1;
  end

  assign sync_out = stage2;

endmodule
