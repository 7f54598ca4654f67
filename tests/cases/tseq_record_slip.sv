// Test case: the 256-record derivative's queue with its read ahead removed. When the write takes
// the bank of the next read, the read waits one cycle (a plain slip), so with a record on every
// second group a backlog drains at one record in two cycles. The bench must fail on it.
module tseq_record
  import tseq_pkg::*;
(
  input  logic clk,
  input  logic rst_n,

  // Fields from the resolve
  input  logic record_write,
  input  logic [STATE_BITS-1:0] old_state,
  input  logic [STATE_BITS-1:0] new_state,
  input  logic hit,
  input  logic [GROUP_INDEX_BITS-1:0] position,
  input  logic [TIMESTAMP_BITS-1:0] timestamp,

  // Control
  input  logic drain_ahb_next,
  input  logic bist_start,
  input  logic lost_clear,
  input  logic record_pop,

  // SRAM banks through their wrapper. The record address's bit 0 selects the bank. The read is
  // made when ram_read_enable is high, or when ram_read_on_ready is high and rec_ready is, so
  // that the late rec_ready reaches the banks' chip enables through the last gate.
  output logic ram_write_enable,
  output logic [QUEUE_ADDR_BITS-1:0] ram_write_address,
  output logic [RECORD_BITS-1:0] ram_write_data,
  output logic ram_read_enable,
  output logic ram_read_on_ready,
  output logic [QUEUE_ADDR_BITS-1:0] ram_read_address,
  input  logic [RECORD_BITS-1:0] ram_read_data,

  // Status
  output logic busy,
  output logic [QUEUE_ADDR_BITS:0] count,
  output logic empty,
  output logic full,
  output logic [15:0] lost_count,
  output logic head_valid,

  // Stream
  input  logic rec_ready,
  output logic rec_valid,
  output logic [RECORD_BITS-1:0] rec_data
);

  localparam int SLOTS = 4;
  localparam int HELD = 4;

  logic build_valid;
  logic [STATE_BITS-1:0] build_old_state;
  logic [STATE_BITS-1:0] build_new_state;
  logic build_hit;
  logic [GROUP_INDEX_BITS-1:0] build_position;
  logic [TIMESTAMP_BITS-1:0] build_timestamp;
  logic overflow;
  logic dropped;

  logic [QUEUE_ADDR_BITS:0] write_pointer;
  logic [QUEUE_ADDR_BITS:0] read_base;
  logic [QUEUE_ADDR_BITS:0] read_pointer;
  logic [QUEUE_ADDR_BITS:0] pop_base;
  logic pop_pending;
  logic [QUEUE_ADDR_BITS:0] unread;
  logic read_pending;
  logic [1:0] pending_slot;
  logic meet;
  logic [2:0] held;
  logic [2:0] held_after_removal;
  logic normal_room;
  logic normal_room_on_ready;
  logic read_now;
  logic [SLOTS-1:0] slot_valid;
  logic [RECORD_BITS-1:0] slot_data [SLOTS];
  logic [1:0] next_slot;
  logic next_in_slot;
  logic next_arriving;
  logic [RECORD_BITS-1:0] next_record;
  logic pop;
  logic head_free;
  logic head_load;
  logic head_valid_next;

  // Builder
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      build_valid <= 1'b0;
    end else begin
      build_valid <= record_write;
    end
  end

  always_ff @(posedge clk) begin
    if (record_write) begin
      build_old_state <= old_state;
      build_new_state <= new_state;
      build_hit <= hit;
      build_position <= position;
      build_timestamp <= timestamp;
    end
  end

  assign busy = build_valid;

  // Write or drop
  assign ram_write_enable = build_valid && !full;
  assign dropped = build_valid && full;
  assign ram_write_address = write_pointer[QUEUE_ADDR_BITS-1:0];
  assign ram_write_data = {
    1'b0,
    overflow,
    build_position,
    build_hit,
    4'(build_new_state),
    4'(build_old_state),
    build_timestamp
  };

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      overflow <= 1'b0;
      lost_count <= '0;
    end else begin
      if (dropped) begin
        overflow <= 1'b1;
      end else if (ram_write_enable) begin
        overflow <= 1'b0;
      end
      if (lost_clear) begin
        lost_count <= {15'd0, dropped};
      end else if (dropped && lost_count != '1) begin
        lost_count <= lost_count + 1'b1;
      end
    end
  end

  // Read pointer: the next record in order that has not been read
  assign read_pointer = read_base + (QUEUE_ADDR_BITS+1)'(read_pending);
  assign unread = write_pointer - read_pointer;

  // The write takes the bank of the next read, which then waits
  assign meet = ram_write_enable && write_pointer[0] == read_pointer[0] && unread != '0;

  // Room in the head and the slots after this cycle's removal, counting the read that arrives now.
  // rec_ready is kept out of the counts.
  assign held = 3'(head_valid) + 3'(slot_valid[0]) + 3'(slot_valid[1]) + 3'(slot_valid[2]) +
                3'(slot_valid[3]) + 3'(read_pending);
  assign held_after_removal = held - 3'(record_pop);
  assign normal_room = held_after_removal <= 3'(HELD - 1);
  assign normal_room_on_ready = held_after_removal == 3'(HELD) && rec_valid;

  // A read is made with a record waiting, room, and its bank free of the write
  assign ram_read_enable = unread != '0 && !meet && normal_room;
  assign ram_read_on_ready = unread != '0 && !meet && normal_room_on_ready;
  assign read_now = ram_read_enable || (ram_read_on_ready && rec_ready);
  assign ram_read_address = read_pointer[QUEUE_ADDR_BITS-1:0];

  // Head: the next record in order, from its slot or from the bank read that arrives now
  assign pop = (rec_valid && rec_ready) || record_pop;
  assign head_free = !head_valid || pop;
  assign next_in_slot = slot_valid[next_slot];
  assign next_arriving = read_pending && pending_slot == next_slot;
  assign next_record = next_in_slot ? slot_data[next_slot] : ram_read_data;
  assign head_load = head_free && (next_in_slot || next_arriving);
  assign head_valid_next = head_free ? (next_in_slot || next_arriving) : 1'b1;

  always_ff @(posedge clk) begin
    if (head_load) begin
      rec_data <= next_record;
    end
  end

  // A record that arrives and does not go to the head waits in its slot
  for (genvar slot = 0; slot < SLOTS; slot++) begin : gen_slot
    always_ff @(posedge clk) begin
      if (read_pending && pending_slot == 2'(slot) && !(head_load && !next_in_slot && next_slot == 2'(slot))) begin
        slot_data[slot] <= ram_read_data;
      end
    end
  end

  // Queue state; the BIST start empties the queue. The read and pop counts take each cycle's
  // read and pop one cycle late and add the registered pulse back in, so the late rec_ready
  // reaches only flip-flops and never an incrementer.
  always_ff @(posedge clk) begin
    if (!rst_n || bist_start) begin
      write_pointer <= '0;
      read_base <= '0;
      pop_base <= '0;
      pop_pending <= 1'b0;
      read_pending <= 1'b0;
      pending_slot <= '0;
      slot_valid <= '0;
      next_slot <= '0;
      head_valid <= 1'b0;
      rec_valid <= 1'b0;
    end else begin
      if (ram_write_enable) begin
        write_pointer <= write_pointer + 1'b1;
      end
      read_base <= read_pointer;
      pop_base <= pop_base + pop_pending;
      pop_pending <= pop;
      read_pending <= read_now;
      pending_slot <= ram_read_address[1:0];
      for (int slot = 0; slot < SLOTS; slot++) begin
        if (head_load && next_in_slot && next_slot == 2'(slot)) begin
          slot_valid[slot] <= 1'b0;
        end else if (read_pending && pending_slot == 2'(slot) && !(head_load && next_slot == 2'(slot))) begin
          slot_valid[slot] <= 1'b1;
        end
      end
      if (head_load) begin
        next_slot <= next_slot + 1'b1;
      end
      head_valid <= head_valid_next;
      rec_valid <= head_valid_next && !drain_ahb_next;
    end
  end

  // Records queued, the head and the slots included
  assign count = write_pointer - pop_base - pop_pending;
  assign empty = count == '0;
  assign full = count == (QUEUE_ADDR_BITS+1)'(QUEUE_DEPTH);

endmodule
