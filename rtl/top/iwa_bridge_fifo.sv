module iwa_bridge_fifo #(
  parameter int WIDTH = 32,
  parameter int DEPTH = 2
) (
  // write side
  input  logic              write_clk,
  input  logic              write_reader_running,
  input  logic              write_push,
  input  logic [WIDTH-1:0]  write_data,

  // read side
  input  logic              read_clk,
  input  logic              read_rst_n,
  input  logic              read_flush,
  input  logic              read_pop,
  output logic              read_valid,
  output logic [WIDTH-1:0]  read_data
);

  localparam int INDEX_W = $clog2(DEPTH);
  localparam int POINTER_W = INDEX_W + 1;

  logic [WIDTH-1:0]     entry [DEPTH];
  logic [POINTER_W-1:0] write_binary_q;
  logic [POINTER_W-1:0] write_gray_q;
  logic [POINTER_W-1:0] write_binary_d;
  logic [POINTER_W-1:0] read_binary_q;
  logic [POINTER_W-1:0] read_gray_q;
  logic [POINTER_W-1:0] read_binary_d;
  logic [POINTER_W-1:0] write_gray_at_read;
  logic [POINTER_W-1:0] write_binary_at_read;

  function automatic logic [POINTER_W-1:0] to_gray(input logic [POINTER_W-1:0] binary);
    return binary ^ (binary >> 1);
  endfunction

  function automatic logic [POINTER_W-1:0] to_binary(input logic [POINTER_W-1:0] gray);
    logic [POINTER_W-1:0] binary;
    binary[POINTER_W-1] = gray[POINTER_W-1];
    for (int bit_index = POINTER_W - 2; bit_index >= 0; bit_index--) begin
      binary[bit_index] = binary[bit_index+1] ^ gray[bit_index];
    end
    return binary;
  endfunction

  // write side
  // There is no full flag. The APB side keeps one request in flight at most,
  // and no more than one entry is ever in use.
  assign write_binary_d = write_binary_q + POINTER_W'(write_push);

  // The write pointer is cleared only while the reader is seen in reset, and
  // never by a reset of the write side alone. A jump of the pointer then
  // reaches a reader that is flushing, whatever the order in which the
  // pointer and the reader's own flag cross.
  always_ff @(posedge write_clk) begin
    if (!write_reader_running) begin
      write_binary_q <= '0;
      write_gray_q <= '0;
    end else begin
      write_binary_q <= write_binary_d;
      write_gray_q <= to_gray(write_binary_d);
    end
  end

  always_ff @(posedge write_clk) begin
    if (write_push) begin
      entry[write_binary_q[INDEX_W-1:0]] <= write_data;
    end
  end

  // read side
  // A flush empties the FIFO by moving the read pointer onto the
  // synchronized write pointer. The reader flushes from its own reset until
  // both sides run again.
  iwa_sync #(.WIDTH(POINTER_W)) u_write_pointer_sync (
    .clk     (read_clk),
    .rst_n   (read_rst_n),
    .async_in(write_gray_q),
    .sync_out(write_gray_at_read)
  );

  assign write_binary_at_read = to_binary(write_gray_at_read);
  assign read_valid = ~read_flush & (read_gray_q != write_gray_at_read);
  assign read_data = entry[read_binary_q[INDEX_W-1:0]];
  assign read_binary_d = read_flush ? write_binary_at_read : read_binary_q + POINTER_W'(read_pop);

  always_ff @(posedge read_clk) begin
    if (!read_rst_n) begin
      read_binary_q <= '0;
      read_gray_q <= '0;
    end else begin
      read_binary_q <= read_binary_d;
      read_gray_q <= to_gray(read_binary_d);
    end
  end

  // invariants
  assert property (@(posedge read_clk) disable iff (read_rst_n !== 1'b1) read_pop |-> read_valid);

endmodule
