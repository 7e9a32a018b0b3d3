module async_fifo #(
  parameter int WIDTH = 32
) (
  input  logic             write_clk,
  input  logic             write_clear,
  input  logic             write_enable,
  input  logic [WIDTH-1:0] write_data,
  output logic [3:0]       write_level,
  input  logic             read_clk,
  input  logic             read_clear,
  input  logic             read_enable,
  output logic [WIDTH-1:0] read_data,
  output logic             read_empty
);

  logic [WIDTH-1:0] words [8];

  logic [3:0] write_binary;
  logic [3:0] write_gray;
  logic [3:0] write_binary_next;
  logic [3:0] read_binary;
  logic [3:0] read_gray;
  logic [3:0] read_binary_next;
  logic [3:0] write_gray_synced;
  logic [3:0] read_gray_synced;
  logic [3:0] read_binary_synced;

  // storage, written by the writer only
  always_ff @(posedge write_clk) begin
    if (write_enable && !write_clear) begin
      words[write_binary[2:0]] <= write_data;
    end
  end

  // write pointer
  // no reset: the link handshake clears both pointers while both sides are
  // closed, so a reset of one domain alone never moves a pointer
  assign write_binary_next = write_binary + 4'd1;

  always_ff @(posedge write_clk) begin
    if (write_clear) begin
      write_binary <= 4'd0;
      write_gray <= 4'd0;
    end else if (write_enable) begin
      write_binary <= write_binary_next;
      write_gray <= write_binary_next ^ (write_binary_next >> 1);
    end
  end

  // read pointer
  assign read_binary_next = read_binary + 4'd1;

  always_ff @(posedge read_clk) begin
    if (read_clear) begin
      read_binary <= 4'd0;
      read_gray <= 4'd0;
    end else if (read_enable) begin
      read_binary <= read_binary_next;
      read_gray <= read_binary_next ^ (read_binary_next >> 1);
    end
  end

  // pointer crossings
  synchronizer #(
    .WIDTH (4)
  ) u_write_pointer_sync (
    .clk      (read_clk),
    .async_in (write_gray),
    .sync_out (write_gray_synced)
  );

  synchronizer #(
    .WIDTH (4)
  ) u_read_pointer_sync (
    .clk      (write_clk),
    .async_in (read_gray),
    .sync_out (read_gray_synced)
  );

  // writer status
  assign read_binary_synced[3] = read_gray_synced[3];
  assign read_binary_synced[2] = read_binary_synced[3] ^ read_gray_synced[2];
  assign read_binary_synced[1] = read_binary_synced[2] ^ read_gray_synced[1];
  assign read_binary_synced[0] = read_binary_synced[1] ^ read_gray_synced[0];
  assign write_level = write_binary - read_binary_synced;

  // reader status
  // a word is read only once the synchronized write pointer has passed it,
  // so its storage register is stable when the reader samples it
  assign read_empty = read_gray == write_gray_synced;
  assign read_data = words[read_binary[2:0]];

endmodule
