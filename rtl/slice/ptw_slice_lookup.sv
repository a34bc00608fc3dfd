// Level step stage 1: line lookup

module ptw_slice_lookup
  import ptw_pkg::*;
#(
  parameter int ENTRY_W = 3
) (
  // Issued step, from the context registers
  input  logic issue_valid,
  input  logic [39:3] issue_slot,
  input  logic [15:0] issue_set_mask,

  // Tags
  output logic [29:0] lookup_tag,
  input  logic [3:0] lookup_hit,

  // Fill in its write cycle
  input  logic write_valid,
  input  logic write_install,
  input  logic [LINE_W-1:0] write_line,
  input  logic [3:0] write_set,
  input  logic [1:0] write_way,

  // Outstanding entries
  output logic [LINE_W-1:0] lookup_line,
  input  logic [OUTSTANDING-1:0] lookup_match,
  input  logic demand_free,
  input  logic [ENTRY_W-1:0] demand_entry,
  output logic demand_allocate,
  output logic join_valid,
  output logic [ENTRY_W-1:0] join_entry,

  // Outcome for the context
  output logic step_replay,
  output logic step_wait,
  output logic [ENTRY_W-1:0] wait_entry,

  // Hit towards stage 2
  output logic hit_valid,
  output logic [39:3] hit_slot,
  output logic [3:0] hit_set,
  output logic [1:0] hit_way
);

  // Line, tag and set
  assign lookup_line = issue_slot[39:6];
  assign lookup_tag = issue_slot[39:10];

  always_comb begin
    hit_set = '0;
    for (int s = 0; s < 16; s++) begin
      hit_set = hit_set | ({4{issue_set_mask[s]}} & 4'(s));
    end
  end

  // Hit, join, allocate or replay
  logic tag_hit;
  logic victim_conflict;
  logic fill_match;
  logic entry_hit;
  logic [1:0] tag_way;
  logic [ENTRY_W-1:0] match_entry;

  assign tag_hit = lookup_hit != 4'b0000;
  assign victim_conflict = write_valid && write_install && issue_set_mask[write_set] && lookup_hit[write_way];
  assign fill_match = write_valid && (write_line == lookup_line);
  assign entry_hit = lookup_match != '0;

  always_comb begin
    tag_way = 2'd0;
    for (int w = 3; w >= 0; w--) begin
      if (lookup_hit[w]) begin
        tag_way = 2'(w);
      end
    end
    match_entry = '0;
    for (int e = OUTSTANDING - 1; e >= 0; e--) begin
      if (lookup_match[e]) begin
        match_entry = ENTRY_W'(e);
      end
    end
  end

  // Treat a line in the fill register as a hit on the fill's way, so that no step joins an entry as it is released.
  always_comb begin
    hit_valid = 1'b0;
    hit_way = tag_way;
    step_replay = 1'b0;
    step_wait = 1'b0;
    wait_entry = match_entry;
    demand_allocate = 1'b0;
    join_valid = 1'b0;
    if (issue_valid) begin
      if (tag_hit) begin
        hit_valid = !victim_conflict;
        step_replay = victim_conflict;
      end else if (fill_match) begin
        hit_valid = write_install;
        hit_way = write_way;
        step_replay = !write_install;
      end else if (entry_hit) begin
        step_wait = 1'b1;
        join_valid = 1'b1;
      end else if (demand_free) begin
        step_wait = 1'b1;
        wait_entry = demand_entry;
        demand_allocate = 1'b1;
      end else begin
        step_replay = 1'b1;
      end
    end
  end

  assign join_entry = match_entry;
  assign hit_slot = issue_slot;

endmodule
