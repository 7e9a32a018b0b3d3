module tracker_nco (
  input  logic               clk,
  input  logic               rst_n,
  input  logic [31:0]        phase_correction,
  input  logic [47:0]        frequency_correction,
  input  logic [47:0]        slope_correction,
  input  logic               restart,
  input  logic [31:0]        restart_phase,
  input  logic [47:0]        restart_frequency,
  input  logic [47:0]        restart_slope,
  output logic [31:0]        phase,
  output logic [47:0]        frequency,
  output logic [47:0]        slope,
  output logic signed [13:0] sine,
  output logic signed [13:0] cosine
);

  logic [47:0] slope_ahead;
  logic [31:0] phase_step;
  logic [47:0] frequency_step;

  // the slope runs one sample ahead, so that K[47:17] + Cp and K + Cf are
  // registered before the three-input phase add
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      phase <= '0;
      frequency <= '0;
      slope <= '0;
      slope_ahead <= '0;
      phase_step <= '0;
      frequency_step <= '0;
    end else if (restart) begin
      phase <= restart_phase;
      frequency <= restart_frequency;
      slope <= restart_slope;
      slope_ahead <= restart_slope;
      phase_step <= {restart_slope[47], restart_slope[47:17]};
      frequency_step <= restart_slope;
    end else begin
      phase <= phase + frequency[47:16] + phase_step;
      frequency <= frequency + frequency_step;
      slope <= slope_ahead;
      slope_ahead <= slope_ahead + slope_correction;
      phase_step <= {slope_ahead[47], slope_ahead[47:17]} + phase_correction;
      frequency_step <= slope_ahead + frequency_correction;
    end
  end

  sine_cosine u_sine_cosine (
    .clk    (clk),
    .phase  (phase[31:20]),
    .sine   (sine),
    .cosine (cosine)
  );

endmodule
