module esu_tb;

  timeunit 1ns;
  timeprecision 1ps;

  localparam int BEAMS = 8;
  localparam int MAX_CYCLES = 1 << 19;
  localparam int MAX_WORDS = 1 << 16;
  localparam int WATCHDOG_CYCLES = 20000;
  localparam int ERROR_LIMIT = 10;
  localparam int D_MAX_SIXTEENTHS = 28672;

  // A reset pin passes two synchronizer stages and acts at the third edge of its
  // own clock. A core reset reaches the link through c_req, so the link must be
  // closed by the fifth scen_clk edge after the third core edge of the reset.
  localparam int RESET_EDGES = 3;
  localparam int CLOSE_EDGES = 5;
  localparam int GRACE_EDGES = 5;
  localparam int REOPEN_EDGES = 2;

  // Without a seed the host stalls on a two-word response header from
  // STALL_LEAD core cycles before a core reset falls until STALL_HOLD cycles
  // after it, so the header is taken only after the link has closed and the
  // packet must end in the abort word. Seeded runs keep their own back-pressure.
  localparam int STALL_LEAD = 32;
  localparam int STALL_HOLD = 80;

  localparam logic [7:0] OP_LIST_WRITE = 8'h01;
  localparam logic [7:0] OP_COMMIT = 8'h02;
  localparam logic [7:0] OP_CONFIG_WRITE = 8'h03;
  localparam logic [7:0] OP_CONFIG_READ = 8'h04;
  localparam logic [7:0] OP_STATUS_READ = 8'h05;
  localparam logic [7:0] ERROR_HEADER = 8'hFF;
  localparam logic [7:0] ABORT_CODE = 8'd4;

  typedef enum logic [1:0] {
    LIVE,
    CUT_BY_CORE,
    CUT_BY_SCEN,
    DROPPED
  } request_state_t;

  typedef struct packed {
    logic [31:0]    number;
    logic [7:0]     opcode;
    logic [7:0]     beam;
    logic [7:0]     tag;
    logic [7:0]     address;
    logic [7:0]     words;
    logic           complete;
    request_state_t state;
    logic [31:0]    epoch;
  } request_t;

  // design

  logic         core_clk = 1'b0;
  logic         scen_clk = 1'b0;
  logic         core_rst_n = 1'b0;
  logic         scen_rst_n = 1'b0;
  logic         ref_valid = 1'b0;
  logic [11:0]  ref_i = '0;
  logic [11:0]  ref_q = '0;
  wire          scen_rx_valid;
  logic [31:0]  scen_rx_data = '0;
  logic         scen_rx_last = 1'b0;
  wire          scen_rx_ready;
  wire          scen_tx_valid;
  wire  [31:0]  scen_tx_data;
  wire          scen_tx_last;
  wire          scen_tx_ready;
  wire  [223:0] beam_out;
  wire  [3:0]   scan_out;

  esu dut (
    .core_clk      (core_clk),
    .scen_clk      (scen_clk),
    .core_rst_n    (core_rst_n),
    .scen_rst_n    (scen_rst_n),
    .ref_valid     (ref_valid),
    .ref_i         (ref_i),
    .ref_q         (ref_q),
    .scen_rx_valid (scen_rx_valid),
    .scen_rx_data  (scen_rx_data),
    .scen_rx_last  (scen_rx_last),
    .scen_rx_ready (scen_rx_ready),
    .scen_tx_valid (scen_tx_valid),
    .scen_tx_data  (scen_tx_data),
    .scen_tx_last  (scen_tx_last),
    .scen_tx_ready (scen_tx_ready),
    .beam_out      (beam_out),
    .scan_en       (1'b0),
    .scan_in       (4'b0000),
    .scan_out      (scan_out)
  );

  // case files

  string       test_name = "";
  string       case_dir = "";
  int unsigned cycles = 0;
  int unsigned link_words = 0;
  int unsigned resp_words = 0;
  logic        has_alt = 1'b0;
  logic        seeded = 1'b0;
  int unsigned seed = 0;
  logic [31:0] random_state = 32'h1;

  logic [31:0]  meta [0:15];
  logic [27:0]  stim [0:MAX_CYCLES-1];
  logic [231:0] expected [0:MAX_CYCLES-1];
  logic [231:0] expected_alt [0:MAX_CYCLES-1];
  logic [63:0]  link [0:MAX_WORDS-1];
  logic [35:0]  resp [0:MAX_WORDS-1];

  int unsigned errors = 0;
  logic        finished = 1'b0;

  task automatic report_error(input string message);
    errors++;
    if (errors <= ERROR_LIMIT)
      $display("ERROR: %s (%0.3f ns)", message, $realtime);
    if (errors == ERROR_LIMIT) begin
      $display("stopping after %0d errors", ERROR_LIMIT);
      finish_run();
    end
  endtask

  // Unused high bits of the last line are preset, so a short file is noticed.
  task automatic read_case(output string problem);
    problem = "";
    for (int i = 0; i < 16; i++)
      meta[i] = '1;
    $readmemh({case_dir, "/meta.hex"}, meta);
    if (meta[0] == '1 || meta[1] == '1 || meta[2] == '1 || meta[3] == '1) begin
      problem = $sformatf("%s/meta.hex is missing or short", case_dir);
      return;
    end
    cycles = meta[0];
    link_words = meta[1];
    resp_words = meta[2];
    has_alt = meta[3][0];
    if (cycles == 0 || cycles > MAX_CYCLES || link_words > MAX_WORDS || resp_words > MAX_WORDS) begin
      problem = $sformatf("meta.hex gives %0d cycles, %0d link and %0d response words, the bench takes up to %0d and %0d", cycles,
                          link_words, resp_words, MAX_CYCLES, MAX_WORDS);
      return;
    end

    stim[cycles-1] = '1;
    expected[cycles-1] = '1;
    expected_alt[cycles-1] = '1;
    $readmemh({case_dir, "/stim.hex"}, stim, 0, cycles - 1);
    $readmemh({case_dir, "/expect.hex"}, expected, 0, cycles - 1);
    if (has_alt)
      $readmemh({case_dir, "/expect_alt.hex"}, expected_alt, 0, cycles - 1);
    if (stim[cycles-1][27] || expected[cycles-1][227] || (has_alt && expected_alt[cycles-1][227]))
      problem = $sformatf("stim.hex, expect.hex or expect_alt.hex in %s has fewer than %0d lines", case_dir, cycles);
    if (link_words > 0) begin
      link[link_words-1] = '1;
      $readmemh({case_dir, "/link.hex"}, link, 0, link_words - 1);
      if (link[link_words-1][63])
        problem = $sformatf("link.hex in %s has fewer than %0d lines", case_dir, link_words);
    end
    if (resp_words > 0) begin
      resp[resp_words-1] = '1;
      $readmemh({case_dir, "/resp.hex"}, resp, 0, resp_words - 1);
      if (resp[resp_words-1][35])
        problem = $sformatf("resp.hex in %s has fewer than %0d lines", case_dir, resp_words);
    end
  endtask

  initial begin : setup
    string cases = "tests/cases";
    string problem = "";

    if (!$value$plusargs("test=%s", test_name))
      problem = "no +test=NAME given";
    void'($value$plusargs("cases=%s", cases));
    if ($value$plusargs("seed=%d", seed)) begin
      seeded = 1'b1;
      random_state = (seed + 1) * 32'h9E3779B9;
      if (random_state == 0)
        random_state = 32'h1;
    end
    case_dir = {cases, "/", test_name};
    if (problem == "")
      read_case(problem);
    if (problem != "") begin
      $display("ERROR: %s", problem);
      $display("BENCH FAIL");
      finished = 1'b1;
      $finish;
    end else begin
      scen_rst_n = stim[0][26];
      core_rst_n = stim[0][25];
      ref_valid = stim[0][24];
      ref_i = stim[0][23:12];
      ref_q = stim[0][11:0];
      $display("bench: test %s, %0d cycles, %0d link words, %0d response words%s", test_name, cycles, link_words, resp_words,
               seeded ? $sformatf(", seed %0d", seed) : "");
    end
  end

  function automatic logic [31:0] next_random();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction

  // clocks

  real period_ns = 1.111;

  initial begin : core_clock
    longint unsigned count = 0;
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 1.111;
    forever begin
      #((count + 0.5) * period_ns - $realtime);
      core_clk = 1'b1;
      #((count + 1.0) * period_ns - $realtime);
      core_clk = 1'b0;
      count++;
    end
  end

  initial begin : scen_clock
    forever begin
      #1.6;
      scen_clk = 1'b1;
      #1.6;
      scen_clk = 1'b0;
    end
  end

  // stimulus and core reset events

  int unsigned core_cycle = 0;
  int unsigned core_low_run = 0;
  int unsigned core_reset_starts = 0;
  int unsigned core_reset_reached = 0;
  int unsigned stall_until = 0;

  always @(posedge core_clk) begin
    logic [27:0] line;

    if (!core_rst_n) begin
      if (core_low_run < 32'hFFFF)
        core_low_run++;
      if (core_low_run == 1)
        core_reset_starts++;
      if (core_low_run == RESET_EDGES)
        core_reset_reached++;
    end else begin
      core_low_run = 0;
    end

    if (core_cycle + STALL_LEAD < cycles && !stim[core_cycle+STALL_LEAD][25] && stim[core_cycle+STALL_LEAD-1][25])
      stall_until = core_cycle + STALL_LEAD + STALL_HOLD;

    line = stim[core_cycle < cycles ? core_cycle : cycles - 1];
    scen_rst_n <= line[26];
    core_rst_n <= line[25];
    ref_valid <= line[24];
    ref_i <= line[23:12];
    ref_q <= line[11:0];
    core_cycle++;

    if (core_cycle > cycles + WATCHDOG_CYCLES && !finished)
      watchdog_expired();
  end

  // beam outputs

  logic        segment_main [0:15];
  logic        segment_alt [0:15];
  int unsigned segment_main_failed [0:15];
  int unsigned segment_alt_failed [0:15];
  int unsigned checked_cycles = 0;

  logic        beam_active [0:BEAMS-1];
  realtime     beam_first_time [0:BEAMS-1];
  realtime     beam_last_time [0:BEAMS-1];
  int unsigned beam_samples [0:BEAMS-1];
  int unsigned beam_samples_at_last [0:BEAMS-1];

  initial begin
    for (int s = 0; s < 16; s++) begin
      segment_main[s] = 1'b1;
      segment_alt[s] = 1'b1;
      segment_main_failed[s] = 0;
      segment_alt_failed[s] = 0;
    end
    for (int b = 0; b < BEAMS; b++) begin
      beam_active[b] = 1'b0;
      beam_first_time[b] = 0.0;
      beam_last_time[b] = 0.0;
      beam_samples[b] = 0;
      beam_samples_at_last[b] = 0;
    end
  end

  task automatic compare_beams(input int unsigned cycle, input logic [223:0] want, input string note);
    for (int b = 0; b < BEAMS; b++) begin
      if (beam_out[28*b +: 28] != want[28*b +: 28])
        report_error($sformatf("beam mismatch in cycle %0d, beam %0d%s: expected I %0d Q %0d, got I %0d Q %0d", cycle, b, note,
                               $signed(want[28*b +: 14]), $signed(want[28*b+14 +: 14]),
                               $signed(beam_out[28*b +: 14]), $signed(beam_out[28*b+14 +: 14])));
    end
  endtask

  task automatic check_outputs(input int unsigned cycle);
    logic [231:0] line;
    logic [223:0] want;
    logic [3:0]   segment;
    logic         main_match;
    logic         alt_match;

    line = expected[cycle];
    want = line[223:0];
    segment = line[231:228];
    if (!line[224])
      return;
    checked_cycles++;

    if (segment == 0 || !has_alt) begin
      compare_beams(cycle, want, "");
    end else begin
      main_match = beam_out == want;
      alt_match = beam_out == expected_alt[cycle][223:0];
      if (segment_main[segment] && !main_match) begin
        segment_main[segment] = 1'b0;
        segment_main_failed[segment] = cycle;
      end
      if (segment_alt[segment] && !alt_match) begin
        segment_alt[segment] = 1'b0;
        segment_alt_failed[segment] = cycle;
      end
      if (!segment_main[segment] && !segment_alt[segment]) begin
        if (segment_alt_failed[segment] > segment_main_failed[segment]) begin
          want = expected_alt[cycle][223:0];
          compare_beams(cycle, want, $sformatf(" (segment %0d, expect_alt.hex, expect.hex failed in cycle %0d)", segment,
                                               segment_main_failed[segment]));
        end else begin
          compare_beams(cycle, want, $sformatf(" (segment %0d, expect.hex, expect_alt.hex failed in cycle %0d)", segment,
                                               segment_alt_failed[segment]));
        end
      end else if (!segment_main[segment]) begin
        want = expected_alt[cycle][223:0];
      end
    end

    // throughput, from the first to the last nonzero expected sample of each beam
    for (int b = 0; b < BEAMS; b++) begin
      if (want[28*b +: 28] != '0 && !beam_active[b]) begin
        beam_active[b] = 1'b1;
        beam_first_time[b] = $realtime;
      end
      if (beam_active[b] && beam_out[28*b +: 28] == want[28*b +: 28])
        beam_samples[b]++;
      if (want[28*b +: 28] != '0) begin
        beam_last_time[b] = $realtime;
        beam_samples_at_last[b] = beam_samples[b];
      end
    end
  endtask

  always @(negedge core_clk) begin
    if (core_cycle > 0 && core_cycle <= cycles)
      check_outputs(core_cycle - 1);
    if (core_cycle >= cycles && !finished && run_complete())
      finish_run();
  end

  // link state

  logic        link_started = 1'b0;
  logic        scen_reset_seen = 1'b0;
  int unsigned scen_low_run = 0;
  int unsigned scen_last_run = 0;
  int unsigned scen_release_edges = 0;
  logic        scen_in_reset = 1'b0;

  int unsigned core_starts_seen = 0;
  int unsigned core_reached_seen = 0;
  logic        core_reached = 1'b0;
  int unsigned close_edges = 0;
  int unsigned core_release_edges = 0;
  logic        core_must_close = 1'b0;
  logic        close_pending = 1'b0;
  logic        ready_error_reported = 1'b0;
  logic        valid_error_reported = 1'b0;

  logic        rx_valid_q = 1'b0;
  logic        tx_ready_q = 1'b0;

  assign scen_rx_valid = rx_valid_q & scen_rst_n;
  assign scen_tx_ready = tx_ready_q & scen_rst_n;

  logic        offer_valid = 1'b0;
  logic [31:0] offer_data = '0;
  logic        offer_last = 1'b0;
  int unsigned word_index = 0;
  int unsigned gap_left = 0;
  logic        rx_mid_packet = 1'b0;
  int unsigned stall_left = 0;

  request_t    pending [$];
  int unsigned requests_sent = 0;
  int unsigned packets_abandoned = 0;
  int unsigned packets_dropped = 0;

  logic           tx_waiting = 1'b0;
  int unsigned    tx_offer_epoch = 0;
  int unsigned    tx_offer_edge = 0;
  logic           tx_mid_packet = 1'b0;
  request_state_t tx_packet_state = LIVE;
  int unsigned    tx_packet_epoch = 0;
  logic [7:0]     tx_packet_tag = '0;
  logic [7:0]     tx_packet_opcode = '0;
  int unsigned    responses = 0;
  int unsigned    aborts = 0;
  int unsigned    resp_index = 0;

  function automatic int unsigned live_requests();
    int unsigned count = 0;
    foreach (pending[i])
      if (pending[i].state == LIVE)
        count++;
    if (tx_mid_packet && tx_packet_state == LIVE)
      count++;
    return count;
  endfunction

  function automatic int unsigned draw_gap();
    logic [31:0] value;
    if (!seeded)
      return 0;
    value = next_random();
    if (value[5:0] == 0)
      return 4 + value[12:8];
    if (value[7:6] == 0)
      return 1 + value[9:8] % 3;
    return 0;
  endfunction

  function automatic logic draw_tx_ready();
    logic [31:0] value;
    if (!seeded)
      return 1'b1;
    if (stall_left > 0) begin
      stall_left--;
      return 1'b0;
    end
    value = next_random();
    if (value[11:0] == 0) begin
      stall_left = 32 + value[17:12];
      return 1'b0;
    end
    return value[31:28] < 11;
  endfunction

  // Around a core reset a word is taken only once it has been seen, and never
  // the header of a two-word packet, because ready is registered.
  function automatic logic stall_tx_ready(input logic accepted);
    if (!scen_tx_valid || accepted)
      return 1'b0;
    return tx_mid_packet || scen_tx_last;
  endfunction

  // A word first offered before the core reset of this epoch reached the link
  // may still be accepted, because the transmitter keeps an offered word.
  function automatic logic offered_early(input int unsigned epoch);
    return tx_offer_epoch < epoch || (tx_offer_epoch == epoch && tx_offer_edge < GRACE_EDGES);
  endfunction

  task automatic scen_reset_event();
    foreach (pending[i])
      pending[i].state = CUT_BY_SCEN;
    if (rx_mid_packet) begin
      offer_valid = 1'b0;
      while (word_index < link_words && !link[word_index][57])
        word_index++;
      rx_mid_packet = 1'b0;
      packets_abandoned++;
    end
    gap_left = 0;
    tx_mid_packet = 1'b0;
    tx_waiting = 1'b0;
    ready_error_reported = 1'b0;
    valid_error_reported = 1'b0;
  endtask

  task automatic core_reset_event();
    foreach (pending[i]) begin
      if (pending[i].state == LIVE) begin
        pending[i].state = CUT_BY_CORE;
        pending[i].epoch = core_starts_seen;
      end
    end
    if (tx_mid_packet && tx_packet_state == LIVE) begin
      tx_packet_state = CUT_BY_CORE;
      tx_packet_epoch = core_starts_seen;
    end
    ready_error_reported = 1'b0;
  endtask

  // The host is not reset by a core reset, so it finishes a packet that the
  // closed link cut. The receiver drops the rest of it without a response.
  task automatic drop_rx_packet();
    if (rx_mid_packet && pending.size() > 0 && pending[pending.size()-1].number == requests_sent - 1) begin
      pending[pending.size()-1].state = DROPPED;
      packets_dropped++;
    end
  endtask

  // request accepted by the design

  task automatic rx_accept();
    logic [63:0] word;
    request_t    request;

    word = link[word_index];
    if (!rx_mid_packet) begin
      request = '0;
      request.number = requests_sent;
      request.opcode = word[31:24];
      request.beam = word[23:16];
      request.tag = word[15:8];
      request.address = word[7:0];
      // a header taken while a core reset closes the link may be discarded
      request.state = close_pending ? CUT_BY_CORE : LIVE;
      request.epoch = core_starts_seen;
      pending.push_back(request);
      requests_sent++;
    end
    if (pending.size() > 0 && pending[pending.size()-1].number == requests_sent - 1) begin
      if (pending[pending.size()-1].words != 8'hFF)
        pending[pending.size()-1].words++;
      pending[pending.size()-1].complete = word[56];
    end
    rx_mid_packet = !word[56];
    word_index++;
    offer_valid = 1'b0;
    gap_left = draw_gap();
  endtask

  // error code that a request must get, or -1 where its packet is not complete
  function automatic int expected_code(input request_t request);
    int needed;
    logic in_range;
    case (request.opcode)
      OP_LIST_WRITE: needed = 3;
      OP_COMMIT: needed = 1;
      OP_CONFIG_WRITE: needed = 2;
      OP_CONFIG_READ: needed = 1;
      OP_STATUS_READ: needed = 1;
      default: return 1;
    endcase
    if (request.words > needed)
      return 2;
    if (!request.complete)
      return -1;
    if (request.words != needed)
      return 2;
    case (request.opcode)
      OP_LIST_WRITE, OP_COMMIT: in_range = request.beam < BEAMS;
      OP_CONFIG_WRITE, OP_CONFIG_READ: in_range = request.address <= 8'h06 || (request.address >= 8'h08 && request.address <= 8'h10);
      default: in_range = request.address <= 8'h08;
    endcase
    return in_range ? 0 : 3;
  endfunction

  // response accepted by the bench

  task automatic response_header(input logic [31:0] word, input logic last);
    request_t request;
    logic     found;
    int       position;
    int       code;
    logic     read;

    found = 1'b0;
    position = 0;
    while (position < pending.size() && !found) begin
      if (pending[position].tag == word[15:8])
        found = 1'b1;
      else
        position++;
    end
    if (found) begin
      for (int i = 0; i < position; i++) begin
        if (pending[0].state == LIVE)
          report_error($sformatf("request with tag %02h got no response before the response %08h to a later request", pending[0].tag,
                                 word));
        void'(pending.pop_front());
      end
      request = pending.pop_front();
    end
    responses++;
    tx_mid_packet = !last;
    tx_packet_state = LIVE;
    tx_packet_tag = word[15:8];
    tx_packet_opcode = found ? request.opcode : word[7:0];
    if (!found) begin
      report_error($sformatf("response header %08h answers no outstanding request (tag answered twice, or never asked)", word));
      return;
    end
    tx_packet_state = request.state;
    tx_packet_epoch = request.epoch;

    if (request.state == CUT_BY_SCEN)
      report_error($sformatf("response %08h to tag %02h, a request sent before the last scenario reset", word, request.tag));
    if (request.state == DROPPED)
      report_error($sformatf("response %08h to tag %02h, a request packet cut by a core reset and finished after it", word,
                             request.tag));
    if (request.state == CUT_BY_CORE && !offered_early(request.epoch))
      report_error($sformatf("response %08h to tag %02h, a request from before a core reset, was offered after the reset reached the link",
                             word, request.tag));

    code = expected_code(request);
    read = request.opcode == OP_CONFIG_READ || request.opcode == OP_STATUS_READ;
    if (word[31:24] == ERROR_HEADER) begin
      if (word[7:0] != request.opcode)
        report_error($sformatf("error response %08h to tag %02h names opcode %02h, the request had %02h", word, request.tag, word[7:0],
                               request.opcode));
      if (code >= 0 && word[23:16] != code)
        report_error($sformatf("error response %08h to tag %02h has code %0d, expected %0d (0 is no error)", word, request.tag,
                               word[23:16], code));
      if (!last)
        report_error($sformatf("error response %08h to tag %02h without last", word, request.tag));
    end else begin
      if (code > 0)
        report_error($sformatf("response %08h to tag %02h, expected error code %0d", word, request.tag, code));
      if (word[31:24] != (8'h80 | request.opcode) || word[7:0] != request.address)
        report_error($sformatf("response header %08h does not match request %02h%02h%02h%02h", word, request.opcode, request.beam,
                               request.tag, request.address));
      if ((request.opcode == OP_LIST_WRITE || request.opcode == OP_COMMIT) && word[23:16] != request.beam)
        report_error($sformatf("response header %08h names beam %0d, the request had %0d", word, word[23:16], request.beam));
      if (read && last)
        report_error($sformatf("read response %08h to tag %02h has no value word", word, request.tag));
      if (!read && !last)
        report_error($sformatf("response %08h to tag %02h is not marked last", word, request.tag));
    end
  endtask

  task automatic response_continuation(input logic [31:0] word, input logic last);
    if (tx_packet_state == CUT_BY_CORE) begin
      if (word == {ERROR_HEADER, ABORT_CODE, tx_packet_tag, tx_packet_opcode})
        aborts++;
      else if (!offered_early(tx_packet_epoch))
        report_error($sformatf("response packet to tag %02h, cut by a core reset, went on with %08h instead of the abort word %02h%02h%02h%02h",
                               tx_packet_tag, word, ERROR_HEADER, ABORT_CODE, tx_packet_tag, tx_packet_opcode));
    end
    if (!last)
      report_error($sformatf("response packet to tag %02h is longer than two words", tx_packet_tag));
    tx_mid_packet = !last;
  endtask

  task automatic tx_accept();
    if (resp_words > 0) begin
      if (resp_index >= resp_words)
        report_error($sformatf("response word %0d (%08h, last %0d) beyond the %0d of resp.hex", resp_index, scen_tx_data,
                               scen_tx_last, resp_words));
      else if ({scen_tx_last, scen_tx_data} != resp[resp_index][32:0])
        report_error($sformatf("response word %0d mismatch: expected %08h last %0d, got %08h last %0d", resp_index,
                               resp[resp_index][31:0], resp[resp_index][32], scen_tx_data, scen_tx_last));
      resp_index++;
    end
    if (tx_mid_packet)
      response_continuation(scen_tx_data, scen_tx_last);
    else
      response_header(scen_tx_data, scen_tx_last);
  endtask

  // link, on scen_clk

  always @(posedge scen_clk) begin
    logic [63:0] word;
    logic        allowed;
    logic        tx_taken;

    // reset pins
    if (!scen_rst_n) begin
      if (scen_low_run < 32'hFFFF)
        scen_low_run++;
      scen_release_edges = 0;
      if (scen_low_run == 1)
        scen_reset_event();
      if (scen_low_run >= RESET_EDGES)
        scen_reset_seen = 1'b1;
    end else begin
      if (scen_low_run != 0)
        scen_last_run = scen_low_run;
      scen_low_run = 0;
      if (scen_release_edges < 32'hFFFF)
        scen_release_edges++;
    end
    scen_in_reset = scen_low_run > RESET_EDGES || (scen_low_run == 0 && scen_last_run >= RESET_EDGES && scen_release_edges <= RESET_EDGES);

    if (core_reset_starts != core_starts_seen) begin
      core_starts_seen = core_reset_starts;
      core_reached = 1'b0;
      close_pending = 1'b1;
      core_reset_event();
    end
    if (core_reset_reached != core_reached_seen) begin
      core_reached_seen = core_reset_reached;
      core_reached = 1'b1;
      close_edges = 1;
    end else if (core_reached && close_edges < 32'hFFFF) begin
      close_edges++;
    end
    if (core_low_run > 0)
      core_release_edges = 0;
    else if (core_release_edges < 32'hFFFF)
      core_release_edges++;
    core_must_close = core_reached && (close_edges == CLOSE_EDGES || (close_edges > CLOSE_EDGES && core_release_edges <= REOPEN_EDGES));
    if (close_pending && core_reached && close_edges >= CLOSE_EDGES) begin
      close_pending = 1'b0;
      drop_rx_packet();
    end
    if (close_pending && !core_reached && core_rst_n)
      close_pending = 1'b0;

    if (!link_started && scen_reset_seen && core_reached_seen > 0 && scen_rst_n && core_rst_n)
      link_started = 1'b1;

    // ports closed in reset
    if ((scen_in_reset || core_must_close) && scen_rx_ready && !ready_error_reported) begin
      if (scen_in_reset)
        report_error("scen_rx_ready high while the scenario domain is in reset");
      else
        report_error("scen_rx_ready high while the core domain is in reset or its handshake runs");
      ready_error_reported = 1'b1;
    end
    if (scen_in_reset && scen_tx_valid && !valid_error_reported) begin
      report_error("scen_tx_valid high while the scenario domain is in reset");
      valid_error_reported = 1'b1;
    end

    // transfers
    if (scen_tx_valid && !tx_waiting) begin
      tx_offer_epoch = core_starts_seen;
      tx_offer_edge = core_reached ? close_edges : 0;
    end
    if (scen_rx_valid && scen_rx_ready)
      rx_accept();
    tx_taken = link_started && scen_tx_valid && scen_tx_ready;
    if (tx_taken)
      tx_accept();
    tx_waiting = scen_tx_valid && !scen_tx_ready;

    // next request word
    if (!offer_valid && link_started && scen_rst_n && word_index < link_words) begin
      word = link[word_index];
      allowed = 1'b1;
      if (word[57] && core_cycle <= word[55:32])
        allowed = 1'b0;
      if (word[57] && word[58] && live_requests() > 0)
        allowed = 1'b0;
      if (allowed && gap_left > 0) begin
        gap_left--;
        allowed = 1'b0;
      end
      if (allowed) begin
        offer_valid = 1'b1;
        offer_data = word[31:0];
        offer_last = word[56];
      end
    end

    rx_valid_q <= offer_valid;
    scen_rx_data <= offer_data;
    scen_rx_last <= offer_last;
    if (!seeded && core_cycle < stall_until)
      tx_ready_q <= link_started && stall_tx_ready(tx_taken);
    else
      tx_ready_q <= link_started && draw_tx_ready();
  end

  // offered words stay until accepted, except in a scenario reset
  assert property (@(posedge scen_clk) disable iff (!scen_rst_n || !link_started)
                   scen_rx_valid && !scen_rx_ready |=> scen_rx_valid && $stable(scen_rx_data) && $stable(scen_rx_last))
  else
    report_error("the bench withdrew or changed a request word before it was accepted");

  assert property (@(posedge scen_clk) disable iff (!scen_rst_n || !link_started)
                   scen_tx_valid && !scen_tx_ready |=> scen_tx_valid && $stable(scen_tx_data) && $stable(scen_tx_last))
  else
    report_error($sformatf("scen_tx word changed or was withdrawn before it was accepted (now valid %0d, %08h, last %0d)",
                           scen_tx_valid, scen_tx_data, scen_tx_last));

  // end of run

  function automatic logic run_complete();
    return word_index >= link_words && !offer_valid && live_requests() == 0 && !tx_mid_packet
           && (resp_words == 0 || resp_index >= resp_words);
  endfunction

  task automatic watchdog_expired();
    report_error($sformatf("watchdog: %0d cycles past the stimulus, with %0d of %0d link words sent, %0d requests owed a response, %0d of %0d response words",
                           WATCHDOG_CYCLES, word_index, link_words, live_requests(), resp_index, resp_words));
    finish_run();
  endtask

  function automatic int unsigned inferred_targets();
    logic [255:0] usable [0:BEAMS-1];
    logic [7:0]   enabled;
    logic [4:0]   bin [0:BEAMS-1];
    logic [31:0]  header;
    int unsigned  position;
    int unsigned  total;
    int unsigned  count;

    enabled = '0;
    for (int b = 0; b < BEAMS; b++) begin
      usable[b] = '0;
      bin[b] = '0;
    end
    position = 0;
    while (position < link_words) begin
      header = link[position][31:0];
      if (header[31:24] == OP_LIST_WRITE && header[23:16] < BEAMS && position + 2 < link_words && link[position+2][56])
        usable[header[18:16]][header[7:0]] = link[position+2][31] && link[position+2][30:16] <= D_MAX_SIXTEENTHS;
      if (header[31:24] == OP_CONFIG_WRITE && position + 1 < link_words && header[7:0] == 8'h04)
        enabled = link[position+1][7:0];
      if (header[31:24] == OP_CONFIG_WRITE && position + 1 < link_words && header[7:0] >= 8'h08 && header[7:0] <= 8'h0F)
        bin[header[2:0]] = link[position+1][4:0];
      position++;
      while (position < link_words && !link[position][57])
        position++;
    end
    total = 0;
    for (int b = 0; b < BEAMS; b++) begin
      count = 0;
      for (int entry = 0; entry < 8; entry++)
        if (usable[b][{bin[b], 3'(entry)}])
          count++;
      if (enabled[b])
        total += count < esu_pkg::TARGETS ? count : esu_pkg::TARGETS;
    end
    return total;
  endfunction

  task automatic finish_run();
    real lowest;
    real rate;

    if (finished)
      return;
    finished = 1'b1;
    if (tx_mid_packet) begin
      errors++;
      $display("ERROR: response packet to tag %02h never ended with last", tx_packet_tag);
    end

    $display("bench: %0d cycles, %0d checked, %0d requests, %0d responses, %0d aborted, %0d request packets %s, %0d errors", core_cycle,
             checked_cycles, requests_sent, responses, aborts, packets_abandoned + packets_dropped,
             $sformatf("cut (%0d by a scenario reset, %0d by a core reset)", packets_abandoned, packets_dropped), errors);
    $display("FIGURE cycles %0d", core_cycle);
    if (test_name == "workload") begin
      lowest = -1.0;
      for (int b = 0; b < BEAMS; b++) begin
        if (beam_active[b] && beam_last_time[b] > beam_first_time[b]) begin
          rate = (beam_samples_at_last[b] - 1) * 1000.0 / (beam_last_time[b] - beam_first_time[b]);
          if (lowest < 0.0 || rate < lowest)
            lowest = rate;
        end
      end
      $display("FIGURE beam_msps %0.1f", lowest < 0.0 ? 0.0 : lowest);
      $display("FIGURE active_targets %0d", meta[4] != '1 ? meta[4] : inferred_targets());
    end
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL");
    $finish;
  endtask

endmodule
