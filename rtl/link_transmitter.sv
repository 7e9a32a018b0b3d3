module link_transmitter
  import esu_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        port_open,
  input  logic        port_open_next,
  output logic        scen_tx_valid,
  output logic [31:0] scen_tx_data,
  output logic        scen_tx_last,
  input  logic        scen_tx_ready,
  output logic        response_read,
  input  logic [64:0] response_entry,
  input  logic        response_empty
);

  logic active;
  logic accepted;
  logic free;
  logic second_pending;
  logic interrupted;
  logic [31:0] second_word;
  logic [31:0] abort_word;

  assign active = port_open && port_open_next;
  assign accepted = scen_tx_valid && scen_tx_ready;
  assign free = !scen_tx_valid || accepted;
  assign response_read = free && !second_pending && active && !response_empty;

  // abort word from the tag and opcode of the header just accepted
  assign abort_word = {OP_ERROR, ERR_ABORTED, scen_tx_data[15:8], 1'b0, scen_tx_data[30:24]};

  // output register
  // an offered word stays until it is accepted, and once the port has closed
  // during a two-word packet the held second word counts as not offered, so
  // the abort word ends the packet instead
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      scen_tx_valid <= 1'b0;
      scen_tx_last <= 1'b0;
      second_pending <= 1'b0;
      interrupted <= 1'b0;
    end else if (free && second_pending) begin
      scen_tx_valid <= 1'b1;
      scen_tx_last <= 1'b1;
      scen_tx_data <= interrupted || !active ? abort_word : second_word;
      second_pending <= 1'b0;
      interrupted <= 1'b0;
    end else if (response_read) begin
      scen_tx_valid <= 1'b1;
      scen_tx_last <= !response_entry[64];
      scen_tx_data <= response_entry[63:32];
      second_word <= response_entry[31:0];
      second_pending <= response_entry[64];
    end else if (free) begin
      scen_tx_valid <= 1'b0;
    end else if (second_pending && !active) begin
      interrupted <= 1'b1;
    end
  end

endmodule
