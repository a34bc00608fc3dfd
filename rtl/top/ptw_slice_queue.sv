// Receive queue for one slice stream

module ptw_slice_queue
  import ptw_pkg::*;
#(
  parameter int WIDTH = 8,
  parameter int DEPTH = 5
) (
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,
  input  logic in_valid,
  input  logic [WIDTH-1:0] in_data,
  output logic ready,
  input  logic pop,
  output logic [DEPTH-1:0] head_select,
  output logic [DEPTH-1:0] occupied,
  output logic [DEPTH-1:0][WIDTH-1:0] entry
);

  localparam int COUNT_W = $clog2(DEPTH + 1);

  logic [DEPTH-1:0] write_select;
  logic [DEPTH-1:0] read_select;
  logic [COUNT_W-1:0] count;
  logic [COUNT_W-1:0] count_next;
  logic push;
  logic take;

  // The pointers are one-hot so that the column merge reads the head with a
  // flat AND-OR instead of a mux tree.
  assign push = in_valid && rst_n && count != COUNT_W'(DEPTH);
  assign take = pop && count != '0;
  assign head_select = count != '0 ? read_select : '0;
  assign count_next = count + COUNT_W'(push) - COUNT_W'(take);

  // Load entries from the slice pins through their own gates
  for (genvar k = 0; k < DEPTH; k++) begin : g_entry
    logic enable;
    logic gated_clk;
    logic [WIDTH-1:0] data;

    assign enable = (push && write_select[k]) || !rst_n;

    ptw_icg u_gate (
      .clk(clk),
      .enable(enable),
      .test_enable(scan_en),
      .gated_clk(gated_clk)
    );

    always_ff @(posedge gated_clk) begin
      data <= in_data;
    end

    assign entry[k] = data;
  end

  // Rotate the pointers and keep ready as advance notice
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_select <= DEPTH'(1);
      read_select <= DEPTH'(1);
      count <= '0;
      ready <= 1'b0;
    end else begin
      if (push) begin
        write_select <= {write_select[DEPTH-2:0], write_select[DEPTH-1]};
      end
      if (take) begin
        read_select <= {read_select[DEPTH-2:0], read_select[DEPTH-1]};
      end
      count <= count_next;
      ready <= COUNT_W'(DEPTH) - count_next > COUNT_W'(SKID);
    end
  end

  // Mark the entries that hold a record, counting on from the head
  always_comb begin
    occupied = '0;
    for (int i = 0; i < DEPTH; i++) begin
      if (COUNT_W'(i) < count) begin
        occupied = occupied | DEPTH'((read_select << i) | (read_select >> (DEPTH - i)));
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

  always_ff @(posedge clk) begin
    if (rst_n && checks_on) begin
      assert (!(in_valid && count == COUNT_W'(DEPTH)))
        else $error("receive queue overflow");
    end
  end
`endif

endmodule
