module beam_sum #(
  parameter int LANES = esu_pkg::TARGETS,
  parameter int PAD = 1
) (
  input  logic                          clk,
  input  logic                          rst_n,
  input  logic [LANES-1:0][25:0]        contribution_i,
  input  logic [LANES-1:0][25:0]        contribution_q,
  input  logic [2:0]                    gain,
  output logic signed [13:0]            sample_i,
  output logic signed [13:0]            sample_q,
  output logic                          saturated
);

  // two groups of at most three lanes each
  localparam int FIRST = (LANES + 1) / 2;

  logic signed [28:0] group_i [2];
  logic signed [28:0] group_q [2];
  logic signed [28:0] total_i;
  logic signed [28:0] total_q;
  logic signed [35:11] shifted_i;
  logic signed [35:11] shifted_q;
  logic signed [23:0] rounded_i;
  logic signed [23:0] rounded_q;
  logic signed [13:0] clamped_i;
  logic signed [13:0] clamped_q;
  logic               clamp_i;
  logic               clamp_q;
  logic signed [13:0] delay_i [PAD + 1];
  logic signed [13:0] delay_q [PAD + 1];

  // adder tree
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      group_i[0] <= 29'sd0;
      group_i[1] <= 29'sd0;
      group_q[0] <= 29'sd0;
      group_q[1] <= 29'sd0;
    end else begin
      group_i[0] <= sum_lanes(contribution_i, 0, FIRST);
      group_i[1] <= sum_lanes(contribution_i, FIRST, LANES);
      group_q[0] <= sum_lanes(contribution_q, 0, FIRST);
      group_q[1] <= sum_lanes(contribution_q, FIRST, LANES);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      total_i <= 29'sd0;
      total_q <= 29'sd0;
    end else begin
      total_i <= group_i[0] + group_i[1];
      total_q <= group_q[0] + group_q[1];
    end
  end

  // gain, rounding and saturation
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      shifted_i <= 25'sd0;
      shifted_q <= 25'sd0;
    end else begin
      shifted_i <= 25'((36'(total_i) <<< gain) >>> 11);
      shifted_q <= 25'((36'(total_q) <<< gain) >>> 11);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rounded_i <= 24'sd0;
      rounded_q <= 24'sd0;
    end else begin
      rounded_i <= shifted_i[35:12] + 24'(shifted_i[11]);
      rounded_q <= shifted_q[35:12] + 24'(shifted_q[11]);
    end
  end

  assign clamp_i = (rounded_i > 24'sd8191) | (rounded_i < -24'sd8192);
  assign clamp_q = (rounded_q > 24'sd8191) | (rounded_q < -24'sd8192);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      clamped_i <= 14'sd0;
      clamped_q <= 14'sd0;
      saturated <= 1'b0;
    end else begin
      clamped_i <= saturate(rounded_i);
      clamped_q <= saturate(rounded_q);
      saturated <= clamp_i | clamp_q;
    end
  end

  // latency alignment
  assign delay_i[0] = clamped_i;
  assign delay_q[0] = clamped_q;

  for (genvar k = 0; k < PAD; k++) begin : g_pad
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        delay_i[k + 1] <= 14'sd0;
        delay_q[k + 1] <= 14'sd0;
      end else begin
        delay_i[k + 1] <= delay_i[k];
        delay_q[k + 1] <= delay_q[k];
      end
    end
  end

  assign sample_i = delay_i[PAD];
  assign sample_q = delay_q[PAD];

  function automatic logic signed [28:0] sum_lanes(
    input logic [LANES-1:0][25:0] lanes,
    input int first,
    input int last
  );
    logic signed [28:0] sum;
    sum = 29'sd0;
    for (int j = first; j < last; j++) begin
      sum = sum + 29'($signed(lanes[j]));
    end
    return sum;
  endfunction

  function automatic logic signed [13:0] saturate(input logic signed [23:0] value);
    logic signed [13:0] result;
    if (value > 24'sd8191) begin
      result = 14'sd8191;
    end else if (value < -24'sd8192) begin
      result = -14'sd8192;
    end else begin
      result = value[13:0];
    end
    return result;
  endfunction

endmodule
