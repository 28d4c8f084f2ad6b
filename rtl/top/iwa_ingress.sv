module iwa_ingress
  import iwa_pkg::*;
(
  input  logic                clk,
  input  logic                rst_n,
  input  logic                init_done,

  // ingress pins of one port
  input  logic                ig_valid,
  output logic                ig_ready,
  input  logic                ig_last,
  input  logic [HDR_W-1:0]    ig_hdr,
  input  logic [BEAT_W-1:0]   ig_data,

  // head of the header queue, to the crossbar
  output logic [NUM_SLICES-1:0] queue_target,
  output logic [ADDR_W-1:0]   queue_addr,
  output logic                queue_force,
  output logic [SLOT_W-1:0]   queue_slot,
  input  logic                queue_pop,

  // beats and headers to the commit unit
  output logic                beat_valid,
  output logic                beat_second,
  output logic [SLOT_W-1:0]   beat_slot,
  output logic [BEAT_W-1:0]   beat_data,
  output logic                head_valid,
  output logic [ADDR_W-1:0]   head_addr,
  output logic [ATTR_W-1:0]   head_attr,
  input  logic                slot_free,

  output logic                framing_error
);

  localparam int INDEX_W = $clog2(HDR_QUEUE_DEPTH);
  localparam int COUNT_W = $clog2(HDR_QUEUE_DEPTH + 1);
  localparam int FREE_W = $clog2(SLOTS + 1);

  logic                ready_q;
  logic                in_write_q;
  logic                in_write_d;
  logic                accept;
  logic                first_beat;
  logic                second_beat;
  logic                orphan_beat;
  logic                force_coherent;

  logic [SLOT_W-1:0]   slot_q;
  logic [FREE_W-1:0]   free_q;
  logic [FREE_W-1:0]   free_after_take;

  logic [ADDR_W-1:0]   entry_addr [HDR_QUEUE_DEPTH];
  logic                entry_force [HDR_QUEUE_DEPTH];
  logic [SLOT_W-1:0]   entry_slot [HDR_QUEUE_DEPTH];
  logic [INDEX_W-1:0]  write_index_q;
  logic [INDEX_W-1:0]  read_index_q;
  logic [COUNT_W-1:0]  count_q;
  logic [COUNT_W-1:0]  count_after_push;
  logic                queue_full;
  logic                queue_room;
  logic [NUM_SLICES-1:0] head_target_q;
  logic [NUM_SLICES-1:0] head_target_d;
  logic [NUM_SLICES-1:0] arriving_target;
  logic [NUM_SLICES-1:0] next_target;
  logic [NUM_SLICES-1:0] stay_target;
  logic [NUM_SLICES-1:0] popped_target;
  logic [INDEX_W-1:0]  next_index;
  logic                ready_d;

  logic                pin_valid_q;
  logic                pin_second_q;
  logic [SLOT_W-1:0]   pin_slot_q;
  logic [BEAT_W-1:0]   pin_data_q;
  logic [ADDR_W-1:0]   pin_addr_q;
  logic [ATTR_W-1:0]   pin_attr_q;
  logic                channel_valid_q;
  logic                channel_second_q;
  logic [SLOT_W-1:0]   channel_slot_q;
  logic [BEAT_W-1:0]   channel_data_q;
  logic [ADDR_W-1:0]   channel_addr_q;
  logic [ATTR_W-1:0]   channel_attr_q;
  logic                framing_error_q;

  // beat framing
  assign accept = ig_valid & ready_q;
  assign first_beat = accept & ~in_write_q & ~ig_last;
  assign orphan_beat = accept & ~in_write_q & ig_last;
  assign second_beat = accept & in_write_q;
  assign in_write_d = first_beat | (in_write_q & ~second_beat);

  // line slots, taken and freed in order
  assign free_after_take = free_q - FREE_W'(first_beat);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slot_q <= '0;
      free_q <= FREE_W'(SLOTS);
    end else begin
      slot_q <= slot_q + SLOT_W'(second_beat);
      free_q <= free_after_take + FREE_W'(slot_free);
    end
  end

  // header queue
  // The free entry at the write index takes the pins every cycle and becomes
  // part of the queue when a first beat is accepted. Its enable comes from
  // flops alone, which keeps the valid pin off a wide fan-out.
  assign force_coherent = ig_hdr[HDR_FORCE_BIT];
  assign queue_full = count_q == COUNT_W'(HDR_QUEUE_DEPTH);

  always_ff @(posedge clk) begin
    if (!queue_full) begin
      entry_addr[write_index_q] <= ig_hdr[ADDR_W-1:0];
      entry_force[write_index_q] <= force_coherent;
      entry_slot[write_index_q] <= slot_q;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_index_q <= '0;
      read_index_q <= '0;
      count_q <= '0;
    end else begin
      write_index_q <= write_index_q + INDEX_W'(first_beat);
      read_index_q <= read_index_q + INDEX_W'(queue_pop);
      count_q <= count_after_push - COUNT_W'(queue_pop);
    end
  end

  assign count_after_push = count_q + COUNT_W'(first_beat);
  assign queue_addr = entry_addr[read_index_q];
  assign queue_force = entry_force[read_index_q];
  assign queue_slot = entry_slot[read_index_q];

  // slice of the head, one-hot and zero while empty
  assign next_index = read_index_q + 1'b1;

  always_comb begin
    arriving_target = '0;
    next_target = '0;
    arriving_target[ig_hdr[SLICE_W-1:0]] = first_beat;
    next_target[entry_addr[next_index][SLICE_W-1:0]] = 1'b1;
  end

  assign stay_target = (count_q == '0) ? arriving_target : head_target_q;
  assign popped_target = (count_q == COUNT_W'(1)) ? arriving_target : next_target;
  assign head_target_d = queue_pop ? popped_target : stay_target;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head_target_q <= '0;
    end else begin
      head_target_q <= head_target_d;
    end
  end

  assign queue_target = head_target_q;

  // ready
  // A slot freed in this cycle is left out, so ready can rise a cycle late
  // but the long return from the commit unit stays off the ready register.
  assign queue_room = (count_after_push < COUNT_W'(HDR_QUEUE_DEPTH)) | queue_pop;
  assign ready_d = in_write_d | (init_done & queue_room & (free_after_take != '0));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ready_q <= 1'b0;
      in_write_q <= 1'b0;
      framing_error_q <= 1'b0;
    end else begin
      ready_q <= ready_d;
      in_write_q <= in_write_d;
      framing_error_q <= orphan_beat | (second_beat & ~ig_last);
    end
  end

  assign ig_ready = ready_q;
  assign framing_error = framing_error_q;

  // pin registers and the channel stage to the commit unit
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pin_valid_q <= 1'b0;
      channel_valid_q <= 1'b0;
    end else begin
      pin_valid_q <= first_beat | second_beat;
      channel_valid_q <= pin_valid_q;
    end
  end

  always_ff @(posedge clk) begin
    pin_second_q <= second_beat;
    pin_slot_q <= slot_q;
    pin_data_q <= ig_data;
    pin_addr_q <= ig_hdr[ADDR_W-1:0];
    pin_attr_q <= ig_hdr[HDR_W-1:HDR_ATTR_LSB];
    channel_second_q <= pin_second_q;
    channel_slot_q <= pin_slot_q;
    channel_data_q <= pin_data_q;
    channel_addr_q <= pin_addr_q;
    channel_attr_q <= pin_attr_q;
  end

  assign beat_valid = channel_valid_q;
  assign beat_second = channel_second_q;
  assign beat_slot = channel_slot_q;
  assign beat_data = channel_data_q;
  assign head_valid = channel_valid_q & ~channel_second_q;
  assign head_addr = channel_addr_q;
  assign head_attr = channel_attr_q;

  // invariants
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1) queue_pop |-> count_q != '0);
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1) (count_q == '0) == (head_target_q == '0));
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1) (count_q != '0) |-> head_target_q[queue_addr[SLICE_W-1:0]]);
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1) free_q <= FREE_W'(SLOTS));
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1) first_beat |-> (count_q < COUNT_W'(HDR_QUEUE_DEPTH)) && (free_q != '0));

endmodule
