// Monitors inside the design, for the project's own runs

package ptw_inside_pkg;

  // Cycles after which an idle block must have settled
  localparam int SETTLE_CYCLES = 16;

  // Consecutive clk cycles with rst_n high, scan_en low, no transfer and nothing outstanding
  int quiet_cycles = 0;

  // Fills installed by the third victim rule, over all slices
  int third_rule_fills = 0;

  // Direct leaf write-backs of a half line that a write buffer entry also holds, and those of the
  // write-back run's sweep for this case
  int superseding_writes = 0;
  int swept_superseding_writes = 0;

  int inside_errors = 0;

  // Count a failure here and in the bench, so that the run ends in BENCH FAIL as well
  function automatic void inside_fail(string message);
    inside_errors++;
    if (inside_errors <= 20) begin
      $display("INSIDE FAIL cycle %0d: %s", ptw_tb_pkg::now, message);
    end
    ptw_tb_pkg::fail(message);
  endfunction

endpackage

// Idle detection at the bench's ports
module ptw_inside_quiet (
  input logic clk,
  input logic rst_n,
  input logic scan_en,
  input logic busy
);
  always @(posedge clk) begin
    if (!rst_n || scan_en || busy || ptw_tb_pkg::live_batches > 0 || ptw_tb_pkg::channel_outstanding > 0 ||
        ptw_tb_pkg::host_outstanding > 0) begin
      ptw_inside_pkg::quiet_cycles = 0;
    end else begin
      ptw_inside_pkg::quiet_cycles++;
    end
  end

  // Require the third victim rule in the victims run
  final begin
    string test;
    $display("inside: %0d fills installed by the third victim rule, %0d errors", ptw_inside_pkg::third_rule_fills,
             ptw_inside_pkg::inside_errors);
    $display("inside: %0d direct write-backs of a half line that the write buffer holds, %0d of them in the sweep",
             ptw_inside_pkg::superseding_writes, ptw_inside_pkg::swept_superseding_writes);
    if ($value$plusargs("test=%s", test) && test == "victims" && ptw_inside_pkg::third_rule_fills == 0) begin
      $display("INSIDE FAIL: the victims run installed no fill by the third victim rule");
    end
    if ($value$plusargs("test=%s", test) && test == "writeback" && ptw_inside_pkg::swept_superseding_writes == 0) begin
      $display("INSIDE FAIL: the writeback run's sweep made no direct write-back of a half line that the write buffer holds");
    end
  end
endmodule

// A clock gate is closed once the block is idle, outstanding-line entries aside
module ptw_inside_gate (
  input logic clk,
  input logic enable,
  input logic test_enable
);
  string path = $sformatf("%m");
  bit exempt = 0;
  int open_idle = 0;

  // Free outstanding-line entries load their line every cycle
  initial begin
    for (int i = 0; i + 13 <= path.len(); i++) begin
      if (path.substr(i, i + 12) == "u_outstanding") begin
        exempt = 1;
      end
    end
  end

  always @(posedge clk) begin
    if (!exempt && ptw_inside_pkg::quiet_cycles > ptw_inside_pkg::SETTLE_CYCLES &&
        (enable !== 1'b0 || test_enable !== 1'b0)) begin
      open_idle++;
      if (open_idle == 1) begin
        ptw_inside_pkg::inside_fail($sformatf("%s open in an idle block (enable %b, test enable %b)", path, enable,
                                              test_enable));
      end
    end
  end
endmodule

// An SRAM is disabled once the block is idle
module ptw_inside_sram (
  input logic clk,
  input logic ce
);
  string path = $sformatf("%m");
  int enabled_idle = 0;

  always @(posedge clk) begin
    if (ptw_inside_pkg::quiet_cycles > ptw_inside_pkg::SETTLE_CYCLES && ce !== 1'b0) begin
      enabled_idle++;
      if (enabled_idle == 1) begin
        ptw_inside_pkg::inside_fail($sformatf("%s enabled in an idle block", path));
      end
    end
  end
endmodule

// Count fills that find every way of their set busy and install
module ptw_inside_victim (
  input logic clk,
  input logic rst_n,
  input logic third
);
  always @(posedge clk) begin
    if (rst_n && third) begin
      ptw_inside_pkg::third_rule_fills++;
      $display("cycle %0d: %m: fill installed by the third victim rule", ptw_tb_pkg::now);
    end
  end
endmodule

// Count direct write-backs that meet a buffer entry of their half line
module ptw_inside_supersede (
  input logic clk,
  input logic rst_n,
  input logic superseding
);
  always @(posedge clk) begin
    if (rst_n && superseding) begin
      ptw_inside_pkg::superseding_writes++;
      ptw_inside_pkg::swept_superseding_writes += ptw_tb_pkg::superseded_sweep;
      $display("cycle %0d: %m: direct write-back of a half line that the write buffer holds", ptw_tb_pkg::now);
    end
  end
endmodule

bind ptw_tb ptw_inside_quiet u_inside_quiet (
  .clk(clk),
  .rst_n(rst_n),
  .scan_en(scan_en),
  .busy(cmd_valid || rdreq_valid || rddata_valid || wr_valid || bi_req_valid || bi_rsp_valid || cpl_valid)
);

bind ptw_icg ptw_inside_gate u_inside_gate (
  .clk(clk),
  .enable(enable),
  .test_enable(test_enable)
);

bind ptw_sram_64x256 ptw_inside_sram u_inside_sram (
  .clk(clk),
  .ce(ce)
);

bind ptw_sram_256x32 ptw_inside_sram u_inside_sram (
  .clk(clk),
  .ce(ce)
);

bind ptw_slice_tags ptw_inside_victim u_inside_victim (
  .clk(clk),
  .rst_n(rst_n),
  .third(pin_valid && free_ways == 4'b0000 && quiet_ways == 4'b0000 && fill_entry_install && !probe_present && !flush)
);

bind ptw_slice_bank ptw_inside_supersede u_inside_supersede (
  .clk(clk),
  .rst_n(rst_n),
  .superseding(write_direct && same_key != '0)
);
