module broadcast_stage #(
  parameter int SELECTS = 8
) (
  input  logic               clk,
  input  logic               start_in,
  input  logic [15:0]        residual_in,
  input  logic               cmd_valid_in,
  input  logic [SELECTS-1:0] cmd_sel_in,
  input  logic [1:0]         cmd_type_in,
  input  logic [7:0]         cmd_addr_in,
  input  logic [31:0]        cmd_data_in,
  output logic               start_out,
  output logic [15:0]        residual_out,
  output logic               cmd_valid_out,
  output logic [SELECTS-1:0] cmd_sel_out,
  output logic [1:0]         cmd_type_out,
  output logic [7:0]         cmd_addr_out,
  output logic [31:0]        cmd_data_out
);

  // no reset: every input comes from a reset register, and the partitions
  // stay in reset until both stages have flushed
  always_ff @(posedge clk) begin
    start_out <= start_in;
    residual_out <= residual_in;
    cmd_valid_out <= cmd_valid_in;
    cmd_sel_out <= cmd_sel_in;
    cmd_type_out <= cmd_type_in;
    cmd_addr_out <= cmd_addr_in;
    cmd_data_out <= cmd_data_in;
  end

endmodule
