`timescale 1ns/1ps

module iwa_xprop_tb;
  import iwa_pkg::*;

  localparam int CORE_RESET_CYCLES = 8;
  localparam int APB_RESET_CYCLES = 4;
  localparam int INIT_LIMIT = 2000;
  localparam int WAIT_LIMIT = 500;
  localparam int APB_WAIT_LIMIT = 200;
  localparam int RUN_CYCLES = 4000;
  localparam int REPORT_LIMIT = 20;

  `include "iwa_pins.svh"

  // run state
  bit core_checks = 1'b0;
  bit apb_checks = 1'b0;
  int core_edges = 0;
  int apb_edges = 0;
  int unknown_count = 0;
  int writes_taken = 0;
  int notices_taken = 0;
  int lines_seen [NUM_EGRESS] = '{default: 0};
  int reads_done = 0;
  int credits_due [NUM_EGRESS] = '{default: 0};
  logic [TRK_W-1:0] completions_due [$];
  string problems [$];

  function automatic void note_unknown(string name, string value, string domain, int edge_number);
    unknown_count++;
    if (unknown_count <= REPORT_LIMIT)
      $display("xprop: unknown %s = %s at %s edge %0d", name, value, domain, edge_number);
  endfunction

  // core outputs, sampled as a receiving register sees them
  always @(posedge clk) begin
    if (core_checks) begin
      core_edges++;
      for (int p = 0; p < NUM_PORTS; p++) begin
        if ($isunknown(ig_ready[p])) note_unknown($sformatf("ig%0d_ready", p), $sformatf("%b", ig_ready[p]), "clk", core_edges);
      end
      if ($isunknown(upd_ready)) note_unknown("upd_ready", $sformatf("%b", upd_ready), "clk", core_edges);
      if ($isunknown(scan_out)) note_unknown("scan_out", $sformatf("%b", scan_out), "clk", core_edges);
      for (int e = 0; e < NUM_EGRESS; e++) begin
        if ($isunknown(eg_valid[e])) begin
          note_unknown($sformatf("eg%0d_valid", e), $sformatf("%b", eg_valid[e]), "clk", core_edges);
        end else if (eg_valid[e]) begin
          if ($isunknown(eg_hdr[e])) note_unknown($sformatf("eg%0d_hdr", e), $sformatf("%h", eg_hdr[e]), "clk", core_edges);
          if ($isunknown(eg_data[e])) note_unknown($sformatf("eg%0d_data", e), $sformatf("%h", eg_data[e]), "clk", core_edges);
        end
      end
    end
  end

  always @(posedge apb_clk) begin
    if (apb_checks) begin
      apb_edges++;
      if ($isunknown(apb_pready)) note_unknown("apb_pready", $sformatf("%b", apb_pready), "apb_clk", apb_edges);
      if ($isunknown(apb_pslverr)) note_unknown("apb_pslverr", $sformatf("%b", apb_pslverr), "apb_clk", apb_edges);
      if (apb_psel && apb_penable && !apb_pwrite && apb_pready === 1'b1 && $isunknown(apb_prdata))
        note_unknown("apb_prdata", $sformatf("%h", apb_prdata), "apb_clk", apb_edges);
    end
  end

  // egress receivers return every credit and complete every coherent line
  for (genvar e = 0; e < NUM_EGRESS; e++) begin : g_egress
    always @(posedge clk) begin
      if (core_checks && eg_valid[e] === 1'b1) begin
        lines_seen[e]++;
        credits_due[e]++;
        if (eg_hdr[e][EG_COH_BIT] === 1'b1) completions_due.push_back(eg_hdr[e][EG_TRK_LSB +: TRK_W]);
      end
    end

    always @(negedge clk) begin
      eg_credit[e] <= credits_due[e] > 0;
      if (credits_due[e] > 0) credits_due[e]--;
    end
  end

  always @(negedge clk) begin
    if (completions_due.size() > 0) begin
      cpl_valid <= 2'b01;
      cpl_id <= {TRK_W'(0), completions_due.pop_front()};
    end else begin
      cpl_valid <= '0;
      cpl_id <= '0;
    end
  end

  // stimulus
  task automatic send_write(int port, logic [ADDR_W-1:0] line);
    int beats = 0;
    for (int beat = 0; beat < 2; beat++) begin
      int waited = 0;
      @(negedge clk);
      ig_valid[port] = 1'b1;
      ig_last[port] = beat == 1;
      ig_hdr[port] = {{(HDR_W - ADDR_W){1'b0}}, line};
      ig_data[port] = {8{32'hA5C3_0000 | 32'(port * 16 + beat)}};
      do begin
        @(posedge clk);
        waited++;
      end while (ig_ready[port] !== 1'b1 && waited < WAIT_LIMIT);
      if (ig_ready[port] !== 1'b1) begin
        problems.push_back($sformatf("ig%0d_ready stayed low for beat %0d", port, beat));
        break;
      end
      beats++;
    end
    @(negedge clk);
    ig_valid[port] = 1'b0;
    ig_last[port] = 1'b0;
    ig_hdr[port] = '0;
    ig_data[port] = '0;
    if (beats == 2) writes_taken++;
  endtask

  task automatic send_notice(bit alloc, logic [ADDR_W-1:0] line);
    int waited = 0;
    @(negedge clk);
    upd_valid = 1'b1;
    upd_alloc = alloc;
    upd_addr = line;
    do begin
      @(posedge clk);
      waited++;
    end while (upd_ready !== 1'b1 && waited < WAIT_LIMIT);
    if (upd_ready === 1'b1) notices_taken++;
    else problems.push_back("upd_ready stayed low for the notice");
    @(negedge clk);
    upd_valid = 1'b0;
    upd_alloc = 1'b0;
    upd_addr = '0;
  endtask

  task automatic apb_read(logic [11:0] address);
    int waited = 0;
    @(negedge apb_clk);
    apb_paddr = address;
    apb_psel = 1'b1;
    @(negedge apb_clk);
    apb_penable = 1'b1;
    do begin
      @(posedge apb_clk);
      waited++;
    end while (apb_pready !== 1'b1 && waited < APB_WAIT_LIMIT);
    if (apb_pready === 1'b1) reads_done++;
    else problems.push_back($sformatf("no pready for the read of %h", address));
    @(negedge apb_clk);
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    apb_paddr = '0;
  endtask

  // resets are held with both clocks running, then released apart
  initial begin
    fork
      begin
        repeat (APB_RESET_CYCLES) @(posedge apb_clk);
        @(negedge apb_clk);
        apb_rst_n = 1'b1;
        @(posedge apb_clk);
        apb_checks = 1'b1;
      end
      begin
        repeat (CORE_RESET_CYCLES) @(posedge clk);
        @(negedge clk);
        rst_n = 1'b1;
        @(posedge clk);
        core_checks = 1'b1;
      end
    join
  end

  initial begin
    int waited;
    wait (core_checks && apb_checks);
    waited = 0;
    while (!(ig_ready === '1 && upd_ready === 1'b1) && waited < INIT_LIMIT) begin
      @(posedge clk);
      waited++;
    end
    if (ig_ready !== '1 || upd_ready !== 1'b1) begin
      problems.push_back($sformatf("ready outputs not high %0d cycles after reset (ig_ready %b, upd_ready %b)",
                                   INIT_LIMIT, ig_ready, upd_ready));
    end else begin
      $display("xprop: ready %0d cycles after reset", waited);
      fork
        send_write(0, 40'h00_0012_3451);
        send_write(3, 40'h00_0045_6782);
        send_notice(1'b1, 40'h00_0078_9AB3);
        begin
          apb_read(12'h000);
          apb_read(12'h800);
        end
      join
    end
    repeat (RUN_CYCLES) @(posedge clk);
    finish_run();
  end

  task automatic finish_run();
    if (writes_taken != 2) problems.push_back($sformatf("%0d of 2 writes taken", writes_taken));
    if (notices_taken != 1) problems.push_back($sformatf("%0d of 1 notice taken", notices_taken));
    if (reads_done != 2) problems.push_back($sformatf("%0d of 2 APB reads answered", reads_done));
    for (int e = 0; e < NUM_EGRESS; e++) begin
      if (lines_seen[e] != 1) problems.push_back($sformatf("eg%0d_valid seen %0d times, expected once", e, lines_seen[e]));
    end
    if (unknown_count > 0) problems.push_back($sformatf("%0d unknown samples", unknown_count));
    $display("xprop: sampled %0d clk edges and %0d apb_clk edges, %0d unknown", core_edges, apb_edges, unknown_count);
    $display("xprop: writes %0d notices %0d reads %0d lines %0d %0d", writes_taken, notices_taken, reads_done,
             lines_seen[0], lines_seen[1]);
    foreach (problems[i]) $display("xprop: problem %s", problems[i]);
    if (problems.size() == 0) begin
      $display("xprop: PASS");
    end else begin
      $error("xprop: FAIL");
    end
    $finish;
  endtask

endmodule
