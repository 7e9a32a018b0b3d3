module loop_filter
  import esu_pkg::*;
(
  input  logic               clk,
  input  logic               rst_n,
  input  logic signed [11:0] error,
  input  logic               usable,
  input  logic               start,
  input  logic [3:0]         gain_p,
  input  logic [4:0]         gain_f,
  input  logic [4:0]         gain_k,
  output logic [31:0]        phase_correction,
  output logic [47:0]        frequency_correction,
  output logic [47:0]        slope_correction,
  output logic               locked,
  output logic               acquiring
);

  logic               track;
  logic [6:0]         good_count;
  logic [6:0]         good_next;
  logic [7:0]         bad_count;
  logic signed [16:0] acquire_sum;
  logic signed [16:0] sum_next;
  logic [4:0]         acquire_count;
  logic [4:0]         count_next;
  logic signed [11:0] previous_error;
  logic               previous_usable;
  logic signed [11:0] difference;
  logic               pair;
  logic               preset;
  logic signed [11:0] loop_error;
  logic               good_error;
  logic               bad_error;

  // frequency measurement in ACQUIRE
  assign difference = error - previous_error;
  assign pair = usable && previous_usable;
  assign sum_next = acquire_sum + 17'(difference);
  assign count_next = acquire_count + 5'd1;
  assign preset = !track && pair && (count_next == 5'(ACQUIRE_DIFFERENCES));

  // lock detector classes
  assign good_error = (error > -12'(LOCK_GOOD_THRESHOLD)) && (error < 12'(LOCK_GOOD_THRESHOLD));
  assign bad_error = (error >= 12'(LOCK_BAD_THRESHOLD)) || (error <= -12'(LOCK_BAD_THRESHOLD));
  assign good_next = (good_count == 7'(LOCK_GOOD_COUNT)) ? good_count : good_count + 7'd1;

  // corrections
  assign loop_error = (track && usable) ? error : 12'sd0;

  always_ff @(posedge clk) begin
    phase_correction <= 32'($signed({loop_error, 20'd0}) >>> gain_p);
    slope_correction <= 48'($signed({loop_error, 36'd0}) >>> gain_k);
    if (preset) begin
      frequency_correction <= {sum_next[15:0], 32'd0};
    end else begin
      frequency_correction <= 48'($signed({loop_error, 36'd0}) >>> gain_f);
    end
  end

  // acquisition and lock state
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      track <= 1'b0;
      locked <= 1'b0;
      good_count <= '0;
      bad_count <= '0;
      acquire_sum <= '0;
      acquire_count <= '0;
      previous_error <= '0;
      previous_usable <= 1'b0;
    end else begin
      previous_error <= error;
      previous_usable <= usable;

      if (start) begin
        acquire_sum <= '0;
        acquire_count <= '0;
      end else if (preset) begin
        acquire_sum <= '0;
        acquire_count <= '0;
        track <= 1'b1;
      end else if (!track && pair) begin
        acquire_sum <= sum_next;
        acquire_count <= count_next;
      end

      if (track && usable) begin
        if (good_error) begin
          good_count <= good_next;
          bad_count <= '0;
          if (good_next == 7'(LOCK_GOOD_COUNT)) begin
            locked <= 1'b1;
          end
        end else if (bad_error) begin
          good_count <= '0;
          if (bad_count == 8'(LOCK_BAD_COUNT - 1)) begin
            bad_count <= '0;
            locked <= 1'b0;
            track <= 1'b0;
          end else begin
            bad_count <= bad_count + 8'd1;
          end
        end else begin
          good_count <= '0;
        end
      end
    end
  end

  assign acquiring = !track;

endmodule
