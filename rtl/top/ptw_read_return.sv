// Read return and fill bus

module ptw_read_return (
  input  logic clk,
  input  logic rst_n,
  input  logic scoreboard_clear,
  input  logic draining,
  input  logic rddata_valid,
  input  logic [7:0] rddata_tag,
  input  logic [511:0] rddata_data,
  input  logic request_accept,
  input  logic [7:0] request_tag,
  output logic [7:0] fill_valid,
  output logic [3:0] fill_tag,
  output logic [511:0] fill_data,
  output logic argument_valid,
  output logic read_pending
);

  logic [127:0] slice_pending;
  logic [15:0] argument_pending;
  logic known;
  logic forward;

  // Forward only answers to tags issued since the last reset
  assign known = rddata_tag[7] ? argument_pending[rddata_tag[3:0]] : slice_pending[rddata_tag[6:0]];
  assign forward = rddata_valid && rst_n && !draining && known;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fill_valid <= '0;
      argument_valid <= 1'b0;
    end else begin
      for (int s = 0; s < 8; s++) begin
        fill_valid[s] <= forward && !rddata_tag[7] && rddata_tag[6:4] == 3'(s);
      end
      argument_valid <= forward && rddata_tag[7];
    end
  end

  // The fill bus and the argument parser share one line register
  always_ff @(posedge clk) begin
    fill_tag <= rddata_tag[3:0];
    fill_data <= rddata_data;
  end

  // Read-tag scoreboard, kept through rst_n alone
  always_ff @(posedge clk) begin
    if (scoreboard_clear) begin
      slice_pending <= '0;
      argument_pending <= '0;
    end else begin
      for (int t = 0; t < 128; t++) begin
        if (request_accept && !request_tag[7] && request_tag[6:0] == 7'(t)) begin
          slice_pending[t] <= 1'b1;
        end else if (rddata_valid && !rddata_tag[7] && rddata_tag[6:0] == 7'(t)) begin
          slice_pending[t] <= 1'b0;
        end
      end
      for (int t = 0; t < 16; t++) begin
        if (request_accept && request_tag[7] && request_tag[3:0] == 4'(t)) begin
          argument_pending[t] <= 1'b1;
        end else if (rddata_valid && rddata_tag[7] && rddata_tag[3:0] == 4'(t)) begin
          argument_pending[t] <= 1'b0;
        end
      end
    end
  end

  assign read_pending = |slice_pending || |argument_pending;

endmodule
