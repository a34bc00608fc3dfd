// Small queue with a registered room flag

module ptw_fifo #(
  parameter int WIDTH = 8,
  parameter int DEPTH = 4
) (
  input  logic clk,
  input  logic rst_n,
  input  logic accept_enable,
  input  logic push,
  input  logic [WIDTH-1:0] push_data,
  input  logic pop,
  output logic head_valid,
  output logic [WIDTH-1:0] head_data,
  output logic room
);

  localparam int PTR_W = $clog2(DEPTH);
  localparam int COUNT_W = PTR_W + 1;

  logic [DEPTH-1:0][WIDTH-1:0] entry;
  logic [PTR_W-1:0] write_ptr;
  logic [PTR_W-1:0] read_ptr;
  logic [COUNT_W-1:0] count;
  logic [COUNT_W-1:0] count_next;
  logic take;

  assign head_valid = count != '0;
  assign head_data = entry[read_ptr];
  assign take = pop && head_valid;
  assign count_next = count + COUNT_W'(push) - COUNT_W'(take);

  always_ff @(posedge clk) begin
    if (push) begin
      entry[write_ptr] <= push_data;
    end
  end

  // Room means a push in the next cycle fits
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_ptr <= '0;
      read_ptr <= '0;
      count <= '0;
      room <= 1'b0;
    end else begin
      if (push) begin
        write_ptr <= write_ptr + 1'b1;
      end
      if (take) begin
        read_ptr <= read_ptr + 1'b1;
      end
      count <= count_next;
      room <= accept_enable && count_next < COUNT_W'(DEPTH);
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
      assert (!(push && !take && count == COUNT_W'(DEPTH)))
        else $error("queue overflow");
    end
  end
`endif

endmodule
