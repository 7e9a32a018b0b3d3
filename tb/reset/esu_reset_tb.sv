module esu_reset_tb;

  timeunit 1ns;
  timeprecision 1ps;

  localparam realtime CORE_PERIOD = 1.111ns;
  localparam realtime SCEN_PERIOD = 3.2ns;
  localparam int CORE_RESET_CYCLES = 4;
  localparam int SCEN_RESET_CYCLES = 3;
  localparam int SYNC_STAGES = 2;
  localparam int RUN_CYCLES = 1200;

  logic         core_clk = 1'b0;
  logic         scen_clk = 1'b0;
  logic         core_rst_n = 1'bx;
  logic         scen_rst_n = 1'bx;
  logic         ref_valid = 1'b0;
  logic [11:0]  ref_i = 'x;
  logic [11:0]  ref_q = 'x;
  logic         scen_rx_valid = 1'b0;
  logic [31:0]  scen_rx_data = 'x;
  logic         scen_rx_last = 1'bx;
  logic         scen_rx_ready;
  logic         scen_tx_valid;
  logic [31:0]  scen_tx_data;
  logic         scen_tx_last;
  logic         scen_tx_ready = 1'b1;
  logic [223:0] beam_out;
  logic         scan_en = 1'b0;
  logic [3:0]   scan_in = 'x;
  logic [3:0]   scan_out;

  esu dut (.*);

  always #(CORE_PERIOD / 2) core_clk = ~core_clk;
  always #(SCEN_PERIOD / 2) scen_clk = ~scen_clk;

  // both resets at their minimum lengths, after a few cycles at an unknown level
  bit core_checked;
  bit scen_checked;

  initial begin
    repeat (3) @(negedge core_clk);
    core_rst_n = 1'b0;
    repeat (CORE_RESET_CYCLES) @(posedge core_clk);
    @(negedge core_clk);
    core_rst_n = 1'b1;
    repeat (SYNC_STAGES) @(posedge core_clk);
    core_checked = 1'b1;
  end

  initial begin
    @(negedge scen_clk);
    scen_rst_n = 1'b0;
    repeat (SCEN_RESET_CYCLES) @(posedge scen_clk);
    @(negedge scen_clk);
    scen_rst_n = 1'b1;
    repeat (SYNC_STAGES) @(posedge scen_clk);
    scen_checked = 1'b1;
  end

  // control outputs of each domain, from the edge where its synchronized reset releases
  int core_errors;
  int scen_errors;

  always @(negedge core_clk) begin
    if (core_checked && $isunknown(beam_out)) begin
      core_errors++;
      if (core_errors <= 4) begin
        $display("RESET FAIL at %0.3f ns: beam_out unknown: %h", $realtime, beam_out);
      end
    end
  end

  always @(negedge scen_clk) begin
    if (scen_checked && $isunknown({scen_rx_ready, scen_tx_valid, scen_tx_last})) begin
      scen_errors++;
      if (scen_errors <= 4) begin
        $display("RESET FAIL at %0.3f ns: scen_rx_ready %b, scen_tx_valid %b, scen_tx_last %b", $realtime,
                 scen_rx_ready, scen_tx_valid, scen_tx_last);
      end
    end
  end

  initial begin
    repeat (RUN_CYCLES) @(posedge core_clk);
    if (core_errors || scen_errors) begin
      $error("RESET FAIL: unknown outputs in %0d core_clk and %0d scen_clk cycles", core_errors, scen_errors);
    end else begin
      $display("RESET PASS: beam_out, scen_rx_ready, scen_tx_valid and scen_tx_last known over %0d core_clk cycles",
               RUN_CYCLES);
    end
    $finish;
  end

endmodule
