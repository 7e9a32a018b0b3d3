module link_sweep_tb;

  timeunit 1ns;
  timeprecision 1ps;

  localparam realtime CORE_PERIOD = 1.111ns;
  localparam realtime SCEN_PERIOD = 3.2ns;
  localparam int CORE_RESET_CYCLES = 4;
  localparam int SCEN_RESET_CYCLES = 3;

  localparam logic [7:0] CONFIG_WRITE = 8'h03;
  localparam logic [7:0] CONFIG_READ = 8'h04;
  localparam logic [7:0] STATUS_READ = 8'h05;
  localparam logic [7:0] UNKNOWN_OPCODE = 8'h0E;
  localparam logic [7:0] ERROR_COUNT = 8'h02;
  localparam logic [7:0] SCRATCH = 8'h06;
  localparam logic [7:0] BEAM_BIN = 8'h08;

  // register 0 is SCRATCH, 1 to 8 are BEAM_BIN of beams 0 to 7
  localparam int REGISTERS = 9;
  localparam int ERROR_COUNT_INDEX = REGISTERS;

  localparam int F2_RUNS = 1200;
  localparam int F4_PHASES = 6;
  localparam int F4_OFFSETS = 47;
  localparam int F4_LEAD = 27;
  localparam int F2_COMMANDS = 12;
  localparam int F4_COMMANDS = 48;

  logic         core_clk = 1'b0;
  logic         scen_clk = 1'b0;
  logic         core_rst_n = 1'b0;
  logic         scen_rst_n = 1'b0;
  logic         ref_valid = 1'b0;
  logic [11:0]  ref_i = '0;
  logic [11:0]  ref_q = '0;
  logic         scen_rx_valid;
  logic [31:0]  scen_rx_data = '0;
  logic         scen_rx_last = 1'b0;
  logic         scen_rx_ready;
  logic         scen_tx_valid;
  logic [31:0]  scen_tx_data;
  logic         scen_tx_last;
  logic         scen_tx_ready;
  logic [223:0] beam_out;
  logic         scan_en = 1'b0;
  logic [3:0]   scan_in = '0;
  logic [3:0]   scan_out;

  esu dut (.*);

  always #(CORE_PERIOD / 2) core_clk = ~core_clk;
  always #(SCEN_PERIOD / 2) scen_clk = ~scen_clk;

  // settings

  string   sweep;
  int      runs;
  int      first_run;
  realtime keep_open;
  realtime span;
  int      report_limit;
  bit      trace;

  initial begin
    if (!$value$plusargs("sweep=%s", sweep)) sweep = "f2";
    if (!$value$plusargs("first_run=%d", first_run)) first_run = 0;
    if (!$value$plusargs("keep_open_ns=%f", keep_open)) keep_open = 14.1;
    if (!$value$plusargs("span_ns=%f", span)) span = 40.0;
    if (!$value$plusargs("report_limit=%d", report_limit)) report_limit = 40;
    trace = $test$plusargs("trace");
    if (!$value$plusargs("runs=%d", runs)) runs = sweep == "f4" ? F4_PHASES * F4_OFFSETS : F2_RUNS;
  end

  // counts

  int unsigned lost_commands;
  int unsigned extra_executions;
  int unsigned stale_responses;
  int unsigned unexpected_responses;
  int unsigned value_errors;
  int unsigned early_openings;
  int unsigned late_closings;
  int unsigned closed_links;
  int unsigned cut_answers;
  int unsigned aborts;
  int unsigned short_lows;
  int unsigned runs_with_loss;
  realtime     latest_ready;
  int unsigned reports;
  int          run_index = -1;
  string       run_label;

  function automatic void report(string text);
    reports++;
    if (reports <= report_limit) $display("SWEEP ERROR at %0.3f ns, run %0d (%s): %s", $realtime, run_index, run_label, text);
  endfunction

  // requests

  typedef enum {MUST, MAY, CUT} class_t;

  typedef struct {
    int unsigned id;
    logic [7:0]  opcode;
    logic [7:0]  address;
    logic [31:0] data;
    int          words;
    int          index;
    class_t      kind;
    realtime     header_time;
    realtime     accept_time;
    realtime     deadline;
    logic [31:0] expected;
    bit          check_value;
  } request_t;

  int unsigned next_id = 1;

  function automatic logic [31:0] header(request_t request);
    return {request.opcode, request.id[15:8], request.id[7:0], request.address};
  endfunction

  function automatic logic [7:0] register_address(int index);
    return index == 0 ? SCRATCH : BEAM_BIN + 8'(index - 1);
  endfunction

  function automatic request_t make_request(logic [7:0] opcode, int index, logic [31:0] data);
    request_t request;
    request.id = next_id++;
    request.opcode = opcode;
    request.index = index;
    request.address = opcode == UNKNOWN_OPCODE ? 8'h00 : index == ERROR_COUNT_INDEX ? ERROR_COUNT : register_address(index);
    request.data = data;
    request.words = opcode == CONFIG_WRITE ? 2 : 1;
    request.kind = MUST;
    request.deadline = 0;
    request.check_value = 1'b0;
    return request;
  endfunction

  // register model: every command that must execute changes it when the link takes it

  logic [31:0] model [REGISTERS];
  int unsigned model_errors;

  initial begin
    foreach (model[index]) model[index] = '0;
    model_errors = 0;
  end

  function automatic logic [31:0] write_value(int run, int index);
    logic [9:0] pattern;
    if (index == 0) return 32'h1000_0000 | (32'(run) << 8) | 32'(index);
    pattern = 10'(run * 8 + index);
    return {19'd0, pattern[9:5], 3'd0, pattern[4:0]};
  endfunction

  // core reset as the bench applies it; the host itself never sees it

  bit      core_fell;
  realtime core_fall_time;
  realtime core_rise_time;
  bit      closed_since_fall;
  bit      packet_cut;
  bit      request_raised;
  int      low_cycles;
  bit      short_low;
  int      short_low_cycles;
  bit      core_closed_seen;
  bit      core_reopened;
  bit      opening_reported;
  realtime request_drop_time;
  bit      closing_reported;

  // host, on scen_clk

  request_t to_send [$];
  request_t pending [$];
  int       must_limit = 0;
  int       word_index = 0;
  realtime  packet_header_time;
  logic     rx_valid_q = 1'b0;
  logic     tx_ready_q = 1'b1;

  assign scen_rx_valid = rx_valid_q & scen_rst_n;
  assign scen_tx_ready = tx_ready_q & scen_rst_n;

  function automatic int must_pending();
    int count = 0;
    foreach (pending[index]) if (pending[index].kind == MUST) count++;
    return count;
  endfunction

  function automatic void accept(request_t request, realtime edge_time);
    realtime cycle_start = edge_time - SCEN_PERIOD;
    request.header_time = packet_header_time;
    request.accept_time = edge_time;
    request.kind = MUST;
    if (core_fell && edge_time >= core_fall_time && !short_low) begin
      if (packet_cut) begin
        request.kind = CUT;
      end else if (cycle_start <= core_fall_time + keep_open) begin
        request.kind = MAY;
        request.deadline = core_fall_time + keep_open + SCEN_PERIOD;
      end
    end
    if (request.kind == MUST) begin
      if (request.opcode == CONFIG_WRITE) model[request.index] = request.data;
      if (request.opcode == UNKNOWN_OPCODE) model_errors++;
      if (request.opcode == CONFIG_READ || request.opcode == STATUS_READ) begin
        request.check_value = 1'b1;
        request.expected = request.index == ERROR_COUNT_INDEX ? model_errors : model[request.index];
      end
    end
    pending.push_back(request);
    if (trace) $display("SWEEP TRACE %0.3f ns: taken %08h, class %s", edge_time, header(request), request.kind.name());
  endfunction

  always @(posedge scen_clk) begin
    if (!scen_rst_n) begin
      if (word_index > 0) begin
        void'(to_send.pop_front());
        word_index = 0;
      end
      packet_cut = 1'b0;
      rx_valid_q <= 1'b0;
    end else begin
      if (scen_rx_valid && scen_rx_ready) begin
        if (word_index == 0) packet_header_time = $realtime;
        word_index++;
        if (word_index == to_send[0].words) begin
          accept(to_send.pop_front(), $realtime);
          word_index = 0;
          packet_cut = 1'b0;
        end
      end
      if (to_send.size() > 0 && (word_index > 0 || must_limit == 0 || must_pending() < must_limit)) begin
        rx_valid_q <= 1'b1;
        scen_rx_data <= word_index == 0 ? header(to_send[0]) : to_send[0].data;
        scen_rx_last <= word_index == to_send[0].words - 1;
      end else begin
        rx_valid_q <= 1'b0;
      end
    end
  end

  // The core side's request and open state are taken from inside the top:
  // the rules name them, and no port shows them.
`ifndef LINK_SWEEP_CORE_REQUEST
`define LINK_SWEEP_CORE_REQUEST dut.u_link_core_control.core_request
`endif
`ifndef LINK_SWEEP_CORE_OPEN
`define LINK_SWEEP_CORE_OPEN dut.u_link_core_control.respond_enable
`endif

  wire core_request = `LINK_SWEEP_CORE_REQUEST;
  wire core_open = `LINK_SWEEP_CORE_OPEN;

  always @(scen_rx_ready or core_request or core_open) begin
    if (trace) $display("SWEEP TRACE %0.3f ns: scen_rx_ready %b, c_req %b, core side open %b", $realtime, scen_rx_ready,
                        core_request, core_open);
  end

  // c_req lows of at most four cycles, and the core side's opening after a core reset
  always @(posedge core_clk) begin
    if (core_fell) begin
      if (core_request === 1'b1) begin
        if (request_raised && low_cycles > 0 && low_cycles <= 4) begin
          short_lows++;
          if (trace) $display("SWEEP TRACE %0.3f ns: c_req low for %0d cycles", $realtime, low_cycles);
          short_low = 1'b1;
          short_low_cycles = low_cycles;
        end
        low_cycles = 0;
        request_raised = 1'b1;
      end else if (request_raised) begin
        if (low_cycles == 0) request_drop_time = $realtime;
        low_cycles++;
        if (low_cycles > 4) short_low = 1'b0;
      end
      if (core_open !== 1'b1) core_closed_seen = 1'b1;
      else if (core_closed_seen) core_reopened = 1'b1;
    end
  end

  // scen_rx_ready after a core reset: never on a short c_req low, and not
  // past keep_open after the fall until the core side has opened again

  always @(posedge scen_clk) begin
    realtime cycle_start;
    cycle_start = $realtime - SCEN_PERIOD;
    if (core_fell && $realtime > core_fall_time) begin
      if (scen_rx_ready !== 1'b1) begin
        closed_since_fall = 1'b1;
        if (word_index > 0 && !core_reopened) packet_cut = 1'b1;
      end else if (cycle_start > core_fall_time) begin
        if (!closed_since_fall && cycle_start - core_fall_time > latest_ready) latest_ready = cycle_start - core_fall_time;
        if (short_low) begin
          early_openings++;
          if (!opening_reported) report($sformatf("scen_rx_ready high in the scen_clk cycle from %0.3f ns after a c_req low of %0d core_clk cycles",
                                                  cycle_start, short_low_cycles));
          opening_reported = 1'b1;
        end else if (cycle_start > core_fall_time + keep_open && !core_reopened) begin
          late_closings++;
          if (!closing_reported) report($sformatf("scen_rx_ready high in the scen_clk cycle from %0.3f ns, %0.3f ns after core_rst_n fell, before the core side opened",
                                                  cycle_start, cycle_start - core_fall_time));
          closing_reported = 1'b1;
        end
      end
    end
  end

  // responses

  bit       response_open;
  request_t response_request;
  realtime  response_time;

  function automatic bit answers(request_t request, logic [31:0] word, logic last);
    case (request.opcode)
      UNKNOWN_OPCODE: return last && word == {8'hFF, 8'h01, request.id[7:0], UNKNOWN_OPCODE};
      CONFIG_WRITE: return last && word == {8'h83, request.id[15:8], request.id[7:0], request.address};
      default: return !last && word == {8'h80 | request.opcode, request.id[15:8], request.id[7:0], request.address};
    endcase
  endfunction

  function automatic void check_value(request_t request, logic [31:0] value);
    int difference;
    if (!request.check_value || value === request.expected) return;
    if (request.index == ERROR_COUNT_INDEX) begin
      difference = int'(value) - int'(request.expected);
      if (difference < 0) begin
        lost_commands += -difference;
        report($sformatf("ERROR_COUNT %0d, expected %0d: %0d unknown-opcode packets taken by the link were not executed",
                         value, request.expected, -difference));
      end else begin
        extra_executions += difference;
        report($sformatf("ERROR_COUNT %0d, expected %0d: packets executed twice", value, request.expected));
      end
      model_errors = value;
    end else begin
      if (sweep == "f2") lost_commands++;
      else value_errors++;
      report($sformatf("register %02h reads %08h, expected %08h", request.address, value, request.expected));
      if (sweep == "f2") model[request.index] = value;
    end
  endfunction

  function automatic void response_header(logic [31:0] word, logic last);
    int       found = -1;
    request_t request;
    foreach (pending[index]) begin
      if (found < 0 && answers(pending[index], word, last)) found = index;
    end
    if (found < 0) begin
      unexpected_responses++;
      report($sformatf("response word %08h (last %0d) answers no request that may still be answered", word, last));
      return;
    end
    for (int index = 0; index < found; index++) begin
      if (pending[index].kind == MUST) begin
        lost_commands++;
        report($sformatf("request %08h taken at %0.3f ns got no response", header(pending[index]),
                         pending[index].accept_time));
      end
    end
    for (int index = 0; index < found; index++) void'(pending.pop_front());
    request = pending.pop_front();
    if (request.kind == CUT) begin
      cut_answers++;
      report($sformatf("request %08h, cut by a core reset, was answered", header(request)));
    end
    if (request.kind == MAY && $realtime > request.deadline) begin
      stale_responses++;
      report($sformatf("response %08h to a request taken at %0.3f ns arrived after the core reset at %0.3f ns",
                       word, request.accept_time, core_fall_time));
    end
    if (!last) begin
      response_open = 1'b1;
      response_request = request;
      response_time = $realtime;
    end
  endfunction

  always @(posedge scen_clk) begin
    if (trace && scen_tx_valid && scen_tx_ready) $display("SWEEP TRACE %0.3f ns: response %08h, last %b", $realtime,
                                                          scen_tx_data, scen_tx_last);
    if (!scen_rst_n) begin
      response_open = 1'b0;
    end else if (scen_tx_valid && scen_tx_ready) begin
      if ($isunknown({scen_tx_data, scen_tx_last})) begin
        unexpected_responses++;
        report($sformatf("unknown response word %h, last %b", scen_tx_data, scen_tx_last));
      end else if (!response_open) begin
        response_header(scen_tx_data, scen_tx_last);
      end else begin
        response_open = 1'b0;
        if (scen_tx_last && scen_tx_data[31:16] == 16'hFF04 && core_fell && core_fall_time > response_time) begin
          aborts++;
        end else if (!scen_tx_last) begin
          unexpected_responses++;
          report($sformatf("read response longer than two words: %08h", scen_tx_data));
        end else begin
          check_value(response_request, scen_tx_data);
        end
      end
    end
  end

  // run control

  // the first rise of scen_rx_ready after it has been low, at the edge that raises it
  task automatic wait_scen_open(realtime timeout, output realtime opened);
    realtime limit = $realtime + timeout;
    bit      closed = 1'b0;
    opened = -1;
    while ($realtime < limit) begin
      @(posedge scen_clk);
      #1ps;
      if (scen_rx_ready !== 1'b1) begin
        closed = 1'b1;
      end else if (closed) begin
        opened = $realtime - 1ps;
        return;
      end
    end
  endtask

  task automatic wait_quiet(realtime timeout);
    realtime limit = $realtime + timeout;
    while ($realtime < limit && (to_send.size() > 0 || must_pending() > 0 || response_open)) @(posedge scen_clk);
    repeat (80) @(posedge scen_clk);
  endtask

  task automatic finish_run(int unsigned lost_before, int unsigned errors_before);
    foreach (pending[index]) begin
      if (pending[index].kind == MUST) begin
        lost_commands++;
        report($sformatf("request %08h taken at %0.3f ns got no response", header(pending[index]),
                         pending[index].accept_time));
      end
    end
    pending.delete();
    if (to_send.size() > 0 || word_index > 0) begin
      closed_links++;
      report($sformatf("%0d requests never taken: the link did not open", to_send.size()));
      to_send.delete();
      word_index = 0;
    end
    if (lost_commands > lost_before) runs_with_loss++;
    if (lost_commands > lost_before) $display("SWEEP LOSS run %0d (%s): %0d commands", run_index, run_label,
                                              lost_commands - lost_before);
    else if (reports > errors_before) $display("SWEEP RUN %0d (%s): errors without a lost command", run_index, run_label);
  endtask

  task automatic scen_reset_at_edges();
    @(negedge scen_clk);
    scen_rst_n = 1'b0;
    pending.delete();
    repeat (SCEN_RESET_CYCLES) @(posedge scen_clk);
    @(negedge scen_clk);
    scen_rst_n = 1'b1;
  endtask

  function automatic void core_reset_fell();
    core_fell = 1'b1;
    core_fall_time = $realtime;
    closed_since_fall = 1'b0;
    short_low = 1'b0;
    core_closed_seen = 1'b0;
    core_reopened = 1'b0;
    opening_reported = 1'b0;
    closing_reported = 1'b0;
    foreach (pending[index]) begin
      if (pending[index].kind == MUST) begin
        pending[index].kind = MAY;
        pending[index].deadline = core_fall_time + keep_open + SCEN_PERIOD;
      end
    end
    foreach (model[index]) model[index] = '0;
  endfunction

  task automatic core_reset();
    core_rst_n = 1'b0;
    core_reset_fell();
    if (trace) $display("SWEEP TRACE %0.3f ns: core_rst_n falls", $realtime);
    repeat (CORE_RESET_CYCLES) @(posedge core_clk);
    @(negedge core_clk);
    core_rst_n = 1'b1;
    core_rise_time = $realtime;
    if (trace) $display("SWEEP TRACE %0.3f ns: core_rst_n rises", $realtime);
  endtask

  task automatic readback();
    to_send.push_back(make_request(STATUS_READ, ERROR_COUNT_INDEX, '0));
    for (int index = 0; index < REGISTERS; index++) to_send.push_back(make_request(CONFIG_READ, index, '0));
  endtask

  // F2: a scenario reset placed across the window in which the scenario side
  // is open and the core side may still be closed

  int unsigned f2_accepted;

  task automatic f2_run(int run);
    realtime     opened;
    realtime     offset = 1ps + span * run / F2_RUNS;
    int unsigned lost_before = lost_commands;
    int unsigned errors_before = reports;
    int unsigned accepted;
    run_label = $sformatf("offset %0.3f ns", offset);

    scen_reset_at_edges();
    for (int command = 0; command < F2_COMMANDS; command++) begin
      int index = (run + command / 2) % REGISTERS;
      if (command % 2 == 0) to_send.push_back(make_request(CONFIG_WRITE, index, write_value(run, index)));
      else to_send.push_back(make_request(UNKNOWN_OPCODE, 0, '0));
    end
    wait_scen_open(4000ns, opened);
    if (opened < 0) begin
      closed_links++;
      report("scen_rx_ready did not rise after the first scenario reset");
      finish_run(lost_before, errors_before);
      return;
    end

    #(opened + offset - $realtime);
    scen_rst_n = 1'b0;
    accepted = pending.size();
    f2_accepted += accepted;
    pending.delete();
    to_send.delete();
    word_index = 0;
    rx_valid_q = 1'b0;
    repeat (SCEN_RESET_CYCLES) @(posedge scen_clk);
    @(negedge scen_clk);
    scen_rst_n = 1'b1;

    readback();
    wait_quiet(4000ns);
    finish_run(lost_before, errors_before);
  endtask

  // F4: a second core reset on each core_clk cycle around the core side's
  // dropping of its request, after the first reset's handshake

  int f4_open_cycles [F4_PHASES];
  int f4_drop_cycles [F4_PHASES];

  // the scen_clk phase at a core_clk falling edge, as time since its last rising edge
  task automatic align_phase(int phase);
    realtime target = SCEN_PERIOD * phase / F4_PHASES;
    realtime since;
    for (int cycle = 0; cycle < 4000; cycle++) begin
      @(negedge core_clk);
      since = $realtime - SCEN_PERIOD / 2;
      since = since - SCEN_PERIOD * $floor(since / SCEN_PERIOD);
      if (since >= target && since < target + 0.1ns) return;
    end
    report($sformatf("no core_clk falling edge found at scen_clk phase %0.3f ns", target));
  endtask

  task automatic f4_stream(int run);
    for (int command = 0; command < F4_COMMANDS; command++) begin
      case (command % 3)
        0: to_send.push_back(make_request(CONFIG_READ, 0, '0));
        1: to_send.push_back(make_request(UNKNOWN_OPCODE, 0, '0));
        default: to_send.push_back(make_request(CONFIG_WRITE, 0, write_value(run * F4_COMMANDS + command, 0)));
      endcase
    end
  endtask

  task automatic f4_run(int phase, int offset);
    realtime     opened;
    realtime     first_rise;
    int          second_fall;
    int unsigned lost_before = lost_commands;
    int unsigned errors_before = reports;

    align_phase(phase);
    f4_stream(phase * (F4_OFFSETS + 1) + offset + 1);
    core_reset();
    first_rise = $realtime;
    if (offset < 0) begin
      run_label = $sformatf("phase %0d, one core reset", phase);
      wait_scen_open(4000ns, opened);
      if (opened < 0 || request_drop_time < first_rise) begin
        closed_links++;
        report("no handshake completed after the core reset");
        f4_open_cycles[phase] = F4_LEAD;
        f4_drop_cycles[phase] = F4_LEAD;
      end else begin
        f4_open_cycles[phase] = $ceil((opened - first_rise) / CORE_PERIOD);
        f4_drop_cycles[phase] = $ceil((request_drop_time - first_rise) / CORE_PERIOD);
      end
    end else begin
      second_fall = f4_drop_cycles[phase] - F4_LEAD + offset;
      if (second_fall < 1) second_fall = 1;
      run_label = $sformatf("phase %0d, second reset acting %0d cycles from the c_req drop", phase,
                            second_fall + 4 - f4_drop_cycles[phase]);
      repeat (second_fall) @(negedge core_clk);
      core_reset();
    end
    wait_quiet(4000ns);
    finish_run(lost_before, errors_before);
  endtask

  // sweep

  int open_min;
  int open_max;
  int drop_min;
  int drop_max;

  initial begin
    realtime opened;
    #0;
    fork
      begin
        repeat (8) @(posedge core_clk);
        @(negedge core_clk);
        core_rst_n = 1'b1;
      end
      begin
        repeat (SCEN_RESET_CYCLES + 1) @(posedge scen_clk);
        @(negedge scen_clk);
        scen_rst_n = 1'b1;
      end
    join
    run_label = "power-up";
    wait_scen_open(4000ns, opened);
    if (opened < 0) report("scen_rx_ready did not rise after power-up");
    readback();
    wait_quiet(4000ns);
    finish_run(0, 0);

    if (sweep == "f2") begin
      for (int run = first_run; run < first_run + runs && run < F2_RUNS; run++) begin
        run_index = run;
        f2_run(run);
      end
      $display("SWEEP F2: %0d runs, scenario reset %0.3f to %0.3f ns after scen_rx_ready rose, %0d commands taken before it",
               runs, 0.001 + span * first_run / F2_RUNS, 0.001 + span * (first_run + runs - 1) / F2_RUNS, f2_accepted);
    end else begin
      must_limit = 3;
      open_min = 1 << 30;
      open_max = 0;
      drop_min = 1 << 30;
      drop_max = 0;
      for (int phase = 0; phase < F4_PHASES; phase++) begin
        run_index = -1 - phase;
        f4_run(phase, -1);
        for (int offset = 0; offset < F4_OFFSETS; offset++) begin
          if (phase * F4_OFFSETS + offset < first_run || phase * F4_OFFSETS + offset >= first_run + runs) continue;
          run_index = phase * F4_OFFSETS + offset;
          f4_run(phase, offset);
        end
        open_min = f4_open_cycles[phase] < open_min ? f4_open_cycles[phase] : open_min;
        open_max = f4_open_cycles[phase] > open_max ? f4_open_cycles[phase] : open_max;
        drop_min = f4_drop_cycles[phase] < drop_min ? f4_drop_cycles[phase] : drop_min;
        drop_max = f4_drop_cycles[phase] > drop_max ? f4_drop_cycles[phase] : drop_max;
      end
      $display("SWEEP F4: %0d runs with a second core reset acting %0d to %0d cycles from the c_req drop, which came %0d to %0d core_clk cycles after the first release, link open after %0d to %0d",
               runs, 4 - F4_LEAD, F4_OFFSETS + 3 - F4_LEAD, drop_min, drop_max, open_min, open_max);
      $display("SWEEP F4: %0d c_req lows of at most four cycles; scen_rx_ready, open at a fall, last high in a cycle from %0.3f ns after it",
               short_lows, latest_ready);
    end

    $display("SWEEP LOST %0d commands in %0d runs", lost_commands, runs_with_loss);
    $display("SWEEP COUNTS: executed twice %0d, stale responses %0d, unexpected responses %0d, cut packets answered %0d, wrong values %0d, openings on a short c_req low %0d, ready cycles past keep_open %0d, links not opened %0d, aborts %0d",
             extra_executions, stale_responses, unexpected_responses, cut_answers, value_errors, early_openings,
             late_closings, closed_links, aborts);
    if (reports == 0) $display("SWEEP PASS");
    else $display("SWEEP FAIL: %0d errors", reports);
    $finish;
  end

endmodule
