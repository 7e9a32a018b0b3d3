module seed_unit #(
  parameter int LANES = esu_pkg::TARGETS,
  parameter int LEAD = 19,
  parameter int LOAD_AGE = 46,
  parameter int STOP_AGE = 1
) (
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   scan_en,

  input  logic                   start,
  input  logic                   chirp_word,
  input  logic [1:0]             chirp_address,
  input  logic [31:0]            command_data,
  input  logic                   bin_write,
  input  logic                   enable,
  input  logic [2:0]             gain_setting,
  input  logic                   lists_clearing,

  output logic                   list_read,
  output logic [7:0]             list_address,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [63:0]            list_data,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic                   overflow,

  output logic                   start_load,
  output logic                   phase_load,
  output logic                   stop,
  output logic [LANES-1:0]       seed_valid,
  output logic [LANES-1:0][14:0] seed_delay,
  output logic [LANES-1:0][11:0] seed_amplitude,
  output logic [LANES-1:0][31:0] seed_phase,
  output logic [LANES-1:0][47:0] seed_frequency,
  output logic [47:0]            slope,
  output logic [2:0]             gain,
  output logic                   length_known,
  output logic [15:0]            length
);

  // Ages count cycles from the chirp start in the input register. The
  // parameter words of a chirp arrive by age 8.
  localparam int ISSUE_AGE = 10;
  localparam int SEED_END = ISSUE_AGE + 3 * LANES + 6;
  localparam int INDEX_BITS = $clog2(LANES + 2);
  localparam int COUNT_BITS = $clog2(LANES + 1);
  localparam logic [6:0] AGE_LIMIT = 7'd127;

  logic seed_clk;
  logic seed_enable;

  logic [6:0] age;
  logic [6:0] age_now;
  logic [4:0] load_timer;
  logic       chirp_enable;
  logic [4:0] bin;
  logic [4:0] step;
  logic [4:0] read_bin;
  logic [2:0] gain_next;
  logic       length_word;
  logic       next_known;
  logic [15:0] next_length;

  logic        entry_arriving;
  logic        entry_ready;
  logic [63:8] entry;
  logic        entry_in_range;
  logic        take;
  logic [COUNT_BITS-1:0] selected_count;

  logic [47:0] f0_seed;
  logic [47:0] k_seed;

  logic                  issuing;
  logic [1:0]            issue_phase;
  logic [INDEX_BITS-1:0] issue_index;
  logic [INDEX_BITS-1:0] operand_target;
  logic signed [47:0]    multiplicand;
  logic [14:0]           multiplier;
  /* verilator lint_off UNUSEDSIGNAL */
  logic signed [62:0]    product;
  /* verilator lint_on UNUSEDSIGNAL */

  logic                  frequency_add;
  logic [INDEX_BITS-1:0] frequency_target;
  logic [47:0]           frequency_selected;
  logic [47:0]           frequency_operand;
  logic [47:0]           frequency_sum;
  logic                  phase_add;
  logic [INDEX_BITS-1:0] phase_target;
  logic [31:0]           phase_selected;
  logic [31:0]           phase_operand;
  logic [31:0]           phase_sum;

  // clock gate
  assign seed_enable = start | (age < 7'(SEED_END)) | chirp_word;

  clock_gate u_seed_gate (
    .clk       (clk),
    .rst_n     (rst_n),
    .enable    (seed_enable),
    .scan_en   (scan_en),
    .gated_clk (seed_clk)
  );

  // chirp age
  assign age_now = start ? 7'd0 : age;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      age <= AGE_LIMIT;
    end else if (start) begin
      age <= 7'd1;
    end else if (age != AGE_LIMIT) begin
      age <= age + 7'd1;
    end
  end

  // chirp settings
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      chirp_enable <= 1'b0;
      gain_next <= 3'd0;
    end else if (start) begin
      chirp_enable <= enable & ~lists_clearing;
      gain_next <= gain_setting;
    end
  end

  // angle bin, a write in the chirp start cycle wins over the advance
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bin <= 5'd0;
      step <= 5'd0;
    end else if (bin_write) begin
      bin <= command_data[4:0];
      step <= command_data[12:8];
    end else if (start) begin
      bin <= bin + step;
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      read_bin <= bin;
    end
  end

  // list read, entries 0 to 7 at ages 0 to 7
  assign list_read = start ? (enable & ~lists_clearing) : (chirp_enable & (age >= 7'd1) & (age <= 7'd7));
  assign list_address = start ? {bin, 3'd0} : {read_bin, age[2:0]};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      entry_arriving <= 1'b0;
      entry_ready <= 1'b0;
    end else begin
      entry_arriving <= list_read;
      entry_ready <= entry_arriving;
    end
  end

  always_ff @(posedge seed_clk) begin
    if (entry_arriving) begin
      entry <= list_data[63:8];
    end
  end

  // target selection
  assign entry_in_range = entry[62:48] <= 15'(esu_pkg::D_MAX_SIXTEENTHS);
  assign take = entry_ready & entry[63] & entry_in_range & (selected_count != COUNT_BITS'(LANES));
  assign overflow = entry_ready & entry[63] & ~take;

  always_ff @(posedge seed_clk) begin
    if (start) begin
      selected_count <= '0;
    end else if (take) begin
      selected_count <= selected_count + 1'b1;
    end
  end

  // chirp parameters
  always_ff @(posedge seed_clk) begin
    if (chirp_word & (chirp_address == esu_pkg::CHIRP_F0_LOW[1:0])) begin
      f0_seed[31:0] <= command_data;
    end
    if (chirp_word & (chirp_address == esu_pkg::CHIRP_MIXED[1:0])) begin
      f0_seed[47:32] <= command_data[15:0];
      k_seed[15:0] <= command_data[31:16];
    end
    if (chirp_word & (chirp_address == esu_pkg::CHIRP_K_HIGH[1:0])) begin
      k_seed[47:16] <= command_data;
    end
  end

  // multiplier schedule
  // Slot s = 3*index + phase from age 10. Phase 0 issues kd of target
  // index, phase 2 issues fd of target index, and phase 1 issues kdd of
  // target index - 1 from the kd product that leaves the four-cycle
  // multiplier in that cycle.
  always_ff @(posedge seed_clk) begin
    if (!rst_n) begin
      issuing <= 1'b0;
    end else if (age_now == 7'(ISSUE_AGE - 1)) begin
      issuing <= 1'b1;
      issue_phase <= 2'd0;
      issue_index <= '0;
    end else if (issuing) begin
      if (issue_phase == 2'd2) begin
        issue_phase <= 2'd0;
        issue_index <= issue_index + 1'b1;
      end else begin
        issue_phase <= issue_phase + 2'd1;
      end
      if ((issue_phase == 2'd2) & (issue_index == INDEX_BITS'(LANES + 1))) begin
        issuing <= 1'b0;
      end
    end
  end

  assign operand_target = (issue_phase == 2'd1) ? issue_index - 1'b1 : issue_index;

  always_comb begin
    multiplier = 15'd0;
    for (int j = 0; j < LANES; j++) begin
      if (operand_target == INDEX_BITS'(j)) begin
        multiplier = seed_delay[j];
      end
    end
  end

  always_comb begin
    case (issue_phase)
      2'd0: multiplicand = k_seed;
      2'd1: multiplicand = {product[62], product[62:16]};
      default: multiplicand = f0_seed;
    endcase
  end

  seed_multiplier u_multiplier (
    .clk          (seed_clk),
    .multiplicand (multiplicand),
    .multiplier   (multiplier),
    .product      (product)
  );

  // F0 = f0 - (kd >>> 4) + (doppler << 28), doppler placed at selection
  assign frequency_target = (issue_phase == 2'd2) ? issue_index : issue_index - 1'b1;
  assign frequency_add = issuing & (((issue_phase == 2'd2) & (issue_index < INDEX_BITS'(LANES))) | ((issue_phase == 2'd1) & (issue_index != '0) & (issue_index <= INDEX_BITS'(LANES))));
  assign frequency_operand = (issue_phase == 2'd2) ? f0_seed : ~product[51:4];
  assign frequency_sum = frequency_selected + frequency_operand + 48'(issue_phase == 2'd1);

  always_comb begin
    frequency_selected = 48'd0;
    for (int j = 0; j < LANES; j++) begin
      if (frequency_target == INDEX_BITS'(j)) begin
        frequency_selected = seed_frequency[j];
      end
    end
  end

  // P0 = (phase << 20) - (fd >>> 20) + (kdd >>> 9), phase placed at selection
  assign phase_target = issue_index - INDEX_BITS'(2);
  assign phase_add = issuing & (issue_phase != 2'd1) & (issue_index >= INDEX_BITS'(2)) & (issue_index <= INDEX_BITS'(LANES + 1));
  assign phase_operand = (issue_phase == 2'd0) ? ~product[51:20] : product[40:9];
  assign phase_sum = phase_selected + phase_operand + 32'(issue_phase == 2'd0);

  always_comb begin
    phase_selected = 32'd0;
    for (int j = 0; j < LANES; j++) begin
      if (phase_target == INDEX_BITS'(j)) begin
        phase_selected = seed_phase[j];
      end
    end
  end

  // targets
  for (genvar j = 0; j < LANES; j++) begin : g_target
    always_ff @(posedge seed_clk) begin
      if (!rst_n) begin
        seed_valid[j] <= 1'b0;
      end else if (start) begin
        seed_valid[j] <= 1'b0;
      end else if (take & (selected_count == COUNT_BITS'(j))) begin
        seed_valid[j] <= 1'b1;
      end
    end

    always_ff @(posedge seed_clk) begin
      if (take & (selected_count == COUNT_BITS'(j))) begin
        seed_delay[j] <= entry[62:48];
        seed_amplitude[j] <= entry[19:8];
        seed_phase[j] <= {entry[31:20], 20'd0};
        seed_frequency[j] <= {{4{entry[47]}}, entry[47:32], 28'd0};
      end else begin
        if (frequency_add & (frequency_target == INDEX_BITS'(j))) begin
          seed_frequency[j] <= frequency_sum;
        end
        if (phase_add & (phase_target == INDEX_BITS'(j))) begin
          seed_phase[j] <= phase_sum;
        end
      end
    end
  end

  // lane events
  // Lanes take delay, amplitude and the chirp's slope at LOAD_AGE, and the
  // phase and frequency LEAD + 1 cycles later at lane time 0. The timer is
  // separate from the age because the next chirp may start before then.
  assign start_load = age_now == 7'(LOAD_AGE);
  assign stop = age_now == 7'(STOP_AGE);
  assign phase_load = load_timer == 5'(LEAD + 1);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      load_timer <= 5'd0;
    end else if (start_load) begin
      load_timer <= 5'd1;
    end else if (phase_load) begin
      load_timer <= 5'd0;
    end else if (load_timer != 5'd0) begin
      load_timer <= load_timer + 5'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      gain <= 3'd0;
    end else if (start_load) begin
      gain <= gain_next;
    end
  end

  always_ff @(posedge clk) begin
    if (start_load) begin
      slope <= k_seed;
    end
  end

  // chirp length
  // A length word belongs to the latest chirp, which the lanes run from
  // LOAD_AGE on. One in the cycle of a chirp start belongs to the chirp
  // before.
  assign length_word = chirp_word & (chirp_address == esu_pkg::CHIRP_LENGTH[1:0]);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      next_known <= 1'b0;
    end else if (start) begin
      next_known <= 1'b0;
    end else if (length_word) begin
      next_known <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (length_word & ~start) begin
      next_length <= command_data[15:0];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      length_known <= 1'b0;
    end else if (length_word & (start | (age >= 7'(LOAD_AGE)))) begin
      length_known <= 1'b1;
      length <= command_data[15:0];
    end else if (start_load) begin
      length_known <= next_known;
      length <= next_length;
    end
  end

endmodule
