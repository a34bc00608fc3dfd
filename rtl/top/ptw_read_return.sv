// Read return and fill bus

module ptw_read_return (
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,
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
  output logic [3:0] argument_tag,
  output logic [511:0] argument_data,
  output logic read_pending
);

  logic [127:0] slice_pending;
  logic [15:0] argument_pending;
  logic pin_valid;
  logic [7:0] pin_tag;
  logic [511:0] pin_data;
  logic pin_clk;
  logic known;
  logic forward;
  logic [7:0] line_valid;
  logic [3:0] line_tag;
  logic [511:0] line_data;
  logic line_clk;
  logic middle_clk;

  // Pin register beside the rddata_* pins
  // Its valid runs through rst_n alone, like the scoreboard that it clears.
  always_ff @(posedge clk) begin
    if (scoreboard_clear) begin
      pin_valid <= 1'b0;
    end else begin
      pin_valid <= rddata_valid;
    end
  end

  ptw_icg u_pin_gate (
    .clk(clk),
    .enable(rddata_valid || !rst_n),
    .test_enable(scan_en),
    .gated_clk(pin_clk)
  );

  always_ff @(posedge pin_clk) begin
    pin_tag <= rddata_tag;
    pin_data <= rddata_data;
  end

  // Forward only answers to tags issued since the last reset
  assign known = pin_tag[7] ? argument_pending[pin_tag[3:0]] : slice_pending[pin_tag[6:0]];
  assign forward = pin_valid && rst_n && !draining && known;

  // Line register at the spine's west end, shared with the argument parser
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      line_valid <= '0;
      argument_valid <= 1'b0;
    end else begin
      for (int s = 0; s < 8; s++) begin
        line_valid[s] <= forward && !pin_tag[7] && pin_tag[6:4] == 3'(s);
      end
      argument_valid <= forward && pin_tag[7];
    end
  end

  ptw_icg u_line_gate (
    .clk(clk),
    .enable(pin_valid || !rst_n),
    .test_enable(scan_en),
    .gated_clk(line_clk)
  );

  always_ff @(posedge line_clk) begin
    line_tag <= pin_tag[3:0];
    line_data <= pin_data;
  end

  assign argument_tag = line_tag;
  assign argument_data = line_data;

  // Second fill stage in the spine's middle
  // The fill bus is about 600 um long, too far for one cycle at the slow corner.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fill_valid <= '0;
    end else begin
      fill_valid <= line_valid;
    end
  end

  ptw_icg u_middle_gate (
    .clk(clk),
    .enable(|line_valid || !rst_n),
    .test_enable(scan_en),
    .gated_clk(middle_clk)
  );

  always_ff @(posedge middle_clk) begin
    fill_tag <= line_tag;
    fill_data <= line_data;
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
        end else if (pin_valid && !pin_tag[7] && pin_tag[6:0] == 7'(t)) begin
          slice_pending[t] <= 1'b0;
        end
      end
      for (int t = 0; t < 16; t++) begin
        if (request_accept && request_tag[7] && request_tag[3:0] == 4'(t)) begin
          argument_pending[t] <= 1'b1;
        end else if (pin_valid && pin_tag[7] && pin_tag[3:0] == 4'(t)) begin
          argument_pending[t] <= 1'b0;
        end
      end
    end
  end

  assign read_pending = |slice_pending || |argument_pending;

endmodule
