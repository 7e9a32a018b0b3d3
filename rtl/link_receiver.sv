module link_receiver
  import esu_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        port_open,
  input  logic        port_open_next,
  input  logic        scen_rx_valid,
  input  logic [31:0] scen_rx_data,
  input  logic        scen_rx_last,
  output logic        scen_rx_ready,
  output logic        command_write,
  output logic [97:0] command_entry,
  input  logic [3:0]  command_level
);

  typedef enum logic [1:0] {
    HEADER,
    PAYLOAD,
    DISCARD,
    SKIP
  } state_t;

  state_t state;
  state_t state_next;
  logic accept;
  logic closing;
  logic [7:0] opcode;
  logic known_opcode;
  logic single_word;
  logic list_opcode;
  logic final_word;
  logic complete;
  logic [1:0] error_next;
  logic [31:0] header;
  logic [31:0] first_word;
  logic [31:0] second_word;
  logic second_expected;
  logic on_second;
  logic [1:0] error_code;
  logic write_pending;
  logic [4:0] committed_level;

  assign accept = scen_rx_valid && scen_rx_ready;
  assign closing = port_open && !port_open_next;

  // header decode
  assign opcode = scen_rx_data[31:24];
  assign known_opcode = opcode == OP_LIST_WRITE || opcode == OP_COMMIT || opcode == OP_CONFIG_WRITE
                        || opcode == OP_CONFIG_READ || opcode == OP_STATUS_READ;
  assign single_word = opcode == OP_COMMIT || opcode == OP_CONFIG_READ || opcode == OP_STATUS_READ;
  assign list_opcode = opcode == OP_LIST_WRITE;

  // payload position
  assign final_word = on_second || !second_expected;

  // packet parser
  always_comb begin
    state_next = state;
    complete = 1'b0;
    error_next = error_code;
    if (accept) begin
      case (state)
        HEADER: begin
          if (!known_opcode) begin
            error_next = ERR_OPCODE[1:0];
            complete = scen_rx_last;
            state_next = scen_rx_last ? HEADER : DISCARD;
          end else if (single_word) begin
            error_next = scen_rx_last ? 2'd0 : ERR_LENGTH[1:0];
            complete = scen_rx_last;
            state_next = scen_rx_last ? HEADER : DISCARD;
          end else begin
            error_next = scen_rx_last ? ERR_LENGTH[1:0] : 2'd0;
            complete = scen_rx_last;
            state_next = scen_rx_last ? HEADER : PAYLOAD;
          end
        end
        PAYLOAD: begin
          if (final_word) begin
            error_next = scen_rx_last ? 2'd0 : ERR_LENGTH[1:0];
            complete = scen_rx_last;
            state_next = scen_rx_last ? HEADER : DISCARD;
          end else begin
            error_next = scen_rx_last ? ERR_LENGTH[1:0] : 2'd0;
            complete = scen_rx_last;
            state_next = scen_rx_last ? HEADER : PAYLOAD;
          end
        end
        DISCARD: begin
          complete = scen_rx_last;
          state_next = scen_rx_last ? HEADER : DISCARD;
        end
        default: begin
          state_next = scen_rx_last ? HEADER : SKIP;
        end
      endcase
    end
  end

  // a packet cut by a core-side close is skipped up to its last word without
  // a response, because the host goes on sending it after the port reopens
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= HEADER;
      write_pending <= 1'b0;
    end else if (closing) begin
      state <= state_next == HEADER ? HEADER : SKIP;
      write_pending <= 1'b0;
    end else begin
      state <= state_next;
      write_pending <= complete;
    end
  end

  // packet registers
  always_ff @(posedge clk) begin
    if (accept) begin
      error_code <= error_next;
      if (state == HEADER) begin
        header <= scen_rx_data;
        second_expected <= list_opcode;
        on_second <= 1'b0;
      end
      if (state == PAYLOAD) begin
        on_second <= 1'b1;
        if (on_second) begin
          second_word <= scen_rx_data;
        end else begin
          first_word <= scen_rx_data;
        end
      end
    end
  end

  // command FIFO write
  assign command_write = write_pending && rst_n;
  assign command_entry = {error_code, header, first_word, second_word};

  // ready is registered, so it leaves room for the entry waiting to be
  // written, for one from the word taken in this cycle and for one more
  assign committed_level = {1'b0, command_level} + {4'd0, write_pending} + {4'd0, accept};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      scen_rx_ready <= 1'b0;
    end else begin
      scen_rx_ready <= port_open_next && committed_level <= 5'd7;
    end
  end

endmodule
