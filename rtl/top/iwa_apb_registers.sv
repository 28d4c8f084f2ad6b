module iwa_apb_registers (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [11:0] address,
  input  logic        write,
  input  logic [31:0] write_data,
  output logic        hit,
  output logic [31:0] read_data
);

  localparam logic [11:0] SCRATCH = 12'h800;

  logic [31:0] scratch_q;

  assign hit = address == SCRATCH;
  assign read_data = scratch_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      scratch_q <= '0;
    end else if (write && hit) begin
      scratch_q <= write_data;
    end
  end

endmodule
