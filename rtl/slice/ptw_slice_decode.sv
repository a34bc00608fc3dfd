// Level step stage 4: slot decode and pointer conversion

module ptw_slice_decode
  import ptw_pkg::*;
(
  input  logic decode_valid,
  input  logic [39:3] decode_slot,
  input  logic decode_leaf,
  input  logic [63:0] decode_entry,
  input  logic decode_zero,
  input  logic decode_node,
  input  logic [1:0] decode_parent_high,
  input  logic [39:0] decode_child_base,

  // Base plus two and its window limit, both 65 bits
  input  logic [64:0] node_base,
  input  logic [64:0] node_limit,

  output logic step_next,
  output logic [39:0] next_node,
  output logic [39:3] next_slot,
  output logic step_end,
  output logic [2:0] end_status,
  output logic [36:0] end_address,

  // Child line for the predictor
  output logic train_valid,
  output logic train_reach,
  output logic [31:0] train_word
);

  // The window compares run beside the subtract, on the untouched entry
  logic below;
  logic above;
  logic in_window;

  assign below = {1'b0, decode_entry} < node_base;
  assign above = {1'b0, decode_entry} >= node_limit;
  assign in_window = !below && !above;
  assign next_node = decode_entry[39:0] - node_base[39:0];

  always_comb begin
    step_next = 1'b0;
    step_end = 1'b0;
    end_status = STATUS_DONE;
    if (decode_valid) begin
      if (decode_zero) begin
        step_end = 1'b1;
        end_status = STATUS_EMPTY;
      end else if (decode_leaf) begin
        step_end = 1'b1;
        end_status = decode_node ? STATUS_NOT_NODE : STATUS_DONE;
      end else if (!decode_node) begin
        step_end = 1'b1;
        end_status = STATUS_NOT_NODE;
      end else if (!in_window) begin
        step_end = 1'b1;
        end_status = STATUS_WINDOW;
      end else begin
        step_next = 1'b1;
      end
    end
  end

  assign end_address = decode_slot;

  // Find the child step's slot beside next_node, for the context and for training
  // The child base already holds the linear-map base, the tag bits and the child's slot offset and digit,
  // so one carry-propagate subtract gives the slot.
  logic [LINE_W-1:0] child_line;

  assign next_slot = 37'((decode_entry[39:0] - decode_child_base) >> 3);
  assign child_line = next_slot[39:6];
  assign train_valid = step_next;
  assign train_word = child_line[31:0];
  assign train_reach = child_line[33:32] == decode_parent_high;

endmodule
