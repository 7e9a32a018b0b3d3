module chirp_tracker (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        ref_valid,
  input  logic [11:0] ref_i,
  input  logic [11:0] ref_q,
  input  logic [5:0]  gap_min,
  input  logic [15:0] chirp_min,
  input  logic [3:0]  gain_p,
  input  logic [4:0]  gain_f,
  input  logic [4:0]  gain_k,
  input  logic        alt,
  input  logic        clear_step_limit,
  input  logic        clear_ignored,
  output logic        bcast_start,
  output logic [15:0] bcast_residual,
  output logic        chirp_start,
  output logic [47:0] chirp_f0,
  output logic [47:0] chirp_k,
  output logic        chirp_end,
  output logic [15:0] chirp_length,
  output logic        locked,
  output logic        acquiring,
  output logic        step_limit,
  output logic        chirp_active,
  output logic [15:0] ignored_count,
  output logic [47:0] est_f0,
  output logic [47:0] est_k
);

  logic signed [11:0] sample_i;
  logic signed [11:0] sample_q;
  logic               start;
  logic               usable;
  logic               capture;
  logic               residual_enable;
  logic               group_first;
  logic               group_last;
  logic [15:0]        capture_index;
  logic               record;
  logic [3:0]         start_delay;
  logic [2:0]         usable_delay;
  logic signed [13:0] sine;
  logic signed [13:0] cosine;
  logic signed [16:0] mixed_i;
  logic signed [16:0] mixed_q;
  logic signed [11:0] error;
  logic [31:0]        phase_correction;
  logic [47:0]        frequency_correction;
  logic [47:0]        slope_correction;
  logic [31:0]        phase;
  logic [47:0]        frequency;
  logic [47:0]        slope;
  logic [31:0]        restart_phase;
  logic [47:0]        restart_frequency;
  logic [47:0]        restart_slope;

  // pin registers and chirp framing
  ref_capture u_ref_capture (
    .clk             (clk),
    .rst_n           (rst_n),
    .ref_valid       (ref_valid),
    .ref_i           (ref_i),
    .ref_q           (ref_q),
    .gap_min         (gap_min),
    .chirp_min       (chirp_min),
    .clear_ignored   (clear_ignored),
    .sample_i        (sample_i),
    .sample_q        (sample_q),
    .start           (start),
    .usable          (usable),
    .capture         (capture),
    .capture_index   (capture_index),
    .record          (record),
    .residual_enable (residual_enable),
    .group_first     (group_first),
    .group_last      (group_last),
    .chirp_end       (chirp_end),
    .chirp_length    (chirp_length),
    .chirp_active    (chirp_active),
    .ignored_count   (ignored_count)
  );

  // framing flags follow their sample down the loop
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      start_delay <= '0;
      usable_delay <= '0;
    end else begin
      start_delay <= {start_delay[2:0], start};
      usable_delay <= {usable_delay[1:0], usable};
    end
  end

  assign bcast_start = start_delay[3];
  assign chirp_start = start_delay[3];

  // loop
  complex_multiply u_complex_multiply (
    .clk      (clk),
    .sample_i (sample_i),
    .sample_q (sample_q),
    .cosine   (cosine),
    .sine     (sine),
    .mixed_i  (mixed_i),
    .mixed_q  (mixed_q)
  );

  phase_detector u_phase_detector (
    .clk     (clk),
    .mixed_i (mixed_i),
    .mixed_q (mixed_q),
    .error   (error)
  );

  loop_filter u_loop_filter (
    .clk                  (clk),
    .rst_n                (rst_n),
    .error                (error),
    .usable               (usable_delay[2]),
    .start                (start_delay[2]),
    .gain_p               (gain_p),
    .gain_f               (gain_f),
    .gain_k               (gain_k),
    .phase_correction     (phase_correction),
    .frequency_correction (frequency_correction),
    .slope_correction     (slope_correction),
    .locked               (locked),
    .acquiring            (acquiring)
  );

  tracker_nco u_tracker_nco (
    .clk                  (clk),
    .rst_n                (rst_n),
    .phase_correction     (phase_correction),
    .frequency_correction (frequency_correction),
    .slope_correction     (slope_correction),
    .restart              (start),
    .restart_phase        (restart_phase),
    .restart_frequency    (restart_frequency),
    .restart_slope        (restart_slope),
    .phase                (phase),
    .frequency            (frequency),
    .slope                (slope),
    .sine                 (sine),
    .cosine               (cosine)
  );

  // chirp model, residual and step limit
  residual_unit u_residual_unit (
    .clk               (clk),
    .rst_n             (rst_n),
    .phase             (phase),
    .restart           (start),
    .restart_phase     (restart_phase),
    .restart_frequency (restart_frequency),
    .restart_slope     (restart_slope),
    .residual_enable   (residual_enable),
    .group_first       (group_first),
    .group_last        (group_last),
    .clear_step_limit  (clear_step_limit),
    .residual          (bcast_residual),
    .step_limit        (step_limit)
  );

  // estimates
  chirp_estimator u_chirp_estimator (
    .clk               (clk),
    .rst_n             (rst_n),
    .frequency         (frequency),
    .slope             (slope),
    .capture           (capture),
    .capture_index     (capture_index),
    .record            (record),
    .restart           (start),
    .alt               (alt),
    .chirp_load        (start_delay[2]),
    .restart_phase     (restart_phase),
    .restart_frequency (restart_frequency),
    .restart_slope     (restart_slope),
    .chirp_f0          (chirp_f0),
    .chirp_k           (chirp_k),
    .est_f0            (est_f0),
    .est_k             (est_k)
  );

endmodule
