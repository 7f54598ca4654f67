// Control and status registers on the core clock, and the core half of the AHB-Lite crossing.
// A request seen through the synchronizer is decoded against the register map, and the
// acknowledge rises with the response once the access is done: at once for a register, after
// every tile has stored a configuration word, or once the head record is in its register.
// The acknowledge falls when the request does. After a reset no request is taken until the
// request line has been seen low, and a request withdrawn while waiting is never acknowledged.
module tseq_regs
  import tseq_pkg::*;
(
  input  logic clk,
  input  logic rst_n,

  // Crossing from the AHB-Lite side
  input  logic request,
  input  logic [9:0] request_address,
  input  logic request_write,
  input  logic [31:0] request_data,
  output logic acknowledge,
  output logic response_error,
  output logic [31:0] response_data,

  // Control
  output logic enable,
  output logic trig_hold,
  output logic twotile,
  output logic drain_ahb_next,
  output logic [STATE_BITS-1:0] init_state,
  output logic bist_start,
  output logic lost_clear,
  output logic drop_clear,
  output logic record_pop,

  // Broadcast root
  output logic cfg_valid,
  output logic [CFG_ADDR_BITS-1:0] cfg_addr,
  output logic [CFG_DATA_BITS-1:0] cfg_data,
  input  logic cfg_stored,

  // Status
  input  logic quiescent,
  input  logic armed,
  input  logic triggered,
  input  logic [STATE_BITS-1:0] state,
  input  logic bist_busy,
  input  logic bist_done,
  input  logic bist_fail,
  input  logic [QUEUE_ADDR_BITS-1:0] bist_log_address,
  input  logic [2:0] bist_log_element,
  input  logic [7:0] bist_log_count,
  input  logic [RECORD_BITS-1:0] bist_log_bits,
  input  logic rec_valid,
  input  logic [QUEUE_ADDR_BITS:0] queue_count,
  input  logic queue_empty,
  input  logic queue_full,
  input  logic [15:0] lost_count,
  input  logic [15:0] drop_count,
  input  logic head_valid,
  input  logic [RECORD_BITS-1:0] head_record
);

  // Word addresses
  localparam logic [9:0] CTRL_WORD = 10'h080;
  localparam logic [9:0] MODE_WORD = 10'h081;
  localparam logic [9:0] DRAIN_WORD = 10'h082;
  localparam logic [9:0] INIT_STATE_WORD = 10'h083;
  localparam logic [9:0] BIST_WORD = 10'h084;
  localparam logic [9:0] STATUS_WORD = 10'h085;
  localparam logic [9:0] LOST_COUNT_WORD = 10'h086;
  localparam logic [9:0] DROP_COUNT_WORD = 10'h087;
  localparam logic [9:0] REC_LO_WORD = 10'h088;
  localparam logic [9:0] REC_HI_WORD = 10'h089;
  localparam logic [9:0] BIST_LOG_WORD = 10'h08A;
  localparam logic [9:0] BIST_BITS_LO_WORD = 10'h08B;
  localparam logic [9:0] BIST_BITS_HI_WORD = 10'h08C;

  typedef enum logic [1:0] {
    ACCESS_IDLE,
    ACCESS_CONFIG,
    ACCESS_RECORD,
    ACCESS_DONE
  } access_state_t;

  access_state_t access_state;
  logic request_sync;
  logic idle_seen;
  logic start;
  logic write_start;
  logic held_free;
  logic is_config;
  logic is_record;
  logic config_accept;
  logic record_read;
  logic access_error;
  logic drain_ahb;
  logic [31:0] read_value;
  logic [31:0] status;

  // Reads high after a core reset, so no access starts before the request is seen low
  tseq_sync #(
    .RESET_VALUE(1'b1)
  ) u_request_sync (
    .clk     (clk),
    .rst_n   (rst_n),
    .async_in(request),
    .sync_out(request_sync)
  );

  // Decode
  assign start = access_state == ACCESS_IDLE && request_sync && idle_seen;
  assign write_start = start && request_write;
  assign held_free = quiescent && !rec_valid;
  assign is_config = request_address[9:7] == 3'd0 && request_address[6:0] <= 7'(CFG_TRIGGER_MASK);
  assign is_record = request_address == REC_LO_WORD || request_address == REC_HI_WORD;

  assign config_accept = write_start && is_config && quiescent;
  assign record_read = !request_write && is_record && drain_ahb && !queue_empty;
  assign bist_start = write_start && request_address == BIST_WORD && held_free && request_data[0];
  assign lost_clear = write_start && request_address == LOST_COUNT_WORD;
  assign drop_clear = write_start && request_address == DROP_COUNT_WORD;
  assign record_pop = access_state == ACCESS_RECORD && request_sync && head_valid && request_address == REC_HI_WORD;

  assign drain_ahb_next = (write_start && request_address == DRAIN_WORD && held_free) ? request_data[0] : drain_ahb;

  assign status = {
    7'd0,
    9'(queue_count),
    4'd0,
    4'(state),
    3'd0,
    queue_full,
    queue_empty,
    quiescent,
    triggered,
    armed
  };

  // Read value and refusal of a single-cycle access
  always_comb begin
    read_value = '0;
    access_error = 1'b0;
    case (request_address)
      CTRL_WORD: begin
        read_value[0] = enable;
        read_value[1] = trig_hold;
      end
      MODE_WORD: begin
        read_value[0] = twotile;
        access_error = request_write && !quiescent;
      end
      DRAIN_WORD: begin
        read_value[0] = drain_ahb;
        access_error = request_write && !held_free;
      end
      INIT_STATE_WORD: begin
        read_value[STATE_BITS-1:0] = init_state;
        access_error = request_write && !quiescent;
      end
      BIST_WORD: begin
        read_value[2:0] = {bist_fail, bist_done, bist_busy};
        access_error = request_write && !held_free;
      end
      STATUS_WORD: begin
        read_value = status;
        access_error = request_write;
      end
      LOST_COUNT_WORD: begin
        read_value[15:0] = lost_count;
      end
      DROP_COUNT_WORD: begin
        read_value[15:0] = drop_count;
      end
      REC_LO_WORD, REC_HI_WORD: begin
        access_error = request_write;
      end
      BIST_LOG_WORD: begin
        read_value[QUEUE_ADDR_BITS-1:0] = bist_log_address;
        read_value[10:8] = bist_log_element;
        read_value[23:16] = bist_log_count;
        access_error = request_write;
      end
      BIST_BITS_LO_WORD: begin
        read_value = bist_log_bits[31:0];
        access_error = request_write;
      end
      BIST_BITS_HI_WORD: begin
        read_value = bist_log_bits[63:32];
        access_error = request_write;
      end
      default: begin
        access_error = !is_config || (request_write && !quiescent);
      end
    endcase
  end

  // Access sequence
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      access_state <= ACCESS_IDLE;
      acknowledge <= 1'b0;
      response_error <= 1'b0;
      idle_seen <= 1'b0;
    end else begin
      if (!request_sync) begin
        idle_seen <= 1'b1;
      end
      case (access_state)
        ACCESS_IDLE: begin
          if (config_accept) begin
            access_state <= ACCESS_CONFIG;
          end else if (start && record_read) begin
            access_state <= ACCESS_RECORD;
          end else if (start) begin
            acknowledge <= 1'b1;
            response_error <= access_error;
            access_state <= ACCESS_DONE;
          end
        end
        ACCESS_CONFIG: begin
          if (!request_sync) begin
            access_state <= ACCESS_IDLE;
          end else if (cfg_stored) begin
            acknowledge <= 1'b1;
            response_error <= 1'b0;
            access_state <= ACCESS_DONE;
          end
        end
        ACCESS_RECORD: begin
          if (!request_sync) begin
            access_state <= ACCESS_IDLE;
          end else if (head_valid) begin
            acknowledge <= 1'b1;
            response_error <= 1'b0;
            access_state <= ACCESS_DONE;
          end
        end
        default: begin
          if (!request_sync) begin
            acknowledge <= 1'b0;
            access_state <= ACCESS_IDLE;
          end
        end
      endcase
    end
  end

  // Response data
  always_ff @(posedge clk) begin
    if (start) begin
      response_data <= read_value;
    end else if (access_state == ACCESS_RECORD && head_valid) begin
      response_data <= request_address == REC_HI_WORD ? head_record[63:32] : head_record[31:0];
    end
  end

  // Control registers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      enable <= 1'b0;
      trig_hold <= 1'b0;
      twotile <= 1'b0;
      drain_ahb <= 1'b0;
      init_state <= '0;
      cfg_valid <= 1'b0;
    end else begin
      if (write_start && !access_error) begin
        case (request_address)
          CTRL_WORD: begin
            enable <= request_data[0];
            trig_hold <= request_data[1];
          end
          MODE_WORD: twotile <= request_data[0];
          INIT_STATE_WORD: init_state <= request_data[STATE_BITS-1:0];
          default: ;
        endcase
      end
      drain_ahb <= drain_ahb_next;
      cfg_valid <= config_accept;
    end
  end

  // Broadcast root
  always_ff @(posedge clk) begin
    if (config_accept) begin
      cfg_addr <= request_address[CFG_ADDR_BITS-1:0];
      cfg_data <= request_data;
    end
  end

endmodule
