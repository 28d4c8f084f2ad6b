module iwa_ingress
  import iwa_pkg::*;
(
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    init_done,

  // ingress pins of one port
  input  logic                    ig_valid,
  output logic                    ig_ready,
  input  logic                    ig_last,
  input  logic [HDR_W-1:0]        ig_hdr,
  input  logic [BEAT_W-1:0]       ig_data,

  // head of the header queue, to the crossbar
  output logic [NUM_SLICES-1:0]   queue_target,
  output logic [ADDR_W-1:SLICE_W] queue_addr,
  output logic                    queue_force,
  output logic [SLOT_W-1:0]       queue_slot,
  input  logic                    queue_pop,

  // beats and headers to the commit unit
  output logic                    beat_valid,
  output logic                    beat_second,
  output logic [SLOT_W-1:0]       beat_slot,
  output logic [BEAT_W-1:0]       beat_data,
  output logic                    head_valid,
  output logic [ADDR_W-1:0]       head_addr,
  output logic [ATTR_W-1:0]       head_attr,
  input  logic                    slot_free,

  output logic                    framing_error
);

  localparam int INDEX_W = $clog2(HDR_QUEUE_DEPTH);
  localparam int COUNT_W = $clog2(HDR_QUEUE_DEPTH + 1);
  localparam int FREE_W = $clog2(SLOTS + 1);

  logic                  ready_q;
  logic                  in_write_q;
  logic                  in_write_d;
  logic                  accept;
  logic                  first_beat;
  logic                  second_beat;
  logic                  orphan_beat;
  logic                  force_coherent;

  logic [SLOT_W-1:0]     slot_q;
  logic                  slot_advance_q;
  logic [SLOT_W-1:0]     slot_current;
  logic [FREE_W-1:0]     free_q;
  logic                  take_q;
  logic [FREE_W-1:0]     free_now;
  logic                  free_left;
  logic                  slot_free_q;

  logic [ADDR_W-1:0]     entry_addr [HDR_QUEUE_DEPTH];
  logic                  entry_force [HDR_QUEUE_DEPTH];
  logic [SLOT_W-1:0]     entry_slot [HDR_QUEUE_DEPTH];
  logic [INDEX_W:0]      write_pointer_q;
  logic [INDEX_W:0]      read_pointer_q;
  logic [INDEX_W-1:0]    write_index;
  logic [INDEX_W-1:0]    read_index;
  logic [COUNT_W-1:0]    count;
  logic                  queue_full_q;
  logic                  queue_room;
  logic [NUM_SLICES-1:0] head_target_q;
  logic [NUM_SLICES-1:0] head_target_d;
  logic [NUM_SLICES-1:0] arriving_target;
  logic [NUM_SLICES-1:0] next_target;
  logic [NUM_SLICES-1:0] stay_target;
  logic [NUM_SLICES-1:0] popped_target;
  logic [INDEX_W-1:0]    next_index;
  logic                  ready_d;

  logic                  pin_valid_q;
  logic                  pin_second_q;
  logic [SLOT_W-1:0]     pin_slot_q;
  logic [BEAT_W-1:0]     pin_data_q;
  logic [ADDR_W-1:0]     pin_addr_q;
  logic [ATTR_W-1:0]     pin_attr_q;
  logic                  channel_valid_q;
  logic                  channel_second_q;
  logic [SLOT_W-1:0]     channel_slot_q;
  logic [BEAT_W-1:0]     channel_data_q;
  logic [ADDR_W-1:0]     channel_addr_q;
  logic [ATTR_W-1:0]     channel_attr_q;
  logic                  framing_error_q;

  // beat framing
  assign accept = ig_valid & ready_q;
  assign first_beat = accept & ~in_write_q & ~ig_last;
  assign orphan_beat = accept & ~in_write_q & ig_last;
  assign second_beat = accept & in_write_q;
  assign in_write_d = first_beat | (in_write_q & ~second_beat);

  // line slots, taken and freed in order
  // A beat reaches the slot counters one edge after it is accepted, which
  // keeps their adders off the late pins, and slot_current and free_now add
  // it back meanwhile. A freed slot comes from the far side of the block and
  // is registered before it counts.
  assign slot_current = slot_q + SLOT_W'(slot_advance_q);
  assign free_now = free_q - FREE_W'(take_q);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slot_q <= '0;
      slot_advance_q <= 1'b0;
      free_q <= FREE_W'(SLOTS);
      take_q <= 1'b0;
      slot_free_q <= 1'b0;
    end else begin
      slot_q <= slot_current;
      slot_advance_q <= second_beat;
      free_q <= free_now + FREE_W'(slot_free_q);
      take_q <= first_beat;
      slot_free_q <= slot_free;
    end
  end

  // header queue
  // The free entry at the write index takes the pins every cycle and becomes
  // part of the queue when a first beat is accepted. Its enable comes from
  // flops alone, which keeps the valid pin off a wide fan-out. The fill is
  // taken from the two pointers, so no adder follows the pins, and the full
  // flag is registered, so no subtraction comes before the enable.
  assign force_coherent = ig_hdr[HDR_FORCE_BIT];
  assign write_index = write_pointer_q[INDEX_W-1:0];
  assign read_index = read_pointer_q[INDEX_W-1:0];
  assign count = write_pointer_q - read_pointer_q;

  always_ff @(posedge clk) begin
    if (!queue_full_q) begin
      entry_addr[write_index] <= ig_hdr[ADDR_W-1:0];
      entry_force[write_index] <= force_coherent;
      entry_slot[write_index] <= slot_current;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer_q <= '0;
      read_pointer_q <= '0;
      queue_full_q <= 1'b0;
    end else begin
      write_pointer_q <= write_pointer_q + (INDEX_W + 1)'(first_beat);
      read_pointer_q <= read_pointer_q + (INDEX_W + 1)'(queue_pop);
      queue_full_q <= ~queue_pop & (queue_full_q | (first_beat & (count == COUNT_W'(HDR_QUEUE_DEPTH - 1))));
    end
  end

  assign queue_addr = entry_addr[read_index][ADDR_W-1:SLICE_W];
  assign queue_force = entry_force[read_index];
  assign queue_slot = entry_slot[read_index];

  // slice of the head, one-hot and zero while empty
  assign next_index = read_index + 1'b1;

  always_comb begin
    arriving_target = '0;
    next_target = '0;
    arriving_target[ig_hdr[SLICE_W-1:0]] = first_beat;
    next_target[entry_addr[next_index][SLICE_W-1:0]] = 1'b1;
  end

  assign stay_target = (count == '0) ? arriving_target : head_target_q;
  assign popped_target = (count == COUNT_W'(1)) ? arriving_target : next_target;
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
  // Freed slots count only once they are in free_q, so ready can rise up to
  // two cycles late.
  assign queue_room = (count < COUNT_W'(HDR_QUEUE_DEPTH - 1)) | (~first_beat & (count < COUNT_W'(HDR_QUEUE_DEPTH)))
                    | queue_pop;
  assign free_left = (free_now > FREE_W'(1)) | (~first_beat & (free_now != '0));
  assign ready_d = in_write_d | (init_done & queue_room & free_left);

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

  // The reset input also holds ready low, because ready_q is cleared one edge
  // after the logic behind it is reset.
  assign ig_ready = ready_q & rst_n;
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
    pin_slot_q <= slot_current;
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
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1) queue_pop |-> count != '0);
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1) (count == '0) == (head_target_q == '0));
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1) (count != '0) |-> head_target_q[entry_addr[read_index][SLICE_W-1:0]]);
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1) queue_full_q == (count == COUNT_W'(HDR_QUEUE_DEPTH)));
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1) free_q <= FREE_W'(SLOTS));
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1) first_beat |-> (count < COUNT_W'(HDR_QUEUE_DEPTH)) && (free_now != '0));

endmodule
