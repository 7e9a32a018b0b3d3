module esu_beam_reset_tb;

  timeunit 1ns;
  timeprecision 1ps;

  localparam realtime PERIOD = 1.111ns;
  localparam int RESET_CYCLES = 4;
  localparam int RUN_CYCLES = 600;

  logic        core_clk = 1'b0;
  logic        rst_n = 1'bx;
  logic        bc_start = 1'b0;
  logic [15:0] bc_residual = 'x;
  logic        bc_cmd_valid = 1'b0;
  logic        bc_cmd_sel = 1'bx;
  logic [1:0]  bc_cmd_type = 'x;
  logic [7:0]  bc_cmd_addr = 'x;
  logic [31:0] bc_cmd_data = 'x;
  logic [3:0]  status;
  logic [13:0] out_i;
  logic [13:0] out_q;
  logic        scan_en = 1'b0;
  logic [1:0]  scan_in = 'x;
  logic [1:0]  scan_out;

  esu_beam dut (.*);

  always #(PERIOD / 2) core_clk = ~core_clk;

  // rst_n is synchronous here, and the top holds it for the length of core_rst_n
  bit checked;

  initial begin
    repeat (3) @(negedge core_clk);
    rst_n = 1'b0;
    repeat (RESET_CYCLES) @(posedge core_clk);
    @(negedge core_clk);
    rst_n = 1'b1;
    checked = 1'b1;
  end

  int errors;

  always @(negedge core_clk) begin
    if (checked && $isunknown({status, out_i, out_q})) begin
      errors++;
      if (errors <= 4) begin
        $display("RESET FAIL at %0.3f ns: status %b, out_i %h, out_q %h", $realtime, status, out_i, out_q);
      end
    end
  end

  initial begin
    repeat (RUN_CYCLES) @(posedge core_clk);
    if (errors) begin
      $error("RESET FAIL: unknown outputs in %0d cycles", errors);
    end else begin
      $display("RESET PASS: status, out_i and out_q known over %0d cycles", RUN_CYCLES);
    end
    $finish;
  end

endmodule
