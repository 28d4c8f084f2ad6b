module iwa_regfile_64x64 (
  input  logic        clk,
  input  logic        write,
  input  logic [5:0]  write_address,
  input  logic [63:0] write_data,
  input  logic        read,
  input  logic [5:0]  read_address,
  output logic [63:0] read_data
);

  fakeregfile_64x64 u_macro (
    .raddr_in  (read_address),
    .rclk      (clk),
    .rdata_out (read_data),
    .ren_in    (read),
    .waddr_in  (write_address),
    .wclk      (clk),
    .wdata_in  (write_data),
    .wen_in    (write),
    .wmask_in  ({64{1'b1}})
  );

endmodule
