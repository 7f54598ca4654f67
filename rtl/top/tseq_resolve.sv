// Resolve loop and arm control. Every cycle the state register looks up its own entry in the
// composed map of the group leaving the tree, or the entry at INIT_STATE for the first group
// of an arm, and steps only for a live group. The first hit of an arm raises the trigger, ends
// the arm and halts the loop until the next arm's first group. A trigger counts against the
// current arm only when no first group of a newer arm is still waiting or in the pipeline.
module tseq_resolve
  import tseq_pkg::*;
(
  input  logic clk,
  input  logic rst_n,

  // Arm request and its conditions
  input  logic xtr_arm,
  input  logic enable,
  input  logic config_busy,
  input  logic bist_busy,
  input  logic start_captured,
  input  logic start_ahead,
  output logic arm_request,
  output logic armed,
  output logic first_pending,
  output logic triggered,

  // Group leaving the tree
  input  logic [NUM_STATES*(STATE_BITS+1+GROUP_INDEX_BITS)-1:0] group_map,
  input  logic group_live,
  input  logic group_start,
  input  logic [STATE_BITS-1:0] init_state,

  // Sequencer state and record fields
  output logic [STATE_BITS-1:0] state,
  output logic record_write,
  output logic [STATE_BITS-1:0] record_old_state,
  output logic record_hit,
  output logic [GROUP_INDEX_BITS-1:0] record_position,

  // Cross-trigger outputs
  output logic xtr_trig,
  output logic [GROUP_INDEX_BITS-1:0] xtr_trig_pos,
  output logic [3:0] xtr_state
);

  localparam int ENTRY_BITS = STATE_BITS + 1 + GROUP_INDEX_BITS;

  logic arm_port;
  logic rearm_blocked;
  logic arm_take;
  logic trigger_current;

  logic halted;
  logic running;
  logic [ENTRY_BITS-1:0] state_entry;
  logic [ENTRY_BITS-1:0] init_entry;
  logic [ENTRY_BITS-1:0] entry;
  logic [STATE_BITS-1:0] old_state;
  logic [STATE_BITS-1:0] new_state;
  logic hit;

  // Lookup
  assign state_entry = group_map[state*ENTRY_BITS +: ENTRY_BITS];
  assign init_entry = group_map[init_state*ENTRY_BITS +: ENTRY_BITS];
  assign entry = group_start ? init_entry : state_entry;
  assign old_state = group_start ? init_state : state;
  assign new_state = entry[STATE_BITS-1:0];

  // Qualification
  assign running = group_live && (group_start || !halted);
  assign hit = running && entry[STATE_BITS];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= '0;
      halted <= 1'b1;
    end else if (running) begin
      state <= new_state;
      halted <= entry[STATE_BITS];
    end
  end

  // Record fields
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      record_write <= 1'b0;
      record_hit <= 1'b0;
    end else begin
      record_write <= running && (new_state != old_state || entry[STATE_BITS]);
      record_hit <= hit;
    end
  end

  always_ff @(posedge clk) begin
    if (running) begin
      record_old_state <= old_state;
      record_position <= entry[ENTRY_BITS-1 -: GROUP_INDEX_BITS];
    end
  end

  // Cross-trigger outputs
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      xtr_trig <= 1'b0;
      xtr_trig_pos <= '0;
      xtr_state <= '0;
    end else begin
      xtr_trig <= record_hit;
      if (record_hit) begin
        xtr_trig_pos <= record_position;
      end
      xtr_state <= 4'(state);
    end
  end

  // Arm request
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      arm_port <= 1'b0;
    end else begin
      arm_port <= xtr_arm;
    end
  end

  assign arm_request = arm_port && enable;
  assign arm_take = arm_request && !armed && !rearm_blocked && !config_busy && !bist_busy;
  assign trigger_current = hit && !first_pending && !start_ahead;

  // Arm state
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      armed <= 1'b0;
      rearm_blocked <= 1'b0;
      first_pending <= 1'b0;
      triggered <= 1'b0;
    end else begin
      armed <= arm_take || (armed && arm_request && !trigger_current);
      rearm_blocked <= arm_request && (rearm_blocked || trigger_current);
      if (arm_take) begin
        first_pending <= 1'b1;
      end else if (start_captured) begin
        first_pending <= 1'b0;
      end
      if (arm_take) begin
        triggered <= 1'b0;
      end else if (trigger_current) begin
        triggered <= 1'b1;
      end
    end
  end

endmodule
