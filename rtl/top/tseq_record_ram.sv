// Record SRAM wrapper: the queue's ports, and the memory BIST's while it runs
module tseq_record_ram
  import tseq_pkg::*;
(
  input  logic clk,

  // Queue
  input  logic write_enable,
  input  logic [QUEUE_ADDR_BITS-1:0] write_address,
  input  logic [RECORD_BITS-1:0] write_data,
  input  logic read_enable,
  input  logic [QUEUE_ADDR_BITS-1:0] read_address,
  output logic [RECORD_BITS-1:0] read_data,

  // Memory BIST
  input  logic bist_active,
  input  logic bist_write_enable,
  input  logic [QUEUE_ADDR_BITS-1:0] bist_write_address,
  input  logic bist_write_value,
  input  logic bist_read_enable,
  input  logic [QUEUE_ADDR_BITS-1:0] bist_read_address
);

  logic ram_write_enable;
  logic [QUEUE_ADDR_BITS-1:0] ram_write_address;
  logic [RECORD_BITS-1:0] ram_write_data;
  logic ram_read_enable;
  logic [QUEUE_ADDR_BITS-1:0] ram_read_address;

  assign ram_write_enable = bist_active ? bist_write_enable : write_enable;
  assign ram_write_address = bist_active ? bist_write_address : write_address;
  assign ram_write_data = bist_active ? {RECORD_BITS{bist_write_value}} : write_data;
  assign ram_read_enable = bist_active ? bist_read_enable : read_enable;
  assign ram_read_address = bist_active ? bist_read_address : read_address;

  // Whole words only, so the bit mask is tied high
  fakeregfile_128x64 u_sram (
    .wclk     (clk),
    .wen_in   (ram_write_enable),
    .waddr_in (ram_write_address),
    .wdata_in (ram_write_data),
    .wmask_in ({RECORD_BITS{1'b1}}),
    .rclk     (clk),
    .ren_in   (ram_read_enable),
    .raddr_in (ram_read_address),
    .rdata_out(read_data)
  );

endmodule
