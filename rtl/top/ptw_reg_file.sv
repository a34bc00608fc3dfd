// Register file

module ptw_reg_file
  import ptw_pkg::*;
(
  input  logic reg_clk,
  input  logic reg_rst_n,
  input  logic rst_n,
  input  logic reg_req,
  input  logic reg_write,
  input  logic [15:0] reg_addr,
  input  logic [31:0] reg_wdata,
  output logic reg_ack,
  output logic [31:0] reg_rdata,
  output logic config_toggle,
  output logic [116:0] config_word,
  input  logic config_ack_toggle,
  input  logic status_toggle,
  input  logic [65:0] status_word,
  output logic status_ack_toggle
);

  logic reg_rst_sync_n;
  logic clk_rst_sync_n;
  logic power_on;

  logic request;
  logic write;
  logic [15:0] address;
  logic [31:0] write_data;
  logic access;
  logic config_write;
  logic [31:0] read_value;

  logic control_enable;
  logic control_prefetch;
  logic [7:0] control_age_cap;
  logic [63:0] base;
  logic [33:0] window;
  logic [8:0] slot_offset;

  logic config_ack_sync;
  logic config_start;
  logic config_dirty;
  logic config_carrying;

  logic status_sync;
  logic status_busy;
  logic status_draining;
  logic [31:0] walk_count;
  logic [31:0] error_count;

  // Synchronize both resets into reg_clk
  ptw_reset_sync u_reg_rst_sync (
    .clk(reg_clk),
    .rst_n_in(reg_rst_n),
    .rst_n_out(reg_rst_sync_n)
  );

  ptw_reset_sync u_clk_rst_sync (
    .clk(reg_clk),
    .rst_n_in(rst_n),
    .rst_n_out(clk_rst_sync_n)
  );

  // The crossing toggles restart only when both domains are reset, so that a
  // reset of one domain alone never shows the other side a false handshake.
  assign power_on = !reg_rst_sync_n && !clk_rst_sync_n;

  // Sample the register port
  always_ff @(posedge reg_clk) begin
    if (!reg_rst_sync_n) begin
      request <= 1'b0;
    end else begin
      request <= reg_req;
    end
  end

  always_ff @(posedge reg_clk) begin
    write <= reg_write;
    address <= reg_addr;
    write_data <= reg_wdata;
  end

  // Four-phase acknowledge
  assign access = request && !reg_ack;

  always_ff @(posedge reg_clk) begin
    if (!reg_rst_sync_n) begin
      reg_ack <= 1'b0;
    end else if (access) begin
      reg_ack <= 1'b1;
    end else if (!request) begin
      reg_ack <= 1'b0;
    end
  end

  // Read data
  always_comb begin
    read_value = '0;
    case (address)
      REG_ID: read_value = ID_VALUE;
      REG_CONTROL: read_value = {16'd0, control_age_cap, 6'd0, control_prefetch, control_enable};
      REG_BASE_LO: read_value = base[31:0];
      REG_BASE_HI: read_value = base[63:32];
      REG_WINDOW_LO: read_value = window[31:0];
      REG_WINDOW_HI: read_value = {30'd0, window[33:32]};
      REG_SLOT_OFFSET: read_value = {20'd0, slot_offset, 3'd0};
      REG_STATUS: read_value = {29'd0, status_draining, config_dirty || config_carrying, status_busy};
      REG_WALKS: read_value = walk_count;
      REG_ERRORS: read_value = error_count;
      default: read_value = '0;
    endcase
  end

  always_ff @(posedge reg_clk) begin
    if (access && !write) begin
      reg_rdata <= read_value;
    end
  end

  // Configuration registers
  always_ff @(posedge reg_clk) begin
    if (!reg_rst_sync_n) begin
      control_enable <= CONTROL_RESET[0];
      control_prefetch <= CONTROL_RESET[1];
      control_age_cap <= CONTROL_RESET[15:8];
      base <= '0;
      window <= '0;
      slot_offset <= SLOT_OFFSET_RESET[11:3];
    end else if (access && write) begin
      case (address)
        REG_CONTROL: begin
          control_enable <= write_data[0];
          control_prefetch <= write_data[1];
          control_age_cap <= write_data[15:8];
        end
        REG_BASE_LO: base[31:0] <= write_data;
        REG_BASE_HI: base[63:32] <= write_data;
        REG_WINDOW_LO: window[31:0] <= write_data;
        REG_WINDOW_HI: window[33:32] <= write_data[1:0];
        REG_SLOT_OFFSET: slot_offset <= write_data[11:3];
        default: ;
      endcase
    end
  end

  assign config_write = access && write && (address == REG_CONTROL || address == REG_BASE_LO || address == REG_BASE_HI || address == REG_WINDOW_LO || address == REG_WINDOW_HI || address == REG_SLOT_OFFSET);

  // Send the configuration words, one handshake after another
  ptw_sync #(
    .WIDTH(1)
  ) u_config_ack_sync (
    .clk(reg_clk),
    .rst_n(!power_on),
    .d(config_ack_toggle),
    .q(config_ack_sync)
  );

  assign config_start = config_toggle == config_ack_sync;

  always_ff @(posedge reg_clk) begin
    if (power_on) begin
      config_toggle <= 1'b0;
    end else if (config_start) begin
      config_toggle <= !config_toggle;
    end
  end

  always_ff @(posedge reg_clk) begin
    if (config_start) begin
      config_word <= {control_age_cap, control_prefetch, control_enable, base, window, slot_offset};
    end
  end

  // Track changes that have not reached clk yet
  always_ff @(posedge reg_clk) begin
    if (!reg_rst_sync_n) begin
      config_dirty <= 1'b1;
      config_carrying <= 1'b0;
    end else begin
      if (config_start) begin
        config_carrying <= config_dirty;
      end
      if (config_write) begin
        config_dirty <= 1'b1;
      end else if (config_start) begin
        config_dirty <= 1'b0;
      end
    end
  end

  // Take status snapshots from clk
  ptw_sync #(
    .WIDTH(1)
  ) u_status_sync (
    .clk(reg_clk),
    .rst_n(!power_on),
    .d(status_toggle),
    .q(status_sync)
  );

  always_ff @(posedge reg_clk) begin
    if (!reg_rst_sync_n) begin
      status_ack_toggle <= status_sync;
      status_draining <= 1'b0;
      status_busy <= 1'b0;
      walk_count <= '0;
      error_count <= '0;
    end else if (status_sync != status_ack_toggle) begin
      status_ack_toggle <= status_sync;
      status_draining <= status_word[65];
      status_busy <= status_word[64];
      walk_count <= status_word[63:32];
      error_count <= status_word[31:0];
    end
  end

endmodule
