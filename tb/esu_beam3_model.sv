// Release 1.4's partition has release 1.5's RTL under another cell name, so
// this wrapper is its behavioural model where a configuration lists it
// beside esu_beam_1g.
module esu_beam3
  import esu_pkg::*;
(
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

  esu_beam_1g u_partition (.*);

endmodule
