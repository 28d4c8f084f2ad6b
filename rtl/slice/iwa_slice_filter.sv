module iwa_slice_filter
  import iwa_pkg::*;
#(
  parameter int LINE_ADDRESS_W = 38
) (
  input  logic                      clk,
  input  logic                      rst_n,

  // port requests for this edge
  input  logic                      lookup_read,
  input  logic                      notice_read,
  input  logic [SET_W-1:0]          set,

  // what was read at the last edge
  input  logic [LINE_ADDRESS_W-1:0] compare_line,
  input  logic                      lookup_pending,
  input  logic                      notice_alloc,
  input  logic                      parity_inject,

  output logic                      init_done,
  output logic                      write_due,
  output logic                      lookup_coherent,

  // events
  output logic                      parity_error,
  output logic                      overflow_event,
  output logic                      notice_error
);

  localparam int WAY_W = 2 + TAG_W;
  localparam int RAM_W = 4 * WAY_W;

  logic [SET_W-1:0]   init_set;
  logic               access;
  logic               write;
  logic [SET_W-1:0]   address;
  logic [2*RAM_W-1:0] read_data;
  logic [2*RAM_W-1:0] write_data;
  logic [TAG_W-1:0]   compare_tag;
  logic [WAYS-1:0]    way_good;
  logic [WAYS-1:0]    way_hit;
  logic [WAYS-1:0]    way_free;
  logic [WAYS-1:0]    lowest_free;
  logic [WAYS-1:0]    place;
  logic [WAYS-1:0]    clear;
  logic               any_hit;
  logic               any_bad;
  logic               any_free;
  logic               new_parity;
  logic [OVF_W-1:0]   counts [SETS];
  logic [OVF_W-1:0]   count;
  logic               count_write;
  logic [OVF_W-1:0]   count_value;
  logic [SET_W-1:0]   count_set;
  logic               overflow;
  logic               unmatched;
  logic               count_up;
  logic               count_down;

  // initialization sweep, then a write after every notice read
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      init_set <= '0;
      init_done <= 1'b0;
      write_due <= 1'b0;
    end else begin
      if (!init_done) begin
        init_set <= init_set + 1'b1;
        init_done <= &init_set;
      end
      write_due <= notice_read;
    end
  end

  assign access = !init_done || lookup_read || notice_read || write_due;
  assign write = !init_done || write_due;
  assign address = init_done ? set : init_set;

  // ways 0 to 3 in the low macro, 4 to 7 in the high one
  iwa_sram_256x128 u_ram_low (
    .clk       (clk),
    .enable    (access),
    .write     (write),
    .address   (address),
    .write_data(write_data[RAM_W-1:0]),
    .read_data (read_data[RAM_W-1:0])
  );

  iwa_sram_256x128 u_ram_high (
    .clk       (clk),
    .enable    (access),
    .write     (write),
    .address   (address),
    .write_data(write_data[2*RAM_W-1:RAM_W]),
    .read_data (read_data[2*RAM_W-1:RAM_W])
  );

  // way checks on the macro outputs
  assign compare_tag = compare_line[LINE_ADDRESS_W-1:SET_W];
  assign new_parity = ^{1'b1, compare_tag};

  for (genvar w = 0; w < WAYS; w++) begin : g_way
    logic [WAY_W-1:0] way;
    logic [WAY_W-1:0] updated;

    assign way = read_data[w*WAY_W +: WAY_W];
    assign way_good[w] = !(^way);
    assign way_hit[w] = way_good[w] && way[TAG_W] && way[TAG_W-1:0] == compare_tag;
    assign way_free[w] = way_good[w] && !way[TAG_W];

    // parity_inject inverts the parity of the way that changes
    always_comb begin
      if (place[w]) begin
        updated = {new_parity ^ parity_inject, 1'b1, compare_tag};
      end else if (clear[w]) begin
        updated = {parity_inject, 1'b0, {TAG_W{1'b0}}};
      end else begin
        updated = way;
      end
    end

    // zeros, with good parity, during the sweep
    assign write_data[w*WAY_W +: WAY_W] = updated & {WAY_W{init_done}};
  end

  assign any_hit = |way_hit;
  assign any_bad = !(&way_good);
  assign any_free = |way_free;
  assign count = counts[compare_line[SET_W-1:0]];
  assign lookup_coherent = any_hit || any_bad || count != '0;

  // notice outcome
  always_comb begin
    lowest_free = '0;
    for (int w = 0; w < WAYS; w++) begin
      if (way_free[w] && lowest_free == '0) begin
        lowest_free[w] = 1'b1;
      end
    end
  end

  assign place = lowest_free & {WAYS{notice_alloc && !any_hit}};
  assign clear = way_hit & {WAYS{!notice_alloc}};

  // overflow count, saturating and then sticky at its maximum
  assign overflow = notice_alloc && !any_hit && !any_free;
  assign unmatched = !notice_alloc && !any_hit;
  assign count_up = overflow && !(&count);
  assign count_down = unmatched && count != '0 && !(&count);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      parity_error <= 1'b0;
      overflow_event <= 1'b0;
      notice_error <= 1'b0;
      count_write <= 1'b0;
    end else begin
      parity_error <= (lookup_pending || write_due) && any_bad;
      overflow_event <= write_due && overflow;
      notice_error <= write_due && (notice_alloc ? any_hit : unmatched && count == '0);
      count_write <= write_due && (count_up || count_down);
    end
  end

  always_ff @(posedge clk) begin
    count_value <= count_up ? count + 1'b1 : count - 1'b1;
  end

  // a count changes one edge after its macro write, still before the next read of the set
  assign count_set = init_done ? compare_line[SET_W-1:0] : init_set;

  always_ff @(posedge clk) begin
    if (count_write || !init_done) begin
      counts[count_set] <= count_value & {OVF_W{init_done}};
    end
  end

endmodule
