module target_list (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        write,
  input  logic [7:0]  write_address,
  input  logic [63:0] write_data,
  input  logic        commit,

  input  logic        read,
  input  logic [7:0]  read_address,
  output logic [63:0] read_data,

  output logic        busy,
  output logic        clearing,
  output logic        active_bank
);

  logic [7:0]  clear_address;
  logic        swap_pending;
  logic        swap;
  logic        copy_reading;
  logic        copy_read;
  logic [7:0]  copy_address;
  logic        copy_writing;
  logic [7:0]  copy_write_address;
  logic        list_write;

  logic        active_enable;
  logic        active_write;
  logic [7:0]  active_address;
  logic        shadow_enable;
  logic [7:0]  shadow_address;
  logic [63:0] shadow_data;

  logic        bank_a_enable;
  logic        bank_a_write;
  logic [7:0]  bank_a_address;
  logic [63:0] bank_a_data;
  logic [63:0] bank_a_read;
  logic        bank_b_enable;
  logic        bank_b_write;
  logic [7:0]  bank_b_address;
  logic [63:0] bank_b_data;
  logic [63:0] bank_b_read;

  // clearing pass after reset, both banks at once
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      clearing <= 1'b1;
      clear_address <= 8'd0;
    end else if (clearing) begin
      clear_address <= clear_address + 8'd1;
      if (clear_address == 8'hFF) begin
        clearing <= 1'b0;
      end
    end
  end

  // commit, swap and copy
  // A swap waits for a cycle without a seed read, so that no chirp mixes
  // the two lists, and for the end of the clearing pass or a copy.
  assign swap = (commit | swap_pending) & ~clearing & ~copy_reading & ~copy_writing & ~read;
  assign copy_read = copy_reading & ~read;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      active_bank <= 1'b0;
      swap_pending <= 1'b0;
      copy_reading <= 1'b0;
      copy_writing <= 1'b0;
    end else begin
      swap_pending <= (commit | swap_pending) & ~swap;
      if (swap) begin
        active_bank <= ~active_bank;
      end
      if (swap) begin
        copy_reading <= 1'b1;
      end else if (copy_read & (copy_address == 8'hFF)) begin
        copy_reading <= 1'b0;
      end
      copy_writing <= copy_read;
    end
  end

  always_ff @(posedge clk) begin
    if (swap) begin
      copy_address <= 8'd0;
    end else if (copy_read) begin
      copy_address <= copy_address + 8'd1;
    end
    copy_write_address <= copy_address;
  end

  assign busy = clearing | swap_pending | copy_reading | copy_writing;

  // List writes wait in the executor while the partition is busy. One that
  // arrives then is dropped, because the shadow port belongs to the copy.
  assign list_write = write & ~busy;

  // active port: seed reads first, then the copy
  assign active_enable = clearing | read | copy_read;
  assign active_write = clearing;
  assign active_address = clearing ? clear_address : (read ? read_address : copy_address);

  // shadow port: copy writes and list writes
  assign shadow_enable = clearing | copy_writing | list_write;
  assign shadow_address = clearing ? clear_address : (copy_writing ? copy_write_address : write_address);
  assign shadow_data = clearing ? 64'd0 : (copy_writing ? read_data : write_data);

  assign read_data = active_bank ? bank_b_read : bank_a_read;

  // banks
  assign bank_a_enable = active_bank ? shadow_enable : active_enable;
  assign bank_a_write = active_bank ? shadow_enable : active_write;
  assign bank_a_address = active_bank ? shadow_address : active_address;
  assign bank_a_data = active_bank ? shadow_data : 64'd0;
  assign bank_b_enable = active_bank ? active_enable : shadow_enable;
  assign bank_b_write = active_bank ? active_write : shadow_enable;
  assign bank_b_address = active_bank ? active_address : shadow_address;
  assign bank_b_data = active_bank ? 64'd0 : shadow_data;

  sram_256x64 u_bank_a (
    .clk        (clk),
    .enable     (bank_a_enable),
    .write      (bank_a_write),
    .address    (bank_a_address),
    .write_data (bank_a_data),
    .read_data  (bank_a_read)
  );

  sram_256x64 u_bank_b (
    .clk        (clk),
    .enable     (bank_b_enable),
    .write      (bank_b_write),
    .address    (bank_b_address),
    .write_data (bank_b_data),
    .read_data  (bank_b_read)
  );

endmodule
