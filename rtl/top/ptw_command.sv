// Command intake and argument fetch

module ptw_command #(
  parameter int LINES = 8
) (
  input  logic clk,
  input  logic rst_n,
  input  logic cmd_valid,
  output logic cmd_ready,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [127:0] cmd_data,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic cfg_loaded,
  input  logic cfg_enable,
  input  logic read_pending,
  input  logic invalidate_pending,
  output logic draining,
  output logic argument_valid,
  output logic [33:0] argument_addr,
  output logic [3:0] argument_line,
  input  logic argument_take,
  input  logic line_dealt,
  output logic [7:0] batch_id,
  output logic [4:0] walk_count_m1,
  output logic cfg_flush,
  output logic [7:0] query_id,
  input  logic batch_can_start,
  output logic batch_alloc,
  output logic [5:0] batch_count,
  input  logic leaf_pick,
  input  logic record_done,
  input  logic completion_pending,
  output logic busy
);

  typedef enum logic [1:0] {
    IDLE,
    FLUSH_WAIT,
    FETCH
  } state_t;

  state_t state;

  logic head_valid;
  logic [47:0] head;
  logic [33:0] head_addr;
  logic [4:0] head_count_m1;
  logic head_flush;
  logic accept_enable;
  logic start;
  logic flush_done;
  logic issue;

  logic [33:0] first_addr;
  logic [3:0] last_line;
  logic [4:0] issued;
  logic [4:0] dealt;
  logic [5:0] reserved;
  logic [5:0] in_slices;
  logic [5:0] reserved_next;
  logic [5:0] in_slices_next;

  // Command queue, open only when the clk domain is ready for work
  assign accept_enable = rst_n && cfg_loaded && cfg_enable && !draining;

  ptw_fifo #(
    .WIDTH(48),
    .DEPTH(2)
  ) u_queue (
    .clk(clk),
    .rst_n(rst_n),
    .accept_enable(accept_enable),
    .push(cmd_valid && cmd_ready),
    .push_data({cmd_data[48:40], cmd_data[38:0]}),
    .pop(start),
    .head_valid(head_valid),
    .head_data(head),
    .room(cmd_ready)
  );

  assign head_addr = head[33:0];
  assign head_count_m1 = head[38:34];
  assign query_id = head[46:39];
  assign head_flush = head[47];
  assign batch_count = {1'b0, head_count_m1} + 6'd1;

  // Hold commands after rst_n until every tag issued before it has answered
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      draining <= 1'b1;
    end else if (!read_pending && !invalidate_pending) begin
      draining <= 1'b0;
    end
  end

  // Start a batch once its walks have tracker entries and a batch slot
  assign start = state == IDLE && head_valid && {1'b0, reserved} + {1'b0, batch_count} <= 7'd32 && batch_can_start;
  assign batch_alloc = start;
  assign flush_done = state == FLUSH_WAIT && in_slices == '0;
  assign issue = state == FETCH && issued <= {1'b0, last_line} && issued - dealt < 5'(LINES) && (!argument_valid || argument_take);

  always_comb begin
    reserved_next = reserved;
    in_slices_next = in_slices;
    if (start) begin
      reserved_next = reserved_next + batch_count;
    end
    if (record_done) begin
      reserved_next = reserved_next - 1'b1;
    end
    if (start && !head_flush) begin
      in_slices_next = in_slices_next + batch_count;
    end
    if (flush_done) begin
      in_slices_next = in_slices_next + {1'b0, walk_count_m1} + 6'd1;
    end
    if (leaf_pick) begin
      in_slices_next = in_slices_next - 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= IDLE;
      reserved <= '0;
      in_slices <= '0;
      cfg_flush <= 1'b0;
      argument_valid <= 1'b0;
    end else begin
      reserved <= reserved_next;
      in_slices <= in_slices_next;
      cfg_flush <= flush_done;
      if (issue) begin
        argument_valid <= 1'b1;
      end else if (argument_take) begin
        argument_valid <= 1'b0;
      end
      case (state)
        IDLE: begin
          if (start) begin
            state <= head_flush ? FLUSH_WAIT : FETCH;
          end
        end
        FLUSH_WAIT: begin
          if (flush_done) begin
            state <= FETCH;
          end
        end
        FETCH: begin
          if (line_dealt && dealt[3:0] == last_line) begin
            state <= IDLE;
          end
        end
        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  // Batch being fetched
  always_ff @(posedge clk) begin
    if (start) begin
      batch_id <= query_id;
      walk_count_m1 <= head_count_m1;
      last_line <= head_count_m1[4:1];
      first_addr <= head_addr;
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      issued <= '0;
      dealt <= '0;
    end else begin
      if (issue) begin
        issued <= issued + 1'b1;
      end
      if (line_dealt) begin
        dealt <= dealt + 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (issue) begin
      argument_addr <= first_addr + {29'd0, issued};
      argument_line <= issued[3:0];
    end
  end

  assign busy = head_valid || state != IDLE || reserved != '0 || completion_pending;

endmodule
