module fakeram7_256x32 (
  input  logic        clk,
  input  logic        ce_in,
  input  logic        we_in,
  input  logic [7:0]  addr_in,
  input  logic [31:0] wd_in,
  output logic [31:0] rd_out
);

  logic [31:0] memory [0:255];

  // power-up contents that look like live data, so that a missing clear
  // shows as false echoes instead of hiding behind zeros
  initial begin
    for (int index = 0; index < 256; index++) begin
      memory[index] = {16'(index * 1237), 16'(index * 59)};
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
