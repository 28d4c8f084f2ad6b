module iwa
  import iwa_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  apb_clk,
  input  logic                  apb_rst_n,

  // scan
  input  logic                  scan_en,
  input  logic [TOP_CHAINS-1:0] scan_in,
  output logic [TOP_CHAINS-1:0] scan_out,

  // ingress port 0
  input  logic                  ig0_valid,
  output logic                  ig0_ready,
  input  logic                  ig0_last,
  input  logic [HDR_W-1:0]      ig0_hdr,
  input  logic [BEAT_W-1:0]     ig0_data,

  // ingress port 1
  input  logic                  ig1_valid,
  output logic                  ig1_ready,
  input  logic                  ig1_last,
  input  logic [HDR_W-1:0]      ig1_hdr,
  input  logic [BEAT_W-1:0]     ig1_data,

  // ingress port 2
  input  logic                  ig2_valid,
  output logic                  ig2_ready,
  input  logic                  ig2_last,
  input  logic [HDR_W-1:0]      ig2_hdr,
  input  logic [BEAT_W-1:0]     ig2_data,

  // ingress port 3
  input  logic                  ig3_valid,
  output logic                  ig3_ready,
  input  logic                  ig3_last,
  input  logic [HDR_W-1:0]      ig3_hdr,
  input  logic [BEAT_W-1:0]     ig3_data,

  // egress port 0
  output logic                  eg0_valid,
  output logic [EG_HDR_W-1:0]   eg0_hdr,
  output logic [LINE_W-1:0]     eg0_data,
  input  logic                  eg0_credit,

  // egress port 1
  output logic                  eg1_valid,
  output logic [EG_HDR_W-1:0]   eg1_hdr,
  output logic [LINE_W-1:0]     eg1_data,
  input  logic                  eg1_credit,

  // notices from the home agent
  input  logic                  upd_valid,
  output logic                  upd_ready,
  input  logic                  upd_alloc,
  input  logic [ADDR_W-1:0]     upd_addr,

  // completions, two lanes
  input  logic [1:0]            cpl_valid,
  input  logic [2*TRK_W-1:0]    cpl_id,

  // APB
  input  logic [11:0]           apb_paddr,
  input  logic                  apb_psel,
  input  logic                  apb_penable,
  input  logic                  apb_pwrite,
  input  logic [31:0]           apb_pwdata,
  output logic [31:0]           apb_prdata,
  output logic                  apb_pready,
  output logic                  apb_pslverr
);

endmodule
