module link_core_control (
  input  logic clk,
  input  logic rst_n,
  input  logic scen_request,
  input  logic scen_acknowledge,
  input  logic command_empty,
  input  logic executor_idle,
  output logic core_request,
  output logic take_enable,
  output logic respond_enable,
  output logic pointer_clear
);

  typedef enum logic [2:0] {
    WAIT_ACKNOWLEDGE,
    DROP_REQUEST,
    WAIT_RELEASE,
    OPEN,
    DRAIN
  } state_t;

  state_t state;
  logic scen_request_synced;
  logic scen_acknowledge_synced;
  logic scen_request_seen;
  logic [4:0] request_count;

  synchronizer #(
    .WIDTH (2)
  ) u_scen_handshake_sync (
    .clk      (clk),
    .async_in ({scen_request, scen_acknowledge}),
    .sync_out ({scen_request_synced, scen_acknowledge_synced})
  );

  // handshake steps
  // in WAIT_RELEASE a request with the acknowledge low counts as new only
  // after 32 cycles, longer than a stale acknowledge takes to return when a
  // scenario reset lands in the middle of a handshake
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= WAIT_ACKNOWLEDGE;
      core_request <= 1'b1;
      scen_request_seen <= 1'b0;
      request_count <= 5'd0;
    end else begin
      scen_request_seen <= scen_request_synced;
      case (state)
        WAIT_ACKNOWLEDGE: begin
          if (scen_acknowledge_synced) begin
            state <= DROP_REQUEST;
          end
        end
        DROP_REQUEST: begin
          core_request <= 1'b0;
          request_count <= 5'd0;
          state <= WAIT_RELEASE;
        end
        WAIT_RELEASE: begin
          if (scen_acknowledge_synced || !scen_request_synced) begin
            request_count <= 5'd0;
          end else begin
            request_count <= request_count + 5'd1;
          end
          if (!scen_acknowledge_synced && !scen_request_synced) begin
            state <= OPEN;
          end else if (!scen_acknowledge_synced && request_count == 5'd31) begin
            state <= DRAIN;
          end
        end
        OPEN: begin
          if (scen_request_synced && scen_request_seen) begin
            state <= DRAIN;
          end
        end
        default: begin
          if (command_empty && executor_idle) begin
            core_request <= 1'b1;
            state <= WAIT_ACKNOWLEDGE;
          end
        end
      endcase
    end
  end

  // ports and pointers
  assign take_enable = state == OPEN || state == DRAIN;
  assign respond_enable = state == OPEN;
  assign pointer_clear = rst_n && state == WAIT_ACKNOWLEDGE && scen_acknowledge_synced;

endmodule
