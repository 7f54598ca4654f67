// Sequencer top. Eight tiles each turn four samples of the group into a map from entry state
// to exit state, and a registered tree of seven composers joins the maps into the group's map.
// A live bit and a start bit travel beside each group from the edge registers to the resolve
// loop, which steps the state only for live groups and begins each arm at INIT_STATE. Records
// of state changes and triggers queue in two SRAM banks, and the registers sit behind an AHB-Lite
// subordinate on hclk. The clocks of the tiles and composers are gated by the groups in them.
module tseq_top
  import tseq_pkg::*;
(
  input  logic clk,
  input  logic rst_n,

  // Samples
  input  logic [GROUP_DATA_BITS-1:0] smp_data,
  input  logic [NUM_TILES-1:0] smp_valid,

  // Cross-trigger
  input  logic xtr_arm,
  output logic xtr_trig,
  output logic [GROUP_INDEX_BITS-1:0] xtr_trig_pos,
  output logic [3:0] xtr_state,

  // AHB-Lite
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

  // Record stream
  output logic rec_valid,
  output logic [RECORD_BITS-1:0] rec_data,
  input  logic rec_ready,

  // Test
  input  logic scan_en,
  input  logic test_mode,
  input  logic [TOP_SCAN_CHAINS-1:0] scan_in,
  output logic [TOP_SCAN_CHAINS-1:0] scan_out
);

  localparam int LEVEL1_INDEX_BITS = TILE_INDEX_BITS + 1;
  localparam int LEVEL2_INDEX_BITS = TILE_INDEX_BITS + 2;
  localparam int LEVEL1_MAP_BITS = NUM_STATES * (STATE_BITS + 1 + LEVEL1_INDEX_BITS);
  localparam int LEVEL2_MAP_BITS = NUM_STATES * (STATE_BITS + 1 + LEVEL2_INDEX_BITS);
  localparam int GROUP_MAP_BITS = NUM_STATES * (STATE_BITS + 1 + GROUP_INDEX_BITS);

  // Edges from rst_n to the core's release after the synchronizer, and from a group's capture
  // to the resolve and to the record builder
  localparam int RESET_TAIL = 5;
  localparam int RESOLVE_DEPTH = 8;
  localparam int RECORD_DELAY = 10;
  localparam logic [TIMESTAMP_BITS-1:0] TIMESTAMP_START = '0 - TIMESTAMP_BITS'(RECORD_DELAY);

  // Core reset
  logic sync_rst_n;
  logic [RESET_TAIL-1:0] reset_tail;
  logic core_rst_n;
  logic tile_rst_n;

  // Groups
  logic twotile;
  logic [NUM_TILES-1:0] fed;
  logic capture_twotile;
  logic [NUM_TILES-1:0] capture_fed;
  logic [NUM_TILES-1:0] valid_port;
  logic armed_capture;
  logic group_valid;
  logic group_partial;
  logic live_capture;
  logic start_capture;
  logic [RESOLVE_DEPTH:1] live_stage;
  logic [RESOLVE_DEPTH:1] start_stage;
  logic start_ahead;
  logic drop_event;
  logic drop_clear;
  logic [15:0] drop_count;
  logic [NUM_CHANNELS-1:0] last_sample;
  logic [NUM_CHANNELS-1:0] held_sample;
  logic [NUM_CHANNELS-1:0] tile0_prev;

  // Clock gates
  logic tile_busy;
  logic config_open;
  logic [NUM_TILES-1:0] tile_enable;
  logic [NUM_TILES-1:0] tile_clk;
  logic [NUM_COLUMNS-1:0] level1_enable;
  logic [NUM_COLUMNS-1:0] level1_clk;
  logic [1:0] level2_enable;
  logic [1:0] level2_clk;
  logic level3_clk;

  // Maps
  logic [TILE_MAP_BITS-1:0] tile_map [NUM_TILES];
  logic [LEVEL1_MAP_BITS-1:0] level1_map [NUM_COLUMNS];
  logic [LEVEL2_MAP_BITS-1:0] level2_map [2];
  logic [GROUP_MAP_BITS-1:0] group_map;

  // Configuration broadcast
  logic cfg_root_valid;
  logic [CFG_ADDR_BITS-1:0] cfg_root_addr;
  logic [CFG_DATA_BITS-1:0] cfg_root_data;
  logic cfg_spine_valid;
  logic [CFG_ADDR_BITS-1:0] cfg_spine_addr;
  logic [CFG_DATA_BITS-1:0] cfg_spine_data;
  logic cfg_store_pending;
  logic config_busy;

  // Control and status
  logic enable;
  logic trig_hold;
  logic drain_ahb_next;
  logic [STATE_BITS-1:0] init_state;
  logic arm_request;
  logic armed;
  logic first_pending;
  logic triggered;
  logic [STATE_BITS-1:0] state;
  logic quiescent;

  // Records
  logic record_write;
  logic [STATE_BITS-1:0] record_old_state;
  logic record_hit;
  logic [GROUP_INDEX_BITS-1:0] record_position;
  logic [TIMESTAMP_BITS-1:0] timestamp;
  logic record_busy;
  logic [QUEUE_ADDR_BITS:0] queue_count;
  logic queue_empty;
  logic queue_full;
  logic [15:0] lost_count;
  logic lost_clear;
  logic record_pop;
  logic head_valid;
  logic queue_write_enable;
  logic [QUEUE_ADDR_BITS-1:0] queue_write_address;
  logic [RECORD_BITS-1:0] queue_write_data;
  logic queue_read_enable;
  logic queue_read_on_ready;
  logic [QUEUE_ADDR_BITS-1:0] queue_read_address;
  logic [RECORD_BITS-1:0] ram_read_data;

  // Memory BIST
  logic bist_start;
  logic bist_busy;
  logic bist_done;
  logic bist_fail;
  logic bist_write_enable;
  logic [QUEUE_ADDR_BITS-1:0] bist_write_address;
  logic bist_write_value;
  logic bist_read_enable;
  logic [QUEUE_ADDR_BITS-1:0] bist_read_address;
  logic [QUEUE_ADDR_BITS-1:0] bist_log_address;
  logic [2:0] bist_log_element;
  logic [7:0] bist_log_count;
  logic [RECORD_BITS-1:0] bist_log_bits;

  // Crossing
  logic request;
  logic [9:0] request_address;
  logic request_write;
  logic [31:0] request_data;
  logic acknowledge;
  logic response_error;
  logic [31:0] response_data;

  // Core reset synchronizer and tail
  tseq_reset_sync u_core_reset_sync (
    .clk        (clk),
    .async_rst_n(rst_n),
    .test_mode  (test_mode),
    .sync_rst_n (sync_rst_n)
  );

  always_ff @(posedge clk) begin
    if (!sync_rst_n) begin
      reset_tail <= '0;
    end else begin
      reset_tail <= {reset_tail[RESET_TAIL-2:0], 1'b1};
    end
  end

  // The tail keeps the core in reset up to the eighth edge after rst_n rises. The tiles are
  // released at the third edge, so their own registered release lands while every tile gate
  // is still open.
  assign core_rst_n = sync_rst_n && reset_tail[RESET_TAIL-1];
  assign tile_rst_n = reset_tail[0];

  // Edge registers of the group
  assign fed = twotile ? NUM_TILES'(2'b11) : '1;

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      valid_port <= '0;
      armed_capture <= 1'b0;
    end else begin
      valid_port <= smp_valid;
      armed_capture <= armed;
    end
  end

  // A MODE write lands on the edge that captures a group, and that group still belongs to the old
  // mode, as its tiles and its last sample do. Its validity and drop are judged with the mode that
  // was set when it arrived, one register behind MODE.
  always_ff @(posedge clk) begin
    capture_twotile <= twotile;
  end

  assign capture_fed = capture_twotile ? NUM_TILES'(2'b11) : '1;

  // Live and start bits
  assign group_valid = &(valid_port | ~capture_fed);
  assign group_partial = |(valid_port & capture_fed) && !group_valid;
  assign live_capture = armed_capture && group_valid;
  assign start_capture = live_capture && first_pending;

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      live_stage <= '0;
      start_stage <= '0;
    end else begin
      live_stage <= {live_stage[RESOLVE_DEPTH-1:1], live_capture};
      start_stage <= {start_stage[RESOLVE_DEPTH-1:1], start_capture};
    end
  end

  assign start_ahead = start_capture || |start_stage[RESOLVE_DEPTH-1:1];

  // Dropped groups
  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      drop_event <= 1'b0;
      drop_count <= '0;
    end else begin
      drop_event <= group_partial;
      if (drop_clear) begin
        drop_count <= {15'd0, drop_event};
      end else if (drop_event && drop_count != '1) begin
        drop_count <= drop_count + 1'b1;
      end
    end
  end

  // Previous sample of tile 0, on the free-running clock
  always_ff @(posedge clk) begin
    if (twotile) begin
      last_sample <= smp_data[TWOTILE_SAMPLES*NUM_CHANNELS-1 -: NUM_CHANNELS];
    end else begin
      last_sample <= smp_data[GROUP_DATA_BITS-1 -: NUM_CHANNELS];
    end
  end

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      held_sample <= '0;
    end else if (group_valid) begin
      held_sample <= last_sample;
    end
  end

  assign tile0_prev = group_valid ? last_sample : held_sample;

  // Tile gates: armed, a live group in stages 1 to 5, a broadcast, or reset
  assign tile_busy = armed || live_capture || |live_stage[4:1];
  assign config_open = cfg_spine_valid || cfg_store_pending;

  for (genvar tile = 0; tile < NUM_TILES; tile++) begin : gen_tile_enable
    assign tile_enable[tile] = (fed[tile] && tile_busy) || config_open || !core_rst_n;
  end

  tseq_clock_gate u_tile_gate_0 (
    .clk      (clk),
    .enable   (tile_enable[0]),
    .scan_en  (scan_en),
    .gated_clk(tile_clk[0])
  );

  tseq_clock_gate u_tile_gate_1 (
    .clk      (clk),
    .enable   (tile_enable[1]),
    .scan_en  (scan_en),
    .gated_clk(tile_clk[1])
  );

  tseq_clock_gate u_tile_gate_2 (
    .clk      (clk),
    .enable   (tile_enable[2]),
    .scan_en  (scan_en),
    .gated_clk(tile_clk[2])
  );

  tseq_clock_gate u_tile_gate_3 (
    .clk      (clk),
    .enable   (tile_enable[3]),
    .scan_en  (scan_en),
    .gated_clk(tile_clk[3])
  );

  tseq_clock_gate u_tile_gate_4 (
    .clk      (clk),
    .enable   (tile_enable[4]),
    .scan_en  (scan_en),
    .gated_clk(tile_clk[4])
  );

  tseq_clock_gate u_tile_gate_5 (
    .clk      (clk),
    .enable   (tile_enable[5]),
    .scan_en  (scan_en),
    .gated_clk(tile_clk[5])
  );

  tseq_clock_gate u_tile_gate_6 (
    .clk      (clk),
    .enable   (tile_enable[6]),
    .scan_en  (scan_en),
    .gated_clk(tile_clk[6])
  );

  tseq_clock_gate u_tile_gate_7 (
    .clk      (clk),
    .enable   (tile_enable[7]),
    .scan_en  (scan_en),
    .gated_clk(tile_clk[7])
  );


  // Tiles
  tseq_tile u_tile_0 (
    .clk      (tile_clk[0]),
    .rst_n    (tile_rst_n),
    .smp_data (smp_data[0*TILE_DATA_BITS +: TILE_DATA_BITS]),
    .smp_prev (tile0_prev),
    .smp_valid(smp_valid[0]),
    .map_out  (tile_map[0]),
    .cfg_valid(cfg_spine_valid),
    .cfg_addr (cfg_spine_addr),
    .cfg_data (cfg_spine_data),
    .scan_en  (scan_en),
    .test_mode(test_mode),
    .scan_in  (scan_in[0*TILE_SCAN_CHAINS +: TILE_SCAN_CHAINS]),
    .scan_out (scan_out[0*TILE_SCAN_CHAINS +: TILE_SCAN_CHAINS])
  );

  tseq_tile u_tile_1 (
    .clk      (tile_clk[1]),
    .rst_n    (tile_rst_n),
    .smp_data (smp_data[1*TILE_DATA_BITS +: TILE_DATA_BITS]),
    .smp_prev (smp_data[1*TILE_DATA_BITS-NUM_CHANNELS +: NUM_CHANNELS]),
    .smp_valid(smp_valid[1]),
    .map_out  (tile_map[1]),
    .cfg_valid(cfg_spine_valid),
    .cfg_addr (cfg_spine_addr),
    .cfg_data (cfg_spine_data),
    .scan_en  (scan_en),
    .test_mode(test_mode),
    .scan_in  (scan_in[1*TILE_SCAN_CHAINS +: TILE_SCAN_CHAINS]),
    .scan_out (scan_out[1*TILE_SCAN_CHAINS +: TILE_SCAN_CHAINS])
  );

  tseq_tile u_tile_2 (
    .clk      (tile_clk[2]),
    .rst_n    (tile_rst_n),
    .smp_data (smp_data[2*TILE_DATA_BITS +: TILE_DATA_BITS]),
    .smp_prev (smp_data[2*TILE_DATA_BITS-NUM_CHANNELS +: NUM_CHANNELS]),
    .smp_valid(smp_valid[2]),
    .map_out  (tile_map[2]),
    .cfg_valid(cfg_spine_valid),
    .cfg_addr (cfg_spine_addr),
    .cfg_data (cfg_spine_data),
    .scan_en  (scan_en),
    .test_mode(test_mode),
    .scan_in  (scan_in[2*TILE_SCAN_CHAINS +: TILE_SCAN_CHAINS]),
    .scan_out (scan_out[2*TILE_SCAN_CHAINS +: TILE_SCAN_CHAINS])
  );

  tseq_tile u_tile_3 (
    .clk      (tile_clk[3]),
    .rst_n    (tile_rst_n),
    .smp_data (smp_data[3*TILE_DATA_BITS +: TILE_DATA_BITS]),
    .smp_prev (smp_data[3*TILE_DATA_BITS-NUM_CHANNELS +: NUM_CHANNELS]),
    .smp_valid(smp_valid[3]),
    .map_out  (tile_map[3]),
    .cfg_valid(cfg_spine_valid),
    .cfg_addr (cfg_spine_addr),
    .cfg_data (cfg_spine_data),
    .scan_en  (scan_en),
    .test_mode(test_mode),
    .scan_in  (scan_in[3*TILE_SCAN_CHAINS +: TILE_SCAN_CHAINS]),
    .scan_out (scan_out[3*TILE_SCAN_CHAINS +: TILE_SCAN_CHAINS])
  );

  tseq_tile u_tile_4 (
    .clk      (tile_clk[4]),
    .rst_n    (tile_rst_n),
    .smp_data (smp_data[4*TILE_DATA_BITS +: TILE_DATA_BITS]),
    .smp_prev (smp_data[4*TILE_DATA_BITS-NUM_CHANNELS +: NUM_CHANNELS]),
    .smp_valid(smp_valid[4]),
    .map_out  (tile_map[4]),
    .cfg_valid(cfg_spine_valid),
    .cfg_addr (cfg_spine_addr),
    .cfg_data (cfg_spine_data),
    .scan_en  (scan_en),
    .test_mode(test_mode),
    .scan_in  (scan_in[4*TILE_SCAN_CHAINS +: TILE_SCAN_CHAINS]),
    .scan_out (scan_out[4*TILE_SCAN_CHAINS +: TILE_SCAN_CHAINS])
  );

  tseq_tile u_tile_5 (
    .clk      (tile_clk[5]),
    .rst_n    (tile_rst_n),
    .smp_data (smp_data[5*TILE_DATA_BITS +: TILE_DATA_BITS]),
    .smp_prev (smp_data[5*TILE_DATA_BITS-NUM_CHANNELS +: NUM_CHANNELS]),
    .smp_valid(smp_valid[5]),
    .map_out  (tile_map[5]),
    .cfg_valid(cfg_spine_valid),
    .cfg_addr (cfg_spine_addr),
    .cfg_data (cfg_spine_data),
    .scan_en  (scan_en),
    .test_mode(test_mode),
    .scan_in  (scan_in[5*TILE_SCAN_CHAINS +: TILE_SCAN_CHAINS]),
    .scan_out (scan_out[5*TILE_SCAN_CHAINS +: TILE_SCAN_CHAINS])
  );

  tseq_tile u_tile_6 (
    .clk      (tile_clk[6]),
    .rst_n    (tile_rst_n),
    .smp_data (smp_data[6*TILE_DATA_BITS +: TILE_DATA_BITS]),
    .smp_prev (smp_data[6*TILE_DATA_BITS-NUM_CHANNELS +: NUM_CHANNELS]),
    .smp_valid(smp_valid[6]),
    .map_out  (tile_map[6]),
    .cfg_valid(cfg_spine_valid),
    .cfg_addr (cfg_spine_addr),
    .cfg_data (cfg_spine_data),
    .scan_en  (scan_en),
    .test_mode(test_mode),
    .scan_in  (scan_in[6*TILE_SCAN_CHAINS +: TILE_SCAN_CHAINS]),
    .scan_out (scan_out[6*TILE_SCAN_CHAINS +: TILE_SCAN_CHAINS])
  );

  tseq_tile u_tile_7 (
    .clk      (tile_clk[7]),
    .rst_n    (tile_rst_n),
    .smp_data (smp_data[7*TILE_DATA_BITS +: TILE_DATA_BITS]),
    .smp_prev (smp_data[7*TILE_DATA_BITS-NUM_CHANNELS +: NUM_CHANNELS]),
    .smp_valid(smp_valid[7]),
    .map_out  (tile_map[7]),
    .cfg_valid(cfg_spine_valid),
    .cfg_addr (cfg_spine_addr),
    .cfg_data (cfg_spine_data),
    .scan_en  (scan_en),
    .test_mode(test_mode),
    .scan_in  (scan_in[7*TILE_SCAN_CHAINS +: TILE_SCAN_CHAINS]),
    .scan_out (scan_out[7*TILE_SCAN_CHAINS +: TILE_SCAN_CHAINS])
  );

  // The hclk chain is not stitched yet
  assign scan_out[TOP_SCAN_CHAINS-1] = 1'b0;

  // Composer gates open for the live group entering each level
  for (genvar column = 0; column < NUM_COLUMNS; column++) begin : gen_level1_enable
    assign level1_enable[column] = live_stage[5] && fed[2*column];
  end

  assign level2_enable[0] = live_stage[6];
  assign level2_enable[1] = live_stage[6] && !twotile;

  tseq_clock_gate u_compose_gate_1_0 (
    .clk      (clk),
    .enable   (level1_enable[0]),
    .scan_en  (scan_en),
    .gated_clk(level1_clk[0])
  );

  tseq_clock_gate u_compose_gate_1_1 (
    .clk      (clk),
    .enable   (level1_enable[1]),
    .scan_en  (scan_en),
    .gated_clk(level1_clk[1])
  );

  tseq_clock_gate u_compose_gate_1_2 (
    .clk      (clk),
    .enable   (level1_enable[2]),
    .scan_en  (scan_en),
    .gated_clk(level1_clk[2])
  );

  tseq_clock_gate u_compose_gate_1_3 (
    .clk      (clk),
    .enable   (level1_enable[3]),
    .scan_en  (scan_en),
    .gated_clk(level1_clk[3])
  );

  tseq_clock_gate u_compose_gate_2_0 (
    .clk      (clk),
    .enable   (level2_enable[0]),
    .scan_en  (scan_en),
    .gated_clk(level2_clk[0])
  );

  tseq_clock_gate u_compose_gate_2_1 (
    .clk      (clk),
    .enable   (level2_enable[1]),
    .scan_en  (scan_en),
    .gated_clk(level2_clk[1])
  );

  tseq_clock_gate u_compose_gate_3 (
    .clk      (clk),
    .enable   (live_stage[7]),
    .scan_en  (scan_en),
    .gated_clk(level3_clk)
  );


  // Level 1: the two tiles of a column
  tseq_compose_stage #(.INDEX_BITS(TILE_INDEX_BITS)) u_compose_1_0 (
    .clk           (level1_clk[0]),
    .later_identity(1'b0),
    .earlier_map   (tile_map[0]),
    .later_map     (tile_map[1]),
    .composed_map  (level1_map[0])
  );

  tseq_compose_stage #(.INDEX_BITS(TILE_INDEX_BITS)) u_compose_1_1 (
    .clk           (level1_clk[1]),
    .later_identity(1'b0),
    .earlier_map   (tile_map[2]),
    .later_map     (tile_map[3]),
    .composed_map  (level1_map[1])
  );

  tseq_compose_stage #(.INDEX_BITS(TILE_INDEX_BITS)) u_compose_1_2 (
    .clk           (level1_clk[2]),
    .later_identity(1'b0),
    .earlier_map   (tile_map[4]),
    .later_map     (tile_map[5]),
    .composed_map  (level1_map[2])
  );

  tseq_compose_stage #(.INDEX_BITS(TILE_INDEX_BITS)) u_compose_1_3 (
    .clk           (level1_clk[3]),
    .later_identity(1'b0),
    .earlier_map   (tile_map[6]),
    .later_map     (tile_map[7]),
    .composed_map  (level1_map[3])
  );

  // Level 2: two columns
  tseq_compose_stage #(.INDEX_BITS(LEVEL1_INDEX_BITS)) u_compose_2_0 (
    .clk           (level2_clk[0]),
    .later_identity(twotile),
    .earlier_map   (level1_map[0]),
    .later_map     (level1_map[1]),
    .composed_map  (level2_map[0])
  );

  tseq_compose_stage #(.INDEX_BITS(LEVEL1_INDEX_BITS)) u_compose_2_1 (
    .clk           (level2_clk[1]),
    .later_identity(1'b0),
    .earlier_map   (level1_map[2]),
    .later_map     (level1_map[3]),
    .composed_map  (level2_map[1])
  );

  // Level 3: the group
  tseq_compose_stage #(.INDEX_BITS(LEVEL2_INDEX_BITS)) u_compose_3 (
    .clk           (level3_clk),
    .later_identity(twotile),
    .earlier_map   (level2_map[0]),
    .later_map     (level2_map[1]),
    .composed_map  (group_map)
  );

  // Resolve loop, arm control and cross-trigger outputs
  tseq_resolve u_resolve (
    .clk             (clk),
    .rst_n           (core_rst_n),
    .xtr_arm         (xtr_arm),
    .enable          (enable),
    .trig_hold       (trig_hold),
    .config_busy     (config_busy),
    .bist_busy       (bist_busy),
    .start_captured  (start_capture),
    .start_ahead     (start_ahead),
    .arm_request     (arm_request),
    .armed           (armed),
    .first_pending   (first_pending),
    .triggered       (triggered),
    .group_map       (group_map),
    .group_live      (live_stage[RESOLVE_DEPTH]),
    .group_start     (start_stage[RESOLVE_DEPTH]),
    .init_state      (init_state),
    .state           (state),
    .record_write    (record_write),
    .record_old_state(record_old_state),
    .record_hit      (record_hit),
    .record_position (record_position),
    .xtr_trig        (xtr_trig),
    .xtr_trig_pos    (xtr_trig_pos),
    .xtr_state       (xtr_state)
  );

  // Timestamp of the group now at the record builder
  tseq_timestamp #(
    .RESET_VALUE(TIMESTAMP_START)
  ) u_timestamp (
    .clk  (clk),
    .rst_n(core_rst_n),
    .count(timestamp)
  );

  // Record queue and stream
  tseq_record u_record (
    .clk              (clk),
    .rst_n            (core_rst_n),
    .record_write     (record_write),
    .old_state        (record_old_state),
    .new_state        (state),
    .hit              (record_hit),
    .position         (record_position),
    .timestamp        (timestamp),
    .drain_ahb_next   (drain_ahb_next),
    .bist_start       (bist_start),
    .lost_clear       (lost_clear),
    .record_pop       (record_pop),
    .ram_write_enable (queue_write_enable),
    .ram_write_address(queue_write_address),
    .ram_write_data   (queue_write_data),
    .ram_read_enable  (queue_read_enable),
    .ram_read_on_ready(queue_read_on_ready),
    .ram_read_address (queue_read_address),
    .ram_read_data    (ram_read_data),
    .busy             (record_busy),
    .count            (queue_count),
    .empty            (queue_empty),
    .full             (queue_full),
    .lost_count       (lost_count),
    .head_valid       (head_valid),
    .rec_ready        (rec_ready),
    .rec_valid        (rec_valid),
    .rec_data         (rec_data)
  );

  tseq_record_ram u_record_ram (
    .clk               (clk),
    .write_enable      (queue_write_enable),
    .write_address     (queue_write_address),
    .write_data        (queue_write_data),
    .read_enable       (queue_read_enable),
    .read_on_ready     (queue_read_on_ready),
    .rec_ready         (rec_ready),
    .read_address      (queue_read_address),
    .read_data         (ram_read_data),
    .bist_active       (bist_busy),
    .bist_write_enable (bist_write_enable),
    .bist_write_address(bist_write_address),
    .bist_write_value  (bist_write_value),
    .bist_read_enable  (bist_read_enable),
    .bist_read_address (bist_read_address)
  );

  tseq_mbist u_mbist (
    .clk              (clk),
    .rst_n            (core_rst_n),
    .scan_en          (scan_en),
    .start            (bist_start),
    .busy             (bist_busy),
    .done             (bist_done),
    .fail             (bist_fail),
    .ram_write_enable (bist_write_enable),
    .ram_write_address(bist_write_address),
    .ram_write_value  (bist_write_value),
    .ram_read_enable  (bist_read_enable),
    .ram_read_address (bist_read_address),
    .ram_read_data    (ram_read_data),
    .log_address      (bist_log_address),
    .log_element      (bist_log_element),
    .log_count        (bist_log_count),
    .log_bits         (bist_log_bits)
  );

  // Configuration broadcast: root in the registers, one stage on the spine
  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      cfg_spine_valid <= 1'b0;
      cfg_store_pending <= 1'b0;
    end else begin
      cfg_spine_valid <= cfg_root_valid;
      cfg_store_pending <= cfg_spine_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (cfg_root_valid) begin
      cfg_spine_addr <= cfg_root_addr;
      cfg_spine_data <= cfg_root_data;
    end
  end

  assign config_busy = cfg_root_valid || cfg_spine_valid || cfg_store_pending;

  // Quiescence for the writes that change what live groups see
  assign quiescent = !armed && !arm_request && !live_capture && live_stage == '0 &&
                     !record_write && !record_busy && !bist_busy && !config_busy;

  // Registers and the core half of the crossing
  tseq_regs u_regs (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .request        (request),
    .request_address(request_address),
    .request_write  (request_write),
    .request_data   (request_data),
    .acknowledge    (acknowledge),
    .response_error (response_error),
    .response_data  (response_data),
    .enable         (enable),
    .trig_hold      (trig_hold),
    .twotile        (twotile),
    .drain_ahb_next (drain_ahb_next),
    .init_state     (init_state),
    .bist_start     (bist_start),
    .lost_clear     (lost_clear),
    .drop_clear     (drop_clear),
    .record_pop     (record_pop),
    .cfg_valid      (cfg_root_valid),
    .cfg_addr       (cfg_root_addr),
    .cfg_data       (cfg_root_data),
    .cfg_stored     (cfg_store_pending),
    .quiescent      (quiescent),
    .armed          (armed),
    .triggered      (triggered),
    .state          (state),
    .bist_busy      (bist_busy),
    .bist_done      (bist_done),
    .bist_fail      (bist_fail),
    .bist_log_address(bist_log_address),
    .bist_log_element(bist_log_element),
    .bist_log_count (bist_log_count),
    .bist_log_bits  (bist_log_bits),
    .rec_valid      (rec_valid),
    .queue_count    (queue_count),
    .queue_empty    (queue_empty),
    .queue_full     (queue_full),
    .lost_count     (lost_count),
    .drop_count     (drop_count),
    .head_valid     (head_valid),
    .head_record    (rec_data)
  );

  // AHB-Lite subordinate on hclk
  tseq_ahb u_ahb (
    .hclk           (hclk),
    .hresetn        (hresetn),
    .hsel           (hsel),
    .haddr          (haddr),
    .htrans         (htrans),
    .hwrite         (hwrite),
    .hsize          (hsize),
    .hwdata         (hwdata),
    .hready         (hready),
    .hrdata         (hrdata),
    .hreadyout      (hreadyout),
    .hresp          (hresp),
    .rst_n          (rst_n),
    .core_released  (reset_tail[RESET_TAIL-1]),
    .test_mode      (test_mode),
    .request        (request),
    .request_address(request_address),
    .request_write  (request_write),
    .request_data   (request_data),
    .acknowledge    (acknowledge),
    .response_error (response_error),
    .response_data  (response_data)
  );

endmodule
