module iwa_slice
  import iwa_pkg::*;
#(
  parameter int CT_ENTRIES = 32
) (
  input  logic                      clk,
  input  logic                      rst_n,

  // scan
  input  logic                      scan_en,
  input  logic [SLICE_CHAINS-1:0]   scan_in,
  output logic [SLICE_CHAINS-1:0]   scan_out,

  // configuration, static while traffic runs
  input  logic                      filter_enable,
  input  logic                      parity_inject,

  // admitted headers from the crossbar
  input  logic                      hdr_valid,
  input  logic [ADDR_W-1:0]         hdr_addr,
  input  logic                      hdr_force,
  input  logic [PORT_W-1:0]         hdr_port,
  input  logic [SLOT_W-1:0]         hdr_slot,

  // credits back to the crossbar
  output logic                      fifo_credit,
  output logic [1:0]                admit_credit,

  // notices from the update router
  input  logic                      ntc_valid,
  input  logic                      ntc_alloc,
  input  logic [ADDR_W-1:0]         ntc_addr,
  output logic                      ntc_credit,

  // completions, two lanes, already steered to this slice
  input  logic [1:0]                cpl_valid,
  input  logic [2*ENTRY_W-1:0]      cpl_entry,

  // releases from the commit unit, two lanes, already steered to this slice
  input  logic [1:0]                rel_valid,
  input  logic [2*MT_W-1:0]         rel_index,
  input  logic [1:0]                rel_gen,

  // decisions to the commit unit
  output logic                      dec_valid,
  output logic [PORT_W-1:0]         dec_port,
  output logic [SLOT_W-1:0]         dec_slot,
  output logic                      dec_coherent,
  output logic [ENTRY_W-1:0]        dec_entry,
  output logic                      dec_gen,

  // revokes to the commit unit
  output logic                      rev_valid,
  output logic [PORT_W-1:0]         rev_port,
  output logic [SLOT_W-1:0]         rev_slot,
  output logic [MT_W-1:0]           rev_index,
  output logic                      rev_gen,

  // status
  output logic                      init_done,
  output logic                      ev_memory,
  output logic                      ev_coherent,
  output logic                      ev_overflow,
  output logic                      ev_parity,
  output logic                      ev_notice_error,
  output logic                      ev_completion_error
);

endmodule
