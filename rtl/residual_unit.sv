module residual_unit (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [31:0] phase,
  input  logic        restart,
  input  logic [31:0] restart_phase,
  input  logic [47:0] restart_frequency,
  input  logic [47:0] restart_slope,
  input  logic        residual_enable,
  input  logic        group_first,
  input  logic        group_last,
  input  logic        clear_step_limit,
  output logic [15:0] residual,
  output logic        step_limit
);

  logic [31:0] model_phase;
  logic [47:0] model_frequency;
  logic [47:0] model_slope;
  logic [15:0] tracked;
  logic [15:0] tracked_delay;
  logic [15:0] unmasked;
  logic [15:0] masked;
  logic [15:0] masked_delay;
  logic [15:0] next_residual;
  logic [3:0]  first_delay;
  logic [3:0]  last_delay;
  logic [15:0] step;
  logic [18:0] step_sum;
  logic [18:0] sum_next;
  logic        over_limit;

  // chirp model, stepped like the NCO without corrections
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      model_phase <= '0;
      model_frequency <= '0;
      model_slope <= '0;
    end else if (restart) begin
      model_phase <= restart_phase;
      model_frequency <= restart_frequency;
      model_slope <= restart_slope;
    end else begin
      model_phase <= model_phase + model_frequency[47:16] + {model_slope[47], model_slope[47:17]};
      model_frequency <= model_frequency + model_slope;
    end
  end

  // residual, delayed to the broadcast and zeroed where the flags from framing say so
  always_ff @(posedge clk) begin
    tracked <= 16'((phase - model_phase) >> 16);
    tracked_delay <= tracked;
    unmasked <= tracked_delay;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      masked <= '0;
      masked_delay <= '0;
      next_residual <= '0;
      residual <= '0;
    end else begin
      masked <= residual_enable ? unmasked : 16'd0;
      masked_delay <= masked;
      next_residual <= masked_delay;
      residual <= next_residual;
    end
  end

  // step limit over groups of eight samples
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      first_delay <= '0;
      last_delay <= '0;
    end else begin
      first_delay <= {first_delay[2:0], group_first};
      last_delay <= {last_delay[2:0], group_last};
    end
  end

  assign sum_next = (first_delay[3] ? 19'd0 : step_sum) + {{3{step[15]}}, step};
  assign over_limit = (sum_next[18:15] != 4'b0000) && (sum_next[18:15] != 4'b1111);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      step <= '0;
      step_sum <= '0;
      step_limit <= 1'b0;
    end else begin
      step <= next_residual - residual;
      step_sum <= sum_next;
      if (last_delay[3] && over_limit) begin
        step_limit <= 1'b1;
      end else if (clear_step_limit) begin
        step_limit <= 1'b0;
      end
    end
  end

endmodule
