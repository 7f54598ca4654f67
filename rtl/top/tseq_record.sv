// Record builder and queue. The builder stamps the fields from the resolve with the timestamp
// and writes them to the SRAM a cycle later, or drops and counts them when the queue is full.
// The read side prefetches into the head register, which drives the stream, and one spare
// register catches the read in flight when the head is held, so the stream can move a record
// every cycle. In AHB-Lite drain the same head is read through the registers instead.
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

  // SRAM through its wrapper
  output logic ram_write_enable,
  output logic [QUEUE_ADDR_BITS-1:0] ram_write_address,
  output logic [RECORD_BITS-1:0] ram_write_data,
  output logic ram_read_enable,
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
  logic spare_valid;
  logic [RECORD_BITS-1:0] spare;
  logic pop;
  logic read_room;
  logic read_after_pop;
  logic head_free;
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

  // Prefetch reads while the head and the spare have room after this cycle's pop. rec_ready
  // arrives late, so it enters the read enable through the last gate.
  assign pop = (rec_valid && rec_ready) || record_pop;
  assign read_pointer = read_base + read_pending;
  assign unread = write_pointer - read_pointer;
  assign read_room = !(head_valid && (read_pending || spare_valid)) || record_pop;
  assign read_after_pop = unread != '0 && rec_valid;
  assign ram_read_enable = (unread != '0 && read_room) || (read_after_pop && rec_ready);
  assign ram_read_address = read_pointer[QUEUE_ADDR_BITS-1:0];

  // Head and spare
  assign head_free = !head_valid || pop;
  assign head_valid_next = head_free ? (spare_valid || read_pending) : 1'b1;

  always_ff @(posedge clk) begin
    if (head_free && (spare_valid || read_pending)) begin
      rec_data <= spare_valid ? spare : ram_read_data;
    end
    if (read_pending) begin
      spare <= ram_read_data;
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
      head_valid <= 1'b0;
      spare_valid <= 1'b0;
      rec_valid <= 1'b0;
    end else begin
      if (ram_write_enable) begin
        write_pointer <= write_pointer + 1'b1;
      end
      read_base <= read_pointer;
      pop_base <= pop_base + pop_pending;
      pop_pending <= pop;
      read_pending <= ram_read_enable;
      head_valid <= head_valid_next;
      spare_valid <= head_free ? 1'b0 : (spare_valid || read_pending);
      rec_valid <= head_valid_next && !drain_ahb_next;
    end
  end

  // Records queued, the head and the spare included
  assign count = write_pointer - pop_base - pop_pending;
  assign empty = count == '0;
  assign full = count == (QUEUE_ADDR_BITS+1)'(QUEUE_DEPTH);

endmodule
