module iwa_apb_slave #(
  parameter int CORE_DATA_W = 8
) (
  input  logic         clk,
  input  logic         rst_n,

  // APB
  input  logic [11:0]  paddr,
  input  logic         psel,
  input  logic         penable,
  input  logic         pwrite,
  input  logic [31:0]  pwdata,
  output logic [31:0]  prdata,
  output logic         pready,
  output logic         pslverr,

  // state of the core side, synchronized here
  input  logic         bridge_running,
  input  logic         core_ready,

  // requests to the core registers
  output logic         request_push,
  output logic         request_write,
  output logic [10:2]  request_address,
  output logic [CORE_DATA_W-1:0] request_data,

  // responses from the core registers
  input  logic         response_valid,
  input  logic         response_error,
  input  logic [31:0]  response_data,
  output logic         response_pop,
  output logic         response_flush
);

  logic        bridge_ready_q;
  logic [1:0]  hold_q;
  logic        held;
  logic        waiting_q;
  logic        pready_q;
  logic        pslverr_q;
  logic [31:0] prdata_q;
  logic        start;
  logic        local_access;
  logic        local_answer;
  logic        local_hit;
  logic [31:0] local_data;
  logic        core_start;
  logic        refuse;
  logic        abort;
  logic        answer;
  logic        answer_error;
  logic [31:0] answer_data;

  // bridge state
  // Core accesses wait, rather than fail, until the core side has seen the APB
  // side out of reset. The extra register holds the response flush one cycle
  // longer, because the write pointer synchronizer settles on the same edge at
  // which bridge_running rises.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bridge_ready_q <= 1'b0;
    end else begin
      bridge_ready_q <= bridge_running;
    end
  end

  // address decode
  assign start = psel & penable & ~pready_q & ~waiting_q;
  assign local_access = paddr[11] | (paddr[1:0] != 2'b00);
  assign local_answer = start & local_access;
  assign core_start = start & ~local_access & bridge_ready_q;
  assign request_push = core_start & core_ready;

  // refusal
  // core_ready arrives here up to three cycles after initialization is done,
  // but the core's ready outputs rise at once. A core access waits that long
  // for core_ready before it is refused, so that an access made once the ready
  // outputs are high is answered normally.
  assign held = core_start & ~core_ready;
  assign refuse = held & (hold_q == 2'd3);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      hold_q <= '0;
    end else if (held && !refuse) begin
      hold_q <= hold_q + 1'b1;
    end else begin
      hold_q <= '0;
    end
  end

  // APB-side registers
  iwa_apb_registers u_registers (
    .clk       (clk),
    .rst_n     (rst_n),
    .address   (paddr),
    .write     (local_answer & pwrite),
    .write_data(pwdata),
    .hit       (local_hit),
    .read_data (local_data)
  );

  // requests and responses
  assign request_write = pwrite;
  assign request_address = paddr[10:2];
  assign request_data = pwdata[CORE_DATA_W-1:0];
  assign abort = waiting_q & ~core_ready;
  assign response_pop = waiting_q & core_ready & response_valid;
  assign response_flush = ~(bridge_ready_q & core_ready);

  // answer, registered onto the pins
  assign answer = local_answer | refuse | abort | response_pop;

  always_comb begin
    answer_error = 1'b1;
    answer_data = '0;
    if (local_answer) begin
      answer_error = ~local_hit;
      answer_data = local_hit ? local_data : '0;
    end else if (response_pop) begin
      answer_error = response_error;
      answer_data = response_data;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      waiting_q <= 1'b0;
      pready_q <= 1'b0;
      pslverr_q <= 1'b0;
    end else begin
      waiting_q <= request_push | (waiting_q & ~abort & ~response_pop);
      pready_q <= answer;
      pslverr_q <= answer & answer_error;
    end
  end

  always_ff @(posedge clk) begin
    prdata_q <= answer_data;
  end

  assign pready = pready_q;
  assign pslverr = pslverr_q;
  assign prdata = prdata_q;

endmodule
