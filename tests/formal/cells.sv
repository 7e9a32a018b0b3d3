(* blackbox *)
module ICGx1_ASAP7_75t_R (
  input  logic CLK,
  input  logic ENA,
  input  logic SE,
  output logic GCLK
);
endmodule

// The SRAMs are cut at their pins. Read data is an input shared by both
// copies, and the pins that reach the cut are compared, each only while the
// macro uses it, so equal pin traffic stands for equal contents.
(* blackbox *)
module memory_cut_64 (
  input  logic        enable,
  input  logic        write,
  input  logic [7:0]  address,
  input  logic [63:0] write_data,
  output logic [63:0] read_data
);
endmodule

(* blackbox *)
module memory_cut_32 (
  input  logic        enable,
  input  logic        write,
  input  logic [7:0]  address,
  input  logic [31:0] write_data,
  output logic [31:0] read_data
);
endmodule

module fakeram_256x64 (
  input  logic        clk,
  input  logic        ce_in,
  input  logic        we_in,
  input  logic [7:0]  addr_in,
  input  logic [63:0] wd_in,
  output logic [63:0] rd_out
);
  memory_cut_64 u_cut (
    .enable     (ce_in),
    .write      (ce_in & we_in),
    .address    (ce_in ? addr_in : 8'd0),
    .write_data ((ce_in & we_in) ? wd_in : 64'd0),
    .read_data  (rd_out)
  );
endmodule

module fakeram7_256x32 (
  input  logic        clk,
  input  logic        ce_in,
  input  logic        we_in,
  input  logic [7:0]  addr_in,
  input  logic [31:0] wd_in,
  output logic [31:0] rd_out
);
  memory_cut_32 u_cut (
    .enable     (ce_in),
    .write      (ce_in & we_in),
    .address    (ce_in ? addr_in : 8'd0),
    .write_data ((ce_in & we_in) ? wd_in : 32'd0),
    .read_data  (rd_out)
  );
endmodule
