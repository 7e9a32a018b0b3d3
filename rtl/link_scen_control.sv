module link_scen_control (
  input  logic clk,
  input  logic rst_n,
  input  logic core_request,
  output logic scen_request,
  output logic scen_acknowledge,
  output logic port_open,
  output logic port_open_next,
  output logic pointer_clear
);

  typedef enum logic [1:0] {
    REQUEST,
    ACKNOWLEDGE,
    RELEASE,
    OPEN
  } state_t;

  state_t state;
  state_t state_next;
  logic core_request_synced;

  synchronizer #(
    .WIDTH (1)
  ) u_core_request_sync (
    .clk      (clk),
    .async_in (core_request),
    .sync_out (core_request_synced)
  );

  // handshake steps
  always_comb begin
    state_next = state;
    case (state)
      REQUEST: begin
        if (core_request_synced) begin
          state_next = ACKNOWLEDGE;
        end
      end
      ACKNOWLEDGE: begin
        if (!core_request_synced) begin
          state_next = RELEASE;
        end
      end
      RELEASE: begin
        state_next = OPEN;
      end
      default: begin
        if (core_request_synced) begin
          state_next = ACKNOWLEDGE;
        end
      end
    endcase
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= REQUEST;
      scen_request <= 1'b1;
      scen_acknowledge <= 1'b0;
    end else begin
      state <= state_next;
      if (state_next == ACKNOWLEDGE) begin
        scen_acknowledge <= 1'b1;
      end
      if (state_next == OPEN) begin
        scen_request <= 1'b0;
        scen_acknowledge <= 1'b0;
      end
    end
  end

  // ports and pointers
  assign pointer_clear = rst_n && state != ACKNOWLEDGE && state_next == ACKNOWLEDGE;
  assign port_open = state == OPEN;
  assign port_open_next = rst_n && state_next == OPEN;

endmodule
