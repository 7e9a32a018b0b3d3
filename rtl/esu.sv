module esu
  import esu_pkg::*;
(
  input  logic         core_clk,
  input  logic         scen_clk,
  input  logic         core_rst_n,
  input  logic         scen_rst_n,
  input  logic         ref_valid,
  input  logic [11:0]  ref_i,
  input  logic [11:0]  ref_q,
  input  logic         scen_rx_valid,
  input  logic [31:0]  scen_rx_data,
  input  logic         scen_rx_last,
  output logic         scen_rx_ready,
  output logic         scen_tx_valid,
  output logic [31:0]  scen_tx_data,
  output logic         scen_tx_last,
  input  logic         scen_tx_ready,
  output logic [223:0] beam_out,
  input  logic         scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [3:0]   scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [3:0]   scan_out
);

  // resets
  logic core_rst_sync_n;
  logic scen_rst_sync_n;

  reset_sync u_core_reset_sync (
    .clk         (core_clk),
    .async_rst_n (core_rst_n),
    .rst_n       (core_rst_sync_n)
  );

  reset_sync u_scen_reset_sync (
    .clk         (scen_clk),
    .async_rst_n (scen_rst_n),
    .rst_n       (scen_rst_sync_n)
  );

  // chirp tracker
  logic [5:0] gap_min;
  logic [15:0] chirp_min;
  logic [3:0] gain_p;
  logic [4:0] gain_f;
  logic [4:0] gain_k;
  logic alt;
  logic clear_step_limit;
  logic clear_ignored;
  logic bcast_start;
  logic [15:0] bcast_residual;
  logic chirp_start;
  logic [47:0] chirp_f0;
  logic [47:0] chirp_k;
  logic chirp_end;
  logic [15:0] chirp_length;
  logic locked;
  logic acquiring;
  logic step_limit;
  logic chirp_active;
  logic [15:0] ignored_count;
  logic [47:0] est_f0;
  logic [47:0] est_k;

  chirp_tracker u_tracker (
    .clk              (core_clk),
    .rst_n            (core_rst_sync_n),
    .ref_valid        (ref_valid),
    .ref_i            (ref_i),
    .ref_q            (ref_q),
    .gap_min          (gap_min),
    .chirp_min        (chirp_min),
    .gain_p           (gain_p),
    .gain_f           (gain_f),
    .gain_k           (gain_k),
    .alt              (alt),
    .clear_step_limit (clear_step_limit),
    .clear_ignored    (clear_ignored),
    .bcast_start      (bcast_start),
    .bcast_residual   (bcast_residual),
    .chirp_start      (chirp_start),
    .chirp_f0         (chirp_f0),
    .chirp_k          (chirp_k),
    .chirp_end        (chirp_end),
    .chirp_length     (chirp_length),
    .locked           (locked),
    .acquiring        (acquiring),
    .step_limit       (step_limit),
    .chirp_active     (chirp_active),
    .ignored_count    (ignored_count),
    .est_f0           (est_f0),
    .est_k            (est_k)
  );

  // link FIFO signals
  logic command_write;
  logic [97:0] command_write_entry;
  logic [3:0] command_level;
  logic command_read;
  logic [97:0] command_read_entry;
  logic command_empty;

  // link handshake
  logic core_request;
  logic scen_request;
  logic scen_acknowledge;
  logic scen_port_open;
  logic scen_port_open_next;
  logic scen_pointer_clear;
  logic core_pointer_clear;
  logic take_enable;
  logic respond_enable;
  logic executor_idle;

  link_scen_control u_link_scen_control (
    .clk              (scen_clk),
    .rst_n            (scen_rst_sync_n),
    .core_request     (core_request),
    .scen_request     (scen_request),
    .scen_acknowledge (scen_acknowledge),
    .port_open        (scen_port_open),
    .port_open_next   (scen_port_open_next),
    .pointer_clear    (scen_pointer_clear)
  );

  link_core_control u_link_core_control (
    .clk              (core_clk),
    .rst_n            (core_rst_sync_n),
    .scen_request     (scen_request),
    .scen_acknowledge (scen_acknowledge),
    .command_empty    (command_empty),
    .executor_idle    (executor_idle),
    .core_request     (core_request),
    .take_enable      (take_enable),
    .respond_enable   (respond_enable),
    .pointer_clear    (core_pointer_clear)
  );

  // command path
  link_receiver u_link_receiver (
    .clk            (scen_clk),
    .rst_n          (scen_rst_sync_n),
    .port_open      (scen_port_open),
    .port_open_next (scen_port_open_next),
    .scen_rx_valid  (scen_rx_valid),
    .scen_rx_data   (scen_rx_data),
    .scen_rx_last   (scen_rx_last),
    .scen_rx_ready  (scen_rx_ready),
    .command_write  (command_write),
    .command_entry  (command_write_entry),
    .command_level  (command_level)
  );

  async_fifo #(
    .WIDTH (98)
  ) u_command_fifo (
    .write_clk    (scen_clk),
    .write_clear  (scen_pointer_clear),
    .write_enable (command_write),
    .write_data   (command_write_entry),
    .write_level  (command_level),
    .read_clk     (core_clk),
    .read_clear   (core_pointer_clear),
    .read_enable  (command_read),
    .read_data    (command_read_entry),
    .read_empty   (command_empty)
  );

  // response path
  logic response_write;
  logic [64:0] response_write_entry;
  logic [3:0] response_level;
  logic response_read;
  logic [64:0] response_read_entry;
  logic response_empty;

  async_fifo #(
    .WIDTH (65)
  ) u_response_fifo (
    .write_clk    (core_clk),
    .write_clear  (core_pointer_clear),
    .write_enable (response_write),
    .write_data   (response_write_entry),
    .write_level  (response_level),
    .read_clk     (scen_clk),
    .read_clear   (scen_pointer_clear),
    .read_enable  (response_read),
    .read_data    (response_read_entry),
    .read_empty   (response_empty)
  );

  link_transmitter u_link_transmitter (
    .clk            (scen_clk),
    .rst_n          (scen_rst_sync_n),
    .port_open      (scen_port_open),
    .port_open_next (scen_port_open_next),
    .scen_tx_valid  (scen_tx_valid),
    .scen_tx_data   (scen_tx_data),
    .scen_tx_last   (scen_tx_last),
    .scen_tx_ready  (scen_tx_ready),
    .response_read  (response_read),
    .response_entry (response_read_entry),
    .response_empty (response_empty)
  );

  // command executor
  logic [31:0] beam_status;
  logic cmd_valid;
  logic [7:0] cmd_sel;
  logic [1:0] cmd_type;
  logic [7:0] cmd_addr;
  logic [31:0] cmd_data;

  command_executor u_executor (
    .clk              (core_clk),
    .rst_n            (core_rst_sync_n),
    .scan_en          (scan_en),
    .command_entry    (command_read_entry),
    .command_empty    (command_empty),
    .command_read     (command_read),
    .take_enable      (take_enable),
    .respond_enable   (respond_enable),
    .idle             (executor_idle),
    .response_write   (response_write),
    .response_entry   (response_write_entry),
    .response_level   (response_level),
    .chirp_start      (chirp_start),
    .chirp_f0         (chirp_f0),
    .chirp_k          (chirp_k),
    .chirp_end        (chirp_end),
    .chirp_length     (chirp_length),
    .locked           (locked),
    .acquiring        (acquiring),
    .step_limit       (step_limit),
    .chirp_active     (chirp_active),
    .ignored_count    (ignored_count),
    .est_f0           (est_f0),
    .est_k            (est_k),
    .gap_min          (gap_min),
    .chirp_min        (chirp_min),
    .gain_p           (gain_p),
    .gain_f           (gain_f),
    .gain_k           (gain_k),
    .alt              (alt),
    .clear_step_limit (clear_step_limit),
    .clear_ignored    (clear_ignored),
    .beam_status      (beam_status),
    .cmd_valid        (cmd_valid),
    .cmd_sel          (cmd_sel),
    .cmd_type         (cmd_type),
    .cmd_addr         (cmd_addr),
    .cmd_data         (cmd_data)
  );

  // broadcast stage at the tracker
  logic bc_start;
  logic [15:0] bc_residual;
  logic bc_cmd_valid;
  logic [7:0] bc_cmd_sel;
  logic [1:0] bc_cmd_type;
  logic [7:0] bc_cmd_addr;
  logic [31:0] bc_cmd_data;

  broadcast_stage #(
    .SELECTS (BEAMS)
  ) u_broadcast (
    .clk           (core_clk),
    .start_in      (bcast_start),
    .residual_in   (bcast_residual),
    .cmd_valid_in  (cmd_valid),
    .cmd_sel_in    (cmd_sel),
    .cmd_type_in   (cmd_type),
    .cmd_addr_in   (cmd_addr),
    .cmd_data_in   (cmd_data),
    .start_out     (bc_start),
    .residual_out  (bc_residual),
    .cmd_valid_out (bc_cmd_valid),
    .cmd_sel_out   (bc_cmd_sel),
    .cmd_type_out  (bc_cmd_type),
    .cmd_addr_out  (bc_cmd_addr),
    .cmd_data_out  (bc_cmd_data)
  );

  // column stages in the center channel
  // column c feeds beam c in the north row and beam c + 4 in the south row
  localparam int COLUMNS = BEAMS / 2;

  logic column_start [COLUMNS];
  logic [15:0] column_residual [COLUMNS];
  logic column_cmd_valid [COLUMNS];
  logic [1:0] column_cmd_sel [COLUMNS];
  logic [1:0] column_cmd_type [COLUMNS];
  logic [7:0] column_cmd_addr [COLUMNS];
  logic [31:0] column_cmd_data [COLUMNS];
  logic column_rst_n [COLUMNS];

  for (genvar c = 0; c < COLUMNS; c++) begin : g_column
    broadcast_stage #(
      .SELECTS (2)
    ) u_broadcast (
      .clk           (core_clk),
      .start_in      (bc_start),
      .residual_in   (bc_residual),
      .cmd_valid_in  (bc_cmd_valid),
      .cmd_sel_in    ({bc_cmd_sel[c+COLUMNS], bc_cmd_sel[c]}),
      .cmd_type_in   (bc_cmd_type),
      .cmd_addr_in   (bc_cmd_addr),
      .cmd_data_in   (bc_cmd_data),
      .start_out     (column_start[c]),
      .residual_out  (column_residual[c]),
      .cmd_valid_out (column_cmd_valid[c]),
      .cmd_sel_out   (column_cmd_sel[c]),
      .cmd_type_out  (column_cmd_type[c]),
      .cmd_addr_out  (column_cmd_addr[c]),
      .cmd_data_out  (column_cmd_data[c])
    );

    // partition reset register
    always_ff @(posedge core_clk) begin
      column_rst_n[c] <= core_rst_sync_n;
    end
  end

  // beam partitions and output registers
  /* verilator lint_off UNUSEDSIGNAL */
  logic [1:0] beam_scan_out [BEAMS];
  /* verilator lint_on UNUSEDSIGNAL */

  for (genvar b = 0; b < BEAMS; b++) begin : g_beam
    localparam int COLUMN = b % COLUMNS;
    localparam int ROW = b / COLUMNS;

    logic [13:0] out_i;
    logic [13:0] out_q;

    esu_beam u_beam (
      .core_clk     (core_clk),
      .rst_n        (column_rst_n[COLUMN]),
      .bc_start     (column_start[COLUMN]),
      .bc_residual  (column_residual[COLUMN]),
      .bc_cmd_valid (column_cmd_valid[COLUMN]),
      .bc_cmd_sel   (column_cmd_sel[COLUMN][ROW]),
      .bc_cmd_type  (column_cmd_type[COLUMN]),
      .bc_cmd_addr  (column_cmd_addr[COLUMN]),
      .bc_cmd_data  (column_cmd_data[COLUMN]),
      .status       (beam_status[4*b+3:4*b]),
      .out_i        (out_i),
      .out_q        (out_q),
      .scan_en      (scan_en),
      .scan_in      (2'b00),
      .scan_out     (beam_scan_out[b])
    );

    output_stage u_output (
      .clk      (core_clk),
      .out_i    (out_i),
      .out_q    (out_q),
      .beam_out (beam_out[28*b+27:28*b])
    );
  end

  // scan chains are stitched in the layout
  assign scan_out = 4'b0000;

endmodule
