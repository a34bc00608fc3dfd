// Walk slice

module ptw_slice
  import ptw_pkg::*;
(
  input  logic clk,
  input  logic rst_n,

  input  logic walk_valid,
  output logic walk_ready,
  input  logic [WALK_ID_W-1:0] walk_id,
  input  logic [63:0] walk_root,
  input  logic [INDEX_W-1:0] walk_index,
  input  logic [2:0] walk_levels,
  input  logic [63:0] walk_tombstone,

  input  logic fill_valid,
  input  logic [3:0] fill_tag,
  input  logic [511:0] fill_data,

  output logic rdreq_valid,
  input  logic rdreq_ready,
  output logic [LINE_W-1:0] rdreq_addr,
  output logic [3:0] rdreq_tag,
  output logic rdreq_prefetch,

  output logic leaf_valid,
  input  logic leaf_ready,
  output logic [WALK_ID_W-1:0] leaf_id,
  output logic [2:0] leaf_status,
  output logic [2:0] leaf_level,
  output logic [SLOT_W-1:0] leaf_addr,
  output logic [63:0] leaf_data,

  input  logic [63:0] cfg_base,
  input  logic [LINE_W-1:0] cfg_window,
  input  logic [8:0] cfg_slot_offset,
  input  logic cfg_prefetch_en,
  input  logic cfg_flush,

  input  logic scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic test_mode,
  input  logic [SLICE_SCAN_CHAINS-1:0] scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [SLICE_SCAN_CHAINS-1:0] scan_out
);

  localparam int CONTEXT_W = $clog2(WALKERS);
  localparam int ENTRY_W = $clog2(OUTSTANDING);

  // Chains are stitched in the flow
  assign scan_out = '0;

  // Reset and configuration pin registers
  logic reset_n;
  logic flush;
  logic prefetch_enable;
  logic [63:0] base;
  logic [LINE_W-1:0] window;
  logic [8:0] slot_offset;

  always_ff @(posedge clk) begin
    reset_n <= rst_n;
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      flush <= 1'b0;
      prefetch_enable <= 1'b0;
    end else begin
      flush <= cfg_flush;
      prefetch_enable <= cfg_prefetch_en;
    end
  end

  always_ff @(posedge clk) begin
    base <= cfg_base;
    window <= cfg_window;
    slot_offset <= cfg_slot_offset;
  end

  // Window limits, precomputed from the quasi-static configuration
  logic [64:0] root_limit;
  logic [64:0] node_base;
  logic [64:0] node_limit;

  always_ff @(posedge clk) begin
    root_limit <= {1'b0, base} + {25'd0, window, 6'd0};
    node_base <= {1'b0, base} + 65'd2;
    node_limit <= {1'b0, base} + {25'd0, window, 6'd0} + 65'd2;
  end

  // Request queue
  logic head_valid;
  logic [WALK_ID_W-1:0] head_id;
  logic [2:0] head_status;
  logic [39:0] head_node;
  logic [INDEX_W-1:0] head_digits;
  logic [2:0] head_levels;
  logic [63:0] head_tombstone;
  logic head_take;

  ptw_slice_intake u_intake (
    .clk(clk),
    .rst_n(reset_n),
    .scan_en(scan_en),
    .walk_valid(walk_valid),
    .walk_ready(walk_ready),
    .walk_id(walk_id),
    .walk_root(walk_root),
    .walk_index(walk_index),
    .walk_levels(walk_levels),
    .walk_tombstone(walk_tombstone),
    .base(base),
    .root_limit(root_limit),
    .head_valid(head_valid),
    .head_id(head_id),
    .head_status(head_status),
    .head_node(head_node),
    .head_digits(head_digits),
    .head_levels(head_levels),
    .head_tombstone(head_tombstone),
    .head_take(head_take)
  );

  // Contexts and issue, which is stage 1
  logic issue_hold;
  logic leaf_allowed;
  logic issue_valid;
  logic [CONTEXT_W-1:0] issue_context;
  logic [39:3] issue_slot;
  logic [15:0] issue_set_mask;
  logic [7:0] issue_hash;
  logic [1:0] issue_parent_high;
  logic issue_leaf;

  logic step_replay;
  logic step_wait;
  logic [ENTRY_W-1:0] wait_entry;

  logic read_valid;
  logic [CONTEXT_W-1:0] read_context;
  logic read_replay;

  logic [CONTEXT_W-1:0] merge_context;
  logic [63:0] merge_tombstone;
  logic [5:0] merge_next_digit;

  logic decode_valid;
  logic [CONTEXT_W-1:0] decode_context;
  logic [39:3] decode_slot;
  logic decode_leaf;
  logic [63:0] decode_entry;
  logic decode_zero;
  logic decode_node;
  logic [7:0] decode_hash;
  logic decode_predicted;
  logic [31:0] decode_prediction;
  logic [1:0] decode_parent_high;
  logic [39:0] decode_child_base;

  logic step_next;
  logic [39:0] next_node;
  logic [39:3] next_slot;
  logic step_end;
  logic [2:0] end_status;
  logic [36:0] end_address;

  logic [LINE_W-1:0] send_line;
  logic send_held;

  logic write_valid;
  logic write_install;
  logic [ENTRY_W-1:0] write_entry;
  logic [LINE_W-1:0] write_line;
  logic [3:0] write_set;
  logic [1:0] write_way;
  logic [511:0] write_data;

  ptw_slice_walkers #(
    .CONTEXT_W(CONTEXT_W),
    .ENTRY_W(ENTRY_W)
  ) u_walkers (
    .clk(clk),
    .rst_n(reset_n),
    .scan_en(scan_en),
    .slot_offset(slot_offset),
    .head_valid(head_valid),
    .head_id(head_id),
    .head_status(head_status),
    .head_node(head_node),
    .head_digits(head_digits),
    .head_levels(head_levels),
    .head_tombstone(head_tombstone),
    .head_take(head_take),
    .issue_hold(issue_hold),
    .leaf_allowed(leaf_allowed),
    .issue_valid(issue_valid),
    .issue_context(issue_context),
    .issue_slot(issue_slot),
    .issue_set_mask(issue_set_mask),
    .issue_hash(issue_hash),
    .issue_parent_high(issue_parent_high),
    .issue_leaf(issue_leaf),
    .lookup_replay(step_replay),
    .lookup_wait(step_wait),
    .lookup_entry(wait_entry),
    .read_valid(read_valid),
    .read_context(read_context),
    .read_replay(read_replay),
    .wake_valid(write_valid),
    .wake_entry(write_entry),
    .decode_valid(decode_valid),
    .decode_context(decode_context),
    .decode_next(step_next),
    .decode_node(next_node),
    .decode_next_slot(next_slot),
    .decode_end(step_end),
    .decode_status(end_status),
    .decode_address(end_address),
    .merge_context(merge_context),
    .merge_tombstone(merge_tombstone),
    .merge_next_digit(merge_next_digit),
    .request_line(send_line),
    .request_held(send_held),
    .rdreq_valid(rdreq_valid),
    .rdreq_addr(rdreq_addr),
    .base(base[39:0]),
    .leaf_ready(leaf_ready),
    .leaf_valid(leaf_valid),
    .leaf_id(leaf_id),
    .leaf_status(leaf_status),
    .leaf_level(leaf_level),
    .leaf_addr(leaf_addr),
    .leaf_data(leaf_data)
  );

  // Stage 1
  logic [29:0] lookup_tag;
  logic [3:0] lookup_hit;
  logic [LINE_W-1:0] lookup_line;
  logic [OUTSTANDING-1:0] lookup_match;
  logic demand_free;
  logic [ENTRY_W-1:0] demand_entry;
  logic demand_allocate;
  logic join_valid;
  logic [ENTRY_W-1:0] join_entry;
  logic hit_valid;
  logic [39:3] hit_slot;
  logic [3:0] hit_set;
  logic [1:0] hit_way;
  logic prediction_valid;
  logic [31:0] prediction;

  ptw_slice_lookup #(
    .ENTRY_W(ENTRY_W)
  ) u_lookup (
    .issue_valid(issue_valid),
    .issue_slot(issue_slot),
    .issue_set_mask(issue_set_mask),
    .lookup_tag(lookup_tag),
    .lookup_hit(lookup_hit),
    .write_valid(write_valid),
    .write_install(write_install),
    .write_line(write_line),
    .write_set(write_set),
    .write_way(write_way),
    .lookup_line(lookup_line),
    .lookup_match(lookup_match),
    .demand_free(demand_free),
    .demand_entry(demand_entry),
    .demand_allocate(demand_allocate),
    .join_valid(join_valid),
    .join_entry(join_entry),
    .step_replay(step_replay),
    .step_wait(step_wait),
    .wait_entry(wait_entry),
    .hit_valid(hit_valid),
    .hit_slot(hit_slot),
    .hit_set(hit_set),
    .hit_way(hit_way)
  );

  // Tags and fills
  logic [ENTRY_W-1:0] fill_entry;
  logic [LINE_W-1:0] fill_entry_line;
  logic fill_entry_install;
  logic [LINE_W-1:0] probe_line;
  logic probe_busy;
  logic probe_present;
  logic [3:0] probe_set;
  logic [3:0] held_ways;

  ptw_slice_tags #(
    .ENTRY_W(ENTRY_W)
  ) u_tags (
    .clk(clk),
    .rst_n(reset_n),
    .scan_en(scan_en),
    .flush(flush),
    .lookup_set_mask(issue_set_mask),
    .lookup_tag(lookup_tag),
    .lookup_hit(lookup_hit),
    .fill_valid(fill_valid),
    .fill_tag(fill_tag),
    .fill_data(fill_data),
    .fill_entry(fill_entry),
    .fill_entry_line(fill_entry_line),
    .fill_entry_install(fill_entry_install),
    .probe_line(probe_line),
    .probe_busy(probe_busy),
    .probe_present(probe_present),
    .probe_set(probe_set),
    .held_ways(held_ways),
    .write_valid(write_valid),
    .write_install(write_install),
    .write_entry(write_entry),
    .write_line(write_line),
    .write_set(write_set),
    .write_way(write_way),
    .write_data(write_data)
  );

  // Outstanding lines
  logic prefetch_match;
  logic prefetch_free;
  logic prefetch_allocate;

  ptw_slice_outstanding #(
    .ENTRY_W(ENTRY_W)
  ) u_outstanding (
    .clk(clk),
    .rst_n(reset_n),
    .scan_en(scan_en),
    .flush(flush),
    .lookup_line(lookup_line),
    .lookup_match(lookup_match),
    .demand_free(demand_free),
    .demand_entry(demand_entry),
    .demand_allocate(demand_allocate),
    .join_valid(join_valid),
    .join_entry(join_entry),
    .prefetch_line(probe_line),
    .prefetch_match(prefetch_match),
    .prefetch_free(prefetch_free),
    .prefetch_allocate(prefetch_allocate),
    .fill_entry(fill_entry),
    .fill_entry_line(fill_entry_line),
    .fill_entry_install(fill_entry_install),
    .release_valid(write_valid),
    .release_entry(write_entry),
    .send_line(send_line),
    .send_held(send_held),
    .rdreq_valid(rdreq_valid),
    .rdreq_ready(rdreq_ready),
    .rdreq_addr(rdreq_addr),
    .rdreq_tag(rdreq_tag),
    .rdreq_prefetch(rdreq_prefetch)
  );

  // Stages 2 to 4 and the half-line banks
  logic bank0_ce;
  logic bank0_we;
  logic [5:0] bank0_addr;
  logic [255:0] bank0_wdata;
  logic [255:0] bank0_rdata;
  logic bank1_ce;
  logic bank1_we;
  logic [5:0] bank1_addr;
  logic [255:0] bank1_wdata;
  logic [255:0] bank1_rdata;

  ptw_slice_bank #(
    .CONTEXT_W(CONTEXT_W)
  ) u_bank (
    .clk(clk),
    .rst_n(reset_n),
    .scan_en(scan_en),
    .issue_valid(issue_valid),
    .issue_leaf(issue_leaf),
    .issue_hold(issue_hold),
    .leaf_allowed(leaf_allowed),
    .hit_valid(hit_valid),
    .hit_context(issue_context),
    .hit_slot(hit_slot),
    .hit_set(hit_set),
    .hit_way(hit_way),
    .hit_leaf(issue_leaf),
    .hit_hash(issue_hash),
    .hit_parent_high(issue_parent_high),
    .read_predicted(prediction_valid),
    .read_prediction(prediction),
    .write_valid(write_valid),
    .write_install(write_install),
    .write_set(write_set),
    .write_way(write_way),
    .write_data(write_data),
    .probe_set(probe_set),
    .held_ways(held_ways),
    .read_valid(read_valid),
    .read_context(read_context),
    .read_replay(read_replay),
    .merge_context(merge_context),
    .merge_tombstone(merge_tombstone),
    .merge_next_digit(merge_next_digit),
    .node_base(node_base[39:0]),
    .slot_offset(slot_offset),
    .decode_valid(decode_valid),
    .decode_context(decode_context),
    .decode_slot(decode_slot),
    .decode_leaf(decode_leaf),
    .decode_entry(decode_entry),
    .decode_zero(decode_zero),
    .decode_node(decode_node),
    .decode_hash(decode_hash),
    .decode_predicted(decode_predicted),
    .decode_prediction(decode_prediction),
    .decode_parent_high(decode_parent_high),
    .decode_child_base(decode_child_base),
    .bank0_ce(bank0_ce),
    .bank0_we(bank0_we),
    .bank0_addr(bank0_addr),
    .bank0_wdata(bank0_wdata),
    .bank0_rdata(bank0_rdata),
    .bank1_ce(bank1_ce),
    .bank1_we(bank1_we),
    .bank1_addr(bank1_addr),
    .bank1_wdata(bank1_wdata),
    .bank1_rdata(bank1_rdata)
  );

  ptw_sram_64x256 u_bank0 (
    .clk(clk),
    .ce(bank0_ce),
    .we(bank0_we),
    .addr(bank0_addr),
    .wdata(bank0_wdata),
    .rdata(bank0_rdata)
  );

  ptw_sram_64x256 u_bank1 (
    .clk(clk),
    .ce(bank1_ce),
    .we(bank1_we),
    .addr(bank1_addr),
    .wdata(bank1_wdata),
    .rdata(bank1_rdata)
  );

  // Stage 4
  logic train_valid;
  logic train_reach;
  logic [31:0] train_word;

  ptw_slice_decode u_decode (
    .decode_valid(decode_valid),
    .decode_slot(decode_slot),
    .decode_leaf(decode_leaf),
    .decode_entry(decode_entry),
    .decode_zero(decode_zero),
    .decode_node(decode_node),
    .decode_parent_high(decode_parent_high),
    .decode_child_base(decode_child_base),
    .node_base(node_base),
    .node_limit(node_limit),
    .step_next(step_next),
    .next_node(next_node),
    .next_slot(next_slot),
    .step_end(step_end),
    .end_status(end_status),
    .end_address(end_address),
    .train_valid(train_valid),
    .train_reach(train_reach),
    .train_word(train_word)
  );

  // Predictor
  logic predictor_ce;
  logic predictor_we;
  logic [7:0] predictor_addr;
  logic [31:0] predictor_wdata;
  logic [31:0] predictor_rdata;

  ptw_slice_predictor u_prediction (
    .clk(clk),
    .rst_n(reset_n),
    .scan_en(scan_en),
    .flush(flush),
    .prefetch_enable(prefetch_enable),
    .window(window),
    .issue_valid(issue_valid),
    .issue_leaf(issue_leaf),
    .issue_hash(issue_hash),
    .issue_parent_high(issue_parent_high),
    .prediction_valid(prediction_valid),
    .prediction(prediction),
    .probe_line(probe_line),
    .probe_busy(probe_busy),
    .probe_present(probe_present),
    .prefetch_match(prefetch_match),
    .prefetch_free(prefetch_free),
    .demand_allocate(demand_allocate),
    .demand_line(lookup_line),
    .prefetch_allocate(prefetch_allocate),
    .decode_valid(decode_valid),
    .train_valid(train_valid),
    .train_reach(train_reach),
    .train_word(train_word),
    .train_hash(decode_hash),
    .train_predicted(decode_predicted),
    .train_prediction(decode_prediction),
    .array_ce(predictor_ce),
    .array_we(predictor_we),
    .array_addr(predictor_addr),
    .array_wdata(predictor_wdata),
    .array_rdata(predictor_rdata)
  );

  ptw_sram_256x32 u_predictor (
    .clk(clk),
    .ce(predictor_ce),
    .we(predictor_we),
    .addr(predictor_addr),
    .wdata(predictor_wdata),
    .rdata(predictor_rdata)
  );

endmodule
