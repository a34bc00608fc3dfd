// Outstanding-line entries and line read requests

module ptw_slice_outstanding
  import ptw_pkg::*;
#(
  parameter int ENTRY_W = 3
) (
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,
  input  logic flush,

  // Stage 1 match and demand allocation
  input  logic [LINE_W-1:0] lookup_line,
  output logic [OUTSTANDING-1:0] lookup_match,
  output logic demand_free,
  output logic [ENTRY_W-1:0] demand_entry,
  input  logic demand_allocate,
  input  logic join_valid,
  input  logic [ENTRY_W-1:0] join_entry,

  // Prefetch match and allocation
  input  logic [LINE_W-1:0] prefetch_line,
  output logic prefetch_match,
  output logic prefetch_free,
  input  logic prefetch_allocate,

  // Fill lookup and release
  input  logic [ENTRY_W-1:0] fill_entry,
  output logic [LINE_W-1:0] fill_entry_line,
  output logic fill_entry_install,
  input  logic release_valid,
  input  logic [ENTRY_W-1:0] release_entry,

  // Line of the next read, held while a write of it waits in the slice
  output logic [LINE_W-1:0] send_line,
  input  logic send_held,

  // Read request pins
  output logic rdreq_valid,
  input  logic rdreq_ready,
  output logic [LINE_W-1:0] rdreq_addr,
  output logic [3:0] rdreq_tag,
  output logic rdreq_prefetch
);

  logic [OUTSTANDING-1:0] entry_valid;
  logic [OUTSTANDING-1:0] entry_pending;
  logic [OUTSTANDING-1:0] entry_prefetch;
  logic [OUTSTANDING-1:0] entry_install;
  logic [LINE_W-1:0] entry_line [OUTSTANDING];

  // Free entries, lowest for demand and highest for prefetch
  logic [OUTSTANDING-1:0] free;
  logic [OUTSTANDING-1:0] demand_pick;
  logic [OUTSTANDING-1:0] prefetch_pick;
  logic [ENTRY_W-1:0] prefetch_entry;
  logic [$clog2(OUTSTANDING + 1)-1:0] free_count;

  assign free = ~entry_valid;
  assign demand_pick = free & (~free + OUTSTANDING'(1));
  assign demand_free = free != '0;

  always_comb begin
    demand_entry = '0;
    prefetch_entry = '0;
    prefetch_pick = '0;
    free_count = '0;
    for (int e = OUTSTANDING - 1; e >= 0; e--) begin
      if (demand_pick[e]) begin
        demand_entry = ENTRY_W'(e);
      end
    end
    for (int e = 0; e < OUTSTANDING; e++) begin
      if (free[e]) begin
        prefetch_entry = ENTRY_W'(e);
      end
      free_count = free_count + $bits(free_count)'(free[e]);
    end
    prefetch_pick[prefetch_entry] = 1'b1;
  end

  // Keep one entry back for demand misses
  assign prefetch_free = free_count > $bits(free_count)'(1);

  // Match lines, skipping flushed entries
  logic [OUTSTANDING-1:0] prefetch_hits;

  for (genvar e = 0; e < OUTSTANDING; e++) begin : gen_match
    assign lookup_match[e] = entry_valid[e] && entry_install[e] && (entry_line[e] == lookup_line);
    assign prefetch_hits[e] = entry_valid[e] && entry_install[e] && (entry_line[e] == prefetch_line);
  end

  assign prefetch_match = prefetch_hits != '0;
  assign fill_entry_line = entry_line[fill_entry];
  assign fill_entry_install = entry_install[fill_entry];

  // Request choice, demand before prefetch
  logic [OUTSTANDING-1:0] demand_waiting;
  logic [OUTSTANDING-1:0] prefetch_waiting;
  logic [OUTSTANDING-1:0] send_pick;
  logic [OUTSTANDING-1:0] send_grant;
  logic ready_pin;
  logic send;
  logic [ENTRY_W-1:0] send_entry;

  assign demand_waiting = entry_pending & ~entry_prefetch;
  assign prefetch_waiting = entry_pending & entry_prefetch;
  assign send_pick = (demand_waiting != '0) ? demand_waiting : prefetch_waiting;
  assign send_grant = send_pick & (~send_pick + OUTSTANDING'(1));
  assign send = ready_pin && (send_pick != '0) && !send_held;

  always_comb begin
    send_entry = '0;
    for (int e = OUTSTANDING - 1; e >= 0; e--) begin
      if (send_grant[e]) begin
        send_entry = ENTRY_W'(e);
      end
    end
  end

  assign send_line = entry_line[send_entry];

  // Entries
  for (genvar e = 0; e < OUTSTANDING; e++) begin : gen_entry
    logic entry_clk;
    logic allocate_here;
    logic prefetch_here;
    logic release_here;
    logic send_here;
    logic join_here;
    logic [LINE_W-1:0] line;

    assign allocate_here = demand_allocate && demand_pick[e];
    assign prefetch_here = prefetch_allocate && prefetch_pick[e];
    assign release_here = release_valid && (release_entry == ENTRY_W'(e));
    assign send_here = send && send_grant[e];
    assign join_here = join_valid && (join_entry == ENTRY_W'(e));

    ptw_icg u_gate (
      .clk(clk),
      .enable(free[e] || release_here || send_here || lookup_match[e] || flush || !rst_n),
      .test_enable(scan_en),
      .gated_clk(entry_clk)
    );

    logic valid;
    logic pending;
    logic prefetch;
    logic install;

    always_ff @(posedge entry_clk) begin
      if (!rst_n) begin
        valid <= 1'b0;
        pending <= 1'b0;
        prefetch <= 1'b0;
        install <= 1'b0;
      end else if (allocate_here || prefetch_here) begin
        valid <= 1'b1;
        pending <= 1'b1;
        prefetch <= prefetch_here;
        install <= !flush;
      end else begin
        if (release_here) begin
          valid <= 1'b0;
        end
        if (send_here) begin
          pending <= 1'b0;
        end
        if (join_here) begin
          prefetch <= 1'b0;
        end
        if (flush) begin
          install <= 1'b0;
        end
      end
    end

    // Load the line into a free entry every cycle, so that allocation needs no late select
    always_ff @(posedge entry_clk) begin
      if (!valid) begin
        line <= demand_pick[e] ? lookup_line : prefetch_line;
      end
    end

    assign entry_valid[e] = valid;
    assign entry_pending[e] = pending;
    assign entry_prefetch[e] = prefetch;
    assign entry_install[e] = install;
    assign entry_line[e] = line;
  end

  // Request pin registers
  logic request_clk;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ready_pin <= 1'b0;
      rdreq_valid <= 1'b0;
    end else begin
      ready_pin <= rdreq_ready;
      rdreq_valid <= send;
    end
  end

  ptw_icg u_request_gate (
    .clk(clk),
    .enable(send || !rst_n),
    .test_enable(scan_en),
    .gated_clk(request_clk)
  );

  always_ff @(posedge request_clk) begin
    rdreq_addr <= send_line;
    rdreq_tag <= 4'(send_entry);
    rdreq_prefetch <= entry_prefetch[send_entry];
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

  always_ff @(posedge clk) begin
    if (rst_n && checks_on) begin
      assert (!release_valid || entry_valid[release_entry])
        else $error("fill for an entry that is not outstanding");
      assert (!release_valid || !entry_pending[release_entry])
        else $error("fill before its read request left");
      assert (!(demand_allocate && !demand_free))
        else $error("demand allocation without a free entry");
    end
  end
`endif

endmodule
