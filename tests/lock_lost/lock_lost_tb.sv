// The link is asynchronous to core_clk, so the clear is timed against the
// loss by moving the chirp a cycle at a time; tests/lock_lost/README.rst
// describes the sweep, its plusargs and how the probes are found in netlists.
`ifdef LOCK_LOST_PROBES
`include "lock_lost_probes.svh"
`else
`define LOCKED_PROBE dut.u_tracker.u_loop_filter.locked
`define CLEAR_PROBE dut.u_executor.clear_step_limit
`endif

module lock_lost_tb;

  timeunit 1ns;
  timeprecision 1ps;

  localparam int MAX_SAMPLES = 4096;
  localparam int CHIRP_AFTER_RESET = 400;
  localparam int RUN_LIMIT = 20000;
  localparam int MAX_AIMED = 8;

  logic         core_clk = 1'b0;
  logic         scen_clk = 1'b0;
  logic         core_rst_n = 1'b0;
  logic         scen_rst_n = 1'b0;
  logic         ref_valid = 1'b0;
  logic [11:0]  ref_i = '0;
  logic [11:0]  ref_q = '0;
  logic         scen_rx_valid = 1'b0;
  logic [31:0]  scen_rx_data = '0;
  logic         scen_rx_last = 1'b0;
  wire          scen_rx_ready;
  wire          scen_tx_valid;
  wire  [31:0]  scen_tx_data;
  wire          scen_tx_last;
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
    .scen_tx_ready (1'b1),
    .beam_out      (beam_out),
    .scan_en       (1'b0),
    .scan_in       (4'b0000),
    .scan_out      (scan_out)
  );

  // stimulus of tests/lock_lost/cases.py

  string       folder = "";
  logic [24:0] samples [0:MAX_SAMPLES-1];
  logic [31:0] meta [0:3];
  int unsigned sample_count = 0;
  int unsigned loss_sample = 0;
  int          width = 6;
  int          clear_shift = 0;
  int unsigned errors = 0;

  task automatic error(input string message);
    errors++;
    $display("ERROR: %s (%0.3f ns)", message, $realtime);
  endtask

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

  // reference pins and core cycles

  int unsigned core_cycle = 0;
  int unsigned chirp_start = 0;
  logic        chirp_armed = 1'b0;

  always @(posedge core_clk) begin
    logic [24:0] line;
    line = '0;
    if (chirp_armed && core_cycle >= chirp_start && core_cycle - chirp_start < sample_count)
      line = samples[core_cycle - chirp_start];
    ref_valid <= line[24];
    ref_i <= line[23:12];
    ref_q <= line[11:0];
    core_cycle++;
  end

  // observation, in the middle of each core cycle

  logic        observing = 1'b0;
  logic        locked_seen = 1'b0;
  logic        locked_before = 1'b0;
  int          fall_cycle = -1;
  int          done_cycle = -1;
  int unsigned falls = 0;
  int unsigned clears = 0;

  always @(negedge core_clk) begin
    logic locked_now;
    logic clear_now;
    locked_now = `LOCKED_PROBE;
    clear_now = `CLEAR_PROBE;
    if (observing) begin
      if ($isunknown(locked_now) || $isunknown(clear_now))
        error($sformatf("probe unknown in cycle %0d (LOCKED %b, clear %b)", core_cycle, locked_now, clear_now));
      if (locked_now)
        locked_seen = 1'b1;
      if (locked_seen && locked_before && !locked_now) begin
        falls++;
        if (fall_cycle < 0)
          fall_cycle = core_cycle;
      end
      if (clear_now) begin
        clears++;
        if (done_cycle < 0)
          done_cycle = core_cycle - 1;
      end
    end
    locked_before = locked_now;
  end

  // host: words offered in the middle of a scen_clk cycle, taken on the next
  // edge when ready was high; responses taken whenever valid is high

  logic [32:0] received [$];

  always @(negedge scen_clk) begin
    if (scen_tx_valid)
      received.push_back({scen_tx_last, scen_tx_data});
  end

  task automatic send_word(input logic [31:0] word, input logic last);
    @(negedge scen_clk);
    scen_rx_valid = 1'b1;
    scen_rx_data = word;
    scen_rx_last = last;
    while (!scen_rx_ready)
      @(negedge scen_clk);
    @(negedge scen_clk);
    scen_rx_valid = 1'b0;
    scen_rx_last = 1'b0;
  endtask

  task automatic wait_core(input int unsigned cycle);
    while (core_cycle < cycle)
      @(posedge core_clk);
  endtask

  task automatic receive(input int unsigned words, input int unsigned limit, output logic [32:0] got [2]);
    int unsigned deadline = core_cycle + limit;
    while (received.size() < words && core_cycle < deadline)
      @(posedge core_clk);
    for (int i = 0; i < 2; i++)
      got[i] = i < received.size() ? received[i] : '1;
    received.delete();
  endtask

  // one run

  int unsigned tag = 0;
  int          delays [$];

  // runs by the sign of E - D
  int unsigned earlier = 0;
  int unsigned same = 0;
  int unsigned later = 0;

  function automatic void tally(input int delta);
    if (delta == 0)
      same++;
    else if (delta < 0)
      earlier++;
    else
      later++;
  endfunction

  task automatic run(input int offset, input int clear_at, output int delta);
    int unsigned released;
    logic [32:0] got [2];
    logic        expected;
    logic        bit4;

    delta = 0;
    // a core reset of four cycles, both resets in the first run
    @(posedge core_clk);
    core_rst_n <= 1'b0;
    repeat (4) @(posedge core_clk);
    core_rst_n <= 1'b1;
    scen_rst_n <= 1'b1;
    released = core_cycle;
    received.delete();
    locked_seen = 1'b0;
    fall_cycle = -1;
    done_cycle = -1;
    falls = 0;
    clears = 0;
    wait_core(released + 8);
    observing = 1'b1;

    chirp_start = released + CHIRP_AFTER_RESET + offset;
    chirp_armed = 1'b1;

    // CLEAR of bits 0 and 4, offered from a fixed cycle after the reset
    wait_core(released + CHIRP_AFTER_RESET + clear_at);
    send_word({8'h03, 8'h00, 8'(tag), 8'h10}, 1'b0);
    send_word(32'h0000_0011, 1'b1);
    receive(1, 400, got);
    if (got[0] != {1'b1, 8'h83, 8'h00, 8'(tag), 8'h10})
      error($sformatf("CLEAR got response %09h", got[0]));
    tag++;

    // TRACKER once the chirp is over
    wait_core(chirp_start + sample_count + 100);
    send_word({8'h05, 8'h00, 8'(tag), 8'h00}, 1'b1);
    receive(2, 400, got);
    if (got[0] != {1'b0, 8'h85, 8'h00, 8'(tag), 8'h00} || !got[1][32])
      error($sformatf("TRACKER read got %09h %09h", got[0], got[1]));
    tag++;
    observing = 1'b0;
    chirp_armed = 1'b0;

    if (fall_cycle < 0 || done_cycle < 0 || falls != 1 || clears != 1) begin
      error($sformatf("offset %0d: LOCKED fell %0d times (first in cycle %0d), clear seen %0d times (done in cycle %0d)",
                      offset, falls, fall_cycle, clears, done_cycle));
      return;
    end
    delta = fall_cycle - done_cycle;
    delays.push_back(fall_cycle - int'(chirp_start));
    expected = fall_cycle >= done_cycle;
    bit4 = got[1][4];
    $display("COINCIDE run offset %0d: LOCKED fell in cycle %0d (chirp sample %0d), clear done in cycle %0d, E - D = %0d, TRACKER %08h, LOCK_LOST %b, expected %b",
             offset, fall_cycle, fall_cycle - int'(chirp_start), done_cycle, delta, got[1][31:0], bit4, expected);
    if (bit4 !== expected)
      error($sformatf("offset %0d: LOCK_LOST read %b, expected %b (LOCKED fell in cycle %0d, clear done in cycle %0d, E - D = %0d)",
                      offset, bit4, expected, fall_cycle, done_cycle, delta));
  endtask

  initial begin : main
    string       coincide_dir = "";
    int          delta;
    int          center;
    int          clear_at;
    int          offset;
    int unsigned runs = 0;
    int          aimed = 0;

    if (!$value$plusargs("coincide=%s", coincide_dir)) begin
      $display("ERROR: no +coincide=DIR given");
      $display("COINCIDE FAIL");
      $finish;
    end
    void'($value$plusargs("width=%d", width));
    void'($value$plusargs("clear_shift=%d", clear_shift));
    for (int i = 0; i < 4; i++)
      meta[i] = '1;
    $readmemh({coincide_dir, "/meta.hex"}, meta);
    if (meta[0] == '1 || meta[2] == '1 || meta[0] > MAX_SAMPLES) begin
      $display("ERROR: %s/meta.hex is missing or short", coincide_dir);
      $display("COINCIDE FAIL");
      $finish;
    end
    sample_count = meta[0];
    loss_sample = meta[2];
    samples[sample_count-1] = '1;
    $readmemh({coincide_dir, "/ref.hex"}, samples, 0, sample_count - 1);
    if (samples[sample_count-1][24] === 1'b1 && samples[sample_count-1][23:0] === '1) begin
      $display("ERROR: %s/ref.hex is short", coincide_dir);
      $display("COINCIDE FAIL");
      $finish;
    end
    $display("bench: lock_lost coincide, %0d samples, model loses lock at sample %0d, period %0.3f ns", sample_count,
             loss_sample, period_ns);

    // calibration: the clear is aimed 40 cycles before the model's loss
    clear_at = int'(loss_sample) - 40 + clear_shift;
    run(0, clear_at, delta);
    runs++;
    center = -delta;

    // the sweep around the calibrated point, then runs aimed at E = D
    for (int k = -width; k <= width; k++) begin
      offset = center + k;
      run(offset, clear_at, delta);
      runs++;
      tally(delta);
    end
    offset = center;
    while (same == 0 && aimed < MAX_AIMED) begin
      run(offset, clear_at, delta);
      runs++;
      aimed++;
      tally(delta);
      offset -= delta;
    end

    // sample n is on the pins one cycle after it is driven, and LOCKED is
    // registered in cycle n + 6
    foreach (delays[i])
      if (delays[i] != int'(loss_sample) + 7)
        error($sformatf("LOCKED fell %0d cycles after the chirp start, the model's loss at sample %0d gives %0d", delays[i],
                        loss_sample, loss_sample + 7));
    if (same == 0)
      error("no run reached a loss of lock in the cycle of the clear (E = D)");
    if (earlier == 0 || later == 0)
      error($sformatf("the sweep did not cross the clear: %0d runs with E < D, %0d with E > D", earlier, later));
    $display("COINCIDE runs %0d: %0d with E < D, %0d with E = D, %0d with E > D; LOCKED falls %0d cycles after the chirp start",
             runs, earlier, same, later, delays.size() > 0 ? delays[0] : -1);
    if (errors == 0)
      $display("COINCIDE PASS");
    else
      $display("COINCIDE FAIL");
    $finish;
  end

  // a run that hangs
  initial begin
    #(RUN_LIMIT * 40 * 1.111);
    $display("ERROR: time limit");
    $display("COINCIDE FAIL");
    $finish;
  end

endmodule
