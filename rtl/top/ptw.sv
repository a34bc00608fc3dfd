// Page-table walk accelerator top

module ptw
  import ptw_pkg::*;
(
  input  logic rddata_valid,
  input  logic [7:0] rddata_tag,
  input  logic [511:0] rddata_data,

  output logic wr_valid,
  input  logic wr_ready,
  output logic [LINE_W-1:0] wr_addr,
  output logic [63:0] wr_mask,
  output logic [511:0] wr_data,

  input  logic clk,
  input  logic rst_n,

  input  logic [543:0] bank_state,

  output logic rdreq_valid,
  input  logic rdreq_ready,
  output logic [LINE_W-1:0] rdreq_addr,
  output logic [7:0] rdreq_tag,

  output logic bi_req_valid,
  input  logic bi_req_ready,
  output logic [LINE_W-1:0] bi_req_addr,
  output logic [4:0] bi_req_tag,
  input  logic bi_rsp_valid,
  input  logic [4:0] bi_rsp_tag,

  input  logic cmd_valid,
  output logic cmd_ready,
  input  logic [127:0] cmd_data,

  output logic cpl_valid,
  input  logic cpl_ready,
  output logic [63:0] cpl_data,

  input  logic reg_clk,
  input  logic reg_rst_n,
  input  logic reg_req,
  output logic reg_ack,
  input  logic reg_write,
  input  logic [15:0] reg_addr,
  input  logic [31:0] reg_wdata,
  output logic [31:0] reg_rdata,

  input  logic scan_en,
  input  logic test_mode,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [SCAN_CHAINS-1:0] scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [SCAN_CHAINS-1:0] scan_out
);

  localparam int ARGUMENT_LINES = 8;
  localparam int CANDIDATES = 8;
  localparam int QUEUE_DEPTH = 5;
  localparam int LEAF_W = 120;
  localparam int REQUEST_W = 39;

  // Resets
  logic core_rst_n;
  logic [7:0] slice_rst_n;
  logic scoreboard_clear;

  // Configuration and status crossing
  logic config_toggle;
  logic [116:0] config_word;
  logic config_ack_toggle;
  logic status_toggle;
  logic [65:0] status_word;
  logic status_ack_toggle;
  logic cfg_loaded;
  logic cfg_enable;
  logic cfg_prefetch_en;
  logic [7:0] cfg_age_cap;
  logic [63:0] cfg_base;
  logic [33:0] cfg_window;
  logic [8:0] cfg_slot_offset;
  logic cfg_flush;

  // Slice walk, fill, request and leaf ports
  logic [7:0] walk_valid;
  logic [7:0] walk_ready;
  logic [7:0][WALK_ID_W-1:0] walk_id;
  logic [7:0][63:0] walk_root;
  logic [7:0][INDEX_W-1:0] walk_index;
  logic [7:0][2:0] walk_levels;
  logic [7:0][63:0] walk_tombstone;
  logic [7:0] fill_valid;
  logic [3:0] fill_tag;
  logic [511:0] fill_data;
  logic [3:0] argument_tag;
  logic [511:0] argument_data;
  logic [7:0] slice_rdreq_valid;
  logic [7:0] slice_rdreq_ready;
  logic [7:0][LINE_W-1:0] slice_rdreq_addr;
  logic [7:0][3:0] slice_rdreq_tag;
  logic [7:0] slice_rdreq_prefetch;
  logic [7:0] leaf_valid;
  logic [7:0] leaf_ready;
  logic [7:0][WALK_ID_W-1:0] leaf_id;
  logic [7:0][2:0] leaf_status;
  logic [7:0][2:0] leaf_level;
  logic [7:0][SLOT_W-1:0] leaf_addr;
  logic [7:0][63:0] leaf_data;
  logic [7:0][SLICE_SCAN_CHAINS-1:0] slice_scan_out;

  // Column buses
  logic [3:0] column_leaf_valid;
  logic [3:0][LEAF_W-1:0] column_leaf;
  logic [3:0] column_leaf_take;
  logic [3:0] column_leaf_south;
  logic [3:0] column_request_valid;
  logic [3:0] column_request_hold;
  logic [3:0][REQUEST_W-1:0] column_request;
  logic [3:0] column_request_south;
  logic [3:0] column_request_take;

  // Read side
  logic request_accept;
  logic draining;
  logic read_pending;
  logic argument_valid;
  logic argument_request_valid;
  logic [33:0] argument_request_addr;
  logic [3:0] argument_request_line;
  logic argument_request_take;
  logic line_dealt;
  logic [7:0] batch_id;
  logic [4:0] walk_count_m1;

  // Write, invalidate and completion side
  logic leaf_pick;
  logic [1:0] write_pending_valid;
  logic [1:0][2:0] write_pending_slice;
  logic [1:0][33:0] write_pending_line;
  logic [4:0] tracker_free_index;
  logic tracker_alloc;
  logic [12:0] record_id;
  logic [2:0] record_status;
  logic [2:0] record_level;
  logic [33:0] record_line;
  logic [2:0] record_slot;
  logic tracker_written;
  logic [4:0] tracker_written_index;
  logic other_room;
  logic other_push;
  logic invalidate_pending;
  logic release_valid;
  logic [12:0] release_id;
  logic [2:0] release_level;
  logic [33:0] release_line;
  logic [2:0] release_slot;
  logic release_take;
  logic [7:0] query_id;
  logic batch_can_start;
  logic batch_alloc;
  logic [5:0] batch_count;
  logic record_done;
  logic completion_pending;
  logic busy;
  logic [31:0] walk_count;
  logic [31:0] error_count;

  // Resets
  ptw_reset u_reset (
    .clk(clk),
    .rst_n(rst_n),
    .reg_rst_n(reg_rst_n),
    .core_rst_n(core_rst_n),
    .slice_rst_n(slice_rst_n),
    .scoreboard_clear(scoreboard_clear)
  );

  // Register file and its crossing
  ptw_reg_file u_reg_file (
    .reg_clk(reg_clk),
    .reg_rst_n(reg_rst_n),
    .rst_n(rst_n),
    .reg_req(reg_req),
    .reg_write(reg_write),
    .reg_addr(reg_addr),
    .reg_wdata(reg_wdata),
    .reg_ack(reg_ack),
    .reg_rdata(reg_rdata),
    .config_toggle(config_toggle),
    .config_word(config_word),
    .config_ack_toggle(config_ack_toggle),
    .status_toggle(status_toggle),
    .status_word(status_word),
    .status_ack_toggle(status_ack_toggle)
  );

  ptw_reg_bridge u_reg_bridge (
    .clk(clk),
    .rst_n(core_rst_n),
    .scoreboard_clear(scoreboard_clear),
    .config_toggle(config_toggle),
    .config_word(config_word),
    .config_ack_toggle(config_ack_toggle),
    .status_toggle(status_toggle),
    .status_word(status_word),
    .status_ack_toggle(status_ack_toggle),
    .draining(draining),
    .busy(busy),
    .walk_count(walk_count),
    .error_count(error_count),
    .cfg_loaded(cfg_loaded),
    .cfg_enable(cfg_enable),
    .cfg_prefetch_en(cfg_prefetch_en),
    .cfg_age_cap(cfg_age_cap),
    .cfg_base(cfg_base),
    .cfg_window(cfg_window),
    .cfg_slot_offset(cfg_slot_offset)
  );

  // Read return and fill bus
  ptw_read_return u_read_return (
    .clk(clk),
    .rst_n(core_rst_n),
    .scan_en(scan_en),
    .scoreboard_clear(scoreboard_clear),
    .draining(draining),
    .rddata_valid(rddata_valid),
    .rddata_tag(rddata_tag),
    .rddata_data(rddata_data),
    .request_accept(request_accept),
    .request_tag(rdreq_tag),
    .fill_valid(fill_valid),
    .fill_tag(fill_tag),
    .fill_data(fill_data),
    .argument_valid(argument_valid),
    .argument_tag(argument_tag),
    .argument_data(argument_data),
    .read_pending(read_pending)
  );

  // Argument parser and dealer
  ptw_dealer #(
    .LINES(ARGUMENT_LINES)
  ) u_dealer (
    .clk(clk),
    .rst_n(core_rst_n),
    .scan_en(scan_en),
    .argument_valid(argument_valid),
    .argument_line(argument_tag),
    .argument_data(argument_data),
    .batch_id(batch_id),
    .walk_count_m1(walk_count_m1),
    .walk_ready(walk_ready),
    .walk_valid(walk_valid),
    .walk_id(walk_id),
    .walk_root(walk_root),
    .walk_index(walk_index),
    .walk_levels(walk_levels),
    .walk_tombstone(walk_tombstone),
    .line_dealt(line_dealt)
  );

  // Slice receive queues, merged per column
  for (genvar c = 0; c < 4; c++) begin : g_column
    logic [1:0] leaf_in_valid;
    logic [1:0][LEAF_W-1:0] leaf_in;
    logic [1:0][QUEUE_DEPTH-1:0] leaf_select;
    logic [1:0][QUEUE_DEPTH-1:0] leaf_occupied;
    logic [1:0][QUEUE_DEPTH-1:0][LEAF_W-1:0] leaf_entry;
    logic [1:0] leaf_pop;
    logic [1:0][QUEUE_DEPTH-1:0] request_select;
    logic [1:0][QUEUE_DEPTH-1:0][REQUEST_W-1:0] request_entry;
    logic [1:0] request_pop;
    logic request_next_valid;
    logic request_next_south;
    /* verilator lint_off UNUSEDSIGNAL */
    logic [REQUEST_W-1:0] request_next;
    logic [1:0][QUEUE_DEPTH-1:0] request_occupied;
    logic leaf_next_valid;
    logic leaf_next_south;
    logic [LEAF_W-1:0] leaf_next;
    /* verilator lint_on UNUSEDSIGNAL */

    for (genvar r = 0; r < 2; r++) begin : g_row
      localparam int S = c + 4 * r;

      assign leaf_in_valid[r] = leaf_valid[S];
      assign leaf_in[r] = {leaf_id[S], leaf_status[S], leaf_level[S], leaf_addr[S], leaf_data[S]};

      ptw_slice_queue #(
        .WIDTH(LEAF_W),
        .DEPTH(QUEUE_DEPTH)
      ) u_leaf_queue (
        .clk(clk),
        .rst_n(core_rst_n),
        .scan_en(scan_en),
        .in_valid(leaf_in_valid[r]),
        .in_data(leaf_in[r]),
        .ready(leaf_ready[S]),
        .pop(leaf_pop[r]),
        .head_select(leaf_select[r]),
        .occupied(leaf_occupied[r]),
        .entry(leaf_entry[r])
      );

      ptw_slice_queue #(
        .WIDTH(REQUEST_W),
        .DEPTH(QUEUE_DEPTH)
      ) u_request_queue (
        .clk(clk),
        .rst_n(core_rst_n),
        .scan_en(scan_en),
        .in_valid(slice_rdreq_valid[S]),
        .in_data({slice_rdreq_prefetch[S], slice_rdreq_tag[S], slice_rdreq_addr[S]}),
        .ready(slice_rdreq_ready[S]),
        .pop(request_pop[r]),
        .head_select(request_select[r]),
        .occupied(request_occupied[r]),
        .entry(request_entry[r])
      );
    end

    ptw_column_merge #(
      .WIDTH(LEAF_W),
      .DEPTH(QUEUE_DEPTH)
    ) u_leaf_merge (
      .clk(clk),
      .rst_n(core_rst_n),
      .scan_en(scan_en),
      .head_select(leaf_select),
      .entry(leaf_entry),
      .head_pop(leaf_pop),
      .take(column_leaf_take[c]),
      .out_valid(column_leaf_valid[c]),
      .out_south(column_leaf_south[c]),
      .out_data(column_leaf[c]),
      .next_valid(leaf_next_valid),
      .next_south(leaf_next_south),
      .next_data(leaf_next)
    );

    ptw_column_merge #(
      .WIDTH(REQUEST_W),
      .DEPTH(QUEUE_DEPTH)
    ) u_request_merge (
      .clk(clk),
      .rst_n(core_rst_n),
      .scan_en(scan_en),
      .head_select(request_select),
      .entry(request_entry),
      .head_pop(request_pop),
      .take(column_request_take[c]),
      .out_valid(column_request_valid[c]),
      .out_south(column_request_south[c]),
      .out_data(column_request[c]),
      .next_valid(request_next_valid),
      .next_south(request_next_south),
      .next_data(request_next)
    );

    // Hold the column's read while a write of its line waits
    ptw_read_hold #(
      .COLUMN(c),
      .DEPTH(QUEUE_DEPTH),
      .LEAF_W(LEAF_W)
    ) u_read_hold (
      .clk(clk),
      .rst_n(core_rst_n),
      .next_valid(request_next_valid),
      .next_south(request_next_south),
      .next_line(request_next[33:0]),
      .hold(column_request_hold[c]),
      .pin_valid(leaf_in_valid),
      .pin_leaf(leaf_in),
      .queue_occupied(leaf_occupied),
      .queue_leaf(leaf_entry),
      .column_valid(column_leaf_valid[c]),
      .column_south(column_leaf_south[c]),
      .column_leaf(column_leaf[c]),
      .pending_valid(write_pending_valid),
      .pending_slice(write_pending_slice),
      .pending_line(write_pending_line),
      .accept(request_accept && !rdreq_tag[7]),
      .accept_slice(rdreq_tag[6:4]),
      .accept_line(rdreq_addr)
    );
  end

  // Bank scheduler
  ptw_bank_scheduler #(
    .ENTRIES(CANDIDATES)
  ) u_scheduler (
    .clk(clk),
    .rst_n(core_rst_n),
    .scan_en(scan_en),
    .bank_state(bank_state),
    .age_cap(cfg_age_cap),
    .column_valid(column_request_valid),
    .column_hold(column_request_hold),
    .column_south(column_request_south),
    .column_request(column_request),
    .column_take(column_request_take),
    .argument_valid(argument_request_valid),
    .argument_addr(argument_request_addr),
    .argument_line(argument_request_line),
    .argument_take(argument_request_take),
    .rdreq_ready(rdreq_ready),
    .rdreq_valid(rdreq_valid),
    .rdreq_addr(rdreq_addr),
    .rdreq_tag(rdreq_tag),
    .request_accept(request_accept)
  );

  // Write arbiter
  ptw_write_arbiter u_write_arbiter (
    .clk(clk),
    .rst_n(core_rst_n),
    .scan_en(scan_en),
    .column_valid(column_leaf_valid),
    .column_south(column_leaf_south),
    .column_leaf(column_leaf),
    .column_take(column_leaf_take),
    .leaf_pick(leaf_pick),
    .tracker_free_index(tracker_free_index),
    .tracker_alloc(tracker_alloc),
    .record_id(record_id),
    .record_status(record_status),
    .record_level(record_level),
    .record_line(record_line),
    .record_slot(record_slot),
    .tracker_written(tracker_written),
    .tracker_written_index(tracker_written_index),
    .other_room(other_room),
    .other_push(other_push),
    .wr_ready(wr_ready),
    .wr_valid(wr_valid),
    .wr_addr(wr_addr),
    .wr_mask(wr_mask),
    .wr_data(wr_data),
    .pending_valid(write_pending_valid),
    .pending_slice(write_pending_slice),
    .pending_line(write_pending_line)
  );

  // Invalidate tracker
  ptw_invalidate_tracker u_tracker (
    .clk(clk),
    .rst_n(core_rst_n),
    .scoreboard_clear(scoreboard_clear),
    .scan_en(scan_en),
    .draining(draining),
    .free_index(tracker_free_index),
    .alloc(tracker_alloc),
    .alloc_id(record_id),
    .alloc_level(record_level),
    .alloc_line(record_line),
    .alloc_slot(record_slot),
    .written(tracker_written),
    .written_index(tracker_written_index),
    .bi_req_ready(bi_req_ready),
    .bi_req_valid(bi_req_valid),
    .bi_req_addr(bi_req_addr),
    .bi_req_tag(bi_req_tag),
    .bi_rsp_valid(bi_rsp_valid),
    .bi_rsp_tag(bi_rsp_tag),
    .release_valid(release_valid),
    .release_id(release_id),
    .release_level(release_level),
    .release_line(release_line),
    .release_slot(release_slot),
    .release_take(release_take),
    .invalidate_pending(invalidate_pending)
  );

  // Completion records
  ptw_completion u_completion (
    .clk(clk),
    .rst_n(core_rst_n),
    .other_push(other_push),
    .other_id(record_id),
    .other_status(record_status),
    .other_level(record_level),
    .other_line(record_line),
    .other_slot(record_slot),
    .other_room(other_room),
    .release_valid(release_valid),
    .release_id(release_id),
    .release_level(release_level),
    .release_line(release_line),
    .release_slot(release_slot),
    .release_take(release_take),
    .batch_alloc(batch_alloc),
    .batch_alloc_id(query_id),
    .batch_alloc_count(batch_count),
    .query_id(query_id),
    .batch_can_start(batch_can_start),
    .record_done(record_done),
    .cpl_ready(cpl_ready),
    .cpl_valid(cpl_valid),
    .cpl_data(cpl_data),
    .walk_count(walk_count),
    .error_count(error_count),
    .completion_pending(completion_pending)
  );

  // Command intake and argument fetch
  ptw_command #(
    .LINES(ARGUMENT_LINES)
  ) u_command (
    .clk(clk),
    .rst_n(core_rst_n),
    .cmd_valid(cmd_valid),
    .cmd_ready(cmd_ready),
    .cmd_data(cmd_data),
    .cfg_loaded(cfg_loaded),
    .cfg_enable(cfg_enable),
    .read_pending(read_pending),
    .invalidate_pending(invalidate_pending),
    .draining(draining),
    .argument_valid(argument_request_valid),
    .argument_addr(argument_request_addr),
    .argument_line(argument_request_line),
    .argument_take(argument_request_take),
    .line_dealt(line_dealt),
    .batch_id(batch_id),
    .walk_count_m1(walk_count_m1),
    .cfg_flush(cfg_flush),
    .query_id(query_id),
    .batch_can_start(batch_can_start),
    .batch_alloc(batch_alloc),
    .batch_count(batch_count),
    .leaf_pick(leaf_pick),
    .record_done(record_done),
    .completion_pending(completion_pending),
    .busy(busy)
  );

  // Slice 0
  ptw_slice u_slice0 (
    .clk(clk),
    .rst_n(slice_rst_n[0]),
    .walk_valid(walk_valid[0]),
    .walk_ready(walk_ready[0]),
    .walk_id(walk_id[0]),
    .walk_root(walk_root[0]),
    .walk_index(walk_index[0]),
    .walk_levels(walk_levels[0]),
    .walk_tombstone(walk_tombstone[0]),
    .fill_valid(fill_valid[0]),
    .fill_tag(fill_tag),
    .fill_data(fill_data),
    .rdreq_valid(slice_rdreq_valid[0]),
    .rdreq_ready(slice_rdreq_ready[0]),
    .rdreq_addr(slice_rdreq_addr[0]),
    .rdreq_tag(slice_rdreq_tag[0]),
    .rdreq_prefetch(slice_rdreq_prefetch[0]),
    .leaf_valid(leaf_valid[0]),
    .leaf_ready(leaf_ready[0]),
    .leaf_id(leaf_id[0]),
    .leaf_status(leaf_status[0]),
    .leaf_level(leaf_level[0]),
    .leaf_addr(leaf_addr[0]),
    .leaf_data(leaf_data[0]),
    .cfg_base(cfg_base),
    .cfg_window(cfg_window),
    .cfg_slot_offset(cfg_slot_offset),
    .cfg_prefetch_en(cfg_prefetch_en),
    .cfg_flush(cfg_flush),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in[0 * SLICE_SCAN_CHAINS +: SLICE_SCAN_CHAINS]),
    .scan_out(slice_scan_out[0])
  );

  // Slice 1
  ptw_slice u_slice1 (
    .clk(clk),
    .rst_n(slice_rst_n[1]),
    .walk_valid(walk_valid[1]),
    .walk_ready(walk_ready[1]),
    .walk_id(walk_id[1]),
    .walk_root(walk_root[1]),
    .walk_index(walk_index[1]),
    .walk_levels(walk_levels[1]),
    .walk_tombstone(walk_tombstone[1]),
    .fill_valid(fill_valid[1]),
    .fill_tag(fill_tag),
    .fill_data(fill_data),
    .rdreq_valid(slice_rdreq_valid[1]),
    .rdreq_ready(slice_rdreq_ready[1]),
    .rdreq_addr(slice_rdreq_addr[1]),
    .rdreq_tag(slice_rdreq_tag[1]),
    .rdreq_prefetch(slice_rdreq_prefetch[1]),
    .leaf_valid(leaf_valid[1]),
    .leaf_ready(leaf_ready[1]),
    .leaf_id(leaf_id[1]),
    .leaf_status(leaf_status[1]),
    .leaf_level(leaf_level[1]),
    .leaf_addr(leaf_addr[1]),
    .leaf_data(leaf_data[1]),
    .cfg_base(cfg_base),
    .cfg_window(cfg_window),
    .cfg_slot_offset(cfg_slot_offset),
    .cfg_prefetch_en(cfg_prefetch_en),
    .cfg_flush(cfg_flush),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in[1 * SLICE_SCAN_CHAINS +: SLICE_SCAN_CHAINS]),
    .scan_out(slice_scan_out[1])
  );

  // Slice 2
  ptw_slice u_slice2 (
    .clk(clk),
    .rst_n(slice_rst_n[2]),
    .walk_valid(walk_valid[2]),
    .walk_ready(walk_ready[2]),
    .walk_id(walk_id[2]),
    .walk_root(walk_root[2]),
    .walk_index(walk_index[2]),
    .walk_levels(walk_levels[2]),
    .walk_tombstone(walk_tombstone[2]),
    .fill_valid(fill_valid[2]),
    .fill_tag(fill_tag),
    .fill_data(fill_data),
    .rdreq_valid(slice_rdreq_valid[2]),
    .rdreq_ready(slice_rdreq_ready[2]),
    .rdreq_addr(slice_rdreq_addr[2]),
    .rdreq_tag(slice_rdreq_tag[2]),
    .rdreq_prefetch(slice_rdreq_prefetch[2]),
    .leaf_valid(leaf_valid[2]),
    .leaf_ready(leaf_ready[2]),
    .leaf_id(leaf_id[2]),
    .leaf_status(leaf_status[2]),
    .leaf_level(leaf_level[2]),
    .leaf_addr(leaf_addr[2]),
    .leaf_data(leaf_data[2]),
    .cfg_base(cfg_base),
    .cfg_window(cfg_window),
    .cfg_slot_offset(cfg_slot_offset),
    .cfg_prefetch_en(cfg_prefetch_en),
    .cfg_flush(cfg_flush),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in[2 * SLICE_SCAN_CHAINS +: SLICE_SCAN_CHAINS]),
    .scan_out(slice_scan_out[2])
  );

  // Slice 3
  ptw_slice u_slice3 (
    .clk(clk),
    .rst_n(slice_rst_n[3]),
    .walk_valid(walk_valid[3]),
    .walk_ready(walk_ready[3]),
    .walk_id(walk_id[3]),
    .walk_root(walk_root[3]),
    .walk_index(walk_index[3]),
    .walk_levels(walk_levels[3]),
    .walk_tombstone(walk_tombstone[3]),
    .fill_valid(fill_valid[3]),
    .fill_tag(fill_tag),
    .fill_data(fill_data),
    .rdreq_valid(slice_rdreq_valid[3]),
    .rdreq_ready(slice_rdreq_ready[3]),
    .rdreq_addr(slice_rdreq_addr[3]),
    .rdreq_tag(slice_rdreq_tag[3]),
    .rdreq_prefetch(slice_rdreq_prefetch[3]),
    .leaf_valid(leaf_valid[3]),
    .leaf_ready(leaf_ready[3]),
    .leaf_id(leaf_id[3]),
    .leaf_status(leaf_status[3]),
    .leaf_level(leaf_level[3]),
    .leaf_addr(leaf_addr[3]),
    .leaf_data(leaf_data[3]),
    .cfg_base(cfg_base),
    .cfg_window(cfg_window),
    .cfg_slot_offset(cfg_slot_offset),
    .cfg_prefetch_en(cfg_prefetch_en),
    .cfg_flush(cfg_flush),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in[3 * SLICE_SCAN_CHAINS +: SLICE_SCAN_CHAINS]),
    .scan_out(slice_scan_out[3])
  );

  // Slice 4
  ptw_slice u_slice4 (
    .clk(clk),
    .rst_n(slice_rst_n[4]),
    .walk_valid(walk_valid[4]),
    .walk_ready(walk_ready[4]),
    .walk_id(walk_id[4]),
    .walk_root(walk_root[4]),
    .walk_index(walk_index[4]),
    .walk_levels(walk_levels[4]),
    .walk_tombstone(walk_tombstone[4]),
    .fill_valid(fill_valid[4]),
    .fill_tag(fill_tag),
    .fill_data(fill_data),
    .rdreq_valid(slice_rdreq_valid[4]),
    .rdreq_ready(slice_rdreq_ready[4]),
    .rdreq_addr(slice_rdreq_addr[4]),
    .rdreq_tag(slice_rdreq_tag[4]),
    .rdreq_prefetch(slice_rdreq_prefetch[4]),
    .leaf_valid(leaf_valid[4]),
    .leaf_ready(leaf_ready[4]),
    .leaf_id(leaf_id[4]),
    .leaf_status(leaf_status[4]),
    .leaf_level(leaf_level[4]),
    .leaf_addr(leaf_addr[4]),
    .leaf_data(leaf_data[4]),
    .cfg_base(cfg_base),
    .cfg_window(cfg_window),
    .cfg_slot_offset(cfg_slot_offset),
    .cfg_prefetch_en(cfg_prefetch_en),
    .cfg_flush(cfg_flush),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in[4 * SLICE_SCAN_CHAINS +: SLICE_SCAN_CHAINS]),
    .scan_out(slice_scan_out[4])
  );

  // Slice 5
  ptw_slice u_slice5 (
    .clk(clk),
    .rst_n(slice_rst_n[5]),
    .walk_valid(walk_valid[5]),
    .walk_ready(walk_ready[5]),
    .walk_id(walk_id[5]),
    .walk_root(walk_root[5]),
    .walk_index(walk_index[5]),
    .walk_levels(walk_levels[5]),
    .walk_tombstone(walk_tombstone[5]),
    .fill_valid(fill_valid[5]),
    .fill_tag(fill_tag),
    .fill_data(fill_data),
    .rdreq_valid(slice_rdreq_valid[5]),
    .rdreq_ready(slice_rdreq_ready[5]),
    .rdreq_addr(slice_rdreq_addr[5]),
    .rdreq_tag(slice_rdreq_tag[5]),
    .rdreq_prefetch(slice_rdreq_prefetch[5]),
    .leaf_valid(leaf_valid[5]),
    .leaf_ready(leaf_ready[5]),
    .leaf_id(leaf_id[5]),
    .leaf_status(leaf_status[5]),
    .leaf_level(leaf_level[5]),
    .leaf_addr(leaf_addr[5]),
    .leaf_data(leaf_data[5]),
    .cfg_base(cfg_base),
    .cfg_window(cfg_window),
    .cfg_slot_offset(cfg_slot_offset),
    .cfg_prefetch_en(cfg_prefetch_en),
    .cfg_flush(cfg_flush),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in[5 * SLICE_SCAN_CHAINS +: SLICE_SCAN_CHAINS]),
    .scan_out(slice_scan_out[5])
  );

  // Slice 6
  ptw_slice u_slice6 (
    .clk(clk),
    .rst_n(slice_rst_n[6]),
    .walk_valid(walk_valid[6]),
    .walk_ready(walk_ready[6]),
    .walk_id(walk_id[6]),
    .walk_root(walk_root[6]),
    .walk_index(walk_index[6]),
    .walk_levels(walk_levels[6]),
    .walk_tombstone(walk_tombstone[6]),
    .fill_valid(fill_valid[6]),
    .fill_tag(fill_tag),
    .fill_data(fill_data),
    .rdreq_valid(slice_rdreq_valid[6]),
    .rdreq_ready(slice_rdreq_ready[6]),
    .rdreq_addr(slice_rdreq_addr[6]),
    .rdreq_tag(slice_rdreq_tag[6]),
    .rdreq_prefetch(slice_rdreq_prefetch[6]),
    .leaf_valid(leaf_valid[6]),
    .leaf_ready(leaf_ready[6]),
    .leaf_id(leaf_id[6]),
    .leaf_status(leaf_status[6]),
    .leaf_level(leaf_level[6]),
    .leaf_addr(leaf_addr[6]),
    .leaf_data(leaf_data[6]),
    .cfg_base(cfg_base),
    .cfg_window(cfg_window),
    .cfg_slot_offset(cfg_slot_offset),
    .cfg_prefetch_en(cfg_prefetch_en),
    .cfg_flush(cfg_flush),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in[6 * SLICE_SCAN_CHAINS +: SLICE_SCAN_CHAINS]),
    .scan_out(slice_scan_out[6])
  );

  // Slice 7
  ptw_slice u_slice7 (
    .clk(clk),
    .rst_n(slice_rst_n[7]),
    .walk_valid(walk_valid[7]),
    .walk_ready(walk_ready[7]),
    .walk_id(walk_id[7]),
    .walk_root(walk_root[7]),
    .walk_index(walk_index[7]),
    .walk_levels(walk_levels[7]),
    .walk_tombstone(walk_tombstone[7]),
    .fill_valid(fill_valid[7]),
    .fill_tag(fill_tag),
    .fill_data(fill_data),
    .rdreq_valid(slice_rdreq_valid[7]),
    .rdreq_ready(slice_rdreq_ready[7]),
    .rdreq_addr(slice_rdreq_addr[7]),
    .rdreq_tag(slice_rdreq_tag[7]),
    .rdreq_prefetch(slice_rdreq_prefetch[7]),
    .leaf_valid(leaf_valid[7]),
    .leaf_ready(leaf_ready[7]),
    .leaf_id(leaf_id[7]),
    .leaf_status(leaf_status[7]),
    .leaf_level(leaf_level[7]),
    .leaf_addr(leaf_addr[7]),
    .leaf_data(leaf_data[7]),
    .cfg_base(cfg_base),
    .cfg_window(cfg_window),
    .cfg_slot_offset(cfg_slot_offset),
    .cfg_prefetch_en(cfg_prefetch_en),
    .cfg_flush(cfg_flush),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in[7 * SLICE_SCAN_CHAINS +: SLICE_SCAN_CHAINS]),
    .scan_out(slice_scan_out[7])
  );

  // Slice chains pass through, the top's own chains are stitched later
  assign scan_out = {{TOP_SCAN_CHAINS{1'b0}}, slice_scan_out};

endmodule
