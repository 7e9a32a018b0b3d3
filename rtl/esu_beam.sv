module esu_beam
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
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [1:0]  scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [1:0]  scan_out
);

  // Lane time 0 of a chirp reaches the phase accumulators LANE_START cycles
  // after bc_start is on the pins. At most L_SEED + 4, so that the next
  // chirp's seeding and history frame never disturb a lane time that is
  // still audible. LEAD lane times ahead the delay count starts, early
  // enough to prefetch the first two history words.
  localparam int SINE_LATENCY = 2;
  localparam int LANE_START = 68;
  localparam int LEAD = 19;
  localparam int LOAD_AGE = LANE_START - LEAD - 3;
  localparam int STOP_AGE = LANE_START - L_SEED - 3;
  // from the accumulator to the pins: theta, the table, two amplitude
  // stages, five summation stages and the pin register
  localparam int SUM_PAD = P_LAT - LANE_START - SINE_LATENCY - 9;

  logic        reset_n;
  logic        start;
  logic [15:0] residual;
  logic        command_valid;
  logic        command_select;
  logic [1:0]  command_type;
  logic [7:0]  command_address;
  logic [31:0] command_data;

  logic        chirp_word;
  logic        list_low;
  logic        list_high;
  logic        register_write;
  logic        bin_write;
  logic        commit;
  logic        clear_write;
  logic [31:0] held_word;
  logic        beam_enable;
  logic [2:0]  gain_setting;

  logic        list_read;
  logic [7:0]  list_address;
  logic [63:0] list_data;
  logic        busy;
  logic        clearing;
  logic        active_bank;
  logic        overflow_event;
  logic        saturation_event;

  logic                     start_load;
  logic                     phase_load;
  logic                     stop;
  logic [TARGETS-1:0]       seed_valid;
  logic [TARGETS-1:0][14:0] seed_delay;
  logic [TARGETS-1:0][11:0] seed_amplitude;
  logic [TARGETS-1:0][31:0] seed_phase;
  logic [TARGETS-1:0][47:0] seed_frequency;
  logic [47:0]              slope;
  logic [2:0]               gain;
  logic                     length_known;
  logic [15:0]              length;

  logic [TARGETS-1:0]       lane_active;
  logic [TARGETS-1:0][7:0]  lane_address;
  logic [TARGETS-1:0]       read_strobe;
  logic                     read_parity;
  logic [31:0]              read_data;
  logic [TARGETS-1:0][25:0] contribution_i;
  logic [TARGETS-1:0][25:0] contribution_q;
  logic signed [13:0]       sample_i;
  logic signed [13:0]       sample_q;

  // input pins
  always_ff @(posedge core_clk) begin
    reset_n <= rst_n;
  end

  always_ff @(posedge core_clk) begin
    if (!reset_n) begin
      start <= 1'b0;
      command_valid <= 1'b0;
    end else begin
      start <= bc_start;
      command_valid <= bc_cmd_valid;
    end
  end

  always_ff @(posedge core_clk) begin
    residual <= bc_residual;
    command_select <= bc_cmd_sel;
    command_type <= bc_cmd_type;
    command_address <= bc_cmd_addr;
    command_data <= bc_cmd_data;
  end

  // command decode
  assign chirp_word = command_valid & (command_type == CMD_CHIRP);
  assign list_low = command_valid & command_select & (command_type == CMD_LIST_LOW);
  assign list_high = command_valid & command_select & (command_type == CMD_LIST_HIGH);
  assign register_write = command_valid & command_select & (command_type == CMD_REG_WRITE);
  assign bin_write = register_write & (command_address == PREG_BIN);
  assign commit = register_write & (command_address == PREG_COMMIT);
  assign clear_write = register_write & (command_address == PREG_CLEAR);

  always_ff @(posedge core_clk) begin
    if (list_low) begin
      held_word <= command_data;
    end
  end

  // partition registers
  always_ff @(posedge core_clk) begin
    if (!reset_n) begin
      beam_enable <= 1'b0;
      gain_setting <= 3'd0;
    end else begin
      if (register_write & (command_address == PREG_ENABLE)) begin
        beam_enable <= command_data[0];
      end
      if (register_write & (command_address == PREG_GAIN)) begin
        gain_setting <= command_data[2:0];
      end
    end
  end

  // target lists
  target_list u_target_list (
    .clk           (core_clk),
    .rst_n         (reset_n),
    .write         (list_high),
    .write_address (command_address),
    .write_data    ({command_data, held_word}),
    .commit        (commit),
    .read          (list_read),
    .read_address  (list_address),
    .read_data     (list_data),
    .busy          (busy),
    .clearing      (clearing),
    .active_bank   (active_bank)
  );

  // seeding
  seed_unit #(
    .LANES    (TARGETS),
    .LEAD     (LEAD),
    .LOAD_AGE (LOAD_AGE),
    .STOP_AGE (STOP_AGE)
  ) u_seed_unit (
    .clk            (core_clk),
    .rst_n          (reset_n),
    .scan_en        (scan_en),
    .start          (start),
    .chirp_word     (chirp_word),
    .chirp_address  (command_address[1:0]),
    .command_data   (command_data),
    .bin_write      (bin_write),
    .enable         (beam_enable),
    .gain_setting   (gain_setting),
    .lists_clearing (clearing),
    .list_read      (list_read),
    .list_address   (list_address),
    .list_data      (list_data),
    .overflow       (overflow_event),
    .start_load     (start_load),
    .phase_load     (phase_load),
    .stop           (stop),
    .seed_valid     (seed_valid),
    .seed_delay     (seed_delay),
    .seed_amplitude (seed_amplitude),
    .seed_phase     (seed_phase),
    .seed_frequency (seed_frequency),
    .slope          (slope),
    .gain           (gain),
    .length_known   (length_known),
    .length         (length)
  );

  // residual history
  history #(
    .LANES (TARGETS)
  ) u_history (
    .clk          (core_clk),
    .rst_n        (reset_n),
    .scan_en      (scan_en),
    .start        (start),
    .residual     (residual),
    .lane_active  (lane_active),
    .lane_address (lane_address),
    .read_strobe  (read_strobe),
    .read_parity  (read_parity),
    .read_data    (read_data)
  );

  // lanes
  for (genvar j = 0; j < TARGETS; j++) begin : g_lane
    beam_lane #(
      .LEAD         (LEAD),
      .SINE_LATENCY (SINE_LATENCY)
    ) u_lane (
      .clk             (core_clk),
      .rst_n           (reset_n),
      .scan_en         (scan_en),
      .start_load      (start_load),
      .phase_load      (phase_load),
      .stop            (stop),
      .seed_valid      (seed_valid[j]),
      .seed_delay      (seed_delay[j]),
      .seed_amplitude  (seed_amplitude[j]),
      .seed_phase      (seed_phase[j]),
      .seed_frequency  (seed_frequency[j]),
      .slope           (slope),
      .length_known    (length_known),
      .length          (length),
      .active          (lane_active[j]),
      .history_address (lane_address[j]),
      .history_strobe  (read_strobe[j]),
      .history_parity  (read_parity),
      .history_data    (read_data),
      .contribution_i  (contribution_i[j]),
      .contribution_q  (contribution_q[j])
    );
  end

  // summation
  beam_sum #(
    .LANES (TARGETS),
    .PAD   (SUM_PAD)
  ) u_beam_sum (
    .clk            (core_clk),
    .rst_n          (reset_n),
    .contribution_i (contribution_i),
    .contribution_q (contribution_q),
    .gain           (gain),
    .sample_i       (sample_i),
    .sample_q       (sample_q),
    .saturated      (saturation_event)
  );

  // status pins, the sticky bits held in them
  // An event in the cycle of a clear is kept.
  always_ff @(posedge core_clk) begin
    if (!reset_n) begin
      status <= 4'b0001;
    end else begin
      status[0] <= busy;
      status[1] <= (status[1] & ~(clear_write & command_data[0])) | saturation_event;
      status[2] <= (status[2] & ~(clear_write & command_data[1])) | overflow_event;
      status[3] <= active_bank;
    end
  end

  // output pins
  always_ff @(posedge core_clk) begin
    if (!reset_n) begin
      out_i <= 14'd0;
      out_q <= 14'd0;
    end else begin
      out_i <= sample_i;
      out_q <= sample_q;
    end
  end

  assign scan_out = 2'b00;

endmodule
