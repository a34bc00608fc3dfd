// Level step stages 2 to 4: bank read, slot select and leaf write-back

module ptw_slice_bank
  import ptw_pkg::*;
#(
  parameter int CONTEXT_W = 3
) (
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,

  // Issue control
  input  logic issue_valid,
  input  logic issue_leaf,
  output logic issue_hold,
  output logic leaf_allowed,

  // Hit from stage 1
  input  logic hit_valid,
  input  logic [CONTEXT_W-1:0] hit_context,
  input  logic [39:3] hit_slot,
  input  logic [3:0] hit_set,
  input  logic [1:0] hit_way,
  input  logic hit_leaf,
  input  logic [7:0] hit_hash,
  input  logic [1:0] hit_parent_high,

  // Prediction read for the step in stage 2
  input  logic read_predicted,
  input  logic [31:0] read_prediction,

  // Fill in its write cycle
  input  logic write_valid,
  input  logic write_install,
  input  logic [3:0] write_set,
  input  logic [1:0] write_way,
  input  logic [511:0] write_data,

  // Ways held in the probed set
  input  logic [3:0] probe_set,
  output logic [3:0] held_ways,

  // Stage 2 replay
  output logic read_valid,
  output logic [CONTEXT_W-1:0] read_context,
  output logic read_replay,

  // Stage 3 tombstone and child digit
  output logic [CONTEXT_W-1:0] merge_context,
  input  logic [63:0] merge_tombstone,
  input  logic [5:0] merge_next_digit,

  // Base plus two and the slot offset, for the child slot
  input  logic [39:0] node_base,
  input  logic [8:0] slot_offset,

  // Stage 4 register
  output logic decode_valid,
  output logic [CONTEXT_W-1:0] decode_context,
  output logic [39:3] decode_slot,
  output logic decode_leaf,
  output logic [63:0] decode_entry,
  output logic decode_zero,
  output logic decode_node,
  output logic [7:0] decode_hash,
  output logic decode_predicted,
  output logic [31:0] decode_prediction,
  output logic [1:0] decode_parent_high,
  output logic [39:0] decode_child_base,

  // Half-line banks
  output logic bank0_ce,
  output logic bank0_we,
  output logic [5:0] bank0_addr,
  output logic [255:0] bank0_wdata,
  input  logic [255:0] bank0_rdata,
  output logic bank1_ce,
  output logic bank1_we,
  output logic [5:0] bank1_addr,
  output logic [255:0] bank1_wdata,
  input  logic [255:0] bank1_rdata
);

  localparam int BUFFER_DEPTH = 2;
  localparam int KEY_W = 7;

  logic install_now;

  assign install_now = write_valid && write_install;

  // Stage 2 register
  logic read_clk;
  logic [39:3] read_slot;
  logic [3:0] read_set;
  logic [1:0] read_way;
  logic read_leaf;
  logic [7:0] read_hash;
  logic [1:0] read_parent_high;

  ptw_icg u_read_gate (
    .clk(clk),
    .enable(issue_valid || read_valid || !rst_n),
    .test_enable(scan_en),
    .gated_clk(read_clk)
  );

  always_ff @(posedge read_clk) begin
    if (!rst_n) begin
      read_valid <= 1'b0;
    end else begin
      read_valid <= hit_valid;
    end
  end

  always_ff @(posedge read_clk) begin
    read_context <= hit_context;
    read_slot <= hit_slot;
    read_set <= hit_set;
    read_way <= hit_way;
    read_leaf <= hit_leaf;
    read_hash <= hit_hash;
    read_parent_high <= hit_parent_high;
  end

  // Replay the read when a fill takes both banks
  assign read_replay = install_now;

  // Stage 3 register
  logic merge_clk;
  logic merge_valid;
  logic [39:3] merge_slot;
  logic [3:0] merge_set;
  logic [1:0] merge_way;
  logic merge_leaf;
  logic [7:0] merge_hash;
  logic merge_predicted;
  logic [31:0] merge_prediction;
  logic [1:0] merge_parent_high;

  ptw_icg u_merge_gate (
    .clk(clk),
    .enable(read_valid || merge_valid || !rst_n),
    .test_enable(scan_en),
    .gated_clk(merge_clk)
  );

  always_ff @(posedge merge_clk) begin
    if (!rst_n) begin
      merge_valid <= 1'b0;
    end else begin
      merge_valid <= read_valid && !read_replay;
    end
  end

  always_ff @(posedge merge_clk) begin
    merge_context <= read_context;
    merge_slot <= read_slot;
    merge_set <= read_set;
    merge_way <= read_way;
    merge_leaf <= read_leaf;
    merge_hash <= read_hash;
    merge_predicted <= read_predicted;
    merge_prediction <= read_prediction;
    merge_parent_high <= read_parent_high;
  end

  // Stage 4 register fields used here
  logic [3:0] decode_set;
  logic [1:0] decode_way;
  logic decode_write;
  logic decode_discard;
  logic [255:0] decode_half;
  logic [KEY_W-1:0] decode_key;

  // Write buffer
  logic [BUFFER_DEPTH-1:0] buffer_valid;
  logic [KEY_W-1:0] buffer_key [BUFFER_DEPTH];
  logic [255:0] buffer_half [BUFFER_DEPTH];

  // Bypass pending leaf writes into the half line just read
  logic [KEY_W-1:0] merge_key;
  logic decode_bypass;
  logic [BUFFER_DEPTH-1:0] buffer_bypass;
  logic [255:0] read_half;
  logic [255:0] half;

  assign merge_key = {merge_slot[5], merge_set, merge_way};
  assign read_half = merge_slot[5] ? bank1_rdata : bank0_rdata;
  assign decode_bypass = decode_valid && decode_write && !decode_discard && (decode_key == merge_key);

  for (genvar k = 0; k < BUFFER_DEPTH; k++) begin : gen_bypass
    assign buffer_bypass[k] = buffer_valid[k] && (buffer_key[k] == merge_key);
  end

  // Prefer the stage 4 merge, which is newer than any buffer entry
  always_comb begin
    half = read_half;
    for (int k = 0; k < BUFFER_DEPTH; k++) begin
      if (buffer_bypass[k]) begin
        half = buffer_half[k];
      end
    end
    if (decode_bypass) begin
      half = decode_half;
    end
  end

  // Select the slot and classify it
  logic [63:0] entry;
  logic entry_zero;
  logic entry_node;
  logic [255:0] merged;

  always_comb begin
    case (merge_slot[4:3])
      2'd0: entry = half[63:0];
      2'd1: entry = half[127:64];
      2'd2: entry = half[191:128];
      default: entry = half[255:192];
    endcase
  end

  assign entry_zero = entry == 64'd0;
  assign entry_node = (entry[1:0] == 2'b10) && ((entry[63:13] != '0) || (entry[12] && (entry[11:0] != '0)));

  // Merge the tombstone into the half line
  always_comb begin
    merged = half;
    case (merge_slot[4:3])
      2'd0: merged[63:0] = merge_tombstone;
      2'd1: merged[127:64] = merge_tombstone;
      2'd2: merged[191:128] = merge_tombstone;
      default: merged[255:192] = merge_tombstone;
    endcase
  end

  // Fold the child's slot offset into the base, so that stage 4 finds the child slot with one subtract
  // The child's slot takes the offset and base here, and the first slot takes them at dispatch, not at
  // issue. A change while walks are in flight therefore reaches a waiting or replaying step only at its
  // next level.
  logic [9:0] child_addend;
  logic [39:0] child_base;

  assign child_addend = {1'b0, slot_offset} + {4'd0, merge_next_digit};
  assign child_base = node_base - {27'd0, child_addend, 3'd0};

  // Stage 4 register
  logic decode_clk;
  logic half_clk;
  logic merge_replaced;

  assign merge_replaced = install_now && (write_set == merge_set) && (write_way == merge_way);

  ptw_icg u_decode_gate (
    .clk(clk),
    .enable(merge_valid || decode_valid || !rst_n),
    .test_enable(scan_en),
    .gated_clk(decode_clk)
  );

  ptw_icg u_half_gate (
    .clk(clk),
    .enable((merge_valid && merge_leaf) || !rst_n),
    .test_enable(scan_en),
    .gated_clk(half_clk)
  );

  always_ff @(posedge decode_clk) begin
    if (!rst_n) begin
      decode_valid <= 1'b0;
    end else begin
      decode_valid <= merge_valid;
    end
  end

  always_ff @(posedge decode_clk) begin
    decode_context <= merge_context;
    decode_slot <= merge_slot;
    decode_set <= merge_set;
    decode_way <= merge_way;
    decode_leaf <= merge_leaf;
    decode_entry <= entry;
    decode_zero <= entry_zero;
    decode_node <= entry_node;
    decode_write <= merge_leaf && !entry_zero && !entry_node;
    decode_discard <= merge_replaced;
    decode_hash <= merge_hash;
    decode_predicted <= merge_predicted;
    decode_prediction <= merge_prediction;
    decode_parent_high <= merge_parent_high;
    decode_child_base <= child_base;
  end

  always_ff @(posedge half_clk) begin
    decode_half <= merged;
  end

  assign decode_key = {decode_slot[5], decode_set, decode_way};

  // Write back in the reserved bank cycle, or defer to the buffer when a fill takes the banks
  logic decode_replaced;
  logic write_back;
  logic write_direct;
  logic write_deferred;

  assign decode_replaced = install_now && (write_set == decode_set) && (write_way == decode_way);
  assign write_back = decode_valid && decode_write && !decode_discard && !decode_replaced;
  assign write_direct = write_back && !install_now;
  assign write_deferred = write_back && install_now;

  // Drain the buffer into a bank that nothing else uses this cycle
  logic [1:0] bank_busy;
  logic [BUFFER_DEPTH-1:0] drain_ready;
  logic [BUFFER_DEPTH-1:0] drain_pick;
  logic drain_valid;
  logic [$clog2(BUFFER_DEPTH)-1:0] drain_index;
  logic [BUFFER_DEPTH-1:0] push_pick;
  logic [BUFFER_DEPTH-1:0] same_key;

  assign bank_busy[0] = install_now || write_direct || (read_valid && !read_slot[5]);
  assign bank_busy[1] = install_now || write_direct || (read_valid && read_slot[5]);

  for (genvar k = 0; k < BUFFER_DEPTH; k++) begin : gen_drain
    assign drain_ready[k] = buffer_valid[k] && !bank_busy[buffer_key[k][KEY_W-1]];
  end

  assign drain_pick = drain_ready & (~drain_ready + BUFFER_DEPTH'(1));
  assign drain_valid = drain_ready != '0;
  // Overwrite an entry of the same half line, because the newer merge already holds its data.
  for (genvar k = 0; k < BUFFER_DEPTH; k++) begin : gen_same
    assign same_key[k] = buffer_valid[k] && (buffer_key[k] == decode_key);
  end

  assign push_pick = (same_key != '0) ? same_key : (~buffer_valid & (buffer_valid + BUFFER_DEPTH'(1)));

  always_comb begin
    drain_index = '0;
    for (int k = BUFFER_DEPTH - 1; k >= 0; k--) begin
      if (drain_pick[k]) begin
        drain_index = $bits(drain_index)'(k);
      end
    end
  end

  // Buffer entries
  for (genvar k = 0; k < BUFFER_DEPTH; k++) begin : gen_buffer
    logic buffer_clk;
    logic data_clk;
    logic push_here;
    logic replaced;
    logic superseded;
    logic valid;
    logic [KEY_W-1:0] key;
    logic [255:0] data;

    assign push_here = write_deferred && push_pick[k];
    assign replaced = install_now && (key[KEY_W-2:0] == {write_set, write_way});
    // Drop an entry that a direct write-back of its half line supersedes, because that
    // half line already holds the entry's merge. Left valid, it would drain over the newer one.
    assign superseded = write_direct && same_key[k];

    ptw_icg u_gate (
      .clk(clk),
      .enable(push_here || replaced || superseded || drain_pick[k] || !rst_n),
      .test_enable(scan_en),
      .gated_clk(buffer_clk)
    );

    ptw_icg u_data_gate (
      .clk(clk),
      .enable(push_here || !rst_n),
      .test_enable(scan_en),
      .gated_clk(data_clk)
    );

    // Clear on every other edge, because the gate opens only for a push, a replacement, a newer
    // direct write-back or a drain
    always_ff @(posedge buffer_clk) begin
      if (!rst_n) begin
        valid <= 1'b0;
      end else if (push_here) begin
        valid <= 1'b1;
      end else begin
        valid <= 1'b0;
      end
    end

    always_ff @(posedge data_clk) begin
      key <= decode_key;
      data <= decode_half;
    end

    assign buffer_valid[k] = valid;
    assign buffer_key[k] = key;
    assign buffer_half[k] = data;
  end

  // Bank ports by priority: fill, leaf write, buffer drain, step read
  logic leaf_write;
  logic [KEY_W-1:0] leaf_key;
  logic [255:0] leaf_half;

  assign leaf_write = write_direct || drain_valid;
  assign leaf_key = write_direct ? decode_key : buffer_key[drain_index];
  assign leaf_half = write_direct ? decode_half : buffer_half[drain_index];

  logic [1:0] leaf_bank;

  assign leaf_bank[0] = leaf_write && !leaf_key[KEY_W-1];
  assign leaf_bank[1] = leaf_write && leaf_key[KEY_W-1];

  always_comb begin
    bank0_ce = install_now || leaf_bank[0] || (read_valid && !read_slot[5]);
    bank0_we = install_now || leaf_bank[0];
    bank1_ce = install_now || leaf_bank[1] || (read_valid && read_slot[5]);
    bank1_we = install_now || leaf_bank[1];
    if (install_now) begin
      bank0_addr = {write_set, write_way};
      bank1_addr = {write_set, write_way};
    end else begin
      bank0_addr = leaf_bank[0] ? leaf_key[KEY_W-2:0] : {read_set, read_way};
      bank1_addr = leaf_bank[1] ? leaf_key[KEY_W-2:0] : {read_set, read_way};
    end
    bank0_wdata = install_now ? write_data[255:0] : leaf_half;
    bank1_wdata = install_now ? write_data[511:256] : leaf_half;
  end

  // Hold issue two cycles after a leaf step, which keeps its write-back cycle free of reads.
  // The leaf writes back in stage 4, three cycles after its issue, where a step issued two cycles
  // after it would read.
  logic leaf_issued_1;
  logic leaf_issued_2;
  logic [2:0] leaf_in_flight;
  logic [1:0] buffer_count;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      leaf_issued_1 <= 1'b0;
      leaf_issued_2 <= 1'b0;
    end else begin
      leaf_issued_1 <= issue_valid && issue_leaf;
      leaf_issued_2 <= leaf_issued_1;
    end
  end

  always_comb begin
    leaf_in_flight = 3'(read_valid && read_leaf) + 3'(merge_valid && merge_leaf) + 3'(decode_valid && decode_leaf);
    buffer_count = '0;
    for (int k = 0; k < BUFFER_DEPTH; k++) begin
      buffer_count = buffer_count + 2'(buffer_valid[k]);
    end
  end

  assign issue_hold = leaf_issued_2 || (buffer_valid != '0);
  assign leaf_allowed = ({1'b0, buffer_count} + leaf_in_flight) < 3'(BUFFER_DEPTH);

  // Ways held in the probed set
  always_comb begin
    held_ways = 4'b0000;
    if (read_valid && (read_set == probe_set)) begin
      held_ways[read_way] = 1'b1;
    end
    if (merge_valid && (merge_set == probe_set)) begin
      held_ways[merge_way] = 1'b1;
    end
    if (decode_valid && (decode_set == probe_set)) begin
      held_ways[decode_way] = 1'b1;
    end
    for (int k = 0; k < BUFFER_DEPTH; k++) begin
      if (buffer_valid[k] && (buffer_key[k][5:2] == probe_set)) begin
        held_ways[buffer_key[k][1:0]] = 1'b1;
      end
    end
  end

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

  // Remember the last direct write-back for the checks below
  logic direct_before = 1'b0;
  logic [KEY_W-1:0] direct_key;

  always_ff @(posedge clk) begin
    direct_before <= write_direct;
    direct_key <= decode_key;
  end

  always_ff @(posedge clk) begin
    if (rst_n && checks_on) begin
      assert (!(write_direct && read_valid && (read_slot[5] == decode_key[KEY_W-1])))
        else $error("leaf write-back met a step read");
      assert (!write_deferred || (push_pick != '0))
        else $error("write buffer overflow");
      for (int k = 0; k < BUFFER_DEPTH; k++) begin
        assert (!(direct_before && buffer_valid[k] && (buffer_key[k] == direct_key)))
          else $error("write buffer entry %0d outlived a direct write-back of its half line", k);
      end
    end
  end
`endif

endmodule
