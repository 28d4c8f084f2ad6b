  // clocks and resets
  localparam real CLK_HALF_NS = 0.5555;
  localparam real APB_HALF_NS = 5.0;

  logic clk = 1'b0;
  logic apb_clk = 1'b0;
  logic rst_n = 1'b0;
  logic apb_rst_n = 1'b0;

  always #(CLK_HALF_NS) clk = ~clk;
  always #(APB_HALF_NS) apb_clk = ~apb_clk;

  // block pins, idle values from time 0
  logic [NUM_PORTS-1:0]  ig_valid = '0;
  wire  [NUM_PORTS-1:0]  ig_ready;
  logic [NUM_PORTS-1:0]  ig_last = '0;
  logic [HDR_W-1:0]      ig_hdr [NUM_PORTS] = '{default: '0};
  logic [BEAT_W-1:0]     ig_data [NUM_PORTS] = '{default: '0};
  wire  [NUM_EGRESS-1:0] eg_valid;
  wire  [EG_HDR_W-1:0]   eg_hdr [NUM_EGRESS];
  wire  [LINE_W-1:0]     eg_data [NUM_EGRESS];
  logic [NUM_EGRESS-1:0] eg_credit = '0;
  logic                  upd_valid = 1'b0;
  wire                   upd_ready;
  logic                  upd_alloc = 1'b0;
  logic [ADDR_W-1:0]     upd_addr = '0;
  logic [1:0]            cpl_valid = '0;
  logic [2*TRK_W-1:0]    cpl_id = '0;
  logic [11:0]           apb_paddr = '0;
  logic                  apb_psel = 1'b0;
  logic                  apb_penable = 1'b0;
  logic                  apb_pwrite = 1'b0;
  logic [31:0]           apb_pwdata = '0;
  wire  [31:0]           apb_prdata;
  wire                   apb_pready;
  wire                   apb_pslverr;
  logic                  scan_en = 1'b0;
  logic [TOP_CHAINS-1:0] scan_in = '0;
  wire  [TOP_CHAINS-1:0] scan_out;

  iwa dut (
    .clk        (clk),
    .rst_n      (rst_n),
    .apb_clk    (apb_clk),
    .apb_rst_n  (apb_rst_n),
    .scan_en    (scan_en),
    .scan_in    (scan_in),
    .scan_out   (scan_out),
    .ig0_valid  (ig_valid[0]),
    .ig0_ready  (ig_ready[0]),
    .ig0_last   (ig_last[0]),
    .ig0_hdr    (ig_hdr[0]),
    .ig0_data   (ig_data[0]),
    .ig1_valid  (ig_valid[1]),
    .ig1_ready  (ig_ready[1]),
    .ig1_last   (ig_last[1]),
    .ig1_hdr    (ig_hdr[1]),
    .ig1_data   (ig_data[1]),
    .ig2_valid  (ig_valid[2]),
    .ig2_ready  (ig_ready[2]),
    .ig2_last   (ig_last[2]),
    .ig2_hdr    (ig_hdr[2]),
    .ig2_data   (ig_data[2]),
    .ig3_valid  (ig_valid[3]),
    .ig3_ready  (ig_ready[3]),
    .ig3_last   (ig_last[3]),
    .ig3_hdr    (ig_hdr[3]),
    .ig3_data   (ig_data[3]),
    .eg0_valid  (eg_valid[0]),
    .eg0_hdr    (eg_hdr[0]),
    .eg0_data   (eg_data[0]),
    .eg0_credit (eg_credit[0]),
    .eg1_valid  (eg_valid[1]),
    .eg1_hdr    (eg_hdr[1]),
    .eg1_data   (eg_data[1]),
    .eg1_credit (eg_credit[1]),
    .upd_valid  (upd_valid),
    .upd_ready  (upd_ready),
    .upd_alloc  (upd_alloc),
    .upd_addr   (upd_addr),
    .cpl_valid  (cpl_valid),
    .cpl_id     (cpl_id),
    .apb_paddr  (apb_paddr),
    .apb_psel   (apb_psel),
    .apb_penable(apb_penable),
    .apb_pwrite (apb_pwrite),
    .apb_pwdata (apb_pwdata),
    .apb_prdata (apb_prdata),
    .apb_pready (apb_pready),
    .apb_pslverr(apb_pslverr)
  );
