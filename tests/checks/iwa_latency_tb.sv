`timescale 1ns/1ps

module iwa_latency_tb;
  import iwa_pkg::*;

  localparam int RESET_CYCLES = 8;
  localparam int INIT_LIMIT = 2000;
  localparam int WAIT_LIMIT = 500;
  localparam int DECISION_LIMIT = 100;
  localparam int SETTLE_CYCLES = 20;
  localparam int APB_WAIT_LIMIT = 200;
  localparam logic [11:0] CONTROL_ADDRESS = 12'h004;

  `include "iwa_pins.svh"

  // decision registers of the slices
  wire [NUM_SLICES-1:0] decision_valid = {dut.u_slice3.dec_valid, dut.u_slice2.dec_valid,
                                          dut.u_slice1.dec_valid, dut.u_slice0.dec_valid};
  wire [PORT_W-1:0] decision_port [NUM_SLICES] = '{dut.u_slice0.dec_port, dut.u_slice1.dec_port,
                                                   dut.u_slice2.dec_port, dut.u_slice3.dec_port};
  wire [NUM_SLICES-1:0] decision_coherent = {dut.u_slice3.dec_coherent, dut.u_slice2.dec_coherent,
                                             dut.u_slice1.dec_coherent, dut.u_slice0.dec_coherent};

  int edge_count = 0;
  int accept_edge = -1;
  int decision_edge = -1;
  logic decision_outcome;
  int watch_port = -1;
  int watch_slice = -1;
  int measured = 0;
  string problems [$];

  // edges as a receiving register sees them
  always @(posedge clk) begin
    edge_count++;
    if (watch_port >= 0 && accept_edge < 0 && ig_valid[watch_port] && ig_ready[watch_port] === 1'b1)
      accept_edge = edge_count;
    if (watch_slice >= 0 && decision_edge < 0 && decision_valid[watch_slice] === 1'b1
        && decision_port[watch_slice] == PORT_W'(watch_port)) begin
      decision_edge = edge_count - 1;
      decision_outcome = decision_coherent[watch_slice];
    end
  end

  // every line is credited back so that no later write waits at egress
  int credits_due [NUM_EGRESS] = '{default: 0};

  for (genvar e = 0; e < NUM_EGRESS; e++) begin : g_egress
    always @(posedge clk) begin
      if (eg_valid[e] === 1'b1) credits_due[e]++;
    end

    always @(negedge clk) begin
      eg_credit[e] <= credits_due[e] > 0;
      if (credits_due[e] > 0) credits_due[e]--;
    end
  end

  task automatic send_write(int port, logic [ADDR_W-1:0] line);
    for (int beat = 0; beat < 2; beat++) begin
      int waited = 0;
      @(negedge clk);
      ig_valid[port] = 1'b1;
      ig_last[port] = beat == 1;
      ig_hdr[port] = {{(HDR_W - ADDR_W){1'b0}}, line};
      ig_data[port] = {8{32'h5A3C_0000 | 32'(port * 16 + beat)}};
      do begin
        @(posedge clk);
        waited++;
      end while (ig_ready[port] !== 1'b1 && waited < WAIT_LIMIT);
      if (ig_ready[port] !== 1'b1) problems.push_back($sformatf("ig%0d_ready stayed low for beat %0d", port, beat));
    end
    @(negedge clk);
    ig_valid[port] = 1'b0;
    ig_last[port] = 1'b0;
    ig_hdr[port] = '0;
    ig_data[port] = '0;
  endtask

  // one write alone in the block, from its first beat to its decision
  task automatic measure(int port, int slice, logic [ADDR_W-1:0] line, string filter);
    int waited = 0;
    accept_edge = -1;
    decision_edge = -1;
    watch_port = port;
    watch_slice = slice;
    send_write(port, line);
    while (decision_edge < 0 && waited < DECISION_LIMIT) begin
      @(posedge clk);
      waited++;
    end
    if (accept_edge < 0) begin
      problems.push_back($sformatf("first beat of port %0d never accepted", port));
    end else if (decision_edge < 0) begin
      problems.push_back($sformatf("no decision in slice %0d for port %0d within %0d cycles", slice, port, DECISION_LIMIT));
    end else begin
      $display("latency_cycles %0d port %0d slice %0d filter %s %s", decision_edge - accept_edge, port, slice, filter,
               decision_outcome === 1'b1 ? "coherent" : decision_outcome === 1'b0 ? "memory" : "unknown");
      measured++;
    end
    watch_port = -1;
    watch_slice = -1;
    repeat (SETTLE_CYCLES) @(posedge clk);
  endtask

  task automatic apb_write(logic [11:0] address, logic [31:0] data);
    int waited = 0;
    @(negedge apb_clk);
    apb_paddr = address;
    apb_pwrite = 1'b1;
    apb_pwdata = data;
    apb_psel = 1'b1;
    @(negedge apb_clk);
    apb_penable = 1'b1;
    do begin
      @(posedge apb_clk);
      waited++;
    end while (apb_pready !== 1'b1 && waited < APB_WAIT_LIMIT);
    if (apb_pready !== 1'b1) problems.push_back($sformatf("no pready for the write of %h", address));
    else if (apb_pslverr !== 1'b0) problems.push_back($sformatf("pslverr on the write of %h", address));
    @(negedge apb_clk);
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    apb_pwrite = 1'b0;
    apb_paddr = '0;
    apb_pwdata = '0;
  endtask

  initial begin
    int waited;

    fork
      begin
        repeat (RESET_CYCLES) @(posedge apb_clk);
        @(negedge apb_clk);
        apb_rst_n = 1'b1;
      end
      begin
        repeat (RESET_CYCLES) @(posedge clk);
        @(negedge clk);
        rst_n = 1'b1;
      end
    join

    waited = 0;
    while (!(ig_ready === '1 && upd_ready === 1'b1) && waited < INIT_LIMIT) begin
      @(posedge clk);
      waited++;
    end

    if (ig_ready !== '1) begin
      problems.push_back($sformatf("ingress ready %b %0d cycles after reset", ig_ready, INIT_LIMIT));
    end else begin
      $display("latency: ready %0d cycles after reset", waited);

      // every write coherent, as after reset
      for (int slice = 0; slice < NUM_SLICES; slice++) begin
        for (int port = 0; port < NUM_PORTS; port++) begin
          measure(port, slice, ADDR_W'((32'h0001_0000 + 64 * port) * 4 + slice), "off");
        end
      end

      // filter empty, so every write goes to memory
      apb_write(CONTROL_ADDRESS, 32'h0000_000F);
      repeat (SETTLE_CYCLES) @(posedge clk);
      for (int slice = 0; slice < NUM_SLICES; slice++) begin
        for (int port = 0; port < NUM_PORTS; port++) begin
          measure(port, slice, ADDR_W'((32'h0002_0000 + 64 * port) * 4 + slice), "on");
        end
      end
    end

    $display("latency: measured %0d of %0d writes", measured, 2 * NUM_PORTS * NUM_SLICES);
    foreach (problems[i]) $display("latency: problem %s", problems[i]);
    if (problems.size() == 0) begin
      $display("latency: done");
    end else begin
      $error("latency: FAIL");
    end
    $finish;
  end

endmodule
