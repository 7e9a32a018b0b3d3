module chirp_estimator (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [47:0] frequency,
  input  logic [47:0] slope,
  input  logic        capture,
  input  logic [15:0] capture_index,
  input  logic        record,
  input  logic        restart,
  input  logic        alt,
  input  logic        chirp_load,
  output logic [31:0] restart_phase,
  output logic [47:0] restart_frequency,
  output logic [47:0] restart_slope,
  output logic [47:0] chirp_f0,
  output logic [47:0] chirp_k,
  output logic [47:0] est_f0,
  output logic [47:0] est_k
);

  logic [47:0] frequency_delay [2];
  logic [47:0] slope_delay [2];
  logic [47:0] last_slope;
  logic [47:0] new_f0;
  logic [47:0] multiplicand;
  logic [15:0] digits;
  logic [31:0] new_phase;
  logic [47:0] new_frequency;
  logic [47:0] older_f0;
  logic [47:0] older_k;
  logic [31:0] last_phase;
  logic [47:0] last_frequency;
  logic [31:0] older_phase;
  logic [47:0] older_frequency;
  logic        alt_used;

  // NCO state of each sample, delayed until framing has classified the sample
  always_ff @(posedge clk) begin
    frequency_delay[0] <= frequency;
    frequency_delay[1] <= frequency_delay[0];
    slope_delay[0] <= slope;
    slope_delay[1] <= slope_delay[0];
  end

  // f0 = F - K*n, four bits of n per cycle, restarted by every valid sample
  // of the chirp and finished within the gap of GAP_MIN samples before its end
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      last_slope <= '0;
      new_f0 <= '0;
      multiplicand <= '0;
      digits <= '0;
    end else if (capture) begin
      last_slope <= slope_delay[1];
      new_f0 <= frequency_delay[1];
      multiplicand <= slope_delay[1];
      digits <= capture_index;
    end else begin
      new_f0 <= new_f0 - multiplicand * 48'(digits[3:0]);
      multiplicand <= multiplicand << 4;
      digits <= digits >> 4;
    end
  end

  // restart values of the new estimate
  always_ff @(posedge clk) begin
    new_phase <= 32'(((new_f0 << 2) + (last_slope << 3)) >> 16);
    new_frequency <= new_f0 + (last_slope << 2);
  end

  // estimates of the last chirp and of the one before
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      est_f0 <= '0;
      est_k <= '0;
      older_f0 <= '0;
      older_k <= '0;
      last_phase <= '0;
      last_frequency <= '0;
      older_phase <= '0;
      older_frequency <= '0;
    end else if (record) begin
      est_f0 <= new_f0;
      est_k <= last_slope;
      older_f0 <= est_f0;
      older_k <= est_k;
      last_phase <= new_phase;
      last_frequency <= new_frequency;
      older_phase <= last_phase;
      older_frequency <= last_frequency;
    end
  end

  assign restart_phase = alt ? older_phase : last_phase;
  assign restart_frequency = alt ? older_frequency : last_frequency;
  assign restart_slope = alt ? older_k : est_k;

  // estimate in use, shown from the broadcast start on
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      alt_used <= 1'b0;
      chirp_f0 <= '0;
      chirp_k <= '0;
    end else begin
      if (restart) begin
        alt_used <= alt;
      end
      if (chirp_load) begin
        chirp_f0 <= alt_used ? older_f0 : est_f0;
        chirp_k <= alt_used ? older_k : est_k;
      end
    end
  end

endmodule
