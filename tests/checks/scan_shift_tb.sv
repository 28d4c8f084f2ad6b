`timescale 1ns/1ps

module scan_shift_tb;
  `include "scan_shift_chains.svh"

  localparam int REPORT_LIMIT = 4;

  logic shift_clk = 1'b0;
  logic scan_en = 1'b1;
  logic [CHAINS-1:0] scan_in;
  wire  [CHAINS-1:0] scan_out;

  always #(HALF_PERIOD_NS) shift_clk = ~shift_clk;

  `include "scan_shift_dut.svh"

  // PRBS16 pattern, seeded apart per chain
  logic [15:0] prbs [CHAINS];
  bit sent [CHAINS][CYCLES + 1];

  function automatic void drive(int cycle);
    for (int c = 0; c < CHAINS; c++) begin
      sent[c][cycle] = prbs[c][0];
      scan_in[c] = prbs[c][0];
      prbs[c] = {prbs[c][0] ^ prbs[c][2] ^ prbs[c][3] ^ prbs[c][5], prbs[c][15:1]};
    end
  endfunction

  int compared [CHAINS] = '{default: 0};
  int mismatches [CHAINS] = '{default: 0};
  int unknowns [CHAINS] = '{default: 0};
  bit failed = 1'b0;

  // Bit n goes in at falling edge n, ahead of rising edge n + 1, so a chain
  // of L flops shows it just after falling edge n + L.
  initial begin
    for (int c = 0; c < CHAINS; c++) prbs[c] = 16'hACE1 ^ 16'(c * 16'h3A5);
    drive(0);

    for (int cycle = 1; cycle <= CYCLES; cycle++) begin
      @(negedge shift_clk);
      drive(cycle);
      #1;
      for (int c = 0; c < CHAINS; c++) begin
        if (cycle >= LENGTH[c]) begin
          logic due;
          due = sent[c][cycle - LENGTH[c]] ^ INVERTED[c];
          compared[c]++;
          if ($isunknown(scan_out[c])) begin
            unknowns[c]++;
            if (unknowns[c] <= REPORT_LIMIT) $display("scan_shift: chain %0d unknown at cycle %0d", c, cycle);
          end else if (scan_out[c] !== due) begin
            mismatches[c]++;
            if (mismatches[c] <= REPORT_LIMIT)
              $display("scan_shift: chain %0d mismatch at cycle %0d: %b where %b was due", c, cycle, scan_out[c], due);
          end
        end
      end
    end

    for (int c = 0; c < CHAINS; c++) begin
      $display("scan_shift: chain %0d length %0d compared %0d mismatches %0d unknown %0d",
               c, LENGTH[c], compared[c], mismatches[c], unknowns[c]);
      if (mismatches[c] || unknowns[c]) failed = 1'b1;
    end
    $display("scan_shift: shifted %0d cycles", CYCLES);
    $display("scan_shift: %s", failed ? "FAIL" : "PASS");
    $finish;
  end
endmodule
