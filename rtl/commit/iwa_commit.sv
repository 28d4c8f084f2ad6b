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

endmodule
