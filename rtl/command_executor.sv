module command_executor
  import esu_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  // command FIFO
  input  logic [97:0] command_entry,
  input  logic        command_empty,
  output logic        command_read,
  input  logic        take_enable,
  input  logic        respond_enable,
  output logic        idle,

  // response FIFO
  output logic        response_write,
  output logic [64:0] response_entry,
  input  logic [3:0]  response_level,

  // tracker
  input  logic        chirp_start,
  input  logic [47:0] chirp_f0,
  input  logic [47:0] chirp_k,
  input  logic        chirp_end,
  input  logic [15:0] chirp_length,
  input  logic        locked,
  input  logic        acquiring,
  input  logic        step_limit,
  input  logic        chirp_active,
  input  logic [15:0] ignored_count,
  input  logic [47:0] est_f0,
  input  logic [47:0] est_k,
  output logic [5:0]  gap_min,
  output logic [15:0] chirp_min,
  output logic [3:0]  gain_p,
  output logic [4:0]  gain_f,
  output logic [4:0]  gain_k,
  output logic        alt,
  output logic        clear_step_limit,
  output logic        clear_ignored,

  // partitions
  input  logic [31:0] beam_status,
  output logic        cmd_valid,
  output logic [7:0]  cmd_sel,
  output logic [1:0]  cmd_type,
  output logic [7:0]  cmd_addr,
  output logic [31:0] cmd_data
);

  typedef enum logic [1:0] {
    EMPTY,
    DECODE,
    EXECUTE
  } phase_t;

  phase_t phase;
  logic take;
  logic done;

  // command register
  logic [1:0] entry_error;
  logic [31:0] header;
  logic [31:0] first_word;
  logic [31:0] second_word;

  // decoded command
  logic [7:0] opcode;
  logic [7:0] address;
  logic [7:0] beam_field;
  logic beam_valid;
  logic config_address_valid;
  logic status_address_valid;
  logic address_valid;
  logic [31:0] config_value;
  logic [31:0] status_value;
  logic list_write;
  logic commit;
  logic config_write;
  logic error_entry;
  logic list_access;
  logic [2:0] beam;
  logic [3:0] word_total;
  logic write_gap_min;
  logic write_chirp_min;
  logic write_loop_gain;
  logic write_track_ctrl;
  logic write_beam_enable;
  logic write_output_gain;
  logic write_scratch;
  logic write_beam_bin;
  logic write_clear;
  logic [31:0] response_header;
  logic [31:0] response_data;
  logic response_second;

  // execution
  logic [3:0] word_index;
  logic hold;
  logic link_word_request;
  logic link_word_issued;
  logic words_finished;
  logic response_ready;
  logic [7:0] link_sel;
  logic [1:0] link_type;
  logic [7:0] link_addr;
  logic [31:0] link_data;
  logic [7:0] enable_bits;

  // chirp words
  logic [1:0] parameter_step;
  logic length_pending;
  logic chirp_word_request;
  logic [7:0] chirp_addr;
  logic [31:0] chirp_data;

  // partition status
  logic [31:0] beam_status_seen;
  logic [7:0] busy;
  logic [7:0] commit_wait_rise;
  logic [7:0] commit_wait_fall;
  logic [7:0] beam_held;

  // clear settling
  logic clear_issued;
  logic clear_done;
  logic [2:0] settle;

  // registers
  logic [15:0] error_count;
  logic [7:0] beam_enable;
  logic [2:0] output_gain;
  logic [31:0] scratch;
  logic [4:0] beam_bin [8];
  logic [4:0] beam_step [8];
  logic [5:0] gap_min_clamped;
  logic [15:0] chirp_min_clamped;

  // command flow
  assign take = take_enable && !command_empty && (phase == EMPTY || done) && settle == 3'd0 && !clear_done;
  assign command_read = take;
  assign idle = phase == EMPTY;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      phase <= EMPTY;
    end else if (take) begin
      phase <= DECODE;
    end else if (phase == DECODE) begin
      phase <= EXECUTE;
    end else if (done) begin
      phase <= EMPTY;
    end
  end

  always_ff @(posedge clk) begin
    if (take) begin
      entry_error <= command_entry[97:96];
      header <= command_entry[95:64];
      first_word <= command_entry[63:32];
      second_word <= command_entry[31:0];
    end
  end

  // decode
  assign opcode = header[31:24];
  assign beam_field = header[23:16];
  assign address = header[7:0];
  assign beam_valid = beam_field < 8'd8;
  assign config_address_valid = address <= 8'h06 || (address >= 8'h08 && address <= 8'h10);
  assign status_address_valid = address <= 8'h08;

  always_comb begin
    case (opcode)
      OP_LIST_WRITE: address_valid = beam_valid;
      OP_COMMIT: address_valid = beam_valid;
      OP_STATUS_READ: address_valid = status_address_valid;
      default: address_valid = config_address_valid;
    endcase
  end

  // register read
  always_comb begin
    config_value = 32'd0;
    if (address[3]) begin
      config_value = {19'd0, beam_step[address[2:0]], 3'd0, beam_bin[address[2:0]]};
    end
    case (address)
      8'h00: config_value = {26'd0, gap_min};
      8'h01: config_value = {16'd0, chirp_min};
      8'h02: config_value = {11'd0, gain_k, 3'd0, gain_f, 4'd0, gain_p};
      8'h03: config_value = {31'd0, alt};
      8'h04: config_value = {24'd0, beam_enable};
      8'h05: config_value = {29'd0, output_gain};
      8'h06: config_value = scratch;
      8'h10: config_value = 32'd0;
      default: ;
    endcase
  end

  always_comb begin
    case (address[3:0])
      4'h0: status_value = {28'd0, chirp_active, step_limit, acquiring, locked};
      4'h1: status_value = beam_status_seen;
      4'h2: status_value = {16'd0, error_count};
      4'h3: status_value = {16'd0, ignored_count};
      4'h4: status_value = est_f0[31:0];
      4'h5: status_value = {{16{est_f0[47]}}, est_f0[47:32]};
      4'h6: status_value = est_k[31:0];
      4'h7: status_value = {{16{est_k[47]}}, est_k[47:32]};
      default: status_value = {16'd0, chirp_length};
    endcase
  end

  always_ff @(posedge clk) begin
    if (phase == DECODE) begin
      error_entry <= entry_error != 2'd0;
      list_write <= entry_error == 2'd0 && address_valid && opcode == OP_LIST_WRITE;
      commit <= entry_error == 2'd0 && address_valid && opcode == OP_COMMIT;
      config_write <= entry_error == 2'd0 && address_valid && opcode == OP_CONFIG_WRITE;
      beam <= beam_field[2:0];
      write_gap_min <= address == 8'h00;
      write_chirp_min <= address == 8'h01;
      write_loop_gain <= address == 8'h02;
      write_track_ctrl <= address == 8'h03;
      write_beam_enable <= address == 8'h04;
      write_output_gain <= address == 8'h05;
      write_scratch <= address == 8'h06;
      write_beam_bin <= address[7:3] == 5'b00001;
      write_clear <= address == 8'h10;
      response_second <= entry_error == 2'd0 && address_valid && (opcode == OP_CONFIG_READ || opcode == OP_STATUS_READ);
      response_data <= opcode == OP_STATUS_READ ? status_value : config_value;
      if (entry_error != 2'd0) begin
        response_header <= {OP_ERROR, 6'd0, entry_error, header[15:8], opcode};
      end else if (!address_valid) begin
        response_header <= {OP_ERROR, ERR_ADDRESS, header[15:8], opcode};
      end else begin
        response_header <= {opcode | 8'h80, header[23:0]};
      end
    end
  end

  // bus words per command
  always_comb begin
    word_total = 4'd0;
    if (list_write) begin
      word_total = 4'd2;
    end
    if (commit) begin
      word_total = 4'd1;
    end
    if (config_write && write_beam_enable) begin
      word_total = 4'd8;
    end
    if (config_write && (write_output_gain || write_beam_bin)) begin
      word_total = 4'd1;
    end
    if (config_write && write_clear && first_word[3]) begin
      word_total = 4'd1;
    end
  end

  // hold list writes and commits behind a pending commit or a busy partition
  // the hold is checked before the first word only, so that a commit does not
  // wait for the busy period that it starts itself
  assign list_access = list_write || commit;
  assign hold = list_access && beam_held[beam] && word_index == 4'd0;
  assign words_finished = word_index == word_total;
  assign response_ready = !respond_enable || response_level < 4'd8;
  assign link_word_request = phase == EXECUTE && !hold && !words_finished;
  assign link_word_issued = link_word_request && !chirp_word_request;
  assign done = phase == EXECUTE && !hold && words_finished && response_ready;

  always_ff @(posedge clk) begin
    if (phase == DECODE) begin
      word_index <= 4'd0;
    end else if (link_word_issued) begin
      word_index <= word_index + 4'd1;
    end
  end

  // link word
  assign enable_bits = first_word[7:0];

  always_comb begin
    link_sel = 8'd1 << beam;
    link_type = CMD_REG_WRITE;
    link_addr = PREG_COMMIT;
    link_data = 32'd0;
    if (list_write) begin
      link_type = word_index[0] ? CMD_LIST_HIGH : CMD_LIST_LOW;
      link_addr = address;
      link_data = word_index[0] ? second_word : first_word;
    end
    if (config_write && write_beam_enable) begin
      link_sel = 8'd1 << word_index[2:0];
      link_addr = PREG_ENABLE;
      link_data = {31'd0, enable_bits[word_index[2:0]]};
    end
    if (config_write && write_output_gain) begin
      link_sel = 8'hFF;
      link_addr = PREG_GAIN;
      link_data = {29'd0, first_word[2:0]};
    end
    if (config_write && write_beam_bin) begin
      link_sel = 8'd1 << address[2:0];
      link_addr = PREG_BIN;
      link_data = {19'd0, first_word[12:8], 3'd0, first_word[4:0]};
    end
    if (config_write && write_clear) begin
      link_sel = 8'hFF;
      link_addr = PREG_CLEAR;
      link_data = 32'd3;
    end
  end

  // chirp words
  // the parameter words leave in the three cycles after chirp_start and the
  // length word in the cycle after chirp_end, ahead of any link word
  assign chirp_word_request = chirp_start || parameter_step != 2'd0 || chirp_end || length_pending;

  always_comb begin
    chirp_addr = CHIRP_LENGTH;
    chirp_data = {16'd0, chirp_length};
    if (chirp_start) begin
      chirp_addr = CHIRP_F0_LOW;
      chirp_data = chirp_f0[31:0];
    end else if (parameter_step == 2'd1) begin
      chirp_addr = CHIRP_MIXED;
      chirp_data = {chirp_k[15:0], chirp_f0[47:32]};
    end else if (parameter_step == 2'd2) begin
      chirp_addr = CHIRP_K_HIGH;
      chirp_data = chirp_k[47:16];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      parameter_step <= 2'd0;
      length_pending <= 1'b0;
    end else begin
      if (chirp_start) begin
        parameter_step <= 2'd1;
      end else if (parameter_step == 2'd1) begin
        parameter_step <= 2'd2;
      end else begin
        parameter_step <= 2'd0;
      end
      if (chirp_start || parameter_step != 2'd0) begin
        length_pending <= length_pending || chirp_end;
      end else begin
        length_pending <= 1'b0;
      end
    end
  end

  // command bus
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cmd_valid <= 1'b0;
    end else begin
      cmd_valid <= chirp_word_request || link_word_request;
    end
  end

  always_ff @(posedge clk) begin
    if (chirp_word_request) begin
      cmd_sel <= 8'hFF;
      cmd_type <= CMD_CHIRP;
      cmd_addr <= chirp_addr;
      cmd_data <= chirp_data;
    end else if (link_word_request) begin
      cmd_sel <= link_sel;
      cmd_type <= link_type;
      cmd_addr <= link_addr;
      cmd_data <= link_data;
    end
  end

  // commit tracking
  always_ff @(posedge clk) begin
    beam_status_seen <= beam_status;
  end

  for (genvar b = 0; b < BEAMS; b++) begin : g_busy
    assign busy[b] = beam_status_seen[4*b];
    assign beam_held[b] = busy[b] || commit_wait_rise[b] || commit_wait_fall[b];

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        commit_wait_rise[b] <= 1'b0;
        commit_wait_fall[b] <= 1'b0;
      end else if (link_word_issued && commit && beam == b) begin
        commit_wait_rise[b] <= 1'b1;
      end else if (commit_wait_rise[b] && busy[b]) begin
        commit_wait_rise[b] <= 1'b0;
        commit_wait_fall[b] <= 1'b1;
      end else if (commit_wait_fall[b] && !busy[b]) begin
        commit_wait_fall[b] <= 1'b0;
      end
    end
  end

  // clear settling
  // A status read decodes its value in the cycle after it is taken, so the
  // command after a CLEAR is held until the cleared bits are visible there.
  // The partition word reaches beam_status_seen six cycles after it is issued
  // (bus register, two broadcast stages, partition input and status
  // registers, status copy), and the tracker clears two cycles after done.
  // Both counts carry one cycle of margin.
  assign clear_issued = link_word_issued && config_write && write_clear;
  assign clear_done = done && config_write && write_clear;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      settle <= 3'd0;
    end else if (clear_issued) begin
      settle <= 3'd5;
    end else if (clear_done && settle < 3'd2) begin
      settle <= 3'd1;
    end else if (settle != 3'd0) begin
      settle <= settle - 3'd1;
    end
  end

  // response
  assign response_write = done && respond_enable;
  assign response_entry = {response_second, response_header, response_data};

  // error count and clear pulses
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      error_count <= 16'd0;
      clear_step_limit <= 1'b0;
      clear_ignored <= 1'b0;
    end else begin
      clear_step_limit <= done && config_write && write_clear && first_word[0];
      clear_ignored <= done && config_write && write_clear && first_word[2];
      if (done && config_write && write_clear && first_word[1]) begin
        error_count <= 16'd0;
      end else if (done && error_entry && error_count != 16'hFFFF) begin
        error_count <= error_count + 16'd1;
      end
    end
  end

  // configuration registers, clamped at write
  always_comb begin
    gap_min_clamped = first_word[5:0];
    if (first_word[5:0] < 6'(GAP_MIN_LOW)) begin
      gap_min_clamped = 6'(GAP_MIN_LOW);
    end
    if (first_word[5:0] > 6'(GAP_MIN_HIGH)) begin
      gap_min_clamped = 6'(GAP_MIN_HIGH);
    end
  end

  always_comb begin
    chirp_min_clamped = first_word[15:0];
    if (first_word[15:0] < 16'(L_SEED)) begin
      chirp_min_clamped = 16'(L_SEED);
    end
  end

  config_register #(
    .WIDTH (6)
  ) u_gap_min (
    .clk         (clk),
    .rst_n       (rst_n),
    .scan_en     (scan_en),
    .write       (done && config_write && write_gap_min),
    .reset_value (GAP_MIN_RESET),
    .write_value (gap_min_clamped),
    .value       (gap_min)
  );

  config_register #(
    .WIDTH (16)
  ) u_chirp_min (
    .clk         (clk),
    .rst_n       (rst_n),
    .scan_en     (scan_en),
    .write       (done && config_write && write_chirp_min),
    .reset_value (CHIRP_MIN_RESET),
    .write_value (chirp_min_clamped),
    .value       (chirp_min)
  );

  config_register #(
    .WIDTH (14)
  ) u_loop_gain (
    .clk         (clk),
    .rst_n       (rst_n),
    .scan_en     (scan_en),
    .write       (done && config_write && write_loop_gain),
    .reset_value ({GK_RESET, GF_RESET, GP_RESET}),
    .write_value ({first_word[20:16], first_word[12:8], first_word[3:0]}),
    .value       ({gain_k, gain_f, gain_p})
  );

  config_register #(
    .WIDTH (1)
  ) u_track_ctrl (
    .clk         (clk),
    .rst_n       (rst_n),
    .scan_en     (scan_en),
    .write       (done && config_write && write_track_ctrl),
    .reset_value (1'b0),
    .write_value (first_word[0]),
    .value       (alt)
  );

  config_register #(
    .WIDTH (8)
  ) u_beam_enable (
    .clk         (clk),
    .rst_n       (rst_n),
    .scan_en     (scan_en),
    .write       (done && config_write && write_beam_enable),
    .reset_value (8'd0),
    .write_value (first_word[7:0]),
    .value       (beam_enable)
  );

  config_register #(
    .WIDTH (3)
  ) u_output_gain (
    .clk         (clk),
    .rst_n       (rst_n),
    .scan_en     (scan_en),
    .write       (done && config_write && write_output_gain),
    .reset_value (3'd0),
    .write_value (first_word[2:0]),
    .value       (output_gain)
  );

  config_register #(
    .WIDTH (32)
  ) u_scratch (
    .clk         (clk),
    .rst_n       (rst_n),
    .scan_en     (scan_en),
    .write       (done && config_write && write_scratch),
    .reset_value (32'd0),
    .write_value (first_word),
    .value       (scratch)
  );

  for (genvar b = 0; b < BEAMS; b++) begin : g_beam_bin
    config_register #(
      .WIDTH (10)
    ) u_beam_bin (
      .clk         (clk),
      .rst_n       (rst_n),
      .scan_en     (scan_en),
      .write       (done && config_write && write_beam_bin && address[2:0] == b),
      .reset_value (10'd0),
      .write_value ({first_word[12:8], first_word[4:0]}),
      .value       ({beam_step[b], beam_bin[b]})
    );
  end

endmodule
