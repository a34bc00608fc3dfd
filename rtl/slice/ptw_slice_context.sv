// Walker context

module ptw_slice_context
  import ptw_pkg::*;
#(
  parameter int ENTRY_W = 3
) (
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,

  // Dispatch from the request queue
  input  logic load,
  input  logic [WALK_ID_W-1:0] load_id,
  input  logic [2:0] load_status,
  input  logic [INDEX_W-1:0] load_digits,
  input  logic [2:0] load_levels,
  input  logic [63:0] load_tombstone,
  input  logic [39:3] load_slot,
  input  logic [15:0] load_set_mask,
  input  logic [7:0] load_hash,
  input  logic [1:0] load_parent_high,

  // Step events, with the stage 1 outcome in the issue cycle
  input  logic issue,
  input  logic issue_replay,
  input  logic issue_wait,
  input  logic [ENTRY_W-1:0] wait_entry,
  input  logic step_present,
  input  logic step_replay,
  input  logic wake_valid,
  input  logic [ENTRY_W-1:0] wake_entry,
  input  logic step_next,
  input  logic [39:3] next_slot,
  input  logic [15:0] next_set_mask,
  input  logic [7:0] next_line_hash,
  input  logic [1:0] next_parent_high,
  input  logic step_end,
  input  logic [2:0] end_status,
  input  logic [36:0] end_address,
  input  logic retire,

  output logic idle,
  output logic ready,
  output logic done,
  output logic at_leaf,
  output logic [WALK_ID_W-1:0] id,
  output logic [2:0] status,
  output logic [2:0] level,
  output logic [39:3] slot,
  output logic [15:0] set_mask,
  output logic [7:0] hash,
  output logic [1:0] parent_high,
  output logic [5:0] digit,
  output logic [5:0] next_digit,
  output logic [63:0] tombstone
);

  typedef enum logic [2:0] {
    IDLE = 3'd0,
    READY = 3'd1,
    BUSY = 3'd2,
    WAIT = 3'd3,
    DONE = 3'd4
  } state_t;

  state_t state;
  logic [ENTRY_W-1:0] entry;
  logic [INDEX_W-1:0] digits;
  logic [2:0] levels;
  logic woken;
  logic state_enable;
  logic walk_clk;
  logic state_clk;

  assign woken = wake_valid && (state == WAIT) && (entry == wake_entry);
  // Open the gate on the step's presence in a stage, not on its outcome, to keep the enable early
  assign state_enable = load || issue || step_present || woken || retire;

  // Gate the walk fields and the step state apart
  ptw_icg u_walk_gate (
    .clk(clk),
    .enable(load || !rst_n),
    .test_enable(scan_en),
    .gated_clk(walk_clk)
  );

  ptw_icg u_state_gate (
    .clk(clk),
    .enable(state_enable || !rst_n),
    .test_enable(scan_en),
    .gated_clk(state_clk)
  );

  // Fixed walk fields
  always_ff @(posedge walk_clk) begin
    id <= load_id;
    levels <= load_levels;
    tombstone <= load_tombstone;
  end

  // Step state
  always_ff @(posedge state_clk) begin
    if (!rst_n) begin
      state <= IDLE;
    end else if (load) begin
      state <= (load_status == STATUS_DONE) ? READY : DONE;
    end else if (issue && issue_wait) begin
      state <= WAIT;
    end else if (issue && !issue_replay) begin
      state <= BUSY;
    end else if (step_replay || woken || step_next) begin
      state <= READY;
    end else if (step_end) begin
      state <= DONE;
    end else if (retire) begin
      state <= IDLE;
    end
  end

  // Walk progress
  // The slot address, set and predictor index of the next step are registered here, so that stage 1
  // starts from flops. The node itself is not kept, and the slot holds the last slot read once the walk ends.
  logic leaf;

  always_ff @(posedge state_clk) begin
    if (load) begin
      status <= load_status;
      level <= 3'd0;
      leaf <= load_levels == 3'd1;
      slot <= (load_status == STATUS_DONE) ? load_slot : '0;
      set_mask <= load_set_mask;
      hash <= load_hash;
      parent_high <= load_parent_high;
      digits <= load_digits;
    end else if (step_next) begin
      level <= level + 3'd1;
      leaf <= (level + 3'd2) == levels;
      slot <= next_slot;
      set_mask <= next_set_mask;
      hash <= next_line_hash ^ {level + 3'd1, 5'd0};
      parent_high <= next_parent_high;
      digits <= {digits[INDEX_W-7:0], 6'd0};
    end else if (step_end) begin
      status <= end_status;
      slot <= end_address;
    end
  end

  always_ff @(posedge state_clk) begin
    if (issue) begin
      entry <= wait_entry;
    end
  end

  assign idle = state == IDLE;
  assign ready = state == READY;
  assign done = state == DONE;
  assign at_leaf = leaf;
  assign digit = digits[INDEX_W-1:INDEX_W-6];
  assign next_digit = digits[INDEX_W-7:INDEX_W-12];

  // Check that events arrive only in the expected state
`ifndef SYNTHESIS
  // Start checking after four cycles of reset. State before it is arbitrary, and the
  // reset flops ahead of this block can pulse rst_n low for fewer from their own state.
  logic [1:0] reset_cycles = '0;
  logic checks_on = 1'b0;

  // Count only a known low, so that an unknown rst_n in four-state simulation restarts the count
  always_ff @(posedge clk) begin
    if (rst_n !== 1'b0) begin
      reset_cycles <= '0;
    end else if (reset_cycles != 2'd3) begin
      reset_cycles <= reset_cycles + 2'd1;
    end else begin
      checks_on <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst_n && checks_on) begin
      assert (!load || (state == IDLE))
        else $error("context loaded while busy");
      assert (!issue || (state == READY))
        else $error("context issued while not ready");
      assert (!(step_replay || step_next || step_end) || (state == BUSY))
        else $error("step event for a context without a step");
      assert (!(issue && issue_wait && issue_replay))
        else $error("step both waits and replays");
      assert ((state != READY) || (leaf == (level == (levels - 3'd1))))
        else $error("leaf flag disagrees with the level");
      assert (!retire || (state == DONE))
        else $error("context retired before its end");
    end
  end
`endif

endmodule
