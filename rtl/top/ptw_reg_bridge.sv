// Configuration and status crossing, clk side

module ptw_reg_bridge
  import ptw_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic scoreboard_clear,
  input  logic config_toggle,
  input  logic [116:0] config_word,
  output logic config_ack_toggle,
  output logic status_toggle,
  output logic [65:0] status_word,
  input  logic status_ack_toggle,
  input  logic draining,
  input  logic busy,
  input  logic [31:0] walk_count,
  input  logic [31:0] error_count,
  output logic cfg_loaded,
  output logic cfg_enable,
  output logic cfg_prefetch_en,
  output logic [7:0] cfg_age_cap,
  output logic [63:0] cfg_base,
  output logic [33:0] cfg_window,
  output logic [8:0] cfg_slot_offset
);

  logic config_sync;
  logic status_ack_sync;
  logic status_start;

  // Capture the configuration on each new toggle
  ptw_sync #(
    .WIDTH(1)
  ) u_config_sync (
    .clk(clk),
    .rst_n(!scoreboard_clear),
    .d(config_toggle),
    .q(config_sync)
  );

  // In reset the toggle is absorbed without a load, so the first load after
  // reset always comes from a handshake that started with the word stable.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      config_ack_toggle <= config_sync;
      cfg_loaded <= 1'b0;
      cfg_age_cap <= CONTROL_RESET[15:8];
      cfg_prefetch_en <= CONTROL_RESET[1];
      cfg_enable <= CONTROL_RESET[0];
      cfg_base <= '0;
      cfg_window <= '0;
      cfg_slot_offset <= SLOT_OFFSET_RESET[11:3];
    end else if (config_sync != config_ack_toggle) begin
      config_ack_toggle <= config_sync;
      cfg_loaded <= 1'b1;
      cfg_age_cap <= config_word[116:109];
      cfg_prefetch_en <= config_word[108];
      cfg_enable <= config_word[107];
      cfg_base <= config_word[106:43];
      cfg_window <= config_word[42:9];
      cfg_slot_offset <= config_word[8:0];
    end
  end

  // Send status snapshots, one handshake after another
  ptw_sync #(
    .WIDTH(1)
  ) u_status_ack_sync (
    .clk(clk),
    .rst_n(!scoreboard_clear),
    .d(status_ack_toggle),
    .q(status_ack_sync)
  );

  assign status_start = status_toggle == status_ack_sync;

  always_ff @(posedge clk) begin
    if (scoreboard_clear) begin
      status_toggle <= 1'b0;
    end else if (status_start) begin
      status_toggle <= !status_toggle;
    end
  end

  always_ff @(posedge clk) begin
    if (status_start) begin
      status_word <= {draining, busy, walk_count, error_count};
    end
  end

endmodule
