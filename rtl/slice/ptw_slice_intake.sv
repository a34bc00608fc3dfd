// Walk intake and request queue

module ptw_slice_intake
  import ptw_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,

  input  logic walk_valid,
  output logic walk_ready,
  input  logic [WALK_ID_W-1:0] walk_id,
  input  logic [63:0] walk_root,
  input  logic [INDEX_W-1:0] walk_index,
  input  logic [2:0] walk_levels,
  input  logic [63:0] walk_tombstone,

  input  logic [63:0] base,
  input  logic [64:0] root_limit,

  output logic head_valid,
  output logic [WALK_ID_W-1:0] head_id,
  output logic [2:0] head_status,
  output logic [39:0] head_node,
  output logic [INDEX_W-1:0] head_digits,
  output logic [2:0] head_levels,
  output logic [63:0] head_tombstone,
  input  logic head_take
);

  localparam int DEPTH = 2 * SKID;
  localparam int POINTER_W = $clog2(DEPTH);
  localparam int COUNT_W = $clog2(DEPTH + 1);
  localparam int RECORD_W = WALK_ID_W + 3 + 40 + INDEX_W + 3 + 64;

  // Pin registers
  logic pin_clk;
  logic pin_valid;
  logic [WALK_ID_W-1:0] pin_id;
  logic [63:0] pin_root;
  logic [INDEX_W-1:0] pin_index;
  logic [2:0] pin_levels;
  logic [63:0] pin_tombstone;

  ptw_icg u_pin_gate (
    .clk(clk),
    .enable(walk_valid | !rst_n),
    .test_enable(scan_en),
    .gated_clk(pin_clk)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pin_valid <= 1'b0;
    end else begin
      pin_valid <= walk_valid;
    end
  end

  always_ff @(posedge pin_clk) begin
    pin_id <= walk_id;
    pin_root <= walk_root;
    pin_index <= walk_index;
    pin_levels <= walk_levels;
    pin_tombstone <= walk_tombstone;
  end

  // Convert the root
  logic levels_bad;
  logic root_below;
  logic root_above;
  logic [39:0] root_node;
  logic [2:0] intake_status;
  logic [INDEX_W-1:0] intake_digits;

  assign levels_bad = (pin_levels == 3'd0) || (pin_levels > 3'd6);
  assign root_below = pin_root < base;
  assign root_above = {1'b0, pin_root} >= root_limit;
  assign root_node = pin_root[39:0] - base[39:0];

  always_comb begin
    if (levels_bad) begin
      intake_status = STATUS_LEVELS;
    end else if (root_below || root_above) begin
      intake_status = STATUS_WINDOW;
    end else begin
      intake_status = STATUS_DONE;
    end
  end

  // Align the first digit to the top of the index
  always_comb begin
    case (pin_levels)
      3'd1: intake_digits = {pin_index[5:0], 30'd0};
      3'd2: intake_digits = {pin_index[11:0], 24'd0};
      3'd3: intake_digits = {pin_index[17:0], 18'd0};
      3'd4: intake_digits = {pin_index[23:0], 12'd0};
      3'd5: intake_digits = {pin_index[29:0], 6'd0};
      default: intake_digits = pin_index;
    endcase
  end

  // Queue pointers
  logic [POINTER_W-1:0] write_pointer;
  logic [POINTER_W-1:0] read_pointer;
  logic [COUNT_W-1:0] count;
  logic [COUNT_W-1:0] count_next;
  logic push;
  logic pop;

  assign push = pin_valid;
  assign pop = head_take && head_valid;
  assign count_next = count + COUNT_W'(push) - COUNT_W'(pop);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= '0;
      read_pointer <= '0;
      count <= '0;
      walk_ready <= 1'b0;
    end else begin
      if (push) begin
        write_pointer <= (write_pointer == POINTER_W'(DEPTH - 1)) ? '0 : write_pointer + POINTER_W'(1);
      end
      if (pop) begin
        read_pointer <= (read_pointer == POINTER_W'(DEPTH - 1)) ? '0 : read_pointer + POINTER_W'(1);
      end
      count <= count_next;
      walk_ready <= (COUNT_W'(DEPTH) - count_next) > COUNT_W'(SKID);
    end
  end

  // Queue entries
  logic [RECORD_W-1:0] intake_record;
  logic [RECORD_W-1:0] entry_record [DEPTH];

  assign intake_record = {pin_id, intake_status, root_node, intake_digits, pin_levels, pin_tombstone};

  for (genvar k = 0; k < DEPTH; k++) begin : gen_entry
    logic entry_clk;
    logic [RECORD_W-1:0] record;

    ptw_icg u_gate (
      .clk(clk),
      .enable((push && (write_pointer == POINTER_W'(k))) || !rst_n),
      .test_enable(scan_en),
      .gated_clk(entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      record <= intake_record;
    end

    assign entry_record[k] = record;
  end

  // Queue head
  assign head_valid = count != '0;
  assign {head_id, head_status, head_node, head_digits, head_levels, head_tombstone} = entry_record[read_pointer];

  // Check the advance-notice rule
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
      assert (!(push && !pop && (count == COUNT_W'(DEPTH))))
        else $error("walk queue overflow");
    end
  end
`endif

endmodule
