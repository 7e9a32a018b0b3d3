// Each clock may start late and then toggles at least once every TOGGLE
// steps, so either may run up to TOGGLE times as fast as the other. Each
// reset pin is low from the start and rises once, after its minimum number of
// edges. Registers start unconstrained. The receiver, transmitter and
// executor are free within the enables that the controllers give them.
module handshake_formal #(
  parameter int TOGGLE = 3,
  parameter int BOUND = 255,
  parameter int CLOSE_STEPS = 24,
  parameter int START_COUNT = 31,
  parameter int STEADY_COUNT = 31
);

  // clocks
  (* anyseq *) logic core_toggle, scen_toggle, core_start, scen_start;
  logic core_clk = 1'b0;
  logic scen_clk = 1'b0;
  logic core_started = 1'b0;
  logic scen_started = 1'b0;
  logic [3:0] core_idle = 4'd0;
  logic [3:0] scen_idle = 4'd0;

  always @($global_clock) begin
    core_started <= core_started || core_start;
    scen_started <= scen_started || scen_start;
    core_clk <= core_clk ^ (core_started && core_toggle);
    scen_clk <= scen_clk ^ (scen_started && scen_toggle);
    core_idle <= (core_started && core_toggle) ? 4'd0 : (core_started ? core_idle + 4'd1 : 4'd0);
    scen_idle <= (scen_started && scen_toggle) ? 4'd0 : (scen_started ? scen_idle + 4'd1 : 4'd0);
  end

  always @* begin
    assume (core_idle < TOGGLE);
    assume (scen_idle < TOGGLE);
  end

`ifdef SPECIFIED_CLOCKS
  // the specified clocks: once started, core_clk toggles every step and
  // scen_clk every two or three, so a scen_clk period lasts two or three
  // core_clk periods (3.2 ns is 2.88)
  always @* begin
    if (core_started) assume (core_toggle);
    if (scen_started && scen_toggle) assume (scen_idle >= 4'd1);
    if (scen_started && scen_idle >= 4'd2) assume (scen_toggle);
  end
`endif

`ifdef GRADE_CLOCKS
  // the 1.0 GHz grade: scen_clk toggles every three or four steps, so a
  // scen_clk period lasts three or four core_clk periods (3.2 ns is 3.2).
  // The proof script sets TOGGLE to 4 for it.
  always @* begin
    if (core_started) assume (core_toggle);
    if (scen_started && scen_toggle) assume (scen_idle >= 4'd2);
    if (scen_started && scen_idle >= 4'd3) assume (scen_toggle);
  end
`endif

  // reset pins: low from the start, one rise after the minimum length
  (* anyseq *) logic core_release, scen_release;
  logic core_rst_n = 1'b0;
  logic scen_rst_n = 1'b0;
  logic [2:0] core_reset_edges = 3'd0;
  logic [2:0] scen_reset_edges = 3'd0;

`ifdef RESETS_AGAIN
  // A pin that is high may fall again at any step. Its edges are counted
  // afresh from the first edge that samples it low, and it rises after its
  // minimum number of them.
  (* anyseq *) logic core_assert, scen_assert;

  always_ff @(posedge core_clk) begin
    if (core_rst_n) core_reset_edges <= 3'd0;
    else if (core_reset_edges != 3'd7) core_reset_edges <= core_reset_edges + 3'd1;
  end
  always_ff @(posedge scen_clk) begin
    if (scen_rst_n) scen_reset_edges <= 3'd0;
    else if (scen_reset_edges != 3'd7) scen_reset_edges <= scen_reset_edges + 3'd1;
  end

  always @($global_clock) begin
    core_rst_n <= core_rst_n ? !core_assert : core_release && core_reset_edges >= 3'd4;
    scen_rst_n <= scen_rst_n ? !scen_assert : scen_release && scen_reset_edges >= 3'd3;
  end
`else
  always_ff @(posedge core_clk) begin
    if (core_reset_edges != 3'd7) core_reset_edges <= core_reset_edges + 3'd1;
  end
  always_ff @(posedge scen_clk) begin
    if (scen_reset_edges != 3'd7) scen_reset_edges <= scen_reset_edges + 3'd1;
  end

  always @($global_clock) begin
    core_rst_n <= core_rst_n || (core_release && core_reset_edges >= 3'd4);
    scen_rst_n <= scen_rst_n || (scen_release && scen_reset_edges >= 3'd3);
  end
`endif

`ifdef FAILING_CASE
  // The failing case of the design review: the scenario side powers up in
  // its acknowledge with a write pointer of 3 (initial values set by the
  // proof script), both clocks run from the start with core_clk three times
  // as fast, both resets fall together and each rises at its minimum length,
  // and no synchronizer bit resolves late.
  logic [7:0] step = 8'd0;
  always @($global_clock) if (step != 8'hff) step <= step + 8'd1;
  always @* begin
    assume (core_start && scen_start);
    assume (core_toggle);
    assume (scen_toggle == (step % 3 == 2));
    assume (core_release && scen_release);
  end
`endif

  // the design
  logic core_rst_sync_n, scen_rst_sync_n;
  logic core_request, scen_request, scen_acknowledge, core_open;
  logic take_enable, respond_enable, core_pointer_clear;
  logic scen_port_open, scen_port_open_next, scen_pointer_clear;
  logic command_write, command_read, command_empty;
  logic response_write, response_read, response_empty;
  logic [3:0] command_level, response_level;
  logic command_reader_zero, response_writer_zero;
  (* anyseq *) logic receiver_writes, executor_takes, executor_responds, transmitter_reads, executor_idle;

  reset_sync u_core_reset_sync (.clk (core_clk), .async_rst_n (core_rst_n), .rst_n (core_rst_sync_n));
  reset_sync u_scen_reset_sync (.clk (scen_clk), .async_rst_n (scen_rst_n), .rst_n (scen_rst_sync_n));

  link_scen_control u_link_scen_control (
    .clk              (scen_clk),
    .rst_n            (scen_rst_sync_n),
    .core_request     (core_request),
`ifdef POINTER_CHECK
    .core_pointers_zero (command_reader_zero && response_writer_zero),
`endif
`ifdef CORE_OPEN
    .core_open        (core_open),
`endif
    .scen_request     (scen_request),
    .scen_acknowledge (scen_acknowledge),
    .port_open        (scen_port_open),
    .port_open_next   (scen_port_open_next),
    .pointer_clear    (scen_pointer_clear)
  );

  link_core_control u_link_core_control (
    .clk              (core_clk),
    .rst_n            (core_rst_sync_n),
    .scen_request     (scen_request),
    .scen_acknowledge (scen_acknowledge),
    .command_empty    (command_empty),
    .executor_idle    (executor_idle),
    .core_request     (core_request),
`ifdef CORE_OPEN
    .core_open        (core_open),
`endif
    .take_enable      (take_enable),
    .respond_enable   (respond_enable),
    .pointer_clear    (core_pointer_clear)
  );

  assign command_write = receiver_writes && scen_port_open && command_level < 4'd8;
  assign command_read = executor_takes && take_enable && !command_empty;
  assign response_write = executor_responds && respond_enable && response_level < 4'd8;
  assign response_read = transmitter_reads && scen_port_open && !response_empty;

  async_fifo #(.WIDTH (1)) u_command_fifo (
    .write_clk (scen_clk), .write_clear (scen_pointer_clear), .write_enable (command_write),
    .write_data (1'b0), .write_level (command_level),
`ifdef POINTER_CHECK
    .write_peer_zero (command_reader_zero), .read_peer_zero (),
`endif
    .read_clk (core_clk), .read_clear (core_pointer_clear), .read_enable (command_read),
    .read_data (), .read_empty (command_empty)
  );

  async_fifo #(.WIDTH (1)) u_response_fifo (
    .write_clk (core_clk), .write_clear (core_pointer_clear), .write_enable (response_write),
    .write_data (1'b0), .write_level (response_level),
`ifdef POINTER_CHECK
    .write_peer_zero (), .read_peer_zero (response_writer_zero),
`endif
    .read_clk (scen_clk), .read_clear (scen_pointer_clear), .read_enable (response_read),
    .read_data (), .read_empty (response_empty)
  );

  // what has happened: each reset has acted (its domain's registers took it
  // on an edge); each side cleared its own pointers after its reset and has
  // not used them since; the handshake is done once both hold together
  logic core_reset_acted = 1'b0;
  logic scen_reset_acted = 1'b0;
  logic scenario_cleared = 1'b0;
  logic core_cleared = 1'b0;
  logic handshake_done = 1'b0;

  always_ff @(posedge scen_clk) begin
    if (!scen_rst_sync_n) scen_reset_acted <= 1'b1;
    if (scen_reset_acted && scen_rst_sync_n && scen_pointer_clear) begin
      scenario_cleared <= 1'b1;
    end else if (!handshake_done && (command_write || response_read)) begin
      scenario_cleared <= 1'b0;
    end
  end

  always_ff @(posedge core_clk) begin
    if (!core_rst_sync_n) core_reset_acted <= 1'b1;
    if (core_reset_acted && core_rst_sync_n && core_pointer_clear) begin
      core_cleared <= 1'b1;
    end else if (!handshake_done && (command_read || response_write)) begin
      core_cleared <= 1'b0;
    end
  end

  always @($global_clock) begin
    if (scenario_cleared && core_cleared) handshake_done <= 1'b1;
  end

  // (a) no take or respond enable before a completed handshake
  // the bound check starts from a set of states that the rise lemma covers,
  // and takes the proved safety as given on its runs
  always @* begin
    if (core_reset_acted) begin
`ifdef FROM_RISE_CHECK
      assume (!take_enable || handshake_done);
      assume (!respond_enable || handshake_done);
`elsif RESETS_AGAIN
`else
      take_safe: assert (!take_enable || handshake_done);
      respond_safe: assert (!respond_enable || handshake_done);
`endif
    end
  end

  // (b) the handshake completes within BOUND core_clk edges of the later reset's end
  logic [8:0] edges_after_reset = 9'd0;
  always_ff @(posedge core_clk) begin
    if (core_rst_n && scen_rst_n && edges_after_reset != 9'h1ff) edges_after_reset <= edges_after_reset + 9'd1;
  end

  logic link_open;
  assign link_open = handshake_done && take_enable && respond_enable && scen_port_open;

`ifdef FROM_RISE
  // The bound in two parts. RISE_LEMMA: at the step where the later reset pin
  // rises, the state lies in rise_state. FROM_RISE_CHECK: from any state in
  // rise_state, with both pins high, the link opens within BOUND core_clk
  // edges. The probes are connected to the controllers' and FIFOs' registers
  // by the proof script after flattening.
  logic [2:0] probe_core_state;
`ifdef CORE_OPEN
  logic [6:0] probe_core_count;
  logic probe_core_open;
`else
  logic [4:0] probe_core_count;
  logic probe_core_open;
  assign probe_core_open = 1'b0;
`endif
  logic probe_core_seen, probe_core_stage1, probe_core_stage2;
  logic [1:0] probe_scen_state;
  logic probe_scen_stage1, probe_scen_stage2;
  logic [3:0] probe_command_read_binary, probe_command_read_gray, probe_response_write_binary, probe_response_write_gray;
  logic [3:0] probe_command_write_binary, probe_command_write_gray, probe_response_read_binary, probe_response_read_gray;

  logic core_reset_state, scen_reset_state, core_pointers_cleared, scen_pointers_cleared;
  logic core_held, scen_held, core_later, scen_later, core_consistent, scen_consistent, rise_state;

  assign core_reset_state = probe_core_state == 3'd0 && core_request && !probe_core_seen && probe_core_count == '0 &&
                            !probe_core_open;
  assign scen_reset_state = probe_scen_state == 2'd0 && scen_request && !scen_acknowledge;
  assign core_pointers_cleared = probe_command_read_binary == 4'd0 && probe_command_read_gray == 4'd0 &&
                                 probe_response_write_binary == 4'd0 && probe_response_write_gray == 4'd0;
  assign scen_pointers_cleared = probe_command_write_binary == 4'd0 && probe_command_write_gray == 4'd0 &&
                                 probe_response_read_binary == 4'd0 && probe_response_read_gray == 4'd0;

  // a side whose synchronized reset is still low holds its reset values
  assign core_held = (probe_core_stage1 || !probe_core_stage2) && (probe_core_stage2 || core_reset_state);
  assign scen_held = (probe_scen_stage1 || !probe_scen_stage2) && (probe_scen_stage2 || scen_reset_state);
  assign core_later = !probe_core_stage1 && !probe_core_stage2 && core_reset_state &&
                      (!core_cleared || core_pointers_cleared);
  assign scen_later = !probe_scen_stage1 && !probe_scen_stage2 && scen_reset_state &&
                      (!scenario_cleared || scen_pointers_cleared);

  // the side that left reset first, while the other was in reset
  // from release 1.4 the acknowledge raises the request too
  assign core_consistent = probe_core_state <= 3'd2 && (probe_core_state == 3'd2 ? !core_request : core_request) &&
                           probe_core_count <= (probe_core_state == 3'd2 ? STEADY_COUNT : START_COUNT) &&
                           !probe_core_open && (probe_core_state == 3'd0 || core_cleared) &&
                           (!core_cleared || core_pointers_cleared);
`ifdef CORE_OPEN
  assign scen_consistent = (probe_scen_state == 2'd0 ? scen_request && !scen_acknowledge :
                            probe_scen_state == 2'd3 ? !scen_request && !scen_acknowledge :
                            scen_request && scen_acknowledge) &&
`else
  assign scen_consistent = (probe_scen_state == 2'd0 ? scen_request && !scen_acknowledge :
                            probe_scen_state == 2'd3 ? !scen_request && !scen_acknowledge : scen_acknowledge) &&
`endif
                           (probe_scen_state == 2'd0 || scenario_cleared) && (!scenario_cleared || scen_pointers_cleared);

  assign rise_state = core_reset_acted && scen_reset_acted && core_held && scen_held &&
                      (!handshake_done || (core_cleared && scenario_cleared)) &&
                      ((core_later && scen_consistent) || (scen_later && core_consistent));
`endif

`ifdef RISE_LEMMA
  logic both_released = 1'b0;
  always @($global_clock) both_released <= core_rst_n && scen_rst_n;
  always @* begin
    assume (!receiver_writes && !executor_takes && !executor_responds && !transmitter_reads);
    if (core_rst_n && scen_rst_n && !both_released) rise: assert (rise_state);
  end
`endif

`ifdef FROM_RISE_CHECK
  logic first_step = 1'b1;
  always @($global_clock) first_step <= 1'b0;
  always @* begin
    assume (!receiver_writes && !executor_takes && !executor_responds && !transmitter_reads);
    assume (executor_idle);
    if (first_step) assume (rise_state && core_rst_n && scen_rst_n && core_started && scen_started);
    opens: assert (edges_after_reset <= BOUND || link_open);
  end
`endif

`ifdef RESETS_AGAIN
  // Rules for the resets after the first handshake. Each monitor below
  // changes on the step before a clock's edge with the values that the
  // design's registers sample on that edge.
  logic core_edge, scen_edge, core_side_open;
  assign core_edge = !core_clk && core_started && core_toggle;
  assign scen_edge = !scen_clk && scen_started && scen_toggle;
  assign core_side_open = respond_enable && core_rst_sync_n;

  // The rules hold once the link has been open with both pins high. Before
  // that the pins keep release 1.2's single rise.
  logic link_up = 1'b0;
  always @($global_clock) begin
    if (handshake_done && core_side_open && scen_port_open && core_rst_n && scen_rst_n) link_up <= 1'b1;
  end
  always @* begin
    if (!link_up) assume (!core_assert && !scen_assert);
  end

  // F3: closed from the edge on which the core reset acts until it opens
  logic core_closed = 1'b0;
  always @($global_clock) begin
    if (core_edge && !core_rst_sync_n) core_closed <= 1'b1;
    else if (core_edge && core_side_open) core_closed <= 1'b0;
  end

`ifdef CHECK_F3
  always @* begin
    if (link_up && (!core_rst_sync_n || (core_closed && !core_side_open))) begin
      f3_take: assert (!command_read);
      f3_respond: assert (!response_write);
    end
  end
`endif

  // F2: the words that the command FIFO holds, from its own pointers, and
  // whether a core reset has acted since the core side last cleared its
  // pointers. A scenario-side clear leaves the read pointer as it is until
  // the core side clears, so from that edge reads count from read_start.
`ifdef F2_MONITOR
  (* keep *) logic [3:0] probe_command_write_binary, probe_command_read_binary;
  logic command_written, command_taken, handshake_clear, scen_clear;
  logic [3:0] unread;
  logic [3:0] read_start = 4'd0;
  logic core_reset_since_clear = 1'b0;
  assign command_written = scen_edge && command_write;
  assign command_taken = core_edge && command_read;
  assign handshake_clear = core_edge && core_pointer_clear && core_rst_sync_n;
  assign scen_clear = scen_edge && scen_pointer_clear;
  assign unread = probe_command_write_binary - (probe_command_read_binary - read_start);

  always @($global_clock) begin
    if (handshake_clear) begin
      read_start <= 4'd0;
      core_reset_since_clear <= 1'b0;
    end else begin
      if (scen_clear) read_start <= probe_command_read_binary + {3'd0, command_taken};
      if (core_edge && !core_rst_sync_n) core_reset_since_clear <= 1'b1;
    end
  end
`endif

`ifdef F2_LEMMAS
  // F2's lemmas. Each is proved by a task of its own that assumes only the
  // lemmas before it, and the F2 task assumes them all.
  (* keep *) logic [2:0] probe_core_state;
  (* keep *) logic [3:0] probe_command_write_gray, probe_command_write_gray_synced, probe_command_read_gray;
  logic core_opened = 1'b0;
  logic core_side_waits, core_side_used, drain_ends;
  logic lemma_open, lemma_closed, lemma_gray, lemma_zero, lemma_quiet, lemma_synced, lemma_drained;

  always @($global_clock) begin
    if (handshake_clear) core_opened <= 1'b0;
    else if (core_edge && core_side_open) core_opened <= 1'b1;
  end

  // (a) a word is written only once the core side has opened since the clear
  assign lemma_open = !command_written || (core_opened && !handshake_clear);

  // (b) and none once it has left OPEN
  assign lemma_closed = !command_written || !core_opened || !core_rst_sync_n || probe_core_state == 3'd3;

  // (c) each Gray pointer matches its binary pointer once its side has
  // cleared it, stated so that the lemma is inductive
  logic scen_ever_cleared = 1'b0;
  logic core_ever_cleared = 1'b0;
  always_ff @(posedge scen_clk) begin
    if (scen_reset_acted && scen_rst_sync_n && scen_pointer_clear) scen_ever_cleared <= 1'b1;
  end
  always_ff @(posedge core_clk) begin
    if (core_reset_acted && core_rst_sync_n && core_pointer_clear) core_ever_cleared <= 1'b1;
  end

  assign lemma_gray = (!scen_ever_cleared ||
                       probe_command_write_gray == (probe_command_write_binary ^ (probe_command_write_binary >> 1))) &&
                      (!core_ever_cleared ||
                       probe_command_read_gray == (probe_command_read_binary ^ (probe_command_read_binary >> 1))) &&
                      (!scenario_cleared || scen_ever_cleared) && (!core_cleared || core_ever_cleared) &&
                      (!handshake_done || (scen_ever_cleared && core_ever_cleared)) && (!link_up || handshake_done);

  // (d) from the clear until the core side opens, its pointers stay zero
  assign core_side_waits = core_rst_sync_n && !core_opened && probe_core_state <= 3'd2;
  assign core_side_used = core_rst_sync_n && (probe_core_state == 3'd3 || probe_core_state == 3'd4);
  assign lemma_zero = !core_side_waits ||
                      (probe_command_write_binary == 4'd0 && probe_command_read_binary == 4'd0 && read_start == 4'd0);

  // (e) in OPEN and DRAIN the request is low and the scenario side keeps
  // its pointers
  assign lemma_quiet = !core_side_used || (!core_request && !scen_pointer_clear && read_start == 4'd0);

  // (f) in DRAIN the core side sees the write pointer as it is
  assign lemma_synced = !(core_rst_sync_n && core_opened && probe_core_state == 3'd4) ||
                        probe_command_write_gray_synced == probe_command_write_gray;

  // (g) the drain ends with every word read
  assign drain_ends = core_edge && core_rst_sync_n && probe_core_state == 3'd4 && command_empty && executor_idle;
  assign lemma_drained = !drain_ends || unread == 4'd0;

  always @* begin
`ifdef F2_PROVE_GRAY
    f2_gray: assert (lemma_gray);
`elsif F2_ASSUME_GRAY
    assume (lemma_gray);
`endif
    if (link_up && !core_reset_since_clear) begin
`ifdef F2_PROVE_OPEN
      f2_open: assert (lemma_open);
`elsif F2_ASSUME_OPEN
      assume (lemma_open);
`endif
`ifdef F2_PROVE_CLOSED
      f2_closed: assert (lemma_closed);
`elsif F2_ASSUME_CLOSED
      assume (lemma_closed);
`endif
`ifdef F2_PROVE_ZERO
      f2_zero: assert (lemma_zero);
`elsif F2_ASSUME_ZERO
      assume (lemma_zero);
`endif
`ifdef F2_PROVE_QUIET
      f2_quiet: assert (lemma_quiet);
`elsif F2_ASSUME_QUIET
      assume (lemma_quiet);
`endif
`ifdef F2_PROVE_SYNCED
      f2_synced: assert (lemma_synced);
`elsif F2_ASSUME_SYNCED
      assume (lemma_synced);
`endif
`ifdef F2_PROVE_DRAINED
      f2_drained: assert (lemma_drained);
`elsif F2_ASSUME_DRAINED
      assume (lemma_drained);
`endif
    end
  end
`endif

`ifdef CHECK_F2
  // a word written on the clearing edge itself is lost too
  always @* begin
    if (link_up && !core_reset_since_clear && scen_clear) begin
      f2_kept: assert (unread + {3'd0, command_written} == {3'd0, command_taken});
    end
  end
`endif

  // F4, short low: length of c_req's latest low run in core_clk cycles,
  // counted at the edge that ends each low cycle
  logic [2:0] request_low = 3'd0;
  logic request_was_high = 1'b1;
  logic port_was_open = 1'b0;
  always @($global_clock) begin
    if (core_edge) begin
      request_was_high <= core_request;
      if (!core_request) request_low <= request_was_high ? 3'd1 : request_low + {2'd0, request_low != 3'd7};
    end
    if (scen_edge) port_was_open <= scen_port_open;
  end

  // F4, closing time: steps since the latest core pin fall once the link
  // is up, until the core side has opened again after that fall's reset
  // acted. A cycle is late when it starts more than CLOSE_STEPS steps after
  // the fall.
`ifdef CORE_OPEN
  logic core_reopened;
  assign core_reopened = core_open;
`else
  logic core_reopened;
  assign core_reopened = core_side_open;
`endif
  logic core_window = 1'b0;
  logic core_window_acted = 1'b0;
  logic late_cycle = 1'b0;
  logic [5:0] fall_steps = 6'd0;

  always @($global_clock) begin
    fall_steps <= fall_steps + {5'd0, fall_steps != 6'h3f};
    if (link_up && core_rst_n && core_assert) begin
      core_window <= 1'b1;
      core_window_acted <= 1'b0;
      fall_steps <= 6'd0;
    end else if (core_edge && !core_rst_sync_n) begin
      core_window_acted <= 1'b1;
    end else if (core_window_acted && core_reopened) begin
      core_window <= 1'b0;
    end
    if (scen_edge) late_cycle <= core_window && fall_steps >= CLOSE_STEPS;
  end

`ifdef CHECK_F4
  always @* begin
    if (link_up && scen_port_open && !port_was_open) f4_short_low: assert (request_low >= 3'd5);
`ifndef REVIEW_CASE
    if (core_window && late_cycle) f4_closed: assert (!scen_port_open);
`endif
  end
`endif
`endif

`ifdef REVIEW_CASE
  // The review's cases of release 1.3. Both clocks run from the start with
  // core_clk three times as fast (four times at the grade's clocks), both
  // resets fall together and rise at their minimum lengths, and no
  // synchronizer bit resolves late. Once the link is up the core pin falls,
  // and for F2 and F4 a second pin falls after it.
  // F2 takes the scenario pin while the core side is still closed after the
  // handshake with a word in the command FIFO, written (as the receiver
  // does) only while the scenario reset is high. F3 takes the core pin while
  // the core side is open with a word in the command FIFO. F4 takes the core
  // pin again while c_req is still high, so that a c_req dropped on one of
  // the next two edges stays low for one or two cycles.
  logic [1:0] phase = 2'd0;
  logic [1:0] core_falls = 2'd0;
  logic scen_fell = 1'b0;
  always @($global_clock) begin
`ifdef GRADE_CLOCKS
    phase <= phase + 2'd1;
`else
    phase <= phase == 2'd2 ? 2'd0 : phase + 2'd1;
`endif
    if (core_rst_n && core_assert && core_falls != 2'd3) core_falls <= core_falls + 2'd1;
    if (scen_rst_n && scen_assert) scen_fell <= 1'b1;
  end
  always @* begin
    assume (core_start && scen_start);
    assume (core_toggle);
`ifdef GRADE_CLOCKS
    assume (scen_toggle == (phase == 2'd3));
`else
    assume (scen_toggle == (phase == 2'd2));
`endif
    assume (core_release && scen_release);
    if (!scen_rst_sync_n) assume (!receiver_writes);
    if (core_assert) assume (link_up);
`ifdef CHECK_F2
    if (core_falls != 2'd0) assume (!core_assert);
    if (scen_fell) assume (!scen_assert);
    if (scen_assert) assume (core_falls == 2'd1 && !core_side_open && command_level != 4'd0);
`elsif CHECK_F3
    assume (!scen_assert);
    if (core_falls != 2'd0) assume (!core_assert);
    if (core_assert) assume (take_enable && !command_empty);
`else
    assume (!scen_assert);
    if (core_falls == 2'd2) assume (!core_assert);
    if (core_assert && core_falls == 2'd1) assume (core_request && !core_edge);
`endif
  end
`endif

endmodule
