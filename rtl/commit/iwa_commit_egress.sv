module iwa_commit_egress
  import iwa_pkg::*;
#(
  parameter int EGRESS = 0
) (
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    scan_en,

  input  logic [1:0]              head_ready,
  input  logic [1:0]              head_coherent,
  output logic [1:0]              start,

  input  logic [2*ADDR_W-1:0]     line_addr,
  input  logic [2*ATTR_W-1:0]     line_attr,
  input  logic [2*TRK_W-1:0]      line_tracker,
  input  logic [1:0]              line_gen,
  input  logic [2*BEAT_W-1:0]     read_data,

  output logic                    eg_valid,
  output logic [EG_HDR_W-1:0]     eg_hdr,
  output logic [LINE_W-1:0]       eg_data,
  input  logic                    eg_credit,

  output logic                    rel_valid,
  output logic [SLICE_W-1:0]      rel_slice,
  output logic [MT_W-1:0]         rel_index,
  output logic                    rel_gen
);

  localparam int CREDIT_W = $clog2(EG_CREDITS + 1);

  logic                  credit_return;
  logic [CREDIT_W-1:0]   credits;
  logic                  turn;
  logic [1:0]            eligible;
  logic                  started;

  logic [2:0]            line_valid;
  logic [2:0]            line_port;
  logic [2:0]            line_coherent;

  logic                  stage_clk;
  logic [BEAT_W-1:0]     stage;
  logic                  out_clk;
  logic                  release_clk;
  logic                  port;
  logic [TRK_W-1:0]      tracker;

  // credits
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credit_return <= 1'b0;
    end else begin
      credit_return <= eg_credit;
    end
  end

  // a return while all credits are held is dropped before the start is counted
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credits <= CREDIT_W'(EG_CREDITS);
    end else begin
      credits <= credits + CREDIT_W'(credit_return && credits != CREDIT_W'(EG_CREDITS)) - CREDIT_W'(started);
    end
  end

  // round robin over the pair
  assign eligible = head_ready & {2{credits != '0}};
  assign start[0] = eligible[0] & (~eligible[1] | ~turn);
  assign start[1] = eligible[1] & (~eligible[0] | turn);
  assign started = |start;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      turn <= 1'b0;
    end else if (started) begin
      turn <= start[0];
    end
  end

  // line pipeline: first read, second read, data out
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      line_valid <= '0;
    end else begin
      line_valid <= {line_valid[1:0], started};
    end
  end

  always_ff @(posedge clk) begin
    line_port <= {line_port[1:0], start[1]};
    line_coherent <= {line_coherent[1:0], |(start & head_coherent)};
  end

  // first word waits one cycle for the second
  iwa_clock_gate u_stage_gate (
    .clk        (clk),
    .enable     (line_valid[1]),
    .test_enable(scan_en),
    .gated_clk  (stage_clk)
  );

  always_ff @(posedge stage_clk) begin
    stage <= read_data[line_port[1]*BEAT_W +: BEAT_W];
  end

  // egress and release registers
  assign port = line_port[2];
  assign tracker = line_tracker[port*TRK_W +: TRK_W];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      eg_valid <= 1'b0;
      rel_valid <= 1'b0;
    end else begin
      eg_valid <= line_valid[2];
      rel_valid <= line_valid[2] & ~line_coherent[2];
    end
  end

  iwa_clock_gate u_out_gate (
    .clk        (clk),
    .enable     (line_valid[2]),
    .test_enable(scan_en),
    .gated_clk  (out_clk)
  );

  always_ff @(posedge out_clk) begin
    eg_data <= {read_data[port*BEAT_W +: BEAT_W], stage};
    eg_hdr[ADDR_W-1:0] <= line_addr[port*ADDR_W +: ADDR_W];
    eg_hdr[EG_COH_BIT] <= line_coherent[2];
    eg_hdr[EG_TRK_LSB +: TRK_W] <= tracker;
    eg_hdr[EG_PORT_LSB +: PORT_W] <= PORT_W'(2 * EGRESS) | PORT_W'(port);
    eg_hdr[EG_ATTR_LSB +: ATTR_W] <= line_attr[port*ATTR_W +: ATTR_W];
  end

  // release fields on their own gate, so they are not merged with the header bits
  iwa_clock_gate u_release_gate (
    .clk        (clk),
    .enable     (line_valid[2] & ~line_coherent[2]),
    .test_enable(scan_en),
    .gated_clk  (release_clk)
  );

  always_ff @(posedge release_clk) begin
    rel_slice <= tracker[TRK_W-1 -: SLICE_W];
    rel_index <= tracker[MT_W-1:0];
    rel_gen <= line_gen[port];
  end

  // credit underflow
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1) started |-> credits != '0);
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1) credits <= CREDIT_W'(EG_CREDITS));

endmodule
