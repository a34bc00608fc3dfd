// Write arbiter

module ptw_write_arbiter
  import ptw_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,
  input  logic [3:0] column_valid,
  input  logic [3:0] column_south,
  input  logic [3:0][119:0] column_leaf,
  output logic [3:0] column_take,
  output logic leaf_pick,
  input  logic [4:0] tracker_free_index,
  output logic tracker_alloc,
  output logic [12:0] record_id,
  output logic [2:0] record_status,
  output logic [2:0] record_level,
  output logic [33:0] record_line,
  output logic [2:0] record_slot,
  output logic tracker_written,
  output logic [4:0] tracker_written_index,
  input  logic other_room,
  output logic other_push,
  input  logic wr_ready,
  output logic wr_valid,
  output logic [33:0] wr_addr,
  output logic [63:0] wr_mask,
  output logic [511:0] wr_data,
  output logic [1:0] pending_valid,
  output logic [1:0][2:0] pending_slice,
  output logic [1:0][33:0] pending_line
);

  logic [3:0] done;
  logic [3:0] eligible;
  logic [1:0] last_column;
  logic [1:0] chosen;
  logic found;
  logic [3:0] pick;
  logic [119:0] leaf;
  logic [63:0] leaf_data;
  logic [2:0] leaf_slice;
  logic write_push;

  logic write_room;
  logic skid_valid;
  logic [33:0] skid_line;
  logic [2:0] skid_slot;
  logic [63:0] skid_data;
  logic [4:0] skid_index;
  logic [2:0] skid_slice;
  logic [4:0] wr_index;
  logic [2:0] wr_slice;
  logic port_free;
  logic port_load;
  logic [33:0] load_line;
  logic [2:0] load_slot;
  logic [63:0] load_data;
  logic [4:0] load_index;
  logic [2:0] load_slice;
  logic port_clk;

  // A leaf that writes needs room on wr_*, others need room towards
  // completion. A tracker entry is always free for a write, because a batch
  // starts only with an entry reserved for each of its walks.
  for (genvar c = 0; c < 4; c++) begin : g_eligible
    assign done[c] = column_leaf[c][106:104] == STATUS_DONE;
    assign eligible[c] = column_valid[c] && (done[c] ? write_room : other_room);
  end

  // Round robin over the columns
  always_comb begin
    logic [1:0] candidate;
    chosen = '0;
    found = 1'b0;
    for (int step = 1; step <= 4; step++) begin
      candidate = last_column + 2'(step);
      if (!found && eligible[candidate]) begin
        found = 1'b1;
        chosen = candidate;
      end
    end
  end

  for (genvar c = 0; c < 4; c++) begin : g_take
    assign pick[c] = found && chosen == 2'(c);
  end

  assign column_take = pick;

  assign leaf_pick = found;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      last_column <= 2'd3;
    end else if (found) begin
      last_column <= chosen;
    end
  end

  // Unpack the chosen leaf record
  always_comb begin
    leaf = '0;
    for (int c = 0; c < 4; c++) begin
      leaf = leaf | ({120{pick[c]}} & column_leaf[c]);
    end
  end

  assign leaf_data = leaf[63:0];
  assign record_line = leaf[100:67];
  assign record_slot = leaf[66:64];
  assign record_level = leaf[103:101];
  assign record_status = leaf[106:104];
  assign record_id = leaf[119:107];
  assign leaf_slice = {|(pick & column_south), chosen};

  assign write_push = |(pick & done);
  assign tracker_alloc = write_push;
  assign other_push = |(pick & ~done);

  // Port register with one compact skid entry behind it
  assign port_free = !wr_valid || wr_ready;
  assign port_load = port_free && (skid_valid || write_push);
  // Tell the tracker one cycle after the write is taken, to keep wr_ready off
  // the entry states. No reset here, because a write taken in the first reset
  // cycle must still reach the tracker.
  always_ff @(posedge clk) begin
    tracker_written <= wr_valid && wr_ready;
  end

  always_ff @(posedge clk) begin
    tracker_written_index <= wr_index;
  end

  always_comb begin
    if (skid_valid) begin
      load_line = skid_line;
      load_slot = skid_slot;
      load_data = skid_data;
      load_index = skid_index;
      load_slice = skid_slice;
    end else begin
      load_line = record_line;
      load_slot = record_slot;
      load_data = leaf_data;
      load_index = tracker_free_index;
      load_slice = leaf_slice;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      wr_valid <= 1'b0;
      skid_valid <= 1'b0;
      write_room <= 1'b0;
    end else begin
      if (port_free) begin
        wr_valid <= skid_valid || write_push;
        skid_valid <= skid_valid && write_push;
        write_room <= !(skid_valid && write_push);
      end else begin
        skid_valid <= skid_valid || write_push;
        write_room <= !(skid_valid || write_push);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (write_push && (skid_valid || !port_free)) begin
      skid_line <= record_line;
      skid_slot <= record_slot;
      skid_data <= leaf_data;
      skid_index <= tracker_free_index;
      skid_slice <= leaf_slice;
    end
  end

  // Place the tombstone in its slot of the line, port register gated on load
  ptw_icg u_port_gate (
    .clk(clk),
    .enable(port_load || !rst_n),
    .test_enable(scan_en),
    .gated_clk(port_clk)
  );

  always_ff @(posedge port_clk) begin
    wr_addr <= load_line;
    wr_index <= load_index;
    wr_slice <= load_slice;
    for (int s = 0; s < 8; s++) begin
      wr_mask[8 * s +: 8] <= load_slot == 3'(s) ? 8'hff : 8'h00;
      wr_data[64 * s +: 64] <= load_slot == 3'(s) ? load_data : 64'd0;
    end
  end

  // Writes not yet taken on wr_*, for the read hold
  assign pending_valid = {skid_valid, wr_valid};
  assign pending_slice = {skid_slice, wr_slice};
  assign pending_line = {skid_line, wr_addr};

endmodule
