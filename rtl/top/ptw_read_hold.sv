// Read hold behind leaf writes

module ptw_read_hold
  import ptw_pkg::*;
#(
  parameter int COLUMN = 0,
  parameter int DEPTH = 5,
  parameter int LEAF_W = 120
) (
  input  logic clk,
  input  logic rst_n,

  // Read that the column register holds in the next cycle
  input  logic next_valid,
  input  logic next_south,
  input  logic [LINE_W-1:0] next_line,
  output logic hold,

  // Leaf records of the column's two slices, from the pins to the column register
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [1:0] pin_valid,
  input  logic [1:0][LEAF_W-1:0] pin_leaf,
  input  logic [1:0][DEPTH-1:0] queue_occupied,
  input  logic [1:0][DEPTH-1:0][LEAF_W-1:0] queue_leaf,
  input  logic column_valid,
  input  logic column_south,
  input  logic [LEAF_W-1:0] column_leaf,
  /* verilator lint_on UNUSEDSIGNAL */

  // Writes in the port register and skid entry of wr_*
  input  logic [1:0] pending_valid,
  input  logic [1:0][2:0] pending_slice,
  input  logic [1:0][LINE_W-1:0] pending_line,

  // Reads taken on rdreq_*, for the check
  input  logic accept,
  input  logic [2:0] accept_slice,
  input  logic [LINE_W-1:0] accept_line
);

  localparam int PLACES = DEPTH + 4;

  // Writes of each slice, by place
  logic [1:0][PLACES-1:0] write_valid;
  logic [1:0][PLACES-1:0][LINE_W-1:0] write_line;

  always_comb begin
    for (int r = 0; r < 2; r++) begin
      for (int k = 0; k < DEPTH; k++) begin
        write_valid[r][k] = queue_occupied[r][k] && queue_leaf[r][k][106:104] == STATUS_DONE;
        write_line[r][k] = queue_leaf[r][k][100:67];
      end
      write_valid[r][DEPTH] = pin_valid[r] && pin_leaf[r][106:104] == STATUS_DONE;
      write_line[r][DEPTH] = pin_leaf[r][100:67];
      write_valid[r][DEPTH + 1] = column_valid && column_south == 1'(r) && column_leaf[106:104] == STATUS_DONE;
      write_line[r][DEPTH + 1] = column_leaf[100:67];
      for (int p = 0; p < 2; p++) begin
        write_valid[r][DEPTH + 2 + p] = pending_valid[p] && pending_slice[p] == 3'(COLUMN + 4 * r);
        write_line[r][DEPTH + 2 + p] = pending_line[p];
      end
    end
  end

  // Find a write of the line among the places
  function automatic logic written(
    input logic [PLACES-1:0] valid,
    input logic [PLACES-1:0][LINE_W-1:0] lines,
    input logic [LINE_W-1:0] line
  );
    logic found;
    found = 1'b0;
    for (int i = 0; i < PLACES; i++) begin
      found = found || (valid[i] && lines[i] == line);
    end
    return found;
  endfunction

  // Hold the read while a write of its line from its own slice is in the top.
  // The flag is set from the places of this cycle, the pins included, so it
  // covers every write that can be in the top when the read is offered.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      hold <= 1'b0;
    end else begin
      hold <= next_valid && written(write_valid[next_south], write_line[next_south], next_line);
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

  // Check that no read of a line is taken while a write of it is in the top
  always_ff @(posedge clk) begin
    if (rst_n && checks_on && accept && accept_slice[1:0] == 2'(COLUMN)) begin
      assert (!written(write_valid[accept_slice[2]], write_line[accept_slice[2]], accept_line))
        else $error("read of line %h from slice %0d taken while a write of it is in the top", accept_line, accept_slice);
    end
  end
`endif

endmodule
