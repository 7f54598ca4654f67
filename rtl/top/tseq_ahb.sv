// AHB-Lite subordinate on hclk, and the hclk half of the crossing to the core registers.
// A word transfer is passed to the core as a return-to-zero request that holds its address
// and data until the synchronized acknowledge, and the response then ends the data phase.
// Bad transfers, and every transfer while the core is in reset, end with ERROR at once.
// rst_n clears this side's own reset synchronizer asynchronously, so a pulse of any width ends
// a waiting transfer with ERROR, and the core's release from its reset tail is synchronized
// beside it.
module tseq_ahb (
  input  logic hclk,
  input  logic hresetn,
  input  logic hsel,
  input  logic [11:0] haddr,
  input  logic [1:0] htrans,
  input  logic hwrite,
  input  logic [2:0] hsize,
  input  logic [31:0] hwdata,
  input  logic hready,
  output logic [31:0] hrdata,
  output logic hreadyout,
  output logic hresp,

  // Core reset and test
  input  logic rst_n,
  input  logic core_released,
  input  logic test_mode,

  // Crossing to the core registers
  output logic request,
  output logic [9:0] request_address,
  output logic request_write,
  output logic [31:0] request_data,
  input  logic acknowledge,
  input  logic response_error,
  input  logic [31:0] response_data
);

  typedef enum logic [1:0] {
    BUS_IDLE,
    BUS_DATA,
    BUS_WAIT,
    BUS_ERROR
  } bus_state_t;

  bus_state_t bus_state;
  logic reset_released;
  logic core_released_sync;
  logic core_ready;
  logic acknowledge_sync;
  logic transfer;
  logic transfer_bad;

  // Core reset seen on hclk
  tseq_reset_sync u_core_reset_sync (
    .clk        (hclk),
    .async_rst_n(rst_n),
    .test_mode  (test_mode),
    .sync_rst_n (reset_released)
  );

  tseq_sync u_core_release_sync (
    .clk     (hclk),
    .rst_n   (reset_released),
    .async_in(core_released),
    .sync_out(core_released_sync)
  );

  assign core_ready = reset_released && core_released_sync;

  // Reads high after hresetn, so no request starts before the acknowledge is seen low
  tseq_sync #(
    .RESET_VALUE(1'b1)
  ) u_acknowledge_sync (
    .clk     (hclk),
    .rst_n   (hresetn),
    .async_in(acknowledge),
    .sync_out(acknowledge_sync)
  );

  // Address phase
  assign transfer = hsel && hready && htrans[1];
  assign transfer_bad = hsize != 3'b010 || haddr[1:0] != 2'b00 || !core_ready;

  always_ff @(posedge hclk) begin
    if (!hresetn) begin
      bus_state <= BUS_IDLE;
      hreadyout <= 1'b1;
      hresp <= 1'b0;
      request <= 1'b0;
    end else begin
      case (bus_state)
        BUS_IDLE: begin
          hresp <= 1'b0;
          if (transfer && transfer_bad) begin
            hreadyout <= 1'b0;
            hresp <= 1'b1;
            bus_state <= BUS_ERROR;
          end else if (transfer) begin
            hreadyout <= 1'b0;
            bus_state <= BUS_DATA;
          end else begin
            hreadyout <= 1'b1;
          end
        end
        BUS_DATA: begin
          if (!core_ready) begin
            hresp <= 1'b1;
            bus_state <= BUS_ERROR;
          end else if (!acknowledge_sync) begin
            request <= 1'b1;
            bus_state <= BUS_WAIT;
          end
        end
        BUS_WAIT: begin
          if (!core_ready) begin
            request <= 1'b0;
            hresp <= 1'b1;
            bus_state <= BUS_ERROR;
          end else if (acknowledge_sync) begin
            request <= 1'b0;
            if (response_error) begin
              hresp <= 1'b1;
              bus_state <= BUS_ERROR;
            end else begin
              hreadyout <= 1'b1;
              bus_state <= BUS_IDLE;
            end
          end
        end
        default: begin
          hreadyout <= 1'b1;
          bus_state <= BUS_IDLE;
        end
      endcase
    end
  end

  // Transfer held for the core
  always_ff @(posedge hclk) begin
    if (bus_state == BUS_IDLE && transfer) begin
      request_address <= haddr[11:2];
      request_write <= hwrite;
    end
    if (bus_state == BUS_DATA && !acknowledge_sync) begin
      request_data <= hwdata;
    end
  end

  // Read data, held until the next response
  always_ff @(posedge hclk) begin
    if (bus_state == BUS_WAIT && core_ready && acknowledge_sync && !response_error) begin
      hrdata <= response_data;
    end
  end

endmodule
