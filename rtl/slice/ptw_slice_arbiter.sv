// Round-robin arbiter

module ptw_slice_arbiter #(
  parameter int WIDTH = 8
) (
  input  logic clk,
  input  logic rst_n,
  input  logic [WIDTH-1:0] request,
  input  logic advance,
  output logic [WIDTH-1:0] grant
);

  logic [WIDTH-1:0] last_grant;
  logic [WIDTH-1:0] upper_mask;
  logic [WIDTH-1:0] upper_request;
  logic [WIDTH-1:0] upper_grant;
  logic [WIDTH-1:0] lower_grant;

  // Prefer requests above the last grant
  assign upper_mask = ~(last_grant | (last_grant - WIDTH'(1)));
  assign upper_request = request & upper_mask;
  assign upper_grant = upper_request & (~upper_request + WIDTH'(1));
  assign lower_grant = request & (~request + WIDTH'(1));
  assign grant = (upper_request != '0) ? upper_grant : lower_grant;

  // Move the pointer on a taken grant
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      last_grant <= WIDTH'(1) << (WIDTH - 1);
    end else if (advance && (grant != '0)) begin
      last_grant <= grant;
    end
  end

endmodule
