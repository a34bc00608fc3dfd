// Argument parser and walk dealer

module ptw_dealer #(
  parameter int LINES = 8
) (
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,
  input  logic argument_valid,
  input  logic [3:0] argument_line,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [511:0] argument_data,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [7:0] batch_id,
  input  logic [4:0] walk_count_m1,
  input  logic [7:0] walk_ready,
  output logic [7:0] walk_valid,
  output logic [7:0][12:0] walk_id,
  output logic [7:0][63:0] walk_root,
  output logic [7:0][35:0] walk_index,
  output logic [7:0][2:0] walk_levels,
  output logic [7:0][63:0] walk_tombstone,
  output logic line_dealt
);

  localparam int WALK_W = 170;
  localparam int ENTRY_W = 2 * WALK_W + 5;

  logic [1:0][WALK_W-1:0] parsed;
  logic second_valid;
  logic [LINES-1:0][ENTRY_W-1:0] entry;
  logic [LINES-1:0] entry_enable;
  logic [LINES-1:0] entry_valid;
  logic [LINES-1:0] write_select;
  logic [LINES-1:0] read_select;

  logic [ENTRY_W-1:0] head;
  logic head_valid;
  logic [1:0][WALK_W-1:0] head_walk;
  logic [3:0] head_line;
  logic head_second;
  logic [2:0] slice_first;
  logic [2:0] slice_second;
  logic first_done;
  logic second_done;
  logic send_first;
  logic send_second;
  logic line_done;
  logic [7:0] ready_seen;
  logic [7:0] take_second;

  // Fold the root's line address onto three bits
  function automatic logic [2:0] fold(input logic [63:0] root);
    logic [2:0] hash;
    hash = {2'b00, root[39]};
    for (int g = 0; g < 11; g++) begin
      hash = hash ^ root[6 + 3 * g +: 3];
    end
    return hash;
  endfunction

  // Split the line into two walks
  for (genvar h = 0; h < 2; h++) begin : g_parse
    logic [63:0] root;
    logic [35:0] index;
    logic [63:0] tombstone;
    logic [2:0] levels;

    assign root = argument_data[256 * h +: 64];
    assign index = argument_data[256 * h + 64 +: 36];
    assign tombstone = argument_data[256 * h + 128 +: 64];
    assign levels = argument_data[256 * h + 192 +: 3];
    assign parsed[h] = {fold(root), levels, tombstone, index, root};
  end

  assign second_valid = {argument_line, 1'b1} <= walk_count_m1;

  // Argument buffer, one gated entry per line
  for (genvar k = 0; k < LINES; k++) begin : g_entry
    logic gated_clk;
    logic [ENTRY_W-1:0] data;

    assign entry_enable[k] = (argument_valid && write_select[k]) || !rst_n;

    ptw_icg u_gate (
      .clk(clk),
      .enable(entry_enable[k]),
      .test_enable(scan_en),
      .gated_clk(gated_clk)
    );

    always_ff @(posedge gated_clk) begin
      data <= {argument_line, second_valid, parsed[1], parsed[0]};
    end

    assign entry[k] = data;
  end

  // Read the head line through the one-hot read pointer
  always_comb begin
    head = '0;
    for (int k = 0; k < LINES; k++) begin
      head = head | ({ENTRY_W{read_select[k]}} & entry[k]);
    end
  end

  assign head_valid = |(entry_valid & read_select);
  assign head_walk[0] = head[WALK_W-1:0];
  assign head_walk[1] = head[2*WALK_W-1:WALK_W];
  assign head_second = head[2*WALK_W];
  assign head_line = head[2*WALK_W+4:2*WALK_W+1];
  assign slice_first = head_walk[0][169:167];
  assign slice_second = head_walk[1][169:167];

  // Deal the head line, one walk per slice per cycle
  assign send_first = head_valid && !first_done && ready_seen[slice_first];
  assign send_second = head_valid && head_second && !second_done && ready_seen[slice_second] && !(send_first && slice_first == slice_second);
  assign line_done = head_valid && (first_done || send_first) && (!head_second || second_done || send_second);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      entry_valid <= '0;
      write_select <= LINES'(1);
      read_select <= LINES'(1);
      first_done <= 1'b0;
      second_done <= 1'b0;
      line_dealt <= 1'b0;
      ready_seen <= '0;
    end else begin
      ready_seen <= walk_ready;
      line_dealt <= line_done;
      entry_valid <= (entry_valid | ({LINES{argument_valid}} & write_select)) & ~({LINES{line_done}} & read_select);
      if (argument_valid) begin
        write_select <= {write_select[LINES-2:0], write_select[LINES-1]};
      end
      if (line_done) begin
        read_select <= {read_select[LINES-2:0], read_select[LINES-1]};
        first_done <= 1'b0;
        second_done <= 1'b0;
      end else begin
        first_done <= first_done || send_first;
        second_done <= second_done || send_second;
      end
    end
  end

  // Walk registers next to each slice
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      walk_valid <= '0;
    end else begin
      for (int s = 0; s < 8; s++) begin
        walk_valid[s] <= (send_first && slice_first == 3'(s)) || (send_second && slice_second == 3'(s));
      end
    end
  end

  always_comb begin
    for (int s = 0; s < 8; s++) begin
      take_second[s] = send_second && slice_second == 3'(s);
    end
  end

  always_ff @(posedge clk) begin
    for (int s = 0; s < 8; s++) begin
      walk_id[s] <= {batch_id, head_line, take_second[s]};
      walk_root[s] <= take_second[s] ? head_walk[1][63:0] : head_walk[0][63:0];
      walk_index[s] <= take_second[s] ? head_walk[1][99:64] : head_walk[0][99:64];
      walk_tombstone[s] <= take_second[s] ? head_walk[1][163:100] : head_walk[0][163:100];
      walk_levels[s] <= take_second[s] ? head_walk[1][166:164] : head_walk[0][166:164];
    end
  end

endmodule
