// Record SRAM wrapper of the 256-record derivative: two single-port banks, even record addresses
// in bank 0 and odd ones in bank 1, with the queue's ports, and the memory BIST's while it runs.
// A bank's chip enable rises only on an access to it. In one cycle the write and the read always
// fall in different banks: the queue reads ahead when they would meet, and the BIST reads word a
// while it writes word a-1. The read data come from the bank read in the cycle before.
module tseq_record_ram
  import tseq_pkg::*;
(
  input  logic clk,

  // Queue
  input  logic write_enable,
  input  logic [QUEUE_ADDR_BITS-1:0] write_address,
  input  logic [RECORD_BITS-1:0] write_data,
  input  logic read_enable,
  input  logic read_on_ready,
  input  logic rec_ready,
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

  localparam int BANKS = 2;
  localparam int ROW_BITS = QUEUE_ADDR_BITS - 1;

  logic any_write;
  logic [QUEUE_ADDR_BITS-1:0] any_write_address;
  logic [RECORD_BITS-1:0] any_write_data;
  logic early_read;
  logic ready_read;
  logic [QUEUE_ADDR_BITS-1:0] any_read_address;
  logic read_bank;
  logic [RECORD_BITS-1:0] bank_read_data [BANKS];
  logic [BANKS-1:0] write_here;
  logic [BANKS-1:0] early_here;
  logic [BANKS-1:0] ready_here;
  logic [BANKS-1:0] chip_enable;
  logic [ROW_BITS-1:0] row [BANKS];

  assign any_write = bist_active ? bist_write_enable : write_enable;
  assign any_write_address = bist_active ? bist_write_address : write_address;
  assign any_write_data = bist_active ? {RECORD_BITS{bist_write_value}} : write_data;
  assign early_read = bist_active ? bist_read_enable : read_enable;
  assign ready_read = !bist_active && read_on_ready;
  assign any_read_address = bist_active ? bist_read_address : read_address;

  for (genvar bank = 0; bank < BANKS; bank++) begin : gen_enable
    assign write_here[bank] = any_write && any_write_address[0] == 1'(bank);
    assign early_here[bank] = write_here[bank] || (early_read && any_read_address[0] == 1'(bank));
    assign ready_here[bank] = ready_read && any_read_address[0] == 1'(bank);
    // rec_ready enters through the last gate
    assign chip_enable[bank] = early_here[bank] || (ready_here[bank] && rec_ready);
    assign row[bank] = write_here[bank] ? any_write_address[QUEUE_ADDR_BITS-1:1] : any_read_address[QUEUE_ADDR_BITS-1:1];
  end

  // Bank 0, even records
  fakeram7_128x64 u_bank0 (
    .clk    (clk),
    .ce_in  (chip_enable[0]),
    .we_in  (write_here[0]),
    .addr_in(row[0]),
    .wd_in  (any_write_data),
    .rd_out (bank_read_data[0])
  );

  // Bank 1, odd records
  fakeram7_128x64 u_bank1 (
    .clk    (clk),
    .ce_in  (chip_enable[1]),
    .we_in  (write_here[1]),
    .addr_in(row[1]),
    .wd_in  (any_write_data),
    .rd_out (bank_read_data[1])
  );

  // Bank of this cycle's read, whose data arrive in the next cycle
  always_ff @(posedge clk) begin
    read_bank <= any_read_address[0];
  end

  assign read_data = read_bank ? bank_read_data[1] : bank_read_data[0];

endmodule
