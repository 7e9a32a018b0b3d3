module beam_lane #(
  parameter int LEAD = 19,
  parameter int SINE_LATENCY = 2
) (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               scan_en,

  input  logic               start_load,
  input  logic               phase_load,
  input  logic               stop,
  input  logic               seed_valid,
  input  logic [14:0]        seed_delay,
  input  logic [11:0]        seed_amplitude,
  input  logic [31:0]        seed_phase,
  input  logic [47:0]        seed_frequency,
  input  logic [47:0]        slope,
  input  logic               length_known,
  input  logic [15:0]        length,

  output logic               active,
  output logic [7:0]         history_address,
  input  logic               history_strobe,
  input  logic               history_parity,
  input  logic [31:0]        history_data,

  output logic signed [25:0] contribution_i,
  output logic signed [25:0] contribution_q
);

  // stages after the delay count, up to the amplitude product
  localparam int STAGES = SINE_LATENCY + 4;
  localparam logic signed [21:0] COUNT_START = -22'(16 * LEAD);

  logic front_clk;
  logic back_clk;
  logic front_enable;
  logic back_enable;

  logic signed [21:0] delay_count;
  logic counting;
  logic [31:0] phase;
  logic [31:0] phase_step;
  logic [47:0] frequency_next;
  logic [47:0] frequency_select;
  logic [11:0] amplitude;
  logic [31:0] word_even;
  logic [31:0] word_odd;
  logic [31:0] word;
  logic ended;
  logic live;
  logic [STAGES-1:0] live_stage;

  /* verilator lint_off UNUSEDSIGNAL */
  logic signed [22:0] interpolation;
  /* verilator lint_on UNUSEDSIGNAL */
  logic signed [15:0] interpolation_step;
  logic [15:0] point;
  logic [15:0] phase_sum;
  logic [11:0] theta;
  logic signed [13:0] sine;
  logic signed [13:0] cosine;
  logic signed [19:0] i_low;
  logic signed [19:0] i_high;
  logic signed [19:0] q_low;
  logic signed [19:0] q_high;
  logic signed [25:0] product_i;
  logic signed [25:0] product_q;

  // clock gates
  // The accumulator, delay count and prefetch run from seeding on, the
  // table and multiply stages only while a live lane time is among them.
  assign front_enable = active | (start_load & seed_valid);
  assign back_enable = live | (|live_stage[STAGES-2:0]);

  clock_gate u_front_gate (
    .clk       (clk),
    .rst_n     (rst_n),
    .enable    (front_enable),
    .scan_en   (scan_en),
    .gated_clk (front_clk)
  );

  clock_gate u_back_gate (
    .clk       (clk),
    .rst_n     (rst_n),
    .enable    (back_enable),
    .scan_en   (scan_en),
    .gated_clk (back_clk)
  );

  // lane state
  assign ended = length_known & (delay_count[21:4] >= {2'b00, length});

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      active <= 1'b0;
    end else if (start_load) begin
      active <= seed_valid;
    end else if (stop) begin
      active <= 1'b0;
    end else if (ended & ~delay_count[21]) begin
      active <= 1'b0;
    end
  end

  // delay count t = 16n - d, held from 2^20 on, past every chirp length
  assign counting = delay_count[21] | ~delay_count[20];

  always_ff @(posedge front_clk) begin
    if (start_load) begin
      delay_count <= COUNT_START - 22'($unsigned(seed_delay));
      amplitude <= seed_amplitude;
    end else if (counting) begin
      delay_count <= delay_count + 22'sd16;
    end
  end

  // history prefetch
  // The read issued in the next cycle must deliver the word that the delay
  // count reaches nine cycles after the data arrives, so the address is
  // (t + 160) >> 7, ten lane times ahead. Words alternate between two
  // registers by the parity of their index.
  assign history_address = delay_count[14:7] + 8'd1 + 8'(delay_count[6:5] == 2'b11);

  always_ff @(posedge front_clk) begin
    if (history_strobe & history_parity) begin
      word_odd <= history_data;
    end
    if (history_strobe & ~history_parity) begin
      word_even <= history_data;
    end
  end

  // phase accumulator
  // The frequency runs one step ahead so that each register sees a
  // two-input add.
  assign frequency_select = phase_load ? seed_frequency : frequency_next;

  always_ff @(posedge front_clk) begin
    if (phase_load) begin
      phase <= seed_phase;
    end else begin
      phase <= phase + phase_step;
    end
    phase_step <= frequency_select[47:16] + {slope[47], slope[47:17]};
    frequency_next <= frequency_select + slope;
  end

  // mute
  assign live = active & ~delay_count[21] & ~ended;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      live_stage <= '0;
    end else begin
      live_stage <= {live_stage[STAGES-2:0], live};
    end
  end

  // residual interpolation
  assign word = delay_count[7] ? word_odd : word_even;
  assign interpolation = $signed(word[15:0]) * $signed({1'b0, delay_count[6:0]});

  always_ff @(posedge back_clk) begin
    interpolation_step <= interpolation[22:7];
    point <= word[31:16];
  end

  // echo phase
  assign phase_sum = phase[31:16] + point + interpolation_step;

  always_ff @(posedge back_clk) begin
    theta <= 12'(phase_sum >> 4);
  end

  sine_cosine u_sine_cosine (
    .clk    (back_clk),
    .phase  (theta),
    .sine   (sine),
    .cosine (cosine)
  );

  // amplitude
  always_ff @(posedge back_clk) begin
    i_low <= cosine * $signed({1'b0, amplitude[5:0]});
    i_high <= cosine * $signed({1'b0, amplitude[11:6]});
    q_low <= sine * $signed({1'b0, amplitude[5:0]});
    q_high <= sine * $signed({1'b0, amplitude[11:6]});
  end

  always_ff @(posedge back_clk) begin
    product_i <= 26'(i_low) + (26'(i_high) <<< 6);
    product_q <= 26'(q_low) + (26'(q_high) <<< 6);
  end

  assign contribution_i = live_stage[STAGES-1] ? product_i : 26'sd0;
  assign contribution_q = live_stage[STAGES-1] ? product_q : 26'sd0;

endmodule
