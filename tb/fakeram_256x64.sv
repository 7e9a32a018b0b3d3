module fakeram_256x64 (
  input  logic        clk,
  input  logic        ce_in,
  input  logic        we_in,
  input  logic [7:0]  addr_in,
  input  logic [63:0] wd_in,
  output logic [63:0] rd_out
);

  logic [63:0] memory [0:255];

  // power-up contents that look like live data, so that a missing clear
  // shows as false echoes instead of hiding behind zeros
  initial begin
    for (int index = 0; index < 256; index++) begin
      memory[index] = {1'b1, 15'(index * 97 % 28672), 16'(index * 331), 12'(index * 13), 12'd2047, 8'd0};
    end
  end

  always_ff @(posedge clk) begin
    if (ce_in) begin
      rd_out <= memory[addr_in];
      if (we_in)
        memory[addr_in] <= wd_in;
    end
  end

endmodule
