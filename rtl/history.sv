module history #(
  parameter int LANES = esu_pkg::TARGETS
) (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  scan_en,

  input  logic                  start,
  input  logic [15:0]           residual,

  input  logic [LANES-1:0]      lane_active,
  input  logic [LANES-1:0][7:0] lane_address,
  output logic [LANES-1:0]      read_strobe,
  output logic                  read_parity,
  output logic [31:0]           read_data
);

  logic       word_clk;
  logic [2:0] slot;
  logic [2:0] next_slot;
  logic       next_write;
  logic [15:0] point;
  logic [7:0] word_index;

  logic        port_enable;
  logic        port_write;
  logic [7:0]  port_address;
  logic [31:0] port_data;
  logic [LANES-1:0] port_lane;
  logic        next_enable;
  logic [7:0]  next_address;
  logic [LANES-1:0] next_lane;

  // frame
  // The port operation for each cycle is set up one cycle ahead. Slot 0 of
  // the first frame falls in the cycle after the chirp start reaches the
  // input register.
  assign next_slot = start ? 3'd0 : slot + 3'd1;
  assign next_write = (next_slot == 3'd0) & ~start;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slot <= 3'd7;
    end else begin
      slot <= next_slot;
    end
  end

  // decimated residual, word m = {r(8m), r(8m+8) - r(8m)}
  clock_gate u_word_gate (
    .clk       (clk),
    .rst_n     (rst_n),
    .enable    (next_slot == 3'd0),
    .scan_en   (scan_en),
    .gated_clk (word_clk)
  );

  always_ff @(posedge word_clk) begin
    point <= residual;
    port_data <= {point, residual - point};
    if (start) begin
      word_index <= 8'd0;
    end else begin
      word_index <= word_index + 8'd1;
    end
  end

  // lane reads in slots 1 to LANES
  always_comb begin
    next_enable = next_write;
    next_address = word_index;
    next_lane = '0;
    for (int j = 0; j < LANES; j++) begin
      if (next_slot == 3'(j + 1)) begin
        next_enable = lane_active[j];
        next_address = lane_address[j];
        next_lane[j] = lane_active[j];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      port_enable <= 1'b0;
      port_write <= 1'b0;
      port_lane <= '0;
      read_strobe <= '0;
    end else begin
      port_enable <= next_enable;
      port_write <= next_write;
      port_lane <= next_lane;
      read_strobe <= port_lane;
    end
  end

  always_ff @(posedge clk) begin
    port_address <= next_address;
    read_parity <= port_address[0];
  end

  sram_256x32 u_memory (
    .clk        (clk),
    .enable     (port_enable),
    .write      (port_write),
    .address    (port_address),
    .write_data (port_data),
    .read_data  (read_data)
  );

endmodule
