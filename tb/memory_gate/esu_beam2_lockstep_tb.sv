module esu_beam2_lockstep_tb;

  timeunit 1ns;
  timeprecision 1ps;

  import esu_pkg::*;

  localparam realtime PERIOD = 1.111ns;
  localparam int RUN_CYCLES = 1000000;
  localparam int CHIRP_MIN = int'(CHIRP_MIN_RESET);
  localparam int RESETS = 6;
  localparam int ERROR_LIMIT = 10;
  localparam int MACROS = 3;
  localparam int BINS_USED = 4;

  typedef enum {
    WORD,
    ACCESS,
    IDLE,
    ALIGN
  } action_t;

  typedef struct {
    action_t     action;
    int          cycles;
    int unsigned due;
    logic        select;
    logic [1:0]  kind;
    logic [7:0]  address;
    logic [31:0] data;
  } item_t;

  // partitions

  int unsigned cycle;
  logic        core_clk = 1'b0;
  logic        rst_n = 1'b0;
  logic        bc_start = 1'b0;
  logic [15:0] bc_residual = '0;
  logic        bc_cmd_valid = 1'b0;
  logic        bc_cmd_sel = 1'b0;
  logic [1:0]  bc_cmd_type = '0;
  logic [7:0]  bc_cmd_addr = '0;
  logic [31:0] bc_cmd_data = '0;
  logic        scan_en = 1'b0;
  logic [1:0]  scan_in = '0;

  logic [3:0]  status;
  logic [13:0] out_i;
  logic [13:0] out_q;
  logic [1:0]  scan_out;
  logic [3:0]  status_gated;
  logic [13:0] out_i_gated;
  logic [13:0] out_q_gated;
  logic [1:0]  scan_out_gated;

  esu_beam reference (
    .core_clk     (core_clk),
    .rst_n        (rst_n),
    .bc_start     (bc_start),
    .bc_residual  (bc_residual),
    .bc_cmd_valid (bc_cmd_valid),
    .bc_cmd_sel   (bc_cmd_sel),
    .bc_cmd_type  (bc_cmd_type),
    .bc_cmd_addr  (bc_cmd_addr),
    .bc_cmd_data  (bc_cmd_data),
    .status       (status),
    .out_i        (out_i),
    .out_q        (out_q),
    .scan_en      (scan_en),
    .scan_in      (scan_in),
    .scan_out     (scan_out)
  );

  esu_beam2 revised (
    .core_clk     (core_clk),
    .rst_n        (rst_n),
    .bc_start     (bc_start),
    .bc_residual  (bc_residual),
    .bc_cmd_valid (bc_cmd_valid),
    .bc_cmd_sel   (bc_cmd_sel),
    .bc_cmd_type  (bc_cmd_type),
    .bc_cmd_addr  (bc_cmd_addr),
    .bc_cmd_data  (bc_cmd_data),
    .status       (status_gated),
    .out_i        (out_i_gated),
    .out_q        (out_q_gated),
    .scan_en      (scan_en),
    .scan_in      (scan_in),
    .scan_out     (scan_out_gated)
  );

  always #(PERIOD / 2) core_clk = ~core_clk;

  // macro pins of the revised copy, bank A, bank B and history

  string       macro_name [MACROS] = '{"bank_a", "bank_b", "history"};
  logic [MACROS-1:0] macro_clock;
  logic [MACROS-1:0] macro_enable;
  logic [63:0] macro_read [MACROS];
  logic [63:0] reference_read [MACROS];

  assign macro_clock[0] = revised.u_target_list.u_bank_a.u_macro.clk;
  assign macro_clock[1] = revised.u_target_list.u_bank_b.u_macro.clk;
  assign macro_clock[2] = revised.u_history.u_memory.u_macro.clk;
  assign macro_enable[0] = revised.u_target_list.u_bank_a.u_macro.ce_in;
  assign macro_enable[1] = revised.u_target_list.u_bank_b.u_macro.ce_in;
  assign macro_enable[2] = revised.u_history.u_memory.u_macro.ce_in;
  assign macro_read[0] = revised.u_target_list.u_bank_a.u_macro.rd_out;
  assign macro_read[1] = revised.u_target_list.u_bank_b.u_macro.rd_out;
  assign macro_read[2] = 64'(revised.u_history.u_memory.u_macro.rd_out);
  assign reference_read[0] = reference.u_target_list.u_bank_a.u_macro.rd_out;
  assign reference_read[1] = reference.u_target_list.u_bank_b.u_macro.rd_out;
  assign reference_read[2] = 64'(reference.u_history.u_memory.u_macro.rd_out);

  // checks

  bit          checking;
  bit          reset_seen;
  int unsigned checked_cycles;
  int unsigned mismatches;
  int unsigned unknown_cycles;
  int unsigned gate_errors;
  int unsigned held_errors;
  int unsigned rises [MACROS];
  int unsigned clocked [MACROS];
  int unsigned held [MACROS];
  logic [MACROS-1:0] expected_open;
  logic [MACROS-1:0] enabled_at_edge;
  logic        reset_at_edge;
  logic        scan_at_edge;

  for (genvar m = 0; m < MACROS; m++) begin : g_rise
    always @(posedge macro_clock[m]) begin
      rises[m]++;
    end
  end

  // The gate may be open only in a cycle whose enable, reset or scan_en was
  // high before the edge, so these are taken with the edge's old values.
  always @(posedge core_clk) begin
    enabled_at_edge <= macro_enable;
    reset_at_edge <= ~revised.reset_n;
    scan_at_edge <= scan_en;
    expected_open <= macro_enable | {MACROS{~revised.reset_n | scan_en}};
    if (revised.reset_n === 1'b0) begin
      reset_seen <= 1'b1;
    end else if (reset_seen && revised.reset_n === 1'b1) begin
      checking <= 1'b1;
    end
  end

  always @(negedge core_clk) begin
    if (checking) begin
      checked_cycles++;

      if ({status, out_i, out_q} !== {status_gated, out_i_gated, out_q_gated}) begin
        mismatches++;
        if (mismatches <= ERROR_LIMIT) begin
          $display("LOCKSTEP MISMATCH cycle %0d: status %b/%b out_i %h/%h out_q %h/%h", cycle, status,
                   status_gated, out_i, out_i_gated, out_q, out_q_gated);
        end
      end
      if ($isunknown({status, out_i, out_q})) begin
        unknown_cycles++;
        if (unknown_cycles <= ERROR_LIMIT) begin
          $display("LOCKSTEP UNKNOWN cycle %0d: status %b out_i %h out_q %h", cycle, status, out_i, out_q);
        end
      end

      for (int m = 0; m < MACROS; m++) begin
        if ($isunknown(expected_open[m]) || rises[m] != int'(expected_open[m])) begin
          gate_errors++;
          if (gate_errors <= ERROR_LIMIT) begin
            $display("LOCKSTEP GATE cycle %0d: %s clock rose %0d times, ce_in %b reset %b scan_en %b", cycle,
                     macro_name[m], rises[m], enabled_at_edge[m], reset_at_edge, scan_at_edge);
          end
        end
        if (rises[m] != 0) begin
          clocked[m]++;
        end else begin
          held[m]++;
          if (macro_read[m] !== reference_read[m]) begin
            held_errors++;
            if (held_errors <= ERROR_LIMIT) begin
              $display("LOCKSTEP HELD cycle %0d: %s read data %h, release 1.0 %h", cycle, macro_name[m],
                       macro_read[m], reference_read[m]);
            end
          end
        end
      end
    end
    for (int m = 0; m < MACROS; m++) begin
      rises[m] = 0;
    end
  end

  // cases, counted on the revised copy

  int unsigned swaps;
  int unsigned read_after_swap;
  int unsigned commit_in_read;
  int unsigned copy_reads;
  int unsigned copy_writes;
  int unsigned copy_stalls;
  int unsigned clearing_cycles;
  int unsigned clearing_passes;
  int unsigned write_in_read;
  int unsigned write_in_take;
  int unsigned slot_used [TARGETS + 1];
  int unsigned scan_open_idle;
  int unsigned reset_open_idle;
  int unsigned chirps;
  int unsigned full_chirps;
  int unsigned audible;
  int unsigned dropped_writes;
  logic        swap_before;
  logic        clearing_before;

  always @(posedge core_clk) begin
    if (checking) begin
      swap_before <= revised.u_target_list.swap;
      clearing_before <= revised.u_target_list.clearing;
      if (revised.u_target_list.swap) begin
        swaps++;
      end
      if (swap_before && revised.u_target_list.read) begin
        read_after_swap++;
      end
      if (revised.u_target_list.commit && revised.u_target_list.read) begin
        commit_in_read++;
      end
      if (revised.u_target_list.copy_read) begin
        copy_reads++;
      end
      if (revised.u_target_list.copy_writing) begin
        copy_writes++;
      end
      if (revised.u_target_list.copy_reading && revised.u_target_list.read) begin
        copy_stalls++;
      end
      if (revised.u_target_list.clearing && revised.u_target_list.bank_a_enable
          && revised.u_target_list.bank_b_enable) begin
        clearing_cycles++;
      end
      if (revised.u_target_list.clearing && !clearing_before) begin
        clearing_passes++;
      end
      if (revised.u_target_list.list_write && revised.u_target_list.read) begin
        write_in_read++;
      end
      if (revised.u_target_list.list_write && revised.u_seed_unit.take) begin
        write_in_take++;
      end
      if (revised.u_target_list.write && revised.u_target_list.busy) begin
        dropped_writes++;
      end
      if (revised.u_history.port_enable && revised.u_history.port_write && revised.u_history.slot == 3'd0) begin
        slot_used[0]++;
      end
      for (int s = 1; s <= TARGETS; s++) begin
        if (revised.u_history.port_enable && !revised.u_history.port_write && revised.u_history.slot == 3'(s)) begin
          slot_used[s]++;
        end
      end
      if (scan_en && revised.reset_n && macro_enable != '1) begin
        scan_open_idle++;
      end
      if (!revised.reset_n && macro_enable != '1) begin
        reset_open_idle++;
      end
      if (revised.start) begin
        chirps++;
      end
      if (revised.start_load && revised.seed_valid == '1) begin
        full_chirps++;
      end
      if (out_i_gated != 14'd0 || out_q_gated != 14'd0) begin
        audible++;
      end
    end
  end

  // stimulus
  // Each cycle at the falling edge: reset, scan_en, bc_start, then one word on
  // the command bus, the chirp words ahead of the host's. The host keeps the
  // executor's rule and holds list writes and commits after a commit until
  // BUSY has risen and fallen, and while BUSY is set. Only release 1.0's pins
  // and state steer it, so that both copies see the same stimulus.

  int unsigned run_cycles;
  int unsigned seed;
  int unsigned next_start;
  int unsigned reset_at [RESETS];
  int          reset_index;
  int          reset_left;
  int          scan_left;
  int          resets_applied;
  bit          commit_outstanding;
  bit          busy_seen;
  item_t       chirp_words [$];
  item_t       host_items [$];

  function automatic int unsigned pick(int unsigned low, int unsigned high);
    return low + $urandom_range(high - low);
  endfunction

  function automatic item_t word(logic [1:0] kind, logic [7:0] address, logic [31:0] data);
    item_t item;
    item.action = (kind == CMD_LIST_LOW || kind == CMD_LIST_HIGH || (kind == CMD_REG_WRITE && address == PREG_COMMIT))
                  ? ACCESS : WORD;
    item.select = 1'b1;
    item.kind = kind;
    item.address = address;
    item.data = data;
    return item;
  endfunction

  function automatic item_t idle(int cycles);
    item_t item;
    item.action = IDLE;
    item.cycles = cycles;
    return item;
  endfunction

  // an item that waits for the pin cycle next_start + offset
  function automatic item_t align(int offset);
    item_t item;
    item.action = ALIGN;
    item.cycles = offset;
    item.due = 0;
    return item;
  endfunction

  function automatic logic [63:0] random_entry();
    logic [14:0] delay;
    logic        valid;
    case ($urandom_range(19))
      0: delay = 15'(pick(D_MAX_SIXTEENTHS + 1, 32767));
      1, 2: delay = 15'(pick(8000, D_MAX_SIXTEENTHS));
      default: delay = 15'(pick(0, 6000));
    endcase
    valid = $urandom_range(15) != 0;
    return {valid, delay, 16'($urandom), 12'($urandom), 12'(pick(256, 4095)), 8'($urandom)};
  endfunction

  task automatic push_entry(logic [7:0] address, logic [63:0] entry);
    host_items.push_back(word(CMD_LIST_LOW, address, entry[31:0]));
    if ($urandom_range(3) == 0) begin
      host_items.push_back(idle(pick(1, 3)));
    end
    host_items.push_back(word(CMD_LIST_HIGH, address, entry[63:32]));
  endtask

  task automatic push_commit();
    host_items.push_back(word(CMD_REG_WRITE, PREG_COMMIT, 32'd0));
  endtask

  task automatic push_bin();
    host_items.push_back(word(CMD_REG_WRITE, PREG_BIN,
                              {19'd0, 5'($urandom_range(3) == 0), 3'd0, 5'($urandom_range(BINS_USED - 1))}));
  endtask

  task automatic fill_bin(int bin);
    for (int entry = 0; entry < 8; entry++) begin
      push_entry(8'(bin * 8 + entry), random_entry());
    end
  endtask

  // after every reset: enable, gain, bin and full lists
  task automatic start_host();
    host_items.delete();
    host_items.push_back(idle(pick(2, 20)));
    host_items.push_back(word(CMD_REG_WRITE, PREG_ENABLE, 32'd1));
    host_items.push_back(word(CMD_REG_WRITE, PREG_GAIN, 32'(pick(0, 2))));
    push_bin();
    for (int bin = 0; bin < BINS_USED; bin++) begin
      fill_bin(bin);
    end
    push_commit();
  endtask

  task automatic plan_host();
    case ($urandom_range(15))
      0, 1: begin
        fill_bin($urandom_range(BINS_USED - 1));
        if ($urandom_range(1)) push_commit();
      end
      2, 3: begin
        repeat (pick(1, 4)) push_entry(8'($urandom_range(BINS_USED * 8 - 1)), random_entry());
        push_commit();
      end
      4, 5: begin
        // a commit in the cycle before the seed read, so that the swap is
        // followed at once by the read
        host_items.push_back(align(-1));
        push_commit();
      end
      6: begin
        host_items.push_back(align(pick(0, 8)));
        push_commit();
      end
      7, 8: begin
        // a list write that lands while the active bank is read
        host_items.push_back(align(int'(pick(0, 8)) - 2));
        push_entry(8'($urandom_range(BINS_USED * 8 - 1)), random_entry());
      end
      9: push_bin();
      10: begin
        host_items.push_back(word(CMD_REG_WRITE, PREG_ENABLE, 32'd0));
        host_items.push_back(idle(pick(200, 3000)));
        host_items.push_back(word(CMD_REG_WRITE, PREG_ENABLE, 32'd1));
      end
      11: host_items.push_back(word(CMD_REG_WRITE, PREG_GAIN, 32'(pick(0, 4))));
      12: host_items.push_back(word(CMD_REG_WRITE, PREG_CLEAR, 32'(pick(1, 3))));
      13: host_items.push_back(idle(pick(1000, 6000)));
      default: host_items.push_back(idle(pick(1, 60)));
    endcase
  endtask

  task automatic start_chirp();
    int unsigned gap;
    int unsigned offset;
    logic [47:0] f0;
    logic [47:0] slope;

    bc_start = 1'b1;
    case ($urandom_range(9))
      0: gap = pick(3000, 8000);
      1, 2, 3: gap = pick(500, 2500);
      default: gap = pick(CHIRP_MIN, 420);
    endcase
    next_start = cycle + gap;

    f0 = {$urandom, $urandom};
    slope = 48'($signed(20'($urandom)));
    offset = pick(1, 4);
    for (int index = 0; index < 3; index++) begin
      item_t item;
      item = word(CMD_CHIRP, 8'(index), 32'd0);
      item.due = cycle + offset + index;
      item.data = index == 0 ? f0[31:0] : (index == 1 ? {slope[15:0], f0[47:32]} : slope[47:16]);
      chirp_words.push_back(item);
    end
    if ($urandom_range(1)) begin
      item_t item;
      item = word(CMD_CHIRP, CHIRP_LENGTH, 32'(pick(32, gap)));
      item.due = cycle + pick(9, gap - 4);
      chirp_words.push_back(item);
    end
  endtask

  task automatic drive_command(item_t item);
    bc_cmd_valid = 1'b1;
    bc_cmd_sel = item.select;
    bc_cmd_type = item.kind;
    bc_cmd_addr = item.address;
    bc_cmd_data = item.data;
  endtask

  task automatic host_step();
    item_t item;
    if (host_items.size() == 0) begin
      plan_host();
    end
    item = host_items[0];
    case (item.action)
      IDLE: begin
        if (item.cycles <= 1) begin
          void'(host_items.pop_front());
        end else begin
          host_items[0].cycles--;
        end
      end
      ALIGN: begin
        if (item.due == 0) begin
          host_items[0].due = int'(next_start) + item.cycles;
        end else if (cycle + 1 >= item.due) begin
          void'(host_items.pop_front());
        end
      end
      ACCESS: begin
        if (!commit_outstanding && status[0] !== 1'b1) begin
          drive_command(item);
          void'(host_items.pop_front());
          if (item.kind == CMD_REG_WRITE) begin
            commit_outstanding = 1'b1;
            busy_seen = 1'b0;
          end
        end
      end
      default: begin
        drive_command(item);
        void'(host_items.pop_front());
      end
    endcase
  endtask

  function automatic bit reset_due();
    if (reset_index >= RESETS || cycle < reset_at[reset_index]) begin
      return 1'b0;
    end
    // the second falls in a copy and the third in a seed read, when one comes
    if (cycle < reset_at[reset_index] + 20000) begin
      if (reset_index == 1 && reference.u_target_list.copy_reading !== 1'b1) return 1'b0;
      if (reset_index == 2 && reference.u_target_list.read !== 1'b1) return 1'b0;
    end
    return 1'b1;
  endfunction

  task automatic drive_cycle();
    bc_start = 1'b0;
    bc_cmd_valid = 1'b0;
    bc_cmd_sel = 1'($urandom);
    bc_cmd_type = 2'($urandom);
    bc_cmd_addr = 8'($urandom);
    bc_cmd_data = $urandom;
    bc_residual = bc_residual + 16'($signed(8'($urandom)));

    if (scan_left > 0) begin
      scan_en = 1'b1;
      scan_left--;
    end else begin
      scan_en = 1'b0;
      if ($urandom_range(1499) == 0) begin
        scan_left = pick(1, 48);
      end
    end

    if (reset_left == 0 && reset_due()) begin
      reset_index++;
      resets_applied++;
      reset_left = pick(2, 6);
      chirp_words.delete();
      commit_outstanding = 1'b0;
      next_start = cycle + reset_left + pick(10, 600);
    end
    if (reset_left > 0) begin
      rst_n = 1'b0;
      reset_left--;
      if (reset_left == 0) begin
        start_host();
      end
      return;
    end
    rst_n = 1'b1;

    if (commit_outstanding) begin
      if (status[0] === 1'b1) begin
        busy_seen = 1'b1;
      end else if (busy_seen) begin
        commit_outstanding = 1'b0;
      end
    end

    if (cycle == next_start) begin
      start_chirp();
    end

    if (chirp_words.size() != 0 && chirp_words[0].due <= cycle) begin
      drive_command(chirp_words.pop_front());
    end else begin
      host_step();
    end
  endtask

  // run

  initial begin
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    if (!$value$plusargs("cycles=%d", run_cycles)) run_cycles = RUN_CYCLES;
    void'($urandom(seed));
    for (int index = 0; index < RESETS; index++) begin
      reset_at[index] = run_cycles * (index + 1) / (RESETS + 1) + pick(0, 2000);
    end
    reset_index = 0;
    reset_left = 0;

    // power-up reset
    rst_n = 1'b0;
    repeat (6) @(negedge core_clk);
    start_host();
    next_start = pick(40, 400);

    for (cycle = 0; cycle < run_cycles; cycle++) begin
      drive_cycle();
      @(negedge core_clk);
    end
    @(negedge core_clk);
    report();
    $finish;
  end

  task automatic report();
    int unsigned failures;
    int unsigned zero;

    failures = mismatches + unknown_cycles + gate_errors + held_errors;
    for (int m = 0; m < MACROS; m++) begin
      $display("FIGURE %s_clock_pct %0.2f", macro_name[m], 100.0 * clocked[m] / checked_cycles);
    end
    $display("FIGURE checked_cycles %0d", checked_cycles);

    zero = 0;
    count("chirps", chirps, zero);
    count("chirps_all_lanes_seeded", full_chirps, zero);
    count("output_nonzero_cycles", audible, zero);
    count("swaps", swaps, zero);
    count("seed_read_after_swap", read_after_swap, zero);
    count("commit_in_seed_read", commit_in_read, zero);
    count("copy_read_cycles", copy_reads, zero);
    count("copy_write_cycles", copy_writes, zero);
    count("copy_stalled_by_seed_read", copy_stalls, zero);
    count("clearing_passes", clearing_passes, zero);
    count("clearing_cycles_both_banks", clearing_cycles, zero);
    count("list_write_in_seed_read", write_in_read, zero);
    count("list_write_in_lane_seeding", write_in_take, zero);
    count("history_slot_0_write", slot_used[0], zero);
    for (int s = 1; s <= TARGETS; s++) begin
      count($sformatf("history_slot_%0d_read", s), slot_used[s], zero);
    end
    for (int m = 0; m < MACROS; m++) begin
      count($sformatf("%s_held_cycles", macro_name[m]), held[m], zero);
    end
    count("scan_open_idle_cycles", scan_open_idle, zero);
    count("reset_open_idle_cycles", reset_open_idle, zero);
    count("mid_run_resets", resets_applied, zero);
    $display("CASE dropped_list_writes %0d", dropped_writes);

    $display("LOCKSTEP mismatches %0d, unknown %0d, gate errors %0d, held data errors %0d, cases never hit %0d",
             mismatches, unknown_cycles, gate_errors, held_errors, zero);
    if (failures != 0 || zero != 0 || resets_applied < 2) begin
      $display("LOCKSTEP FAIL");
      $error("LOCKSTEP FAIL");
    end else begin
      $display("LOCKSTEP PASS");
    end
  endtask

  task automatic count(string name, int unsigned value, inout int unsigned zero);
    $display("CASE %s %0d", name, value);
    if (value == 0) begin
      zero++;
      $display("LOCKSTEP NEVER %s", name);
    end
  endtask

endmodule
