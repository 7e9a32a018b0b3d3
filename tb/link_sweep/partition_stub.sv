// The sweeps exercise the link and the executor alone, so a partition that
// answers nothing stands in for the eight hardened ones. The macro
// LINK_SWEEP_PARTITION gives it the name that the top instantiates.
`ifndef LINK_SWEEP_PARTITION
`define LINK_SWEEP_PARTITION esu_beam
`endif

module `LINK_SWEEP_PARTITION (
  input  logic        core_clk,
  input  logic        rst_n,
  input  logic        bc_start,
  input  logic [15:0] bc_residual,
  input  logic        bc_cmd_valid,
  input  logic        bc_cmd_sel,
  input  logic [1:0]  bc_cmd_type,
  input  logic [7:0]  bc_cmd_addr,
  input  logic [31:0] bc_cmd_data,
  output logic [3:0]  status,
  output logic [13:0] out_i,
  output logic [13:0] out_q,
  input  logic        scan_en,
  input  logic [1:0]  scan_in,
  output logic [1:0]  scan_out
);

  assign status = '0;
  assign out_i = '0;
  assign out_q = '0;
  assign scan_out = '0;

endmodule
