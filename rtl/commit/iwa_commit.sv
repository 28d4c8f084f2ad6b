module iwa_commit
  import iwa_pkg::*;
(
  input  logic                                 clk,
  input  logic                                 rst_n,

  // scan
  input  logic                                 scan_en,
  input  logic [COMMIT_CHAINS-1:0]             scan_in,
  output logic [COMMIT_CHAINS-1:0]             scan_out,

  // data beats from ingress, one lane per port
  input  logic [NUM_PORTS-1:0]                 beat_valid,
  input  logic [NUM_PORTS-1:0]                 beat_second,
  input  logic [NUM_PORTS*SLOT_W-1:0]          beat_slot,
  input  logic [NUM_PORTS*BEAT_W-1:0]          beat_data,

  // headers from ingress, with the first beat's slot
  input  logic [NUM_PORTS-1:0]                 head_valid,
  input  logic [NUM_PORTS*SLOT_W-1:0]          head_slot,
  input  logic [NUM_PORTS*ADDR_W-1:0]          head_addr,
  input  logic [NUM_PORTS*ATTR_W-1:0]          head_attr,

  // slots freed after their second read
  output logic [NUM_PORTS-1:0]                 slot_free,

  // decisions, one lane per slice
  input  logic [NUM_SLICES-1:0]                dec_valid,
  input  logic [NUM_SLICES*PORT_W-1:0]         dec_port,
  input  logic [NUM_SLICES*SLOT_W-1:0]         dec_slot,
  input  logic [NUM_SLICES-1:0]                dec_coherent,
  input  logic [NUM_SLICES*ENTRY_W-1:0]        dec_entry,
  input  logic [NUM_SLICES-1:0]                dec_gen,

  // revokes, one lane per slice
  input  logic [NUM_SLICES-1:0]                rev_valid,
  input  logic [NUM_SLICES*PORT_W-1:0]         rev_port,
  input  logic [NUM_SLICES*SLOT_W-1:0]         rev_slot,
  input  logic [NUM_SLICES*MT_W-1:0]           rev_index,
  input  logic [NUM_SLICES-1:0]                rev_gen,

  // releases of memory-path lines that left egress, one lane per egress port
  output logic [NUM_EGRESS-1:0]                rel_valid,
  output logic [NUM_EGRESS*SLICE_W-1:0]        rel_slice,
  output logic [NUM_EGRESS*MT_W-1:0]           rel_index,
  output logic [NUM_EGRESS-1:0]                rel_gen,

  // egress
  output logic                                 eg0_valid,
  output logic [EG_HDR_W-1:0]                  eg0_hdr,
  output logic [LINE_W-1:0]                    eg0_data,
  input  logic                                 eg0_credit,
  output logic                                 eg1_valid,
  output logic [EG_HDR_W-1:0]                  eg1_hdr,
  output logic [LINE_W-1:0]                    eg1_data,
  input  logic                                 eg1_credit
);

  logic [NUM_SLICES-1:0]         decision_valid;
  logic [NUM_SLICES*PORT_W-1:0]  decision_port;
  logic [NUM_SLICES*SLOT_W-1:0]  decision_slot;
  logic [NUM_SLICES-1:0]         decision_coherent;
  logic [NUM_SLICES*ENTRY_W-1:0] decision_entry;
  logic [NUM_SLICES-1:0]         decision_gen;

  logic [NUM_SLICES-1:0]         revoke_valid;
  logic [NUM_SLICES*PORT_W-1:0]  revoke_port;
  logic [NUM_SLICES*SLOT_W-1:0]  revoke_slot;
  logic [NUM_SLICES*MT_W-1:0]    revoke_index;
  logic [NUM_SLICES-1:0]         revoke_gen;
  logic [NUM_SLICES-1:0]         decision_revoked;
  logic [NUM_SLICES-1:0]         decision_coherent_now;

  logic [NUM_PORTS-1:0]          start;
  logic [NUM_PORTS-1:0]          head_ready;
  logic [NUM_PORTS-1:0]          head_coherent;
  logic [NUM_PORTS*ADDR_W-1:0]   line_addr;
  logic [NUM_PORTS*ATTR_W-1:0]   line_attr;
  logic [NUM_PORTS*TRK_W-1:0]    line_tracker;
  logic [NUM_PORTS-1:0]          line_gen;
  logic [NUM_PORTS*BEAT_W-1:0]   read_data;

  logic [NUM_EGRESS-1:0]         eg_valid;
  logic [EG_HDR_W-1:0]           eg_hdr [NUM_EGRESS];
  logic [LINE_W-1:0]             eg_data [NUM_EGRESS];
  logic [NUM_EGRESS-1:0]         eg_credit;

  assign scan_out = '0;

  // decision and revoke registers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      decision_valid <= '0;
      revoke_valid <= '0;
    end else begin
      decision_valid <= dec_valid;
      revoke_valid <= rev_valid;
    end
  end

  always_ff @(posedge clk) begin
    decision_port <= dec_port;
    decision_slot <= dec_slot;
    decision_coherent <= dec_coherent;
    decision_entry <= dec_entry;
    decision_gen <= dec_gen;
    revoke_port <= rev_port;
    revoke_slot <= rev_slot;
    revoke_index <= rev_index;
    revoke_gen <= rev_gen;
  end

  // the slice's tracker entry is valid from its decision edge, so its revoke
  // can arrive with the decision and is applied to the decision itself
  always_comb begin
    for (int s = 0; s < NUM_SLICES; s++) begin
      decision_revoked[s] = revoke_valid[s] & (revoke_port[s*PORT_W +: PORT_W] == decision_port[s*PORT_W +: PORT_W]) & (revoke_slot[s*SLOT_W +: SLOT_W] == decision_slot[s*SLOT_W +: SLOT_W]) & (revoke_index[s*MT_W +: MT_W] == decision_entry[s*ENTRY_W +: MT_W]) & (revoke_gen[s] == decision_gen[s]);
    end
  end

  assign decision_coherent_now = decision_coherent | (decision_valid & decision_revoked);

  // ingress ports
  for (genvar p = 0; p < NUM_PORTS; p++) begin : g_port
    iwa_commit_port #(
      .PORT(p)
    ) u_port (
      .clk              (clk),
      .rst_n            (rst_n),
      .scan_en          (scan_en),
      .beat_valid       (beat_valid[p]),
      .beat_second      (beat_second[p]),
      .beat_slot        (beat_slot[p*SLOT_W +: SLOT_W]),
      .beat_data        (beat_data[p*BEAT_W +: BEAT_W]),
      .head_valid       (head_valid[p]),
      .head_slot        (head_slot[p*SLOT_W +: SLOT_W]),
      .head_addr        (head_addr[p*ADDR_W +: ADDR_W]),
      .head_attr        (head_attr[p*ATTR_W +: ATTR_W]),
      .decision_valid   (decision_valid),
      .decision_port    (decision_port),
      .decision_slot    (decision_slot),
      .decision_coherent(decision_coherent_now),
      .decision_entry   (decision_entry),
      .decision_gen     (decision_gen),
      .revoke_valid     (revoke_valid),
      .revoke_port      (revoke_port),
      .revoke_slot      (revoke_slot),
      .revoke_index     (revoke_index),
      .revoke_gen       (revoke_gen),
      .start            (start[p]),
      .head_ready       (head_ready[p]),
      .head_coherent    (head_coherent[p]),
      .line_addr        (line_addr[p*ADDR_W +: ADDR_W]),
      .line_attr        (line_attr[p*ATTR_W +: ATTR_W]),
      .line_tracker     (line_tracker[p*TRK_W +: TRK_W]),
      .line_gen         (line_gen[p]),
      .read_data        (read_data[p*BEAT_W +: BEAT_W]),
      .slot_free        (slot_free[p])
    );
  end

  // egress e serves ports 2e and 2e+1
  for (genvar e = 0; e < NUM_EGRESS; e++) begin : g_egress
    iwa_commit_egress #(
      .EGRESS(e)
    ) u_egress (
      .clk          (clk),
      .rst_n        (rst_n),
      .scan_en      (scan_en),
      .head_ready   (head_ready[2*e +: 2]),
      .head_coherent(head_coherent[2*e +: 2]),
      .start        (start[2*e +: 2]),
      .line_addr    (line_addr[2*e*ADDR_W +: 2*ADDR_W]),
      .line_attr    (line_attr[2*e*ATTR_W +: 2*ATTR_W]),
      .line_tracker (line_tracker[2*e*TRK_W +: 2*TRK_W]),
      .line_gen     (line_gen[2*e +: 2]),
      .read_data    (read_data[2*e*BEAT_W +: 2*BEAT_W]),
      .eg_valid     (eg_valid[e]),
      .eg_hdr       (eg_hdr[e]),
      .eg_data      (eg_data[e]),
      .eg_credit    (eg_credit[e]),
      .rel_valid    (rel_valid[e]),
      .rel_slice    (rel_slice[e*SLICE_W +: SLICE_W]),
      .rel_index    (rel_index[e*MT_W +: MT_W]),
      .rel_gen      (rel_gen[e])
    );
  end

  assign eg_credit = {eg1_credit, eg0_credit};
  assign eg0_valid = eg_valid[0];
  assign eg0_hdr = eg_hdr[0];
  assign eg0_data = eg_data[0];
  assign eg1_valid = eg_valid[1];
  assign eg1_hdr = eg_hdr[1];
  assign eg1_data = eg_data[1];

endmodule
