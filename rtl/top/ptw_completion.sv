// Completion records

module ptw_completion
  import ptw_pkg::*;
#(
  parameter int SLOTS = 8
) (
  input  logic clk,
  input  logic rst_n,
  input  logic other_push,
  input  logic [12:0] other_id,
  input  logic [2:0] other_status,
  input  logic [2:0] other_level,
  input  logic [33:0] other_line,
  input  logic [2:0] other_slot,
  output logic other_room,
  input  logic release_valid,
  input  logic [12:0] release_id,
  input  logic [2:0] release_level,
  input  logic [33:0] release_line,
  input  logic [2:0] release_slot,
  output logic release_take,
  input  logic batch_alloc,
  input  logic [7:0] batch_alloc_id,
  input  logic [5:0] batch_alloc_count,
  input  logic [7:0] query_id,
  output logic batch_can_start,
  output logic record_done,
  input  logic cpl_ready,
  output logic cpl_valid,
  output logic [63:0] cpl_data,
  output logic [31:0] walk_count,
  output logic [31:0] error_count,
  output logic completion_pending
);

  localparam int BATCH_INDEX_W = $clog2(SLOTS);

  logic other_valid;
  logic [55:0] other_head;
  logic other_pop;
  logic last_release;
  logic pick_release;
  logic pick_other;

  logic stage_valid;
  logic [12:0] stage_id;
  logic [2:0] stage_status;
  logic [2:0] stage_level;
  logic [33:0] stage_line;
  logic [2:0] stage_slot;
  logic stage_load;
  logic stage_advance;
  logic stage_last;
  logic [63:0] record;
  logic cpl_room;
  logic sent;
  logic sent_error;

  logic [SLOTS-1:0] slot_valid;
  logic [SLOTS-1:0][7:0] slot_id;
  logic [SLOTS-1:0][5:0] slot_remaining;
  logic [SLOTS-1:0] slot_match;
  logic [SLOTS-1:0] slot_query;
  logic [5:0] matched_remaining;
  logic [BATCH_INDEX_W-1:0] alloc_slot;

  // Queue the records that end without a write
  ptw_fifo #(
    .WIDTH(56),
    .DEPTH(2)
  ) u_other_queue (
    .clk(clk),
    .rst_n(rst_n),
    .accept_enable(1'b1),
    .push(other_push),
    .push_data({other_id, other_status, other_level, other_line, other_slot}),
    .pop(other_pop),
    .head_valid(other_valid),
    .head_data(other_head),
    .room(other_room)
  );

  // Alternate between released writes and other records
  assign stage_advance = stage_valid && cpl_room;
  assign stage_load = !stage_valid || stage_advance;
  assign pick_release = release_valid && (!other_valid || !last_release);
  assign pick_other = other_valid && !pick_release;
  assign release_take = stage_load && pick_release;
  assign other_pop = stage_load && pick_other;
  assign record_done = release_take || other_pop;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage_valid <= 1'b0;
      last_release <= 1'b0;
    end else if (stage_load) begin
      stage_valid <= pick_release || pick_other;
      if (pick_release || pick_other) begin
        last_release <= pick_release;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (release_take) begin
      stage_id <= release_id;
      stage_status <= STATUS_DONE;
      stage_level <= release_level;
      stage_line <= release_line;
      stage_slot <= release_slot;
    end else if (other_pop) begin
      stage_id <= other_head[55:43];
      stage_status <= other_head[42:40];
      stage_level <= other_head[39:37];
      stage_line <= other_head[36:3];
      stage_slot <= other_head[2:0];
    end
  end

  // Count each batch down to its last record. A batch starts only when no
  // batch in flight has its id, so one slot at most matches.
  always_comb begin
    matched_remaining = '0;
    for (int k = 0; k < SLOTS; k++) begin
      slot_match[k] = slot_valid[k] && slot_id[k] == stage_id[12:5];
      slot_query[k] = slot_valid[k] && slot_id[k] == query_id;
      matched_remaining = matched_remaining | ({6{slot_match[k]}} & slot_remaining[k]);
    end
  end

  assign stage_last = matched_remaining == 6'd1;
  assign batch_can_start = !(&slot_valid) && !(|slot_query);

  always_comb begin
    alloc_slot = '0;
    for (int k = SLOTS - 1; k >= 0; k--) begin
      if (!slot_valid[k]) begin
        alloc_slot = BATCH_INDEX_W'(k);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slot_valid <= '0;
    end else begin
      for (int k = 0; k < SLOTS; k++) begin
        if (batch_alloc && alloc_slot == BATCH_INDEX_W'(k)) begin
          slot_valid[k] <= 1'b1;
        end else if (stage_advance && slot_match[k] && stage_last) begin
          slot_valid[k] <= 1'b0;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int k = 0; k < SLOTS; k++) begin
      if (batch_alloc && alloc_slot == BATCH_INDEX_W'(k)) begin
        slot_id[k] <= batch_alloc_id;
        slot_remaining[k] <= batch_alloc_count;
      end else if (stage_advance && slot_match[k]) begin
        slot_remaining[k] <= slot_remaining[k] - 1'b1;
      end
    end
  end

  // Format the record and send it
  assign record = {7'd0, stage_slot, stage_line, stage_last, stage_level, stage_status, stage_id[4:0], stage_id[12:5]};

  ptw_port_buffer #(
    .WIDTH(64)
  ) u_port (
    .clk(clk),
    .rst_n(rst_n),
    .in_valid(stage_advance),
    .in_data(record),
    .room(cpl_room),
    .out_valid(cpl_valid),
    .out_data(cpl_data),
    .out_ready(cpl_ready)
  );

  // Count records as they leave, one cycle later to keep cpl_ready off the adders
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sent <= 1'b0;
      sent_error <= 1'b0;
      walk_count <= '0;
      error_count <= '0;
    end else begin
      sent <= cpl_valid && cpl_ready;
      sent_error <= cpl_valid && cpl_ready && cpl_data[15:13] != STATUS_DONE;
      if (sent) begin
        walk_count <= walk_count + 1'b1;
      end
      if (sent_error) begin
        error_count <= error_count + 1'b1;
      end
    end
  end

  assign completion_pending = other_valid || stage_valid || cpl_valid;

endmodule
