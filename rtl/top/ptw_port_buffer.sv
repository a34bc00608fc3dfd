// Output port register with one skid entry

module ptw_port_buffer #(
  parameter int WIDTH = 8
) (
  input  logic clk,
  input  logic rst_n,
  input  logic in_valid,
  input  logic [WIDTH-1:0] in_data,
  output logic room,
  output logic out_valid,
  output logic [WIDTH-1:0] out_data,
  input  logic out_ready
);

  logic port_free;
  logic skid_valid;
  logic [WIDTH-1:0] skid_data;

  assign port_free = !out_valid || out_ready;

  // Room means an input in the next cycle fits
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
      skid_valid <= 1'b0;
      room <= 1'b0;
    end else if (port_free) begin
      out_valid <= skid_valid || in_valid;
      skid_valid <= skid_valid && in_valid;
      room <= !(skid_valid && in_valid);
    end else begin
      skid_valid <= skid_valid || in_valid;
      room <= !(skid_valid || in_valid);
    end
  end

  always_ff @(posedge clk) begin
    if (port_free && (skid_valid || in_valid)) begin
      out_data <= skid_valid ? skid_data : in_data;
    end
    if (in_valid && (skid_valid || !port_free)) begin
      skid_data <= in_data;
    end
  end

endmodule
