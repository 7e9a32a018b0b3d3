module ref_capture
  import esu_pkg::*;
(
  input  logic               clk,
  input  logic               rst_n,
  input  logic               ref_valid,
  input  logic [11:0]        ref_i,
  input  logic [11:0]        ref_q,
  input  logic [5:0]         gap_min,
  input  logic [15:0]        chirp_min,
  input  logic               clear_ignored,
  output logic signed [11:0] sample_i,
  output logic signed [11:0] sample_q,
  output logic               start,
  output logic               usable,
  output logic               capture,
  output logic [15:0]        capture_index,
  output logic               record,
  output logic               residual_enable,
  output logic               group_first,
  output logic               group_last,
  output logic               chirp_end,
  output logic [15:0]        chirp_length,
  output logic               chirp_active,
  output logic [15:0]        ignored_count
);

  typedef enum logic [1:0] {
    IDLE,
    ACTIVE,
    IGNORED
  } frame_state_t;

  frame_state_t state;
  frame_state_t state_next;
  logic [5:0]   gap_count;
  logic [5:0]   gap_next;
  logic [15:0]  chirp_index;
  logic [15:0]  index_next;
  logic [15:0]  sample_index;
  logic [15:0]  last_index;
  logic         sample_valid;
  logic         chirp_seen;
  logic         start_found;
  logic         accepted;
  logic         ignored;
  logic         gap_closes;
  logic         in_active;

  // pin registers, with no logic in front because the input delay leaves under 400 ps
  always_ff @(posedge clk) begin
    sample_valid <= ref_valid;
    sample_i <= ref_i;
    sample_q <= ref_q;
  end

  // start and gap decisions, where the chirp index also counts the spacing
  // since the last accepted start
  assign index_next = (chirp_index == 16'hFFFF) ? chirp_index : chirp_index + 16'd1;
  assign gap_next = sample_valid ? 6'd0 : (gap_count == 6'd63) ? gap_count : gap_count + 6'd1;
  assign start_found = sample_valid && (gap_count >= gap_min);
  assign accepted = start_found && (index_next >= chirp_min);
  assign ignored = start_found && !accepted;
  assign gap_closes = !sample_valid && (gap_next >= gap_min);
  assign sample_index = accepted ? 16'd0 : index_next;

  always_comb begin
    state_next = state;
    if (accepted) begin
      state_next = ACTIVE;
    end else if (ignored) begin
      state_next = IGNORED;
    end else if (gap_closes) begin
      state_next = IDLE;
    end
  end

  // a start found while still active can only follow a GAP_MIN decrease, and ends the chirp first
  assign record = (state == ACTIVE) && (start_found || gap_closes);
  assign in_active = (state_next == ACTIVE);

  // the estimator takes these before the registers, so that its own pipeline stays short
  assign capture = sample_valid && in_active;
  assign capture_index = sample_index;

  // framing state
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= IDLE;
      gap_count <= 6'd63;
      chirp_index <= 16'hFFFF;
      chirp_seen <= 1'b0;
      last_index <= '0;
    end else begin
      state <= state_next;
      gap_count <= gap_next;
      chirp_index <= sample_index;
      chirp_seen <= chirp_seen || accepted;
      if (capture) begin
        last_index <= sample_index;
      end
    end
  end

  assign chirp_active = (state == ACTIVE);

  // per-sample flags
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      start <= 1'b0;
      usable <= 1'b0;
      residual_enable <= 1'b0;
      group_first <= 1'b0;
      group_last <= 1'b0;
    end else begin
      start <= accepted;
      usable <= sample_valid && in_active && (sample_index >= 16'(RESTART));
      residual_enable <= (chirp_seen || accepted) && (sample_index >= 16'(RESTART));
      group_first <= (sample_index[2:0] == 3'd1);
      group_last <= in_active && (sample_index[2:0] == 3'd0) && (sample_index != 16'd0);
    end
  end

  // chirp end and length
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      chirp_end <= 1'b0;
      chirp_length <= '0;
    end else begin
      chirp_end <= record;
      if (record) begin
        chirp_length <= last_index + 16'd1;
      end
    end
  end

  // ignored starts, the increment wins over a clear in the same cycle
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ignored_count <= '0;
    end else if (ignored) begin
      if (clear_ignored) begin
        ignored_count <= 16'd1;
      end else if (ignored_count != 16'hFFFF) begin
        ignored_count <= ignored_count + 16'd1;
      end
    end else if (clear_ignored) begin
      ignored_count <= '0;
    end
  end

endmodule
