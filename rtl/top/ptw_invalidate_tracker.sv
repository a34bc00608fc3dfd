// Invalidate tracker

module ptw_invalidate_tracker (
  input  logic clk,
  input  logic rst_n,
  input  logic scoreboard_clear,
  input  logic scan_en,
  input  logic draining,
  output logic [4:0] free_index,
  input  logic alloc,
  input  logic [12:0] alloc_id,
  input  logic [2:0] alloc_level,
  input  logic [33:0] alloc_line,
  input  logic [2:0] alloc_slot,
  input  logic written,
  input  logic [4:0] written_index,
  input  logic bi_req_ready,
  output logic bi_req_valid,
  output logic [33:0] bi_req_addr,
  output logic [4:0] bi_req_tag,
  input  logic bi_rsp_valid,
  input  logic [4:0] bi_rsp_tag,
  output logic release_valid,
  output logic [12:0] release_id,
  output logic [2:0] release_level,
  output logic [33:0] release_line,
  output logic [2:0] release_slot,
  input  logic release_take,
  output logic invalidate_pending
);

  typedef enum logic [2:0] {
    FREE,
    WRITING,
    READY,
    INVALIDATING,
    COMPLETE
  } state_t;

  state_t [31:0] state;
  logic [31:0][12:0] entry_id;
  logic [31:0][2:0] entry_level;
  logic [31:0][33:0] entry_line;
  logic [31:0][2:0] entry_slot;

  logic [31:0] is_free;
  logic [31:0] is_ready;
  logic [31:0] is_complete;
  logic [31:0] free_first;
  logic [31:0] ready_first;
  logic [31:0] release_first;
  logic ready_any;
  logic [4:0] ready_index;
  logic issue;
  logic [33:0] ready_line;
  logic release_load;
  logic bi_room;
  logic [12:0] chosen_id;
  logic [2:0] chosen_level;
  logic [33:0] chosen_line;
  logic [2:0] chosen_slot;

  logic [31:0] bi_pending;
  logic reset_late;
  logic [31:0] survive;
  logic response_valid;
  logic [4:0] response_tag;
  logic response_known;

  always_comb begin
    for (int e = 0; e < 32; e++) begin
      is_free[e] = state[e] == FREE;
      is_ready[e] = state[e] == READY;
      is_complete[e] = state[e] == COMPLETE;
    end
  end

  // Keep the lowest set bit, with a flat OR over each group of four below
  function automatic logic [31:0] lowest(input logic [31:0] bits);
    logic [31:0] result;
    logic below;
    for (int e = 0; e < 32; e++) begin
      below = 1'b0;
      for (int g = 0; g < e / 4; g++) begin
        below = below | (|bits[4 * g +: 4]);
      end
      for (int b = 4 * (e / 4); b < e; b++) begin
        below = below | bits[b];
      end
      result[e] = bits[e] && !below;
    end
    return result;
  endfunction

  // Find the lowest entry in each state of interest, one-hot
  assign free_first = lowest(is_free);
  assign ready_first = lowest(is_ready);
  assign release_first = lowest(is_complete);

  always_comb begin
    free_index = '0;
    ready_index = '0;
    for (int e = 0; e < 32; e++) begin
      free_index = free_index | ({5{free_first[e]}} & 5'(e));
      ready_index = ready_index | ({5{ready_first[e]}} & 5'(e));
    end
  end

  assign ready_any = |is_ready;

  // Entry payload, written once per leaf write
  for (genvar e = 0; e < 32; e++) begin : g_entry
    logic enable;
    logic gated_clk;
    logic [12:0] id;
    logic [2:0] level;
    logic [33:0] line;
    logic [2:0] slot;

    // Keep the payload through rst_n for the entries that survive it
    assign enable = alloc && free_first[e];

    ptw_icg u_gate (
      .clk(clk),
      .enable(enable),
      .test_enable(scan_en),
      .gated_clk(gated_clk)
    );

    always_ff @(posedge gated_clk) begin
      id <= alloc_id;
      level <= alloc_level;
      line <= alloc_line;
      slot <= alloc_slot;
    end

    assign entry_id[e] = id;
    assign entry_level[e] = level;
    assign entry_line[e] = line;
    assign entry_slot[e] = slot;
  end

  // Read the entry to release and the entry to invalidate
  always_comb begin
    chosen_id = '0;
    chosen_level = '0;
    chosen_line = '0;
    chosen_slot = '0;
    ready_line = '0;
    for (int e = 0; e < 32; e++) begin
      chosen_id = chosen_id | ({13{release_first[e]}} & entry_id[e]);
      chosen_level = chosen_level | ({3{release_first[e]}} & entry_level[e]);
      chosen_line = chosen_line | ({34{release_first[e]}} & entry_line[e]);
      chosen_slot = chosen_slot | ({3{release_first[e]}} & entry_slot[e]);
      ready_line = ready_line | ({34{ready_first[e]}} & entry_line[e]);
    end
  end

  // Hand finished entries to completion through a register, which frees the
  // entry and keeps the completion pick off the entry states.
  assign release_load = (!release_valid || release_take) && |is_complete;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      release_valid <= 1'b0;
    end else if (!release_valid || release_take) begin
      release_valid <= |is_complete;
    end
  end

  always_ff @(posedge clk) begin
    if (release_load) begin
      release_id <= chosen_id;
      release_level <= chosen_level;
      release_line <= chosen_line;
      release_slot <= chosen_slot;
    end
  end

  // Register the invalidate responses
  always_ff @(posedge clk) begin
    if (scoreboard_clear) begin
      response_valid <= 1'b0;
    end else begin
      response_valid <= bi_rsp_valid;
    end
  end

  always_ff @(posedge clk) begin
    response_tag <= bi_rsp_tag;
  end

  assign response_known = bi_pending[response_tag];

  // Invalidate-tag scoreboard, kept through rst_n alone
  always_ff @(posedge clk) begin
    if (scoreboard_clear) begin
      bi_pending <= '0;
    end else begin
      for (int e = 0; e < 32; e++) begin
        if (bi_req_valid && bi_req_ready && bi_req_tag == 5'(e)) begin
          bi_pending[e] <= 1'b1;
        end else if (response_valid && response_tag == 5'(e)) begin
          bi_pending[e] <= 1'b0;
        end
      end
    end
  end

  // Drain after rst_n until the entries that survived it are free as well
  assign invalidate_pending = |bi_pending || !(&is_free);

  // Entry states
  assign issue = ready_any && bi_room;

  // An entry whose write wr_* took keeps its back-invalidate through rst_n
  // alone, because the host may hold the line. The states take the reset one
  // cycle late, so that a write or back-invalidate that its port took in the
  // first reset cycle is seen.
  always_ff @(posedge clk) begin
    reset_late <= !rst_n;
  end

  always_comb begin
    for (int e = 0; e < 32; e++) begin
      survive[e] = (state[e] == WRITING && written && written_index == 5'(e))
                   || state[e] == READY
                   || (state[e] == INVALIDATING && !bi_pending[e]);
    end
  end

  always_ff @(posedge clk) begin
    if (scoreboard_clear) begin
      for (int e = 0; e < 32; e++) begin
        state[e] <= FREE;
      end
    end else if (reset_late) begin
      for (int e = 0; e < 32; e++) begin
        if (survive[e]) begin
          state[e] <= READY;
        end else begin
          state[e] <= FREE;
        end
      end
    end else begin
      for (int e = 0; e < 32; e++) begin
        case (state[e])
          FREE: begin
            if (alloc && free_first[e]) begin
              state[e] <= WRITING;
            end
          end
          WRITING: begin
            if (written && written_index == 5'(e)) begin
              state[e] <= READY;
            end
          end
          READY: begin
            if (issue && ready_first[e]) begin
              state[e] <= INVALIDATING;
            end
          end
          INVALIDATING: begin
            if (response_valid && response_known && response_tag == 5'(e)) begin
              state[e] <= draining ? FREE : COMPLETE;
            end
          end
          COMPLETE: begin
            if (release_load && release_first[e]) begin
              state[e] <= FREE;
            end
          end
          default: begin
            state[e] <= FREE;
          end
        endcase
      end
    end
  end

  // Check the reservation that the write arbiter relies on
  always_ff @(posedge clk) begin
    if (rst_n && alloc) begin
      assert (|is_free)
      else $error("leaf write with no free tracker entry");
    end
  end

  // Back-invalidate port register with a skid entry, so that bi_req_ready
  // reaches only the port and not the entry states
  ptw_port_buffer #(
    .WIDTH(39)
  ) u_port (
    .clk(clk),
    .rst_n(rst_n),
    .in_valid(issue),
    .in_data({ready_index, ready_line}),
    .room(bi_room),
    .out_valid(bi_req_valid),
    .out_data({bi_req_tag, bi_req_addr}),
    .out_ready(bi_req_ready)
  );

endmodule
