// Column merge of two slice streams

module ptw_column_merge #(
  parameter int WIDTH = 8,
  parameter int DEPTH = 5
) (
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,
  input  logic [1:0][DEPTH-1:0] head_select,
  input  logic [1:0][DEPTH-1:0][WIDTH-1:0] entry,
  output logic [1:0] head_pop,
  input  logic take,
  output logic out_valid,
  output logic out_south,
  output logic [WIDTH-1:0] out_data,
  output logic next_valid,
  output logic next_south,
  output logic [WIDTH-1:0] next_data
);

  logic [1:0] head_valid;
  logic load;
  logic fill;
  logic pick_south;
  logic last_south;
  logic [1:0][DEPTH-1:0] select;
  logic [WIDTH-1:0] chosen;
  logic gated_clk;

  assign head_valid[0] = |head_select[0];
  assign head_valid[1] = |head_select[1];
  assign load = !out_valid || take;
  assign pick_south = head_valid[1] && (!head_valid[0] || !last_south);
  assign fill = load && |head_valid;
  assign head_pop[0] = load && head_valid[0] && !pick_south;
  assign head_pop[1] = load && pick_south;

  // Read the chosen head straight from the queue entries
  assign select[0] = pick_south ? '0 : head_select[0];
  assign select[1] = pick_south ? head_select[1] : '0;

  always_comb begin
    chosen = '0;
    for (int r = 0; r < 2; r++) begin
      for (int k = 0; k < DEPTH; k++) begin
        chosen = chosen | ({WIDTH{select[r][k]}} & entry[r][k]);
      end
    end
  end

  // Contents of the column register after this cycle
  assign next_valid = load ? |head_valid : out_valid;
  assign next_south = fill ? pick_south : out_south;
  assign next_data = fill ? chosen : out_data;

  // Alternate between the north and south slice
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
      last_south <= 1'b0;
    end else if (load) begin
      out_valid <= |head_valid;
      if (|head_valid) begin
        last_south <= pick_south;
      end
    end
  end

  // Column register, gated on load
  ptw_icg u_gate (
    .clk(clk),
    .enable(fill || !rst_n),
    .test_enable(scan_en),
    .gated_clk(gated_clk)
  );

  always_ff @(posedge gated_clk) begin
    out_data <= chosen;
    out_south <= pick_south;
  end

endmodule
