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

  localparam int COMMIT_CHAIN_LSB = NUM_SLICES * SLICE_CHAINS;
  localparam int TOP_CHAIN_LSB = COMMIT_CHAIN_LSB + COMMIT_CHAINS;
  // only CONTROL[7:0] is writable among the core registers
  localparam int CORE_DATA_W = 2 * NUM_SLICES;
  localparam int REQUEST_W = 1 + 9 + CORE_DATA_W;
  localparam int RESPONSE_W = 1 + 32;

  // resets
  logic                                   core_reset_sync_n;
  logic                                   core_rst_n;
  logic                                   registers_rst_n;
  logic [NUM_PORTS-1:0]                   port_rst_n;
  logic [NUM_SLICES-1:0]                  slice_rst_n;
  logic                                   commit_rst_n;
  logic                                   apb_reset_n;

  // ingress
  logic [NUM_PORTS-1:0]                   ig_valid;
  logic [NUM_PORTS-1:0]                   ig_ready;
  logic [NUM_PORTS-1:0]                   ig_last;
  logic [NUM_PORTS-1:0][HDR_W-1:0]        ig_hdr;
  logic [NUM_PORTS-1:0][BEAT_W-1:0]       ig_data;
  logic [NUM_PORTS-1:0][NUM_SLICES-1:0]   queue_target;
  logic [NUM_PORTS-1:0][ADDR_W-1:SLICE_W] queue_addr;
  logic [NUM_PORTS-1:0]                   queue_force;
  logic [NUM_PORTS-1:0][SLOT_W-1:0]       queue_slot;
  logic [NUM_PORTS-1:0]                   queue_pop;
  logic [NUM_PORTS-1:0]                   framing_error;

  // ingress to the commit unit
  logic [NUM_PORTS-1:0]                   beat_valid;
  logic [NUM_PORTS-1:0]                   beat_second;
  logic [NUM_PORTS-1:0][SLOT_W-1:0]       beat_slot;
  logic [NUM_PORTS-1:0][BEAT_W-1:0]       beat_data;
  logic [NUM_PORTS-1:0]                   head_valid;
  logic [NUM_PORTS-1:0][ADDR_W-1:0]       head_addr;
  logic [NUM_PORTS-1:0][ATTR_W-1:0]       head_attr;
  logic [NUM_PORTS-1:0]                   slot_free;

  // crossbar to the slices
  logic [NUM_SLICES-1:0]                  hdr_valid;
  logic [NUM_SLICES-1:0][ADDR_W-1:SLICE_W] hdr_addr;
  logic [NUM_SLICES-1:0]                  hdr_force;
  logic [NUM_SLICES-1:0][PORT_W-1:0]      hdr_port;
  logic [NUM_SLICES-1:0][SLOT_W-1:0]      hdr_slot;
  logic [NUM_SLICES-1:0]                  fifo_credit;
  logic [NUM_SLICES-1:0][1:0]             admit_credit;

  // notices, completions and releases
  logic [NUM_SLICES-1:0]                  ntc_valid;
  logic                                   ntc_alloc;
  logic [ADDR_W-1:SLICE_W]                ntc_addr;
  logic [NUM_SLICES-1:0]                  ntc_credit;
  logic [NUM_SLICES-1:0][1:0]             slice_cpl_valid;
  logic [1:0][ENTRY_W-1:0]                cpl_entry;
  logic [NUM_EGRESS-1:0]                  rel_valid;
  logic [NUM_EGRESS-1:0][SLICE_W-1:0]     rel_slice;
  logic [NUM_EGRESS-1:0][MT_W-1:0]        rel_index;
  logic [NUM_EGRESS-1:0]                  rel_gen;
  logic [NUM_SLICES-1:0][NUM_EGRESS-1:0]  slice_rel_valid;

  // decisions and revokes
  logic [NUM_SLICES-1:0]                  dec_valid;
  logic [NUM_SLICES-1:0][PORT_W-1:0]      dec_port;
  logic [NUM_SLICES-1:0][SLOT_W-1:0]      dec_slot;
  logic [NUM_SLICES-1:0]                  dec_coherent;
  logic [NUM_SLICES-1:0][ENTRY_W-1:0]     dec_entry;
  logic [NUM_SLICES-1:0]                  dec_gen;
  logic [NUM_SLICES-1:0]                  rev_valid;
  logic [NUM_SLICES-1:0][PORT_W-1:0]      rev_port;
  logic [NUM_SLICES-1:0][SLOT_W-1:0]      rev_slot;
  logic [NUM_SLICES-1:0][MT_W-1:0]        rev_index;
  logic [NUM_SLICES-1:0]                  rev_gen;

  // status and configuration
  logic [NUM_SLICES-1:0]                  slice_init_done;
  logic                                   init_done;
  logic [NUM_SLICES-1:0]                  filter_enable;
  logic [NUM_SLICES-1:0]                  parity_inject;
  logic [NUM_SLICES-1:0]                  ev_memory;
  logic [NUM_SLICES-1:0]                  ev_coherent;
  logic [NUM_SLICES-1:0]                  ev_overflow;
  logic [NUM_SLICES-1:0]                  ev_parity;
  logic [NUM_SLICES-1:0]                  ev_notice_error;
  logic [NUM_SLICES-1:0]                  ev_completion_error;

  // register bridge
  logic                                   apb_running;
  logic                                   bridge_running;
  logic                                   core_ready;
  logic                                   request_push;
  logic [REQUEST_W-1:0]                   request_in;
  logic                                   request_valid;
  logic [REQUEST_W-1:0]                   request_out;
  logic                                   request_pop;
  logic                                   request_flush;
  logic                                   response_push;
  logic [RESPONSE_W-1:0]                  response_in;
  logic                                   response_valid;
  logic [RESPONSE_W-1:0]                  response_out;
  logic                                   response_pop;
  logic                                   response_flush;

  logic                                   unused_scan_in;

  // reset synchronizers
  iwa_reset_sync u_core_reset_sync (
    .clk        (clk),
    .async_rst_n(rst_n),
    .scan_en    (scan_en),
    .sync_rst_n (core_reset_sync_n)
  );

  // The core reset is registered once for each partition and group of top
  // logic, so that each copy can be placed by its loads. The copies are equal
  // and are kept apart in synthesis.
  always_ff @(posedge clk) begin
    core_rst_n <= core_reset_sync_n;
    registers_rst_n <= core_reset_sync_n;
    port_rst_n <= {NUM_PORTS{core_reset_sync_n}};
    slice_rst_n <= {NUM_SLICES{core_reset_sync_n}};
    commit_rst_n <= core_reset_sync_n;
  end

  iwa_reset_sync u_apb_reset_sync (
    .clk        (apb_clk),
    .async_rst_n(apb_rst_n),
    .scan_en    (scan_en),
    .sync_rst_n (apb_reset_n)
  );

  // ingress ports
  assign ig_valid = {ig3_valid, ig2_valid, ig1_valid, ig0_valid};
  assign ig_last = {ig3_last, ig2_last, ig1_last, ig0_last};
  assign ig_hdr = {ig3_hdr, ig2_hdr, ig1_hdr, ig0_hdr};
  assign ig_data = {ig3_data, ig2_data, ig1_data, ig0_data};
  assign ig0_ready = ig_ready[0];
  assign ig1_ready = ig_ready[1];
  assign ig2_ready = ig_ready[2];
  assign ig3_ready = ig_ready[3];

  for (genvar port = 0; port < NUM_PORTS; port++) begin : g_port
    iwa_ingress u_ingress (
      .clk          (clk),
      .rst_n        (port_rst_n[port]),
      .init_done    (init_done),
      .ig_valid     (ig_valid[port]),
      .ig_ready     (ig_ready[port]),
      .ig_last      (ig_last[port]),
      .ig_hdr       (ig_hdr[port]),
      .ig_data      (ig_data[port]),
      .queue_target (queue_target[port]),
      .queue_addr   (queue_addr[port]),
      .queue_force  (queue_force[port]),
      .queue_slot   (queue_slot[port]),
      .queue_pop    (queue_pop[port]),
      .beat_valid   (beat_valid[port]),
      .beat_second  (beat_second[port]),
      .beat_slot    (beat_slot[port]),
      .beat_data    (beat_data[port]),
      .head_valid   (head_valid[port]),
      .head_addr    (head_addr[port]),
      .head_attr    (head_attr[port]),
      .slot_free    (slot_free[port]),
      .framing_error(framing_error[port])
    );
  end

  // header crossbar
  iwa_header_crossbar u_header_crossbar (
    .clk         (clk),
    .rst_n       (core_rst_n),
    .port_target (queue_target),
    .port_addr   (queue_addr),
    .port_force  (queue_force),
    .port_slot   (queue_slot),
    .port_pop    (queue_pop),
    .slice_valid (hdr_valid),
    .slice_addr  (hdr_addr),
    .slice_force (hdr_force),
    .slice_port  (hdr_port),
    .slice_slot  (hdr_slot),
    .fifo_credit (fifo_credit),
    .admit_credit(admit_credit)
  );

  // notices
  iwa_update_router u_update_router (
    .clk       (clk),
    .rst_n     (core_rst_n),
    .init_done (init_done),
    .upd_valid (upd_valid),
    .upd_ready (upd_ready),
    .upd_alloc (upd_alloc),
    .upd_addr  (upd_addr),
    .ntc_valid (ntc_valid),
    .ntc_alloc (ntc_alloc),
    .ntc_addr  (ntc_addr),
    .ntc_credit(ntc_credit)
  );

  // completions
  iwa_completion_router u_completion_router (
    .clk        (clk),
    .rst_n      (core_rst_n),
    .cpl_valid  (cpl_valid),
    .cpl_id     (cpl_id),
    .slice_valid(slice_cpl_valid),
    .slice_entry(cpl_entry)
  );

  // releases
  iwa_release_router u_release_router (
    .rel_valid  (rel_valid),
    .rel_slice  (rel_slice),
    .slice_valid(slice_rel_valid)
  );

  // filter slices
  iwa_slice u_slice0 (
    .clk                (clk),
    .rst_n              (slice_rst_n[0]),
    .scan_en            (scan_en),
    .scan_in            (scan_in[0*SLICE_CHAINS +: SLICE_CHAINS]),
    .scan_out           (scan_out[0*SLICE_CHAINS +: SLICE_CHAINS]),
    .filter_enable      (filter_enable[0]),
    .parity_inject      (parity_inject[0]),
    .hdr_valid          (hdr_valid[0]),
    .hdr_addr           (hdr_addr[0]),
    .hdr_force          (hdr_force[0]),
    .hdr_port           (hdr_port[0]),
    .hdr_slot           (hdr_slot[0]),
    .fifo_credit        (fifo_credit[0]),
    .admit_credit       (admit_credit[0]),
    .ntc_valid          (ntc_valid[0]),
    .ntc_alloc          (ntc_alloc),
    .ntc_addr           (ntc_addr),
    .ntc_credit         (ntc_credit[0]),
    .cpl_valid          (slice_cpl_valid[0]),
    .cpl_entry          (cpl_entry),
    .rel_valid          (slice_rel_valid[0]),
    .rel_index          (rel_index),
    .rel_gen            (rel_gen),
    .dec_valid          (dec_valid[0]),
    .dec_port           (dec_port[0]),
    .dec_slot           (dec_slot[0]),
    .dec_coherent       (dec_coherent[0]),
    .dec_entry          (dec_entry[0]),
    .dec_gen            (dec_gen[0]),
    .rev_valid          (rev_valid[0]),
    .rev_port           (rev_port[0]),
    .rev_slot           (rev_slot[0]),
    .rev_index          (rev_index[0]),
    .rev_gen            (rev_gen[0]),
    .init_done          (slice_init_done[0]),
    .ev_memory          (ev_memory[0]),
    .ev_coherent        (ev_coherent[0]),
    .ev_overflow        (ev_overflow[0]),
    .ev_parity          (ev_parity[0]),
    .ev_notice_error    (ev_notice_error[0]),
    .ev_completion_error(ev_completion_error[0])
  );

  iwa_slice u_slice1 (
    .clk                (clk),
    .rst_n              (slice_rst_n[1]),
    .scan_en            (scan_en),
    .scan_in            (scan_in[1*SLICE_CHAINS +: SLICE_CHAINS]),
    .scan_out           (scan_out[1*SLICE_CHAINS +: SLICE_CHAINS]),
    .filter_enable      (filter_enable[1]),
    .parity_inject      (parity_inject[1]),
    .hdr_valid          (hdr_valid[1]),
    .hdr_addr           (hdr_addr[1]),
    .hdr_force          (hdr_force[1]),
    .hdr_port           (hdr_port[1]),
    .hdr_slot           (hdr_slot[1]),
    .fifo_credit        (fifo_credit[1]),
    .admit_credit       (admit_credit[1]),
    .ntc_valid          (ntc_valid[1]),
    .ntc_alloc          (ntc_alloc),
    .ntc_addr           (ntc_addr),
    .ntc_credit         (ntc_credit[1]),
    .cpl_valid          (slice_cpl_valid[1]),
    .cpl_entry          (cpl_entry),
    .rel_valid          (slice_rel_valid[1]),
    .rel_index          (rel_index),
    .rel_gen            (rel_gen),
    .dec_valid          (dec_valid[1]),
    .dec_port           (dec_port[1]),
    .dec_slot           (dec_slot[1]),
    .dec_coherent       (dec_coherent[1]),
    .dec_entry          (dec_entry[1]),
    .dec_gen            (dec_gen[1]),
    .rev_valid          (rev_valid[1]),
    .rev_port           (rev_port[1]),
    .rev_slot           (rev_slot[1]),
    .rev_index          (rev_index[1]),
    .rev_gen            (rev_gen[1]),
    .init_done          (slice_init_done[1]),
    .ev_memory          (ev_memory[1]),
    .ev_coherent        (ev_coherent[1]),
    .ev_overflow        (ev_overflow[1]),
    .ev_parity          (ev_parity[1]),
    .ev_notice_error    (ev_notice_error[1]),
    .ev_completion_error(ev_completion_error[1])
  );

  iwa_slice u_slice2 (
    .clk                (clk),
    .rst_n              (slice_rst_n[2]),
    .scan_en            (scan_en),
    .scan_in            (scan_in[2*SLICE_CHAINS +: SLICE_CHAINS]),
    .scan_out           (scan_out[2*SLICE_CHAINS +: SLICE_CHAINS]),
    .filter_enable      (filter_enable[2]),
    .parity_inject      (parity_inject[2]),
    .hdr_valid          (hdr_valid[2]),
    .hdr_addr           (hdr_addr[2]),
    .hdr_force          (hdr_force[2]),
    .hdr_port           (hdr_port[2]),
    .hdr_slot           (hdr_slot[2]),
    .fifo_credit        (fifo_credit[2]),
    .admit_credit       (admit_credit[2]),
    .ntc_valid          (ntc_valid[2]),
    .ntc_alloc          (ntc_alloc),
    .ntc_addr           (ntc_addr),
    .ntc_credit         (ntc_credit[2]),
    .cpl_valid          (slice_cpl_valid[2]),
    .cpl_entry          (cpl_entry),
    .rel_valid          (slice_rel_valid[2]),
    .rel_index          (rel_index),
    .rel_gen            (rel_gen),
    .dec_valid          (dec_valid[2]),
    .dec_port           (dec_port[2]),
    .dec_slot           (dec_slot[2]),
    .dec_coherent       (dec_coherent[2]),
    .dec_entry          (dec_entry[2]),
    .dec_gen            (dec_gen[2]),
    .rev_valid          (rev_valid[2]),
    .rev_port           (rev_port[2]),
    .rev_slot           (rev_slot[2]),
    .rev_index          (rev_index[2]),
    .rev_gen            (rev_gen[2]),
    .init_done          (slice_init_done[2]),
    .ev_memory          (ev_memory[2]),
    .ev_coherent        (ev_coherent[2]),
    .ev_overflow        (ev_overflow[2]),
    .ev_parity          (ev_parity[2]),
    .ev_notice_error    (ev_notice_error[2]),
    .ev_completion_error(ev_completion_error[2])
  );

  iwa_slice u_slice3 (
    .clk                (clk),
    .rst_n              (slice_rst_n[3]),
    .scan_en            (scan_en),
    .scan_in            (scan_in[3*SLICE_CHAINS +: SLICE_CHAINS]),
    .scan_out           (scan_out[3*SLICE_CHAINS +: SLICE_CHAINS]),
    .filter_enable      (filter_enable[3]),
    .parity_inject      (parity_inject[3]),
    .hdr_valid          (hdr_valid[3]),
    .hdr_addr           (hdr_addr[3]),
    .hdr_force          (hdr_force[3]),
    .hdr_port           (hdr_port[3]),
    .hdr_slot           (hdr_slot[3]),
    .fifo_credit        (fifo_credit[3]),
    .admit_credit       (admit_credit[3]),
    .ntc_valid          (ntc_valid[3]),
    .ntc_alloc          (ntc_alloc),
    .ntc_addr           (ntc_addr),
    .ntc_credit         (ntc_credit[3]),
    .cpl_valid          (slice_cpl_valid[3]),
    .cpl_entry          (cpl_entry),
    .rel_valid          (slice_rel_valid[3]),
    .rel_index          (rel_index),
    .rel_gen            (rel_gen),
    .dec_valid          (dec_valid[3]),
    .dec_port           (dec_port[3]),
    .dec_slot           (dec_slot[3]),
    .dec_coherent       (dec_coherent[3]),
    .dec_entry          (dec_entry[3]),
    .dec_gen            (dec_gen[3]),
    .rev_valid          (rev_valid[3]),
    .rev_port           (rev_port[3]),
    .rev_slot           (rev_slot[3]),
    .rev_index          (rev_index[3]),
    .rev_gen            (rev_gen[3]),
    .init_done          (slice_init_done[3]),
    .ev_memory          (ev_memory[3]),
    .ev_coherent        (ev_coherent[3]),
    .ev_overflow        (ev_overflow[3]),
    .ev_parity          (ev_parity[3]),
    .ev_notice_error    (ev_notice_error[3]),
    .ev_completion_error(ev_completion_error[3])
  );

  // commit unit
  iwa_commit u_commit (
    .clk         (clk),
    .rst_n       (commit_rst_n),
    .scan_en     (scan_en),
    .scan_in     (scan_in[COMMIT_CHAIN_LSB +: COMMIT_CHAINS]),
    .scan_out    (scan_out[COMMIT_CHAIN_LSB +: COMMIT_CHAINS]),
    .beat_valid  (beat_valid),
    .beat_second (beat_second),
    .beat_slot   (beat_slot),
    .beat_data   (beat_data),
    .head_valid  (head_valid),
    .head_slot   (beat_slot),
    .head_addr   (head_addr),
    .head_attr   (head_attr),
    .slot_free   (slot_free),
    .dec_valid   (dec_valid),
    .dec_port    (dec_port),
    .dec_slot    (dec_slot),
    .dec_coherent(dec_coherent),
    .dec_entry   (dec_entry),
    .dec_gen     (dec_gen),
    .rev_valid   (rev_valid),
    .rev_port    (rev_port),
    .rev_slot    (rev_slot),
    .rev_index   (rev_index),
    .rev_gen     (rev_gen),
    .rel_valid   (rel_valid),
    .rel_slice   (rel_slice),
    .rel_index   (rel_index),
    .rel_gen     (rel_gen),
    .eg0_valid   (eg0_valid),
    .eg0_hdr     (eg0_hdr),
    .eg0_data    (eg0_data),
    .eg0_credit  (eg0_credit),
    .eg1_valid   (eg1_valid),
    .eg1_hdr     (eg1_hdr),
    .eg1_data    (eg1_data),
    .eg1_credit  (eg1_credit)
  );

  // core registers
  iwa_core_registers u_core_registers (
    .clk                (clk),
    .rst_n              (registers_rst_n),
    .slice_init_done    (slice_init_done),
    .ev_memory          (ev_memory),
    .ev_coherent        (ev_coherent),
    .ev_overflow        (ev_overflow),
    .ev_parity          (ev_parity),
    .ev_notice_error    (ev_notice_error),
    .ev_completion_error(ev_completion_error),
    .ingress_error      (framing_error),
    .init_done          (init_done),
    .filter_enable      (filter_enable),
    .parity_inject      (parity_inject),
    .apb_running        (apb_running),
    .request_valid      (request_valid),
    .request_write      (request_out[REQUEST_W-1]),
    .request_address    (request_out[REQUEST_W-2:CORE_DATA_W]),
    .request_data       (request_out[CORE_DATA_W-1:0]),
    .request_pop        (request_pop),
    .request_flush      (request_flush),
    .response_push      (response_push),
    .response_error     (response_in[RESPONSE_W-1]),
    .response_data      (response_in[31:0])
  );

  // clock-domain bridge
  iwa_bridge_fifo #(.WIDTH(REQUEST_W)) u_request_fifo (
    .write_clk           (apb_clk),
    .write_reader_running(core_ready),
    .write_push          (request_push),
    .write_data          (request_in),
    .read_clk            (clk),
    .read_rst_n          (registers_rst_n),
    .read_flush          (request_flush),
    .read_pop            (request_pop),
    .read_valid          (request_valid),
    .read_data           (request_out)
  );

  iwa_bridge_fifo #(.WIDTH(RESPONSE_W)) u_response_fifo (
    .write_clk           (clk),
    .write_reader_running(apb_running),
    .write_push          (response_push),
    .write_data          (response_in),
    .read_clk            (apb_clk),
    .read_rst_n          (apb_reset_n),
    .read_flush          (response_flush),
    .read_pop            (response_pop),
    .read_valid          (response_valid),
    .read_data           (response_out)
  );

  // This synchronizer has no reset and keeps running through a core reset.
  // The APB side then refuses accesses during a core reset and holds them only
  // while the bridge leaves an APB reset.
  iwa_sync u_apb_running_sync (
    .clk     (clk),
    .rst_n   (1'b1),
    .async_in(apb_reset_n),
    .sync_out(apb_running)
  );

  iwa_sync u_bridge_running_sync (
    .clk     (apb_clk),
    .rst_n   (apb_reset_n),
    .async_in(apb_running),
    .sync_out(bridge_running)
  );

  // This synchronizer has no reset either, because it clears the request
  // FIFO's write pointer and must keep the core's state through an APB reset.
  iwa_sync u_core_ready_sync (
    .clk     (apb_clk),
    .rst_n   (1'b1),
    .async_in(init_done),
    .sync_out(core_ready)
  );

  // APB slave
  iwa_apb_slave #(.CORE_DATA_W(CORE_DATA_W)) u_apb_slave (
    .clk            (apb_clk),
    .rst_n          (apb_reset_n),
    .paddr          (apb_paddr),
    .psel           (apb_psel),
    .penable        (apb_penable),
    .pwrite         (apb_pwrite),
    .pwdata         (apb_pwdata),
    .prdata         (apb_prdata),
    .pready         (apb_pready),
    .pslverr        (apb_pslverr),
    .bridge_running (bridge_running),
    .core_ready     (core_ready),
    .request_push   (request_push),
    .request_write  (request_in[REQUEST_W-1]),
    .request_address(request_in[REQUEST_W-2:CORE_DATA_W]),
    .request_data   (request_in[CORE_DATA_W-1:0]),
    .response_valid (response_valid),
    .response_error (response_out[RESPONSE_W-1]),
    .response_data  (response_out[31:0]),
    .response_pop   (response_pop),
    .response_flush (response_flush)
  );

  // top chains, stitched at scan insertion
  assign scan_out[TOP_CHAINS-1:TOP_CHAIN_LSB] = '0;
  assign unused_scan_in = ^scan_in[TOP_CHAINS-1:TOP_CHAIN_LSB];

endmodule
