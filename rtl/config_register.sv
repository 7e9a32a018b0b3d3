module config_register #(
  parameter int WIDTH = 8
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,
  input  logic             write,
  input  logic [WIDTH-1:0] reset_value,
  input  logic [WIDTH-1:0] write_value,
  output logic [WIDTH-1:0] value
);

  logic gated_clk;

  clock_gate u_clock_gate (
    .clk       (clk),
    .rst_n     (rst_n),
    .enable    (write),
    .scan_en   (scan_en),
    .gated_clk (gated_clk)
  );

  always_ff @(posedge gated_clk) begin
    if (!rst_n) begin
      value <= reset_value;
    end else begin
      value <= write_value;
    end
  end

endmodule
