// Page-table walk accelerator testbench

module ptw_tb;

  import ptw_tb_pkg::*;

  localparam int SCAN_CHAINS = ptw_pkg::SCAN_CHAINS;
  // Clk edges from the first that sees rst_n low until the bench drops the batches in flight, and
  // from the release until the hold checks resume. Both lie past the reset's reach at the ports, so
  // the last transfers before the reset are still judged.
  localparam int RESET_LAG = 6;

  // Tasks change inputs 100 ps after an edge. Driven at the edge itself, from a task, they
  // race the design's flops in some simulators.
  localparam realtime DRIVE_DELAY = 0.1;

  // Cycles from the last argument line to the last leaf write of a warm batch
  localparam int WARM_LIMIT = 48;

  // Fill release offsets of the superseded write-back sweep, in each bank
  localparam int SUPERSEDED_OFFSETS = 8;

  // Set when the first and second parts of a run have ended, and the slice that the prefetch run used
  bit second_part = 0;
  bit third_part = 0;
  int prefetch_slice = 0;

  // Set when the errors, prefetch and limits runs reach their last part
  bit last_part = 0;

  // Ports of the block
  logic clk = 0;
  logic reg_clk = 0;
  logic rst_n = 0;
  logic reg_rst_n = 0;
  logic cmd_valid = 0;
  logic cmd_ready;
  logic [127:0] cmd_data = '0;
  logic cpl_valid;
  logic cpl_ready = 0;
  logic [63:0] cpl_data;
  logic rdreq_valid;
  logic rdreq_ready;
  logic [33:0] rdreq_addr;
  logic [7:0] rdreq_tag;
  logic rddata_valid;
  logic [7:0] rddata_tag;
  logic [511:0] rddata_data;
  logic wr_valid;
  logic wr_ready;
  logic [33:0] wr_addr;
  logic [63:0] wr_mask;
  logic [511:0] wr_data;
  logic [543:0] bank_state;
  logic bi_req_valid;
  logic bi_req_ready;
  logic [33:0] bi_req_addr;
  logic [4:0] bi_req_tag;
  logic bi_rsp_valid;
  logic [4:0] bi_rsp_tag;
  logic reg_req = 0;
  logic reg_ack;
  logic reg_write = 0;
  logic [15:0] reg_addr = '0;
  logic [31:0] reg_wdata = '0;
  logic [31:0] reg_rdata;
  logic scan_en = 0;
  logic test_mode = 0;
  logic [SCAN_CHAINS-1:0] scan_in = '0;
  logic [SCAN_CHAINS-1:0] scan_out;

  ptw dut (
    .clk(clk),
    .rst_n(rst_n),
    .reg_clk(reg_clk),
    .reg_rst_n(reg_rst_n),
    .rddata_valid(rddata_valid),
    .rddata_tag(rddata_tag),
    .rddata_data(rddata_data),
    .wr_valid(wr_valid),
    .wr_ready(wr_ready),
    .wr_addr(wr_addr),
    .wr_mask(wr_mask),
    .wr_data(wr_data),
    .bank_state(bank_state),
    .rdreq_valid(rdreq_valid),
    .rdreq_ready(rdreq_ready),
    .rdreq_addr(rdreq_addr),
    .rdreq_tag(rdreq_tag),
    .bi_req_valid(bi_req_valid),
    .bi_req_ready(bi_req_ready),
    .bi_req_addr(bi_req_addr),
    .bi_req_tag(bi_req_tag),
    .bi_rsp_valid(bi_rsp_valid),
    .bi_rsp_tag(bi_rsp_tag),
    .cmd_valid(cmd_valid),
    .cmd_ready(cmd_ready),
    .cmd_data(cmd_data),
    .cpl_valid(cpl_valid),
    .cpl_ready(cpl_ready),
    .cpl_data(cpl_data),
    .reg_req(reg_req),
    .reg_ack(reg_ack),
    .reg_write(reg_write),
    .reg_addr(reg_addr),
    .reg_wdata(reg_wdata),
    .reg_rdata(reg_rdata),
    .scan_in(scan_in),
    .scan_out(scan_out),
    .scan_en(scan_en),
    .test_mode(test_mode)
  );

  ptw_tb_channel u_channel (
    .clk(clk),
    .rdreq_valid(rdreq_valid),
    .rdreq_ready(rdreq_ready),
    .rdreq_addr(rdreq_addr),
    .rdreq_tag(rdreq_tag),
    .rddata_valid(rddata_valid),
    .rddata_tag(rddata_tag),
    .rddata_data(rddata_data),
    .wr_valid(wr_valid),
    .wr_ready(wr_ready),
    .wr_addr(wr_addr),
    .wr_mask(wr_mask),
    .wr_data(wr_data),
    .bank_state(bank_state)
  );

  ptw_tb_host u_host (
    .clk(clk),
    .bi_req_valid(bi_req_valid),
    .bi_req_ready(bi_req_ready),
    .bi_req_addr(bi_req_addr),
    .bi_req_tag(bi_req_tag),
    .bi_rsp_valid(bi_rsp_valid),
    .bi_rsp_tag(bi_rsp_tag)
  );

  // Clocks
  real clk_half = 0.625;

  initial begin
    real period;
    if ($value$plusargs("period_ns=%f", period)) begin
      clk_half = period / 2.0;
    end
    forever #(clk_half) clk = ~clk;
  end

  // Run reg_clk 40 ps slower than its 10 ns. Its rising edges then move through every phase of clk in
  // 10 ps steps, once in 125 reg_clk cycles, and come within 5 ps of a clk edge on either side.
  localparam realtime REG_CLK_PERIOD = 10.04;

  initial begin
    #3.1;
    forever #(REG_CLK_PERIOD / 2.0) reg_clk = ~reg_clk;
  end

  // Watchdog
  longint max_cycles = 200000;
  longint last_progress = 0;

  // Completion port back-pressure
  always @(posedge clk) begin
    cpl_ready <= !chance(completion_stall_percent);
  end

  // Cycles of its clock in which each reset reaches the ports, counted from the pin
  int reset_reach = 4;
  int reg_reset_reach = 3;

  initial begin
    void'($value$plusargs("reset_reach=%d", reset_reach));
    void'($value$plusargs("reg_reset_reach=%d", reg_reset_reach));
  end

  // Pin edges of both resets, which are low from time 0
  realtime reset_fall = 0.0;
  realtime reset_rise = -1.0;
  realtime reg_reset_fall = 0.0;
  realtime reg_reset_rise = -1.0;

  // Ports active at the last fall of each reset, each followed until the reset reaches it
  logic [4:0] reach_watch = '0;
  int reach_edges = 0;
  bit reg_reach_watch = 0;
  int reg_reach_edges = 0;
  bit reg_release_watch = 0;
  int reg_since_release = 0;

  always @(negedge rst_n) begin
    reset_fall = $realtime;
    reach_watch = {cmd_ready, rdreq_valid, wr_valid, bi_req_valid, cpl_valid};
    reach_edges = 0;
  end

  always @(posedge rst_n) begin
    reset_rise = $realtime;
  end

  always @(negedge reg_rst_n) begin
    reg_reset_fall = $realtime;
    reg_reach_watch = reg_ack === 1;
    reg_reach_edges = 0;
  end

  always @(posedge reg_rst_n) begin
    reg_reset_rise = $realtime;
    reg_release_watch = reg_req === 1;
    reg_since_release = 0;
  end

  // True when the clock cycle that ends now overlaps the span from a reset's reach at the ports to its
  // release at the pin. A pulse shorter than the reach is not judged.
  function automatic bit reset_reached(logic pin, realtime fall, realtime rise, int reach, realtime period);
    realtime reached = fall + reach * period;
    if ($realtime <= reached) begin
      return 0;
    end
    return !pin || (rise > reached - 0.0005 && rise > $realtime - period);
  endfunction

  // Monitor state
  int reset_low = 0;
  int since_reset = 0;
  bit drain_armed = 0;
  longint abort_due = -1;
  bit invalidate_owed_start = 0;
  int reset_sequence = 0;
  logic previous_rdreq_valid = 0;
  logic previous_rdreq_ready = 0;
  logic [41:0] previous_rdreq = '0;
  logic previous_wr_valid = 0;
  logic previous_wr_ready = 0;
  logic [609:0] previous_wr = '0;
  logic previous_bi_valid = 0;
  logic previous_bi_ready = 0;
  logic [38:0] previous_bi = '0;
  logic previous_cpl_valid = 0;
  logic previous_cpl_ready = 0;
  logic [63:0] previous_cpl = '0;

  // Reads and invalidates outstanding at the ports
  bit read_open [256] = '{default: 0};
  logic [33:0] read_line [256] = '{default: '0};
  int read_batch [256] = '{default: -1};
  bit read_old [256] = '{default: 0};
  bit invalidate_open [32] = '{default: 0};
  logic [33:0] invalidate_line [32] = '{default: '0};
  bit invalidate_old [32] = '{default: 0};
  int line_reads_open [longint unsigned];
  longint line_read_accepted [longint unsigned];
  int foreign_reads = 0;
  int slice_reads = 0;
  longint unsigned slice_read_lines [$];

  // Lines each slice has outstanding or cached, keyed by {slice, line}. Reads from before a flush or
  // rst_n count for neither. A set has four ways, so every line installed since the last flush stays
  // cached until a fifth one arrives, and the bench stops following that set then.
  int slice_line_open [longint unsigned];
  bit read_flushed [256] = '{default: 0};
  bit cached_line [longint unsigned];
  int cached_count [8][16] = '{default: '{default: 0}};
  bit cached_known [8][16] = '{default: '{default: 1}};

  // Writes and invalidates per line, for the write, invalidate, completion order
  int line_writes [longint unsigned];
  int line_invalidates [longint unsigned];
  int line_owed [longint unsigned];
  typedef struct {
    logic [33:0] line;
    logic [4:0] tag;
    longint issued;
    longint answered;
    bit used;
    bit exempt;
  } invalidate_t;
  invalidate_t invalidate_log [$];

  // Counters for the report, and for WALKS and ERRORS, which rst_n clears
  int records_seen = 0;
  int error_records_seen = 0;
  int records_since_reset = 0;
  int error_records_since_reset = 0;

  // Commands taken since the last rst_n reached the logic. No read may leave before the first.
  bit command_since_reset = 0;
  int writes_seen = 0;
  int warm_worst = -1;

  // Batch of the command held on cmd_*, which a reset does not drop, and the clk domain's copy of
  // CONTROL.enable at 0
  int presented_id = -1;
  bit enable_off = 0;

  function automatic int old_outstanding();
    int count = 0;
    for (int tag = 0; tag < 256; tag++) begin
      count += read_open[tag] && read_old[tag];
    end
    for (int tag = 0; tag < 32; tag++) begin
      count += invalidate_open[tag] && invalidate_old[tag];
    end
    foreach (line_owed[line]) begin
      count += line_owed[line];
    end
    return count;
  endfunction

  function automatic longint unsigned slice_key(logic [2:0] slice, longint unsigned line);
    return (longint'(slice) << 40) | line;
  endfunction

  // Last line that a slot of a node inside the window can lie on
  function automatic longint unsigned window_reach();
    return ((config_window << 6) + longint'(config_slot_offset) + 503) >> 6;
  endfunction

  // Forget cached lines
  function automatic void clear_caches();
    cached_line.delete();
    for (int slice = 0; slice < 8; slice++) begin
      for (int set = 0; set < 16; set++) begin
        cached_count[slice][set] = 0;
        cached_known[slice][set] = 1;
      end
    end
  endfunction

  // Record an installed fill
  function automatic void install_line(logic [2:0] slice, longint unsigned line);
    int set = int'(cache_set(line));
    longint unsigned key = slice_key(slice, line);
    longint unsigned lost [$];
    if (!cached_known[slice][set] || cached_line.exists(key)) begin
      return;
    end
    if (cached_count[slice][set] < 4) begin
      cached_line[key] = 1;
      cached_count[slice][set]++;
      return;
    end
    cached_known[slice][set] = 0;
    foreach (cached_line[other]) begin
      if ((other >> 40) == slice && cache_set(other & DEVICE_MASK) == set) begin
        lost.push_back(other);
      end
    end
    foreach (lost[i]) begin
      cached_line.delete(lost[i]);
    end
  endfunction

  // Mark reads from before a flush, which has happened once its batch's first argument line is back
  function automatic void flush_reads();
    for (int tag = 0; tag < 128; tag++) begin
      if (read_open[tag] && !read_old[tag] && !read_flushed[tag]) begin
        read_flushed[tag] = 1;
        slice_line_open[slice_key(tag[6:4], longint'(read_line[tag]))]--;
      end
    end
    clear_caches();
  endfunction

  // Drop every live batch when rst_n has reached the logic
  function automatic void abort_batches();
    for (int id = 0; id < BATCHES; id++) begin
      if (batch_live[id] && batch_sequence[id] < reset_sequence && id != presented_id) begin
        batch_live[id] = 0;
        live_batches--;
        $display("cycle %0d: batch %0d dropped by rst_n (%0d of %0d records)", now, id, batch_records[id],
                 batch_walks[id]);
      end
    end
    foreach (line_writes[line]) begin
      int owed;
      owed = line_writes[line] - (line_invalidates.exists(line) ? line_invalidates[line] : 0);
      if (owed > 0) begin
        line_owed[line] = owed;
      end
    end
    foreach (invalidate_log[i]) begin
      invalidate_log[i].exempt = 1;
    end
    slice_line_open.delete();
    clear_caches();
  endfunction

  // Find the walk that a leaf write belongs to
  function automatic bit match_write(logic [36:0] slot_word, logic [63:0] value, output int found_id,
                                     output int found_walk);
    for (int id = 0; id < BATCHES; id++) begin
      if (batch_live[id]) begin
        for (int walk = 0; walk < batch_walks[id]; walk++) begin
          if (!walk_written[id][walk] && !walk_recorded[id][walk] && walk_argument[id][walk].tombstone == value) begin
            for (int c = 0; c < walk_choices[id][walk]; c++) begin
              if (walk_choice[id][walk][c].write && walk_choice[id][walk][c].slot_word == slot_word) begin
                found_id = id;
                found_walk = walk;
                return 1;
              end
            end
          end
        end
      end
    end
    return 0;
  endfunction

  // Check that a leaf write follows the writes of its slot that it read
  // A walk writes only after reading a page entry in its slot, so memory must hold one when its write
  // arrives. A zero or a node entry there means that a write merged after this walk's left first.
  function automatic void check_write_order(int id, int walk, longint unsigned address);
    longint unsigned held = golden_read(address);
    if (held == 0 || is_node(held)) begin
      fail($sformatf({"write order: batch %0d walk %0d wrote %h to slot %h, which held %h, so a DONE walk cannot have ",
                      "read it; writes of one slot left out of the order of their merges"},
                     id, walk, walk_argument[id][walk].tombstone, address, held));
    end
  endfunction

  // Check one completion record
  function automatic void check_record(logic [63:0] record);
    int id = int'(record[7:0]);
    int walk = int'(record[12:8]);
    outcome_t seen = '0;
    bit matched = 0;
    seen.status = record[15:13];
    seen.level = record[18:16];
    seen.line = record[53:20];
    seen.slot = record[56:54];
    records_seen++;
    error_records_seen += record[15:13] != STATUS_DONE;
    records_since_reset++;
    error_records_since_reset += record[15:13] != STATUS_DONE;
    if (record[63:57] != 0) begin
      fail($sformatf("record %h: bits 63:57 not zero", record));
    end
    if (!batch_live[id]) begin
      fail($sformatf("record %h for batch %0d, which is not in flight", record, id));
      return;
    end
    if (walk >= batch_walks[id]) begin
      fail($sformatf("record %h: walk %0d beyond the batch's %0d walks", record, walk, batch_walks[id]));
      return;
    end
    if (walk_recorded[id][walk]) begin
      fail($sformatf("second record for batch %0d walk %0d", id, walk));
      return;
    end
    walk_recorded[id][walk] = 1;
    for (int c = 0; c < walk_choices[id][walk]; c++) begin
      outcome_t expected = walk_choice[id][walk][c];
      if (expected.status == seen.status && expected.level == seen.level && expected.line == seen.line &&
          expected.slot == seen.slot) begin
        matched = 1;
      end
    end
    if (!matched) begin
      fail($sformatf("batch %0d walk %0d: record %s, expected %s", id, walk, outcome_text(seen),
                     outcome_text(walk_choice[id][walk][0])));
    end
    if (seen.status == STATUS_DONE) begin
      int best = -1;
      if (!walk_written[id][walk]) begin
        fail($sformatf("batch %0d walk %0d: DONE record before its leaf write", id, walk));
      end
      foreach (invalidate_log[i]) begin
        if (!invalidate_log[i].used && !invalidate_log[i].exempt && invalidate_log[i].line == seen.line &&
            invalidate_log[i].issued > walk_write_cycle[id][walk] && invalidate_log[i].answered >= 0 &&
            invalidate_log[i].answered < longint'(now)) begin
          if (best < 0 || invalidate_log[i].issued < invalidate_log[best].issued) begin
            best = i;
          end
        end
      end
      if (best < 0) begin
        fail($sformatf("batch %0d walk %0d: DONE record for line %h without an answered invalidate after its write",
                       id, walk, seen.line));
      end else begin
        invalidate_log[best].used = 1;
      end
    end else if (walk_written[id][walk]) begin
      fail($sformatf("batch %0d walk %0d: status %0d after a leaf write", id, walk, seen.status));
    end
    batch_records[id]++;
    if (record[19] != (batch_records[id] == batch_walks[id])) begin
      fail($sformatf("batch %0d walk %0d: last = %0d on record %0d of %0d", id, walk, record[19],
                     batch_records[id], batch_walks[id]));
    end
    if (batch_records[id] == batch_walks[id]) begin
      batch_live[id] = 0;
      live_batches--;
      if (batch_measure[id] && (batch_last_argument[id] < 0 || batch_last_write[id] < 0)) begin
        fail($sformatf("warm batch %0d not measured: argument line or leaf write not seen", id));
      end else if (batch_measure[id]) begin
        int cycles;
        cycles = int'(batch_last_write[id] - batch_last_argument[id]);
        $display("cycle %0d: warm batch %0d, %0d cycles from last argument line to last leaf write", now, id,
                 cycles);
        if (cycles > warm_worst) begin
          warm_worst = cycles;
        end
      end
    end
  endfunction

  // Port monitor and checker, once a cycle
  function automatic void monitor_cycle();
    now++;

    // Track the reset
    if (!rst_n) begin
      reset_low++;
      since_reset = 0;
    end else begin
      reset_low = 0;
      since_reset++;
    end
    if (reset_low == 1) begin
      drain_armed = 0;
      abort_due = longint'(now) + RESET_LAG - 1;
      reset_sequence = sequence_next;
      for (int tag = 0; tag < 256; tag++) begin
        read_old[tag] = read_open[tag];
      end
      for (int tag = 0; tag < 32; tag++) begin
        invalidate_old[tag] = invalidate_open[tag];
      end
    end
    if (longint'(now) == abort_due) begin
      reset_acted = 1;
      drain_armed = 1;
      command_since_reset = 0;
      records_since_reset = 0;
      error_records_since_reset = 0;
      abort_batches();
    end

    // Report the edge after which rst_n reached each port that was active at its fall. A port that
    // makes a transfer meanwhile is no longer followed.
    if (reach_watch != 0) begin
      string names [5] = '{"cpl_valid", "bi_req_valid", "wr_valid", "rdreq_valid", "cmd_ready"};
      logic [4:0] ports = {cmd_ready, rdreq_valid, wr_valid, bi_req_valid, cpl_valid};
      logic [4:0] takers = {cmd_valid, rdreq_ready, wr_ready, bi_req_ready, cpl_ready};
      string reached = "";
      for (int port = 4; port >= 0; port--) begin
        if (reach_watch[port] && ports[port] === 0) begin
          reached = {reached, " ", names[port]};
          reach_watch[port] = 0;
        end
        if (ports[port] === 1 && takers[port] === 1) begin
          reach_watch[port] = 0;
        end
      end
      reach_edges++;
      if (reached != "") begin
        $display("cycle %0d: rst_n reached%s after %0d clk edges", now, reached, reach_edges - 1);
      end
      if (reach_edges > 16) begin
        reach_watch = 0;
      end
    end

    // Nothing is offered once rst_n has reached the ports
    if (reset_reached(rst_n, reset_fall, reset_rise, reset_reach, 2.0 * clk_half)) begin
      if (cmd_ready !== 0 || rdreq_valid !== 0 || wr_valid !== 0 || bi_req_valid !== 0 || cpl_valid !== 0) begin
        fail($sformatf({"port active %0d clk cycles after rst_n fell at the pin: cmd_ready %b rdreq_valid %b ",
                        "wr_valid %b bi_req_valid %b cpl_valid %b"}, reset_reach, cmd_ready, rdreq_valid,
                       wr_valid, bi_req_valid, cpl_valid));
      end
    end

    // No unknown control output once reset has acted
    if (reset_acted) begin
      if ($isunknown({cmd_ready, rdreq_valid, wr_valid, bi_req_valid, cpl_valid})) begin
        fail($sformatf("unknown control output: cmd_ready %b rdreq_valid %b wr_valid %b bi_req_valid %b cpl_valid %b",
                       cmd_ready, rdreq_valid, wr_valid, bi_req_valid, cpl_valid));
      end
      if (rdreq_valid === 1 && $isunknown({rdreq_addr, rdreq_tag})) begin
        fail("unknown read request payload");
      end
      if (wr_valid === 1 && $isunknown({wr_addr, wr_mask, wr_data})) begin
        fail("unknown write payload");
      end
      if (bi_req_valid === 1 && $isunknown({bi_req_addr, bi_req_tag})) begin
        fail("unknown invalidate payload");
      end
      if (cpl_valid === 1 && $isunknown(cpl_data)) begin
        fail("unknown completion payload");
      end
    end

    // Valid holds with a stable payload until ready
    if (since_reset > RESET_LAG) begin
      if (previous_rdreq_valid && !previous_rdreq_ready &&
          (!rdreq_valid || previous_rdreq != {rdreq_addr, rdreq_tag})) begin
        fail("rdreq dropped or changed before rdreq_ready");
      end
      if (previous_wr_valid && !previous_wr_ready && (!wr_valid || previous_wr != {wr_addr, wr_mask, wr_data})) begin
        fail("wr dropped or changed before wr_ready");
      end
      if (previous_bi_valid && !previous_bi_ready && (!bi_req_valid || previous_bi != {bi_req_addr, bi_req_tag})) begin
        fail("bi_req dropped or changed before bi_req_ready");
      end
      if (previous_cpl_valid && !previous_cpl_ready && (!cpl_valid || previous_cpl != cpl_data)) begin
        fail("cpl dropped or changed before cpl_ready");
      end
    end

    // Judge transfers only once the first reset has acted
    // A netlist starts from a random state, so its ports mean nothing before that.
    if (reset_acted) begin
      // Commands wait until every tag issued before rst_n has been answered
      if (drain_armed && cmd_ready === 1 && old_outstanding() > 0) begin
        fail($sformatf("cmd_ready high with %0d tags from before rst_n still outstanding", old_outstanding()));
      end

      // A back-invalidate starts only after a write of its line was accepted
      if (bi_req_valid === 1 && !(previous_bi_valid && !previous_bi_ready)) begin
        longint unsigned line = longint'(bi_req_addr);
        int written = line_writes.exists(line) ? line_writes[line] : 0;
        int invalidated = line_invalidates.exists(line) ? line_invalidates[line] : 0;
        if (invalidated >= written) begin
          fail($sformatf("back-invalidate of line %h without a write waiting for one", bi_req_addr));
        end
      end

      // Commands
      if (enable_off && cmd_ready === 1) begin
        fail("cmd_ready high while CONTROL.enable is 0");
      end
      if (cmd_valid === 1 && cmd_ready === 1) begin
        command_since_reset = 1;
      end

      // Read requests
      if (rdreq_valid === 1 && rdreq_ready === 1) begin
        longint unsigned line = longint'(rdreq_addr);
        last_progress = longint'(now);
        if (!command_since_reset && longint'(now) > abort_due) begin
          fail($sformatf("read of line %h with tag %h, and no command taken since rst_n", rdreq_addr, rdreq_tag));
        end
        if (read_open[rdreq_tag]) begin
          fail($sformatf("read tag %h reused while outstanding (line %h)", rdreq_tag, rdreq_addr));
        end
        read_open[rdreq_tag] = 1;
        read_old[rdreq_tag] = !rst_n;
        read_line[rdreq_tag] = rdreq_addr;
        read_batch[rdreq_tag] = -1;
        line_reads_open[line] = (line_reads_open.exists(line) ? line_reads_open[line] : 0) + 1;
        line_read_accepted[line] = longint'(now);
        read_flushed[rdreq_tag] = 0;
        if (!rdreq_tag[7]) begin
          longint unsigned key = slice_key(rdreq_tag[6:4], line);
          slice_reads++;
          slice_read_lines.push_back(line);
          if (line > window_reach()) begin
            fail($sformatf("slice %0d read line %h, past line %h, the last that a node inside the window reaches",
                           rdreq_tag[6:4], rdreq_addr, window_reach()));
          end
          if (!read_old[rdreq_tag]) begin
            if (cached_line.exists(key)) begin
              fail($sformatf("slice %0d read line %h, which its cache holds", rdreq_tag[6:4], rdreq_addr));
            end
            if (slice_line_open.exists(key) && slice_line_open[key] > 0) begin
              fail($sformatf("slice %0d read line %h again while its earlier read is outstanding", rdreq_tag[6:4],
                             rdreq_addr));
            end
            slice_line_open[key] = (slice_line_open.exists(key) ? slice_line_open[key] : 0) + 1;
          end
        end
        if (rdreq_tag[7]) begin
          int fetching = -1;
          int oldest = -1;
          for (int id = 0; id < BATCHES; id++) begin
            if (batch_live[id] && batch_fetched[id] != (16'hFFFF >> (16 - (batch_walks[id] + 1) / 2))) begin
              if (oldest < 0 || batch_sequence[id] < oldest) begin
                oldest = batch_sequence[id];
                fetching = id;
              end
            end
          end
          if (rdreq_tag[6:4] != 0) begin
            fail($sformatf("argument read tag %h has bits 6:4 set", rdreq_tag));
          end
          if (fetching < 0) begin
            fail($sformatf("argument read of line %h with no batch fetching", rdreq_addr));
          end else if (rdreq_addr != batch_first_line[fetching] + rdreq_tag[3:0] ||
                       int'(rdreq_tag[3:0]) >= (batch_walks[fetching] + 1) / 2 ||
                       batch_fetched[fetching][rdreq_tag[3:0]]) begin
            fail($sformatf("argument read of line %h tag %h; batch %0d starts at %h with %0d lines, fetched %b",
                           rdreq_addr, rdreq_tag, fetching, batch_first_line[fetching],
                           (batch_walks[fetching] + 1) / 2, batch_fetched[fetching]));
          end else begin
            batch_fetched[fetching][rdreq_tag[3:0]] = 1;
            read_batch[rdreq_tag] = fetching;
          end
        end else if (line_owner.exists(line) && !line_owner[line][rdreq_tag[6:4]]) begin
          foreign_reads++;
          fail($sformatf("slice %0d read line %h of a tree dealt to slices %b", rdreq_tag[6:4], rdreq_addr,
                         line_owner[line]));
        end
      end

      // Read data
      if (rddata_valid === 1) begin
        int id = read_batch[rddata_tag];
        longint unsigned line = longint'(read_line[rddata_tag]);
        last_progress = longint'(now);
        if (!read_open[rddata_tag]) begin
          fail($sformatf("channel model returned tag %h twice", rddata_tag));
        end
        if (!rddata_tag[7] && read_open[rddata_tag] && !read_old[rddata_tag] && !read_flushed[rddata_tag]) begin
          slice_line_open[slice_key(rddata_tag[6:4], line)]--;
          install_line(rddata_tag[6:4], line);
        end
        read_open[rddata_tag] = 0;
        read_old[rddata_tag] = 0;
        if (line_reads_open.exists(line)) begin
          line_reads_open[line]--;
        end
        if (id >= 0 && batch_live[id] && rddata_tag[7]) begin
          batch_last_argument[id] = longint'(now);
          if (batch_flush[id] && !batch_flushed[id]) begin
            batch_flushed[id] = 1;
            flush_reads();
          end
        end
      end

      // Leaf writes
      if (wr_valid === 1 && wr_ready === 1) begin
        int slot = -1;
        int id;
        int walk;
        logic [511:0] outside = wr_data;
        last_progress = longint'(now);
        writes_seen++;
        for (int s = 0; s < 8; s++) begin
          if (wr_mask == (64'hFF << (8 * s))) begin
            slot = s;
          end
        end
        if (slot < 0) begin
          fail($sformatf("write to line %h with mask %h, not one 8-byte slot", wr_addr, wr_mask));
        end else begin
          outside[64 * slot +: 64] = '0;
          if (outside != 0) begin
            fail($sformatf("write to line %h slot %0d has data outside its slot", wr_addr, slot));
          end
          if (match_write({wr_addr, slot[2:0]}, wr_data[64 * slot +: 64], id, walk)) begin
            check_write_order(id, walk, {wr_addr, slot[2:0], 3'b000});
            walk_written[id][walk] = 1;
            walk_write_cycle[id][walk] = longint'(now);
            batch_last_write[id] = longint'(now);
            golden_write({wr_addr, slot[2:0], 3'b000}, wr_data[64 * slot +: 64]);
          end else begin
            fail($sformatf("write of %h to line %h slot %0d matches no walk in flight", wr_data[64 * slot +: 64],
                           wr_addr, slot));
          end
        end
        line_writes[longint'(wr_addr)] = (line_writes.exists(longint'(wr_addr)) ? line_writes[longint'(wr_addr)] : 0) + 1;
      end

      // Back-invalidates
      if (bi_req_valid === 1 && bi_req_ready === 1) begin
        invalidate_t entry;
        longint unsigned line;
        line = longint'(bi_req_addr);
        line_invalidates[line] = (line_invalidates.exists(line) ? line_invalidates[line] : 0) + 1;
        invalidate_owed_start = line_owed.exists(line) && line_owed[line] > 0;
        if (invalidate_owed_start) begin
          line_owed[line]--;
          if (line_owed[line] == 0) begin
            line_owed.delete(line);
          end
        end
        last_progress = longint'(now);
        entry.line = bi_req_addr;
        entry.tag = bi_req_tag;
        entry.issued = longint'(now);
        entry.answered = -1;
        entry.used = 0;
        entry.exempt = invalidate_owed_start;
        invalidate_log.push_back(entry);
        invalidate_open[bi_req_tag] = 1;
        invalidate_old[bi_req_tag] = !rst_n || invalidate_owed_start;
        invalidate_line[bi_req_tag] = bi_req_addr;
      end
      if (bi_rsp_valid === 1) begin
        last_progress = longint'(now);
        invalidate_open[bi_rsp_tag] = 0;
        invalidate_old[bi_rsp_tag] = 0;
        foreach (invalidate_log[i]) begin
          if (invalidate_log[i].tag == bi_rsp_tag && invalidate_log[i].answered < 0) begin
            invalidate_log[i].answered = longint'(now);
          end
        end
      end

      // Completion records
      if (cpl_valid === 1 && cpl_ready === 1) begin
        last_progress = longint'(now);
        check_record(cpl_data);
      end
    end

    previous_rdreq_valid = rdreq_valid === 1;
    previous_rdreq_ready = rdreq_ready === 1;
    previous_rdreq = {rdreq_addr, rdreq_tag};
    previous_wr_valid = wr_valid === 1;
    previous_wr_ready = wr_ready === 1;
    previous_wr = {wr_addr, wr_mask, wr_data};
    previous_bi_valid = bi_req_valid === 1;
    previous_bi_ready = bi_req_ready === 1;
    previous_bi = {bi_req_addr, bi_req_tag};
    previous_cpl_valid = cpl_valid === 1;
    previous_cpl_ready = cpl_ready === 1;
    previous_cpl = cpl_data;

    // Watchdog
    if (longint'(now) > max_cycles) begin
      fail($sformatf("watchdog: %0d cycles", now));
      finish_run();
    end
    if (live_batches > 0 && longint'(now) - last_progress > 3000) begin
      fail($sformatf("no transfer for 3000 cycles with %0d batches in flight", live_batches));
      report_missing();
      finish_run();
    end
  endfunction

  always @(posedge clk) begin
    monitor_cycle();
  end

  // Register port: nothing is acknowledged once its reset has reached the port
  bit reg_reset_acted = 0;

  always @(posedge reg_clk) begin
    if (reg_rst_n) begin
      reg_since_release++;
    end

    // Report the edges from the pin to a held acknowledge falling, and to a held request's new one
    if (reg_reach_watch) begin
      reg_reach_edges++;
      if (reg_ack === 0) begin
        $display("cycle %0d: reg_rst_n reached reg_ack after %0d reg_clk edges", now, reg_reach_edges - 1);
        reg_reach_watch = 0;
      end
    end
    if (reg_rst_n && reg_release_watch && reg_ack === 1) begin
      $display("cycle %0d: reg_ack rose %0d reg_clk edges after reg_rst_n released", now, reg_since_release - 1);
      reg_release_watch = 0;
    end

    if (reset_reached(reg_rst_n, reg_reset_fall, reg_reset_rise, reg_reset_reach, REG_CLK_PERIOD)) begin
      reg_reset_acted = 1;
      if (reg_ack !== 0) begin
        fail($sformatf("reg_ack high %0d reg_clk cycles after reg_rst_n fell at the pin", reg_reset_reach));
      end
    end
    if (reg_reset_acted && $isunknown(reg_ack)) begin
      fail("reg_ack unknown after reset");
    end
  end

  // List the walks in flight that have no record yet
  function automatic void report_missing();
    int listed = 0;
    for (int id = 0; id < BATCHES; id++) begin
      for (int walk = 0; batch_live[id] && walk < batch_walks[id]; walk++) begin
        if (!walk_recorded[id][walk] && listed < 8) begin
          $display("batch %0d walk %0d has no record, write taken %0d, expected %s", id, walk, walk_written[id][walk],
                   outcome_text(walk_choice[id][walk][0]));
          listed++;
        end
      end
    end
  endfunction

  // Report and stop
  function automatic void finish_run();
    $display("records %0d (%0d not DONE), leaf writes %0d, reads %0d (%0d by slices), row hits %0d, foreign reads %0d",
             records_seen, error_records_seen, writes_seen, u_channel.reads, slice_reads, u_channel.row_hits,
             foreign_reads);
    if (error_count == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("%0d errors", error_count);
      $display("BENCH FAIL");
    end
    $finish;
  endfunction

  // Register access, four-phase
  task automatic register_access(bit write, logic [15:0] address, logic [31:0] data, output logic [31:0] read_data);
    int waited = 0;
    #(DRIVE_DELAY);
    reg_req = 1;
    reg_write = write;
    reg_addr = address;
    reg_wdata = data;
    @(posedge reg_clk);
    while (reg_ack !== 1) begin
      @(posedge reg_clk);
      waited++;
      if (waited > 200) begin
        fail($sformatf("no reg_ack for address %h", address));
        finish_run();
      end
    end
    read_data = reg_rdata;
    #(DRIVE_DELAY);
    reg_req = 0;
    @(posedge reg_clk);
    while (reg_ack !== 0) begin
      @(posedge reg_clk);
    end
  endtask

  task automatic register_write(logic [15:0] address, logic [31:0] data);
    logic [31:0] ignored;
    register_access(1, address, data, ignored);
  endtask

  task automatic register_expect(logic [15:0] address, logic [31:0] expected, string name);
    logic [31:0] value;
    register_access(0, address, 0, value);
    if (value !== expected) begin
      fail($sformatf("register %s reads %h, expected %h", name, value, expected));
    end
  endtask

  // Wait until the configuration has crossed to the clk domain
  task automatic wait_config();
    logic [31:0] status;
    int polls = 0;
    do begin
      register_access(0, ADDRESS_STATUS, 0, status);
      polls++;
    end while (status[1] !== 0 && polls < 100);
    if (status[1] !== 0) begin
      fail("STATUS.config_pending stays set");
    end
  endtask

  logic [7:0] config_age_cap = 8'h40;

  task automatic configure(longint unsigned base, longint unsigned window, int slot_offset, bit prefetch);
    $display("cycle %0d: configure base %h window %h lines, slot offset %0d, prefetch %0d, age cap %0d", now, base,
             window, slot_offset, prefetch, config_age_cap);
    register_write(ADDRESS_BASE_LO, base[31:0]);
    register_write(ADDRESS_BASE_HI, base[63:32]);
    register_write(ADDRESS_WINDOW_LO, window[31:0]);
    register_write(ADDRESS_WINDOW_HI, {30'd0, window[33:32]});
    register_write(ADDRESS_SLOT_OFFSET, slot_offset);
    register_write(ADDRESS_CONTROL, {16'd0, config_age_cap, 6'd0, prefetch, 1'b1});
    config_base = base;
    config_window = window;
    config_slot_offset = slot_offset;
    config_prefetch = prefetch;
    wait_config();
  endtask

  // Both resets together, as at power-up
  task automatic reset_both();
    rst_n = 0;
    reg_rst_n = 0;
    repeat (20) @(posedge reg_clk);
    #(DRIVE_DELAY);
    reg_rst_n = 1;
    @(posedge clk);
    #(DRIVE_DELAY);
    rst_n = 1;
    repeat (8) @(posedge reg_clk);
  endtask

  // Read a status counter until its snapshot shows the expected count
  task automatic expect_counter(logic [15:0] address, int expected, string name);
    logic [31:0] value;
    for (int poll = 0; poll < 20; poll++) begin
      register_access(0, address, 0, value);
      if (value == expected) begin
        break;
      end
    end
    if (value != expected) begin
      fail($sformatf("%s reads %0d, the bench counted %0d", name, value, expected));
    end
  endtask

  // Present a command and wait until it is taken
  task automatic issue_batch(int walks, bit flush, bit measure, output int id);
    host_write_back();
    flush |= flush_needed;
    flush_needed = 0;
    id = prepare_batch(walks, measure);
    batch_flush[id] = flush;
    #(DRIVE_DELAY);
    cmd_data = {79'd0, flush, id[7:0], 1'b0, 5'(walks - 1), batch_first_line[id][33:0]};
    cmd_valid = 1;
    presented_id = id;
    @(posedge clk);
    while (cmd_ready !== 1) begin
      @(posedge clk);
    end
    #(DRIVE_DELAY);
    cmd_valid = 0;
    presented_id = -1;
  endtask

  // Delay from a clk edge to a random point within the cycle
  function automatic realtime clk_phase();
    return 2.0 * clk_half * (0.04 + 0.0092 * real'(random_below(101)));
  endfunction

  task automatic run_batch(int walks, bit flush);
    int id;
    issue_batch(walks, flush, 0, id);
  endtask

  // Wait until every batch has finished and every invalidate is answered, then check
  task automatic wait_idle(bit reads_too);
    longint start = longint'(now);
    while (live_batches > 0 || host_outstanding > 0 || line_owed.size() > 0 || (reads_too && channel_outstanding > 0)) begin
      @(posedge clk);
    end
    repeat (4) @(posedge clk);
    foreach (invalidate_log[i]) begin
      if (!invalidate_log[i].exempt && !invalidate_log[i].used) begin
        fail($sformatf("back-invalidate of line %h (tag %0d) belongs to no DONE record", invalidate_log[i].line,
                       invalidate_log[i].tag));
      end
    end
    foreach (line_writes[line]) begin
      if (line_writes[line] != (line_invalidates.exists(line) ? line_invalidates[line] : 0)) begin
        fail($sformatf("line %h: %0d writes, %0d back-invalidates", line, line_writes[line],
                       line_invalidates.exists(line) ? line_invalidates[line] : 0));
      end
    end
    invalidate_log.delete();
    line_writes.delete();
    line_invalidates.delete();
    void'(compare_memory());
    $display("cycle %0d: idle after %0d cycles, %0d records so far, %0d errors", now, longint'(now) - start,
             records_seen, error_count);
  endtask

  // Walk building
  function automatic void add_walk(longint unsigned root_device, longint unsigned index, longint unsigned levels,
                                   longint unsigned tombstone);
    argument_t argument;
    argument.root = root_device + config_base;
    argument.index = index;
    argument.levels = levels;
    argument.tombstone = tombstone;
    pending_walks.push_back(argument);
  endfunction

  function automatic longint unsigned random_index(int levels);
    return random64() & ((64'd1 << (6 * levels)) - 1);
  endfunction

  // A tree with one page at a fresh index; returns the index
  function automatic longint unsigned add_page(longint unsigned root_device, int levels);
    longint unsigned index = random_index(levels);
    insert(root_device, index, levels, new_page());
    return index;
  endfunction

  // Device address of a slot
  function automatic longint unsigned slot_address(longint unsigned node, longint unsigned digit);
    return node + config_slot_offset + 8 * digit;
  endfunction

  function automatic longint unsigned digit_of(longint unsigned index, int levels, int level);
    return (index >> (6 * (levels - 1 - level))) & 63;
  endfunction

  // Test: sustained back-to-back batches, cold then warm
  task automatic test_workload();
    longint unsigned roots [32];
    longint unsigned indexes [32];
    int id;
    configure(KERNEL_BASE, 64'd1 << 30, 40, 1);
    for (int walk = 0; walk < 32; walk++) begin
      roots[walk] = new_root(walk % 8);
      indexes[walk] = add_page(roots[walk], 4);
    end
    for (int batch = 0; batch < 6; batch++) begin
      for (int walk = 0; walk < 32; walk++) begin
        add_walk(roots[walk], indexes[walk], 4, tombstone_for(sequence_next, walk));
      end
      $display("cycle %0d: workload batch %0d (%s)", now, batch, batch == 0 ? "cold" : "warm");
      issue_batch(32, batch == 0, batch > 0, id);
    end
    wait_idle(1);
    if (warm_worst < 0) begin
      fail("no warm batch was measured");
    end else begin
      $display("FIGURE warm_batch_cycles %0d", warm_worst);
      if (warm_worst > WARM_LIMIT) begin
        fail($sformatf("warm batch took %0d cycles, more than %0d", warm_worst, WARM_LIMIT));
      end
    end
    level_step();
  endtask

  // Test part: one resident level step, as a lone five-level walk less a lone four-level walk
  task automatic level_step();
    longint unsigned deep_root;
    longint unsigned deep_index;
    longint unsigned short_root;
    longint unsigned short_index;
    int deep_cycles;
    int short_cycles;
    deep_root = new_root(0);
    deep_index = add_page(deep_root, 5);
    short_root = new_root(0);
    short_index = add_page(short_root, 4);

    // Warm both trees after the flush that their new lines need
    add_walk(deep_root, deep_index, 5, tombstone_for(sequence_next, 0));
    add_walk(short_root, short_index, 4, tombstone_for(sequence_next, 1));
    run_batch(2, 1);
    wait_idle(1);

    lone_walk(deep_root, deep_index, 5, deep_cycles);
    lone_walk(short_root, short_index, 4, short_cycles);
    $display("cycle %0d: lone warm walks, %0d cycles for five levels and %0d for four", now, deep_cycles,
             short_cycles);
    $display("FIGURE level_step_cycles %0d", deep_cycles - short_cycles);
  endtask

  // Time one walk alone from its argument line to its leaf write, and check that it read no line
  task automatic lone_walk(longint unsigned root, longint unsigned index, int levels, output int cycles);
    int id;
    int reads_before = slice_reads;
    add_walk(root, index, levels, tombstone_for(sequence_next, 0));
    issue_batch(1, 0, 0, id);
    wait_idle(1);
    cycles = int'(batch_last_write[id] - batch_last_argument[id]);
    if (batch_last_argument[id] < 0 || batch_last_write[id] < 0) begin
      fail($sformatf("lone walk of %0d levels not timed: argument line or leaf write not seen", levels));
    end
    if (slice_reads != reads_before) begin
      fail($sformatf("lone walk of %0d levels read %0d lines, so its lines were not resident", levels,
                     slice_reads - reads_before));
    end
  endtask

  // Test: rst_n alone with reads and back-invalidates outstanding
  task automatic test_reset_clk();
    longint unsigned roots [64];
    longint unsigned indexes [64];
    int id;
    int waited = 0;
    int writes_before;
    realtime released;
    configure(KERNEL_BASE, 64'd1 << 30, 40, 1);
    read_slow_percent = 20;
    for (int walk = 0; walk < 64; walk++) begin
      roots[walk] = new_root(walk < 32 ? walk % 8 : (walk % 4));
      indexes[walk] = add_page(roots[walk], 4);
    end
    for (int batch = 0; batch < 2; batch++) begin
      for (int walk = 0; walk < 16; walk++) begin
        add_walk(roots[16 * batch + walk], indexes[16 * batch + walk], 4, tombstone_for(sequence_next, walk));
      end
      issue_batch(16, batch == 0, 0, id);
    end
    while (!(channel_outstanding > 0 && host_outstanding > 0 && live_batches > 0) && waited < 5000) begin
      @(posedge clk);
      waited++;
    end
    $display("cycle %0d: rst_n asserted with %0d reads, %0d back-invalidates and %0d batches in flight", now,
             channel_outstanding, host_outstanding, live_batches);
    if (channel_outstanding == 0 || host_outstanding == 0) begin
      fail("reset case not reached: no read or no back-invalidate outstanding");
    end
    #(clk_phase());
    rst_n = 0;
    repeat (12) @(posedge clk);
    for (int walk = 32; walk < 64; walk++) begin
      add_walk(roots[walk], indexes[walk], 4, tombstone_for(sequence_next, walk - 32));
    end
    host_write_back();
    flush_needed = 0;
    id = prepare_batch(32, 0);
    #(DRIVE_DELAY);
    cmd_data = {79'd0, 1'b0, id[7:0], 1'b0, 5'd31, batch_first_line[id][33:0]};
    cmd_valid = 1;
    rst_n = 1;
    $display("cycle %0d: rst_n released, command presented in the same cycle", now);
    @(posedge clk);
    while (cmd_ready !== 1) begin
      @(posedge clk);
    end
    #(DRIVE_DELAY);
    cmd_valid = 0;
    $display("cycle %0d: command taken after rst_n", now);
    wait_idle(1);
    read_slow_percent = 0;
    for (int walk = 0; walk < 32; walk++) begin
      add_walk(roots[walk], indexes[walk], 4, tombstone_for(sequence_next, walk));
    end
    run_batch(32, 0);
    wait_idle(1);

    // A write accepted, its back-invalidate held back, then a four-cycle rst_n
    invalidate_stall_percent = 100;
    add_walk(roots[0], indexes[0], 4, tombstone_for(sequence_next, 0));
    writes_before = writes_seen;
    run_batch(1, 0);
    waited = 0;
    while (writes_seen == writes_before && waited < 2000) begin
      @(posedge clk);
      waited++;
    end
    if (writes_seen == writes_before) begin
      fail("owed invalidate case not reached: no write accepted");
    end
    #(clk_phase());
    rst_n = 0;
    released = $realtime + 8.0 * clk_half;
    $display("cycle %0d: rst_n asserted for exactly four cycles with a back-invalidate owed", now);
    repeat (2) @(posedge clk);
    add_walk(roots[1], indexes[1], 4, tombstone_for(sequence_next, 0));
    id = prepare_batch(1, 0);
    #(released - $realtime);
    cmd_data = {79'd0, 1'b0, id[7:0], 1'b0, 5'd0, batch_first_line[id][33:0]};
    cmd_valid = 1;
    rst_n = 1;
    invalidate_stall_percent = 0;
    @(posedge clk);
    while (cmd_ready !== 1) begin
      @(posedge clk);
    end
    #(DRIVE_DELAY);
    cmd_valid = 0;
    $display("cycle %0d: command taken after the owed back-invalidate", now);
    wait_idle(1);

    // Hold a command on cmd_* through rst_n pulses at random phases while CONTROL.enable is 0.
    // Each reset leaves the clk domain's copy at its reset values, with enable at 1, until the
    // first handshake after it, so none of them may let the command in.
    register_write(ADDRESS_CONTROL, {16'd0, config_age_cap, 6'd0, config_prefetch, 1'b0});
    wait_config();
    enable_off = 1;
    for (int walk = 0; walk < 4; walk++) begin
      add_walk(roots[walk], indexes[walk], 4, tombstone_for(sequence_next, walk));
    end
    host_write_back();
    flush_needed = 0;
    id = prepare_batch(4, 0);
    #(DRIVE_DELAY);
    cmd_data = {79'd0, 1'b0, id[7:0], 1'b0, 5'd3, batch_first_line[id][33:0]};
    cmd_valid = 1;
    presented_id = id;
    for (int pulse = 0; pulse < 6; pulse++) begin
      int low = 4 + int'(random_below(6));
      int gap = 30 + int'(random_below(150));
      realtime fall = clk_phase();
      realtime rise = clk_phase();
      if (low == 4 && rise < fall) begin
        rise = fall;
      end
      @(posedge clk);
      #(fall);
      rst_n = 0;
      repeat (low) @(posedge clk);
      #(rise);
      rst_n = 1;
      $display("cycle %0d: rst_n pulse of %0d cycles, %.2f ns and %.2f ns after the edges, CONTROL.enable at 0",
               now, low, fall, rise);
      repeat (gap) @(posedge clk);
    end
    repeat (100) @(posedge clk);

    // Enable the block, and the command held through the resets is taken, possibly before the write ends
    enable_off = 0;
    fork
      register_write(ADDRESS_CONTROL, {16'd0, config_age_cap, 6'd0, config_prefetch, 1'b1});
      begin
        @(posedge clk);
        while (cmd_ready !== 1) begin
          @(posedge clk);
        end
        #(DRIVE_DELAY);
        cmd_valid = 0;
        presented_id = -1;
      end
    join
    $display("cycle %0d: command held through the resets taken once CONTROL.enable is 1", now);
    wait_idle(1);
  endtask

  // Test part: rst_n alone for exactly four cycles, with cmd_ready and every valid port held at its fall
  task automatic minimum_reset_clk();
    longint unsigned roots [6];
    longint unsigned indexes [6];
    longint unsigned node;
    int waited = 0;
    for (int walk = 0; walk < 6; walk++) begin
      roots[walk] = new_root(walk);
      indexes[walk] = add_page(roots[walk], 4);
    end

    // Hold an empty-slot record on cpl_*, and the back-invalidate of a write on bi_req_*
    completion_stall_percent = 100;
    invalidate_stall_percent = 100;
    node = node_at(roots[0], indexes[0], 4, 3);
    host_write(slot_address(node, digit_of(indexes[0], 4, 3) ^ 1), 0);
    add_walk(roots[0], indexes[0] ^ 1, 4, tombstone_for(sequence_next, 0));
    add_walk(roots[1], indexes[1], 4, tombstone_for(sequence_next, 1));
    run_batch(2, 0);
    while (!(cpl_valid === 1 && bi_req_valid === 1) && waited < 5000) begin
      @(posedge clk);
      waited++;
    end

    // Hold leaf writes on wr_*
    write_stall_percent = 100;
    for (int walk = 2; walk < 5; walk++) begin
      add_walk(roots[walk], indexes[walk], 4, tombstone_for(sequence_next, walk));
    end
    run_batch(3, 0);
    while (wr_valid !== 1 && waited < 5000) begin
      @(posedge clk);
      waited++;
    end

    // Hold the next batch's argument read on rdreq_*, which leaves the command queue room
    read_stall_percent = 100;
    add_walk(roots[5], indexes[5], 4, tombstone_for(sequence_next, 0));
    run_batch(1, 0);
    while ({cmd_ready, rdreq_valid, wr_valid, bi_req_valid, cpl_valid} !== 5'b11111 && waited < 5000) begin
      @(posedge clk);
      waited++;
    end
    if ({cmd_ready, rdreq_valid, wr_valid, bi_req_valid, cpl_valid} !== 5'b11111) begin
      fail($sformatf("held-port reset case not reached: cmd_ready %b rdreq_valid %b wr_valid %b bi_req_valid %b cpl_valid %b",
                     cmd_ready, rdreq_valid, wr_valid, bi_req_valid, cpl_valid));
    end

    // Assert rst_n for the minimum of four cycles from a random point of the cycle
    #(clk_phase());
    rst_n = 0;
    $display("cycle %0d: rst_n asserted for exactly four cycles with cmd_ready and every valid port held", now);
    #(8.0 * clk_half);
    rst_n = 1;
    completion_stall_percent = 0;
    invalidate_stall_percent = 0;
    write_stall_percent = 0;
    read_stall_percent = 0;
    wait_idle(1);

    // Walk the same trees again
    for (int walk = 1; walk < 6; walk++) begin
      add_walk(roots[walk], indexes[walk], 4, tombstone_for(sequence_next, walk));
    end
    run_batch(5, 0);
    wait_idle(1);
  endtask

  // Test part: reg_rst_n alone for exactly four cycles while a read is acknowledged and its request held
  task automatic minimum_reset_reg();
    longint unsigned roots [8];
    longint unsigned indexes [8];
    int waited = 0;

    // Read ID and keep reg_req at 1 once reg_ack has risen
    #(DRIVE_DELAY);
    reg_req = 1;
    reg_write = 0;
    reg_addr = ADDRESS_ID;
    @(posedge reg_clk);
    while (reg_ack !== 1 && waited < 200) begin
      @(posedge reg_clk);
      waited++;
    end
    if (reg_ack !== 1) begin
      fail("no reg_ack ahead of the minimum reg_rst_n");
    end

    // Assert reg_rst_n for the minimum of four cycles from a random point of the cycle
    #(0.1 + 0.1 * real'(random_below(98)));
    reg_rst_n = 0;
    $display("cycle %0d: reg_rst_n asserted for exactly four cycles with reg_ack at 1 and reg_req held", now);
    #(4.0 * REG_CLK_PERIOD);
    reg_rst_n = 1;

    // Expect the held request to be served as a new access
    waited = 0;
    @(posedge reg_clk);
    while (reg_ack !== 1 && waited < 200) begin
      @(posedge reg_clk);
      waited++;
    end
    if (reg_ack !== 1 || reg_rdata !== 32'h5054_5701) begin
      fail($sformatf("held read of ID after reg_rst_n: reg_ack %b, reg_rdata %h", reg_ack, reg_rdata));
    end
    #(DRIVE_DELAY);
    reg_req = 0;
    @(posedge reg_clk);
    while (reg_ack !== 0) begin
      @(posedge reg_clk);
    end

    // Configure again and run a batch
    configure(KERNEL_BASE, 64'd1 << 30, 40, 0);
    for (int walk = 0; walk < 8; walk++) begin
      roots[walk] = new_root(walk);
      indexes[walk] = add_page(roots[walk], 4);
      add_walk(roots[walk], indexes[walk], 4, tombstone_for(sequence_next, walk));
    end
    run_batch(8, 0);
    wait_idle(1);
  endtask

  // Test: reg_rst_n alone in mid-traffic
  task automatic test_reset_reg();
    longint unsigned roots [32];
    longint unsigned indexes [32];
    logic [31:0] value;
    int id;
    int waited = 0;
    configure(KERNEL_BASE, 64'd1 << 30, 40, 0);
    for (int walk = 0; walk < 32; walk++) begin
      roots[walk] = new_root(walk % 8);
      indexes[walk] = add_page(roots[walk], 4);
    end
    config_reset_choices = 7;
    for (int batch = 0; batch < 2; batch++) begin
      for (int walk = 0; walk < 16; walk++) begin
        add_walk(roots[16 * batch + walk], indexes[16 * batch + walk], 4, tombstone_for(sequence_next, walk));
      end
      issue_batch(16, batch == 0, 0, id);
    end
    while (records_seen < 4 && waited < 5000) begin
      @(posedge clk);
      waited++;
    end

    // Assert reg_rst_n at a random point of the reg_clk cycle
    @(posedge reg_clk);
    #(0.1 + 0.1 * real'(random_below(98)));
    reg_rst_n = 0;
    $display("cycle %0d: reg_rst_n asserted with %0d batches in flight", now, live_batches);
    repeat (6) @(posedge reg_clk);
    #(DRIVE_DELAY);
    reg_rst_n = 1;
    register_access(0, ADDRESS_BASE_LO, 0, value);
    if (value !== 0) begin
      fail($sformatf("BASE_LO reads %h after reg_rst_n, expected its reset value 0", value));
    end
    register_expect(ADDRESS_CONTROL, 32'h0000_4001, "CONTROL");
    register_expect(ADDRESS_SLOT_OFFSET, 32'd40, "SLOT_OFFSET");
    register_expect(ADDRESS_WINDOW_LO, 32'd0, "WINDOW_LO");
    wait_idle(0);
    config_reset_choices = 0;
    configure(KERNEL_BASE, 64'd1 << 30, 40, 0);
    for (int walk = 0; walk < 32; walk++) begin
      add_walk(roots[walk], indexes[walk], 4, tombstone_for(sequence_next, walk));
    end
    run_batch(32, 0);
    wait_idle(1);
  endtask

  // Test: walks that end in each error status
  task automatic test_errors();
    longint unsigned tree;
    longint unsigned index;
    longint unsigned node;
    longint unsigned deep;
    longint unsigned deep_index;
    longint unsigned boundary;
    logic [31:0] value;

    // Check reset values and field masks
    register_expect(ADDRESS_ID, 32'h5054_5701, "ID");
    register_expect(ADDRESS_CONTROL, 32'h0000_4001, "CONTROL");
    register_expect(ADDRESS_SLOT_OFFSET, 32'd40, "SLOT_OFFSET");
    register_expect(ADDRESS_BASE_LO, 32'd0, "BASE_LO");
    register_expect(ADDRESS_WINDOW_HI, 32'd0, "WINDOW_HI");
    register_expect(ADDRESS_WALKS, 32'd0, "WALKS");
    register_expect(ADDRESS_ERRORS, 32'd0, "ERRORS");
    register_expect(16'h0007, 32'd0, "unused 0x0007");
    register_write(16'h0007, 32'hFFFF_FFFF);
    register_expect(16'h0007, 32'd0, "unused 0x0007 after a write");
    register_write(16'h1234, 32'hFFFF_FFFF);
    register_expect(16'h1234, 32'd0, "unused 0x1234");
    register_write(ADDRESS_SLOT_OFFSET, 32'hFFFF_FFFF);
    register_expect(ADDRESS_SLOT_OFFSET, 32'h0000_0FF8, "SLOT_OFFSET after writing ones");
    register_write(ADDRESS_WINDOW_HI, 32'hFFFF_FFFF);
    register_expect(ADDRESS_WINDOW_HI, 32'h0000_0003, "WINDOW_HI after writing ones");
    register_write(ADDRESS_ID, 32'h0);
    register_expect(ADDRESS_ID, 32'h5054_5701, "ID after a write");

    configure(KERNEL_BASE, 64'd1 << 30, 40, 0);
    register_expect(ADDRESS_BASE_HI, KERNEL_BASE[63:32], "BASE_HI");
    tree = new_root(0);
    index = add_page(tree, 4);

    // Normal walk
    add_walk(tree, index, 4, tombstone_for(sequence_next, 0));

    // Empty slot at level 1 and at the leaf
    node = node_at(tree, index, 4, 1);
    host_write(slot_address(node, digit_of(index, 4, 1) ^ 1), 0);
    add_walk(tree, index ^ (64'd1 << 12), 4, tombstone_for(sequence_next, 1));
    node = node_at(tree, index, 4, 3);
    host_write(slot_address(node, digit_of(index, 4, 3) ^ 1), 0);
    add_walk(tree, index ^ 64'd1, 4, tombstone_for(sequence_next, 2));

    // Entries that are not nodes at an inner level
    node = node_at(tree, index, 4, 2);
    host_write(slot_address(node, digit_of(index, 4, 2) ^ 2), KERNEL_BASE + 64'h1234_5601);
    add_walk(tree, index ^ (64'd2 << 6), 4, tombstone_for(sequence_next, 3));
    host_write(slot_address(node, digit_of(index, 4, 2) ^ 3), new_page());
    add_walk(tree, index ^ (64'd3 << 6), 4, tombstone_for(sequence_next, 4));
    host_write(slot_address(node, digit_of(index, 4, 2) ^ 4), 64'd4094);
    add_walk(tree, index ^ (64'd4 << 6), 4, tombstone_for(sequence_next, 5));
    host_write(slot_address(node, digit_of(index, 4, 2) ^ 5), 64'd2);
    add_walk(tree, index ^ (64'd5 << 6), 4, tombstone_for(sequence_next, 6));
    host_write(slot_address(node, digit_of(index, 4, 2) ^ 6), KERNEL_BASE + 64'h1000_0003);
    add_walk(tree, index ^ (64'd6 << 6), 4, tombstone_for(sequence_next, 7));

    // Pointers outside the window: borrow, past the end, the smallest node entry
    host_write(slot_address(node, digit_of(index, 4, 2) ^ 7), 64'h0000_7FFF_0000_1002);
    add_walk(tree, index ^ (64'd7 << 6), 4, tombstone_for(sequence_next, 8));
    host_write(slot_address(node, digit_of(index, 4, 2) ^ 8), (KERNEL_BASE + (config_window << 6)) | 2);
    add_walk(tree, index ^ (64'd8 << 6), 4, tombstone_for(sequence_next, 9));
    host_write(slot_address(node, digit_of(index, 4, 2) ^ 9), 64'd4098);
    add_walk(tree, index ^ (64'd9 << 6), 4, tombstone_for(sequence_next, 10));
    host_write(slot_address(node, digit_of(index, 4, 2) ^ 10), 64'hFFFF_FFFF_FFFF_FFFE);
    add_walk(tree, index ^ (64'd10 << 6), 4, tombstone_for(sequence_next, 11));
    add_walk(64'hFFFF_0000_0000_0000 - config_base, index, 4, tombstone_for(sequence_next, 12));
    add_walk(config_window << 6, index, 4, tombstone_for(sequence_next, 13));

    // Last line inside the window holds a node; its slots run past the window's end
    boundary = (config_window << 6) - 64;
    fill_node(boundary, 0, 0, 1);
    own_lines(boundary, slice_of(tree));
    host_write(slot_address(node, digit_of(index, 4, 2) ^ 11), (boundary + config_base) | 2);
    host_write(slot_address(boundary, 5), new_page());
    add_walk(tree, (index & ~64'hFFF) | ((digit_of(index, 4, 2) ^ 11) << 6) | 5, 4, tombstone_for(sequence_next, 14));

    // Level counts 0 and 7, ignored upper bits, and one level
    add_walk(tree, index, 0, tombstone_for(sequence_next, 15));
    add_walk(tree, index, 7, tombstone_for(sequence_next, 16));
    add_walk(tree, index | 64'hFFFF_FFF0_0000_0000, 64'hFFFF_FFFF_FFFF_FFF0 | 4, tombstone_for(sequence_next, 17));
    host_write(slot_address(tree, digit_of(index, 4, 0) ^ 1), new_page());
    add_walk(tree, digit_of(index, 4, 0) ^ 1, 1, tombstone_for(sequence_next, 18));

    // A node entry where the leaf belongs
    add_walk(tree, index >> 6, 3, tombstone_for(sequence_next, 19));

    // Six levels, and a page pointer where a node belongs
    deep = new_root(3);
    deep_index = add_page(deep, 6);
    add_walk(deep, deep_index, 6, tombstone_for(sequence_next, 20));
    add_walk(deep, deep_index << 6, 7, tombstone_for(sequence_next, 21));
    add_walk(tree, index << 6, 5, tombstone_for(sequence_next, 22));
    add_walk(deep, deep_index, 5 | 8, tombstone_for(sequence_next, 23));
    run_batch(24, 0);
    wait_idle(1);

    // Counters, read back until the snapshot catches up
    expect_counter(ADDRESS_WALKS, records_seen, "WALKS");
    expect_counter(ADDRESS_ERRORS, error_records_seen, "ERRORS");

    // Another base and slot offset, with prefetch on
    configure(KERNEL_BASE + 64'h40, 64'd1 << 30, 64, 1);
    tree = new_root(5);
    for (int walk = 0; walk < 6; walk++) begin
      index = add_page(tree, 3);
      add_walk(tree, index, 3, tombstone_for(sequence_next, walk));
    end
    add_walk(tree, index, 4, tombstone_for(sequence_next, 6));
    add_walk(tree, index >> 6, 2, tombstone_for(sequence_next, 7));
    run_batch(8, 0);
    wait_idle(1);

    // Walk from roots at an unaligned window end, each in slice 0
    for (int place = 0; place < 4; place++) begin
      longint unsigned window = (64'd1 << 30) + 8;
      longint unsigned offset = place == 0 ? -64'd64 : place == 1 ? -64'd8 : place == 2 ? 64'd0 : 64'd448;
      while (fold(KERNEL_BASE + (window << 6) + offset) != 0) begin
        window += 16;
      end
      configure(KERNEL_BASE, window, 40, 0);
      boundary = (window << 6) + offset;
      if (place < 2) begin
        fill_node(((window << 6) - 64), 0, 0, 1);
        own_lines((window << 6) - 64, 0);
        host_write(slot_address((window << 6) - 64, 5), new_page());
      end
      $display("cycle %0d: root at device address %h, %0d bytes from the window's end", now, boundary, longint'(offset));
      add_walk(boundary, 5, 1, tombstone_for(sequence_next, 0));
      run_batch(1, 0);
      wait_idle(1);
    end
  endtask

  // Test part: in every slice, walks that end NOT_NODE above the leaf and at it, WINDOW at a node pointer and
  // EMPTY, with cpl_ready held low until the records without a write fill the way out, then released
  task automatic held_error_records();
    longint unsigned tree;
    longint unsigned index;
    longint unsigned node;
    longint unsigned digit;
    int id;
    int records_before;
    int waited;
    configure(KERNEL_BASE, 64'd1 << 30, 40, 0);

    // Four trees of four levels in each slice, each with one error at level 2. The loop runs on the count of
    // walks added, so that the simulator compiles one copy of the tree building rather than 32.
    while (pending_walks.size() < 32) begin
      int walk = pending_walks.size();
      tree = new_root(walk / 4);
      index = add_page(tree, 4);
      node = node_at(tree, index, 4, 2);
      digit = digit_of(index, 4, 2);
      case (walk % 4)
        0: begin
          host_write(slot_address(node, digit ^ 2), new_page());
          add_walk(tree, index ^ (64'd2 << 6), 4, tombstone_for(sequence_next, walk));
        end
        1: begin
          host_write(slot_address(node, digit ^ 3), (KERNEL_BASE + (config_window << 6)) | 2);
          add_walk(tree, index ^ (64'd3 << 6), 4, tombstone_for(sequence_next, walk));
        end
        2: begin
          add_walk(tree, index >> 6, 3, tombstone_for(sequence_next, walk));
        end
        default: begin
          host_write(slot_address(node, digit ^ 4), 0);
          add_walk(tree, index ^ (64'd4 << 6), 4, tombstone_for(sequence_next, walk));
        end
      endcase
    end

    // Hold cpl_ready low while all 32 walks end
    completion_stall_percent = 100;
    records_before = records_seen;
    issue_batch(32, 0, 0, id);
    after_arguments(id, 300);
    $display("cycle %0d: 32 walks without a write in every slice, cpl_ready held low", now);
    if (cpl_valid !== 1 || records_seen != records_before) begin
      fail("held record case not reached: no record waiting on cpl_*");
    end

    // Release cpl_ready, and every record must follow
    completion_stall_percent = 0;
    waited = 0;
    while (records_seen - records_before < 32 && waited < 1000) begin
      @(posedge clk);
      waited++;
    end
    if (records_seen - records_before < 32) begin
      fail($sformatf("records without a write behind a held cpl_*: %0d of 32 arrived in 1000 cycles after cpl_ready rose",
                     records_seen - records_before));
      report_missing();
      finish_run();
    end
    wait_idle(1);
  endtask

  // Random trees and batches; the trees are complete before the first batch
  task automatic random_batches(int batches, int max_levels, bit small_and_full);
    longint unsigned roots [24];
    longint unsigned pages [24][8];
    int depth [24];
    for (int tree = 0; tree < 24; tree++) begin
      roots[tree] = new_root(-1);
      depth[tree] = 1 + int'(random_below(max_levels));
      for (int page = 0; page < 8; page++) begin
        pages[tree][page] = add_page(roots[tree], depth[tree]);
      end
    end
    for (int batch = 0; batch < batches; batch++) begin
      int walks = small_and_full ? (batch % 2 == 0 ? 1 : 32) : 1 + int'(random_below(32));
      for (int walk = 0; walk < walks; walk++) begin
        int tree = int'(random_below(24));
        longint unsigned index = chance(70) ? pages[tree][random_below(8)] : random_index(depth[tree]);
        int levels = depth[tree];
        if (chance(5)) begin
          levels = int'(random_below(8));
        end
        add_walk(roots[tree], index, levels, tombstone_for(sequence_next, walk));
      end
      run_batch(walks, chance(10));
      if (chance(30)) begin
        wait_idle(0);
      end
    end
    wait_idle(1);
  endtask

  // Test: random back-pressure on every ready
  task automatic test_backpressure();
    configure(KERNEL_BASE, 64'd1 << 30, 40, 1);
    read_stall_percent = 40;
    write_stall_percent = 50;
    invalidate_stall_percent = 50;
    completion_stall_percent = 50;
    random_batches(8, 6, 1);
  endtask

  // Test: random configuration, trees and batches
  task automatic test_random();
    int offset = 8 * int'(random_below(16));
    configure(KERNEL_BASE + (random64() & 64'hFFFF_FFC0), 64'd1 << 31, offset, chance(50));
    node_stride = 584;
    read_slow_percent = 10;
    read_stall_percent = 10;
    write_stall_percent = 10;
    completion_stall_percent = 10;
    invalidate_cycles = 150;
    random_batches(24, 6, 0);
    configure(config_base, config_window, config_slot_offset, !config_prefetch);
    random_batches(12, 6, 0);
  endtask

  // Test: orderings on one line, one set and one address
  task automatic test_orderings();
    longint unsigned tree;
    longint unsigned other;
    longint unsigned index;
    longint unsigned index2;
    longint unsigned root_line;
    longint unsigned leaf;
    int id;
    int waited;
    configure(KERNEL_BASE, 64'd1 << 30, 40, 1);
    invalidate_cycles = 60;
    invalidate_jitter = 10;

    // Two walks of one root, the second arriving around the root line's fill
    for (int offset = -8; offset <= 8; offset++) begin
      tree = new_root(2);
      index = add_page(tree, 4);
      index2 = (index & ~64'h3FFFF) | (random_index(3) ^ 64'h1);
      insert(tree, index2, 4, new_page());
      other = new_root(6);
      add_walk(tree, index, 4, tombstone_for(sequence_next, 0));
      add_walk(other, add_page(other, 2), 2, tombstone_for(sequence_next, 1));
      add_walk(tree, index2, 4, tombstone_for(sequence_next, 2));
      root_line = slot_address(tree, digit_of(index, 4, 0)) >> 6;
      held_line[root_line] = 1;
      held_line[(argument_next >> 6) + 1] = 1;
      issue_batch(3, 1, 0, id);
      waited = 0;
      while (!line_read_accepted.exists(root_line) && waited < 2000) begin
        @(posedge clk);
        waited++;
      end
      repeat (25) @(posedge clk);
      if (offset < 0) begin
        held_line.delete(batch_first_line[id] + 1);
        repeat (-offset) @(posedge clk);
        held_line.delete(root_line);
      end else begin
        held_line.delete(root_line);
        repeat (offset) @(posedge clk);
        held_line.delete(batch_first_line[id] + 1);
      end
      wait_idle(0);
    end

    // Two and three walks writing one line and one half line, then read again
    tree = new_root(1);
    index = add_page(tree, 3);
    leaf = node_at(tree, index, 3, 2);
    for (int digit = 3; digit <= 7; digit++) begin
      host_write(slot_address(leaf, digit), new_page());
    end
    for (int round = 0; round < 2; round++) begin
      add_walk(tree, (index & ~64'h3F) | 3, 3, 0);
      add_walk(tree, (index & ~64'h3F) | 4, 3, tombstone_for(sequence_next, 1));
      add_walk(tree, (index & ~64'h3F) | 5, 3, tombstone_for(sequence_next, 2));
      add_walk(tree, (index & ~64'h3F) | 7, 3, 0);
      run_batch(4, round == 0);
      wait_idle(0);
      for (int digit = 3; digit <= 7; digit++) begin
        add_walk(tree, (index & ~64'h3F) | digit, 3, tombstone_for(sequence_next, digit));
      end
      run_batch(5, 0);
      wait_idle(0);
    end

    // A back-invalidate in flight when the same line is written again
    invalidate_cycles = 400;
    invalidate_jitter = 40;
    tree = new_root(4);
    index = add_page(tree, 4);
    leaf = node_at(tree, index, 4, 3);
    host_write(slot_address(leaf, (index & 63) ^ 1), new_page());
    add_walk(tree, index, 4, tombstone_for(sequence_next, 0));
    run_batch(1, 0);
    add_walk(tree, index ^ 1, 4, tombstone_for(sequence_next, 0));
    run_batch(1, 0);
    add_walk(tree, index, 4, tombstone_for(sequence_next, 0));
    run_batch(1, 0);
    wait_idle(0);
    invalidate_cycles = 60;
    invalidate_jitter = 10;

    // Fills and steps on one set: warm four lines of one set, then fill a fifth into it
    for (int offset = 0; offset < 24; offset += 3) begin
      longint unsigned warm_index;
      longint unsigned warm = cache_set_tree(7, 4, 5, warm_index);
      longint unsigned cold = cache_set_tree(7, 3, 5, index);
      for (int walk = 0; walk < 4; walk++) begin
        add_walk(warm, warm_index, 4, tombstone_for(sequence_next, walk));
      end
      run_batch(4, 1);
      wait_idle(0);
      root_line = slot_address(cold, digit_of(index, 3, 0)) >> 6;
      held_line[root_line] = 1;
      add_walk(cold, index, 3, tombstone_for(sequence_next, 0));
      for (int walk = 1; walk < 8; walk++) begin
        add_walk(warm, warm_index, 4, tombstone_for(sequence_next, walk));
      end
      issue_batch(8, 0, 0, id);
      waited = 0;
      while (batch_last_argument[id] < 0 && waited < 2000) begin
        @(posedge clk);
        waited++;
      end
      repeat (offset) @(posedge clk);
      held_line.delete(root_line);
      wait_idle(0);
    end
  endtask

  // Cache set of a line
  function automatic longint unsigned cache_set(longint unsigned line);
    return (line ^ (line >> 4) ^ (line >> 8)) & 15;
  endfunction

  // Predictor entry that a step on a node line reads
  function automatic int predictor_index(longint unsigned line, int level);
    longint unsigned value = line ^ (line >> 8) ^ (line >> 16) ^ (line >> 24);
    value = (value & 255) ^ (((line >> 32) & 3) << 6) ^ (longint'(level) << 5);
    return int'(value & 255);
  endfunction

  // A three-level path root, child, leaf (digits 21, child_digit, 9) with root slot 22 empty
  function automatic longint unsigned predictor_path(longint unsigned root, longint unsigned child,
                                                     longint unsigned child_digit, longint unsigned leaf_device);
    longint unsigned leaf;
    logic [2:0] slice = slice_of(root);
    tree_next = leaf_device;
    leaf = allocate(node_stride);
    fill_node(child, root, 1, 0);
    own_lines(child, slice);
    fill_node(leaf, child, 0, 1);
    own_lines(leaf, slice);
    host_write(slot_address(root, 21), (child + config_base) | 2);
    host_write(slot_address(root, 22), 0);
    host_write(slot_address(child, child_digit), (leaf + config_base) | 2);
    host_write(slot_address(leaf, 9), new_page());
    return (64'd21 << 12) | (child_digit << 6) | 64'd9;
  endfunction

  // One-level tree of a slice whose only read is a line of the given set
  function automatic longint unsigned set_leaf_tree(int slice, longint unsigned set, output longint unsigned index);
    longint unsigned root;
    forever begin
      root = new_root(slice);
      for (int digit = 0; digit < 64; digit++) begin
        if (cache_set(slot_address(root, digit) >> 6) == set) begin
          index = digit;
          host_write(slot_address(root, digit), new_page());
          return root;
        end
      end
    end
  endfunction

  // Walk once more through a parent, ending at its empty slot 22
  task automatic probe_parent(longint unsigned parent, string name, output longint start);
    add_walk(parent, 64'd22 << 12, 3, tombstone_for(sequence_next, 0));
    slice_read_lines.delete();
    start = longint'(now);
    $display("cycle %0d: walk through the %s parent again", now, name);
    run_batch(1, 0);
  endtask

  function automatic string line_list(longint unsigned lines [$]);
    string text = "";
    foreach (lines[i]) begin
      text = {text, $sformatf(" %h", lines[i])};
    end
    return lines.size() == 0 ? " none" : text;
  endfunction

  // Hold the parents' three prefetches, then miss on six one-level trees with their reads held
  task automatic hold_every_entry(longint unsigned parents [3], longint unsigned prefetches [3], int slice,
                                  longint unsigned roots [6], longint unsigned indexes [6]);
    longint start;
    foreach (prefetches[i]) begin
      held_line[prefetches[i]] = 1;
    end
    slice_read_lines.delete();
    start = longint'(now);
    foreach (parents[i]) begin
      add_walk(parents[i], 64'd22 << 12, 3, tombstone_for(sequence_next, i));
    end
    run_batch(3, 0);
    foreach (prefetches[i]) begin
      wait_read(prefetches[i], start, 1000);
    end
    wait_idle(0);
    $display("cycle %0d: three prefetches held, then six misses in slice %0d", now, slice);
    for (int i = 0; i < 6; i++) begin
      held_line[slot_address(roots[i], indexes[i]) >> 6] = 1;
      add_walk(roots[i], indexes[i], 1, tombstone_for(sequence_next, i));
    end
    run_batch(6, 0);
    repeat (150) @(posedge clk);
    held_line.delete();
    wait_idle(1);
    $display("cycle %0d: slice reads:%s", now, line_list(slice_read_lines));
  endtask

  // Whether an earlier line of the list shares the cache set of line i
  function automatic bit apart_set_taken(longint unsigned lines [6], int i);
    for (int j = 0; j < i; j++) begin
      if (cache_set(lines[j]) == cache_set(lines[i])) begin
        return 1;
      end
    end
    return 0;
  endfunction

  // Test: predictions beyond the reach and beyond the window, and a flush while a prefetch is outstanding
  task automatic test_prefetch();
    localparam longint unsigned WINDOW_LINES = 64'h1_0100_0000;
    longint unsigned parent;
    longint unsigned child;
    longint unsigned index;
    longint unsigned far_parent;
    longint unsigned far_child;
    longint unsigned far_index;
    longint unsigned reach_parent;
    longint unsigned reach_child;
    longint unsigned reach_index;
    longint unsigned predicted;
    longint unsigned far_predicted;
    longint unsigned alias_line;
    longint unsigned third_parent;
    longint unsigned third_child;
    longint unsigned third_index;
    longint unsigned third_predicted;
    longint unsigned full_root [6];
    longint unsigned full_index [6];
    longint unsigned full_line [6];
    longint unsigned apart_root [6];
    longint unsigned apart_index [6];
    longint unsigned apart_line [6];
    longint unsigned parents [3];
    longint unsigned prefetches [3];
    int missing;
    int reread;
    int demand_reads;
    longint unsigned evict_root [12];
    longint unsigned evict_index [12];
    longint unsigned miss_root [12];
    longint unsigned miss_index [12];
    longint unsigned new_leaf;
    longint unsigned lines [8];
    int levels [8];
    int slice;
    int id;
    longint start;
    int waited;
    configure(KERNEL_BASE, WINDOW_LINES, 40, 1);
    invalidate_cycles = 60;
    invalidate_jitter = 10;

    // Parent whose child line is inside the window, for the flush case
    parent = new_root(0);
    slice = int'(slice_of(parent));
    child = TREE_REGION + 64'h80_0000;
    while (slice_of(child) != slice[2:0] || cache_set(slot_address(child, 1) >> 6) != 0) begin
      child += 64;
    end
    index = predictor_path(parent, child, 1, TREE_REGION + 64'h100_0000);
    host_write(slot_address(child, 0), 0);
    predicted = slot_address(child, 1) >> 6;

    // Parent and child inside the window, but the child's slot 3 lies on the first line past its end
    far_child = (WINDOW_LINES - 1) << 6;
    reach_child = 64'h0800_0000;
    tree_next = 64'h40_0010_0000;
    do begin
      far_parent = new_root(slice);
    end while (predictor_index(far_parent >> 6, 0) inside {predictor_index(parent >> 6, 0), predictor_index(child >> 6, 1),
                                                        predictor_index(far_child >> 6, 1),
                                                        predictor_index(reach_child >> 6, 1)});
    far_index = predictor_path(far_parent, far_child, 3, TREE_REGION + 64'h200_0000);
    far_predicted = slot_address(far_child, 3) >> 6;

    // Parent above 256 GB with its child below, out of reach
    tree_next = 64'h40_0020_0000;
    do begin
      reach_parent = new_root(slice);
    end while (predictor_index(reach_parent >> 6, 0) inside {predictor_index(parent >> 6, 0),
                                                          predictor_index(far_parent >> 6, 0),
                                                          predictor_index(child >> 6, 1), predictor_index(far_child >> 6, 1),
                                                          predictor_index(reach_child >> 6, 1)});
    reach_index = predictor_path(reach_parent, reach_child, 1, TREE_REGION + 64'h300_0000);
    alias_line = (reach_parent >> 6) & 64'h3_0000_0000 | (slot_address(reach_child, 1) >> 6) & 64'hFFFF_FFFF;

    // Roots that refill set 0 of the slice, and one-level trees of the slice outside set 0
    tree_next = TREE_REGION + 64'h500_0000;
    for (int i = 0; i < 12; i++) begin
      evict_root[i] = set_leaf_tree(slice, 0, evict_index[i]);
    end
    for (int i = 0; i < 12; i++) begin
      do begin
        miss_root[i] = new_root(i < 2 ? slice : 1 + i % 3);
        miss_index[i] = add_page(miss_root[i], 1);
      end while (cache_set(slot_address(miss_root[i], miss_index[i]) >> 6) == 0);
    end

    // A third parent whose predicted line also falls in set 0, and six more one-level trees of the slice
    tree_next = TREE_REGION + 64'h600_0000;
    do begin
      third_parent = new_root(slice);
    end while (cache_set(slot_address(third_parent, 21) >> 6) == 0 ||
               predictor_index(third_parent >> 6, 0) inside {predictor_index(parent >> 6, 0),
                                                            predictor_index(far_parent >> 6, 0),
                                                            predictor_index(reach_parent >> 6, 0)});
    third_child = TREE_REGION + 64'h90_0000;
    while (slice_of(third_child) != slice[2:0] || cache_set(slot_address(third_child, 1) >> 6) != 0 ||
           predictor_index(third_child >> 6, 1) inside {predictor_index(child >> 6, 1), predictor_index(far_child >> 6, 1),
                                                       predictor_index(reach_child >> 6, 1)}) begin
      third_child += 64;
    end
    third_index = predictor_path(third_parent, third_child, 1, TREE_REGION + 64'h700_0000);
    third_predicted = slot_address(third_child, 1) >> 6;
    for (int i = 0; i < 6; i++) begin
      do begin
        full_root[i] = new_root(slice);
        full_index[i] = add_page(full_root[i], 1);
        full_line[i] = slot_address(full_root[i], full_index[i]) >> 6;
      end while (cache_set(full_line[i]) == 0);
    end
    $display("cycle %0d: slice %0d, predicted lines %h (inside the window), %h (past its end), alias %h (out of reach)",
             now, slice, predicted, far_predicted, alias_line);

    // Check the construction
    lines = '{parent >> 6, far_parent >> 6, reach_parent >> 6, third_parent >> 6, child >> 6, far_child >> 6,
              reach_child >> 6, third_child >> 6};
    levels = '{0, 0, 0, 0, 1, 1, 1, 1};
    for (int i = 0; i < 8; i++) begin
      for (int j = 0; j < i; j++) begin
        if (predictor_index(lines[i], levels[i]) == predictor_index(lines[j], levels[j])) begin
          fail($sformatf("bench: nodes %h and %h share predictor entry %0d", lines[i], lines[j],
                         predictor_index(lines[i], levels[i])));
        end
      end
    end
    if (far_child >> 6 >= WINDOW_LINES || far_predicted < WINDOW_LINES || cache_set(far_predicted) != 0 ||
        (far_parent >> 38) != 1 || (reach_parent >> 38) != 1 || (reach_child >> 38) != 0 ||
        alias_line >= WINDOW_LINES || slice_of(child) != slice[2:0] ||
        cache_set(slot_address(parent, 21) >> 6) == 0 || cache_set(slot_address(far_parent, 21) >> 6) == 0 ||
        cache_set(slot_address(reach_parent, 21) >> 6) == 0) begin
      fail("bench: prefetch trees not built as intended");
    end

    // Train the predictor, then push the two predicted lines out of the cache
    add_walk(parent, index, 3, tombstone_for(sequence_next, 0));
    add_walk(far_parent, far_index, 3, tombstone_for(sequence_next, 1));
    add_walk(reach_parent, reach_index, 3, tombstone_for(sequence_next, 2));
    run_batch(3, 1);
    wait_idle(1);
    for (int i = 0; i < 12; i++) begin
      add_walk(evict_root[i], evict_index[i], 1, tombstone_for(sequence_next, i));
    end
    run_batch(12, 0);
    wait_idle(1);

    // A child out of reach leaves no prediction
    probe_parent(reach_parent, "out-of-reach", start);
    wait_idle(1);
    $display("cycle %0d: slice reads:%s", now, line_list(slice_read_lines));
    if (slice_read_lines.size() != 0) begin
      fail($sformatf("out-of-reach child: slice read lines%s, expected none (alias %h)", line_list(slice_read_lines),
                     alias_line));
    end

    // A prediction past the window end is dropped
    probe_parent(far_parent, "past-the-window", start);
    wait_idle(1);
    $display("cycle %0d: slice reads:%s", now, line_list(slice_read_lines));
    if (slice_read_lines.size() != 0) begin
      fail($sformatf("prediction %h past the window end: slice read lines%s, expected none", far_predicted,
                     line_list(slice_read_lines)));
    end

    // Widen the window by a few lines, and the same prediction is prefetched
    configure(KERNEL_BASE, WINDOW_LINES + 16, 40, 1);
    probe_parent(far_parent, "past-the-window", start);
    wait_idle(1);
    $display("cycle %0d: slice reads:%s", now, line_list(slice_read_lines));
    if (slice_read_lines.size() != 1 || slice_read_lines[0] != far_predicted) begin
      fail($sformatf("prediction %h inside the widened window: slice read lines%s, expected one prefetch of it",
                     far_predicted, line_list(slice_read_lines)));
    end

    // Prefetch the predicted line and hold its data
    held_line[predicted] = 1;
    probe_parent(parent, "in-window", start);
    wait_idle(0);
    $display("cycle %0d: slice reads:%s", now, line_list(slice_read_lines));
    if (!line_reads_open.exists(predicted) || line_reads_open[predicted] != 1 ||
        line_read_accepted[predicted] < start) begin
      fail($sformatf("flush case not reached: no prefetch of predicted line %h outstanding", predicted));
      held_line.delete(predicted);
      wait_idle(1);
      return;
    end

    // Hang a new leaf on slot 0 of the held line, then walk it from there in a flush batch
    tree_next = TREE_REGION + 64'h400_0000;
    new_leaf = allocate(node_stride);
    fill_node(new_leaf, child, 0, 1);
    own_lines(new_leaf, slice[2:0]);
    host_write(slot_address(new_leaf, 9), new_page());
    host_write(slot_address(new_leaf, 10), new_page());
    host_write(slot_address(child, 0), (new_leaf + config_base) | 2);
    add_walk(child, 9, 2, tombstone_for(sequence_next, 0));
    $display("cycle %0d: flush with the read of line %h held", now, predicted);
    issue_batch(1, 1, 0, id);

    // The flush walk sends its own read while the old one is held
    waited = 0;
    while (line_reads_open[predicted] < 2 && waited < 1000) begin
      @(posedge clk);
      waited++;
    end
    if (line_reads_open[predicted] < 2) begin
      fail($sformatf("flush walk sent no read of line %h of its own while the older read was held", predicted));
    end
    $display("cycle %0d: release the read of line %h from before the flush", now, predicted);
    held_line.delete(predicted);
    wait_idle(1);

    // The old data was not installed
    add_walk(child, 10, 2, tombstone_for(sequence_next, 0));
    run_batch(1, 0);
    wait_idle(1);

    // Walk through the parent after a flush, which leaves its array word but no valid prediction
    slice_read_lines.delete();
    add_walk(parent, 64'd22 << 12, 3, tombstone_for(sequence_next, 0));
    $display("cycle %0d: walk through the in-window parent in a flush batch", now);
    run_batch(1, 1);
    wait_idle(1);
    $display("cycle %0d: slice reads:%s", now, line_list(slice_read_lines));
    if (slice_read_lines.size() != 1 || slice_read_lines[0] != slot_address(parent, 22) >> 6) begin
      fail($sformatf("walk through the parent after a flush: slice read lines%s, expected only %h",
                     line_list(slice_read_lines), slot_address(parent, 22) >> 6));
    end

    // Retrain the parent with the word its array entry already holds
    add_walk(parent, index, 3, tombstone_for(sequence_next, 0));
    run_batch(1, 0);
    wait_idle(1);
    evict_lines(evict_root, evict_index);
    probe_parent(parent, "retrained", start);
    wait_idle(1);
    $display("cycle %0d: slice reads:%s", now, line_list(slice_read_lines));
    if (line_count(slice_read_lines, predicted) != 1 || slice_read_lines.size() > 2) begin
      fail($sformatf("retrained parent: slice read lines%s, expected one prefetch of %h", line_list(slice_read_lines),
                     predicted));
    end

    // Predict behind blocked reads. With rdreq_ready low, misses of three other slices fill the bank
    // scheduler and two misses of this slice back up in the top before the parent's walk arrives.
    evict_lines(evict_root, evict_index);
    slice_read_lines.delete();
    for (int i = 0; i < 12; i++) begin
      add_walk(miss_root[(i + 2) % 12], miss_index[(i + 2) % 12], 1, tombstone_for(sequence_next, i));
    end
    add_walk(parent, 64'd22 << 12, 3, tombstone_for(sequence_next, 12));
    held_line[(argument_next >> 6) + 5] = 1;
    held_line[(argument_next >> 6) + 6] = 1;
    issue_batch(13, 0, 0, id);
    waited = 0;
    while (batch_fetched[id] != 16'h007F && waited < 1000) begin
      @(posedge clk);
      waited++;
    end
    read_stall_percent = 100;
    $display("cycle %0d: rdreq_ready held low, then the parent's walk arrives behind blocked misses", now);
    repeat (40) @(posedge clk);
    held_line.delete(batch_first_line[id] + 5);
    repeat (30) @(posedge clk);
    held_line.delete(batch_first_line[id] + 6);
    repeat (100) @(posedge clk);
    read_stall_percent = 0;
    wait_idle(1);
    $display("cycle %0d: slice reads:%s", now, line_list(slice_read_lines));
    if (line_count(slice_read_lines, predicted) != 1) begin
      fail($sformatf("parent behind blocked reads: slice read lines%s, expected one prefetch of %h",
                     line_list(slice_read_lines), predicted));
    end

    // Use every outstanding-line entry: three held prefetches and five held demand reads, so that the
    // sixth walk's miss waits for a free entry
    add_walk(far_parent, far_index, 3, tombstone_for(sequence_next, 0));
    add_walk(third_parent, third_index, 3, tombstone_for(sequence_next, 1));
    run_batch(2, 0);
    wait_idle(1);
    evict_lines(evict_root, evict_index);
    parents = '{parent, far_parent, third_parent};
    prefetches = '{predicted, far_predicted, third_predicted};
    hold_every_entry(parents, prefetches, slice, full_root, full_index);

    // Judge the six lines by the victim order alone. A fill may replace a line of its set that an earlier
    // fill has just installed, before the woken walk holds the way, and that walk then reads the line again.
    missing = 0;
    reread = 0;
    demand_reads = 0;
    for (int i = 0; i < 6; i++) begin
      missing += line_count(slice_read_lines, full_line[i]) == 0;
      reread += line_count(slice_read_lines, full_line[i]) > 1;
      demand_reads += line_count(slice_read_lines, full_line[i]);
    end
    $display("cycle %0d: %0d of the six demand lines read more than once", now, reread);
    if (line_count(slice_read_lines, predicted) != 1 || line_count(slice_read_lines, far_predicted) != 1 ||
        line_count(slice_read_lines, third_predicted) != 1 || missing > 0 ||
        slice_read_lines.size() != 3 + demand_reads) begin
      fail($sformatf("all entries in use: slice read lines%s, expected %h, %h, %h once each and six demand lines",
                     line_list(slice_read_lines), predicted, far_predicted, third_predicted));
    end

    // Six more one-level trees of the slice, each reading a set of its own outside set 0 and the
    // predicted lines' sets
    tree_next = TREE_REGION + 64'h480_0000;
    for (int i = 0; i < 6; i++) begin
      do begin
        apart_root[i] = new_root(slice);
        apart_index[i] = add_page(apart_root[i], 1);
        apart_line[i] = slot_address(apart_root[i], apart_index[i]) >> 6;
      end while (cache_set(apart_line[i]) inside {0, cache_set(predicted), cache_set(far_predicted),
                                                  cache_set(third_predicted)} ||
                 apart_set_taken(apart_line, i));
    end

    // Retrain the three parents after the flush that the new trees need, then repeat the case with the six
    // lines in sets of their own
    add_walk(parent, index, 3, tombstone_for(sequence_next, 0));
    add_walk(far_parent, far_index, 3, tombstone_for(sequence_next, 1));
    add_walk(third_parent, third_index, 3, tombstone_for(sequence_next, 2));
    run_batch(3, 1);
    wait_idle(1);
    evict_lines(evict_root, evict_index);
    hold_every_entry(parents, prefetches, slice, apart_root, apart_index);
    missing = 0;
    foreach (apart_line[i]) begin
      missing += line_count(slice_read_lines, apart_line[i]) != 1;
    end
    if (line_count(slice_read_lines, predicted) != 1 || line_count(slice_read_lines, far_predicted) != 1 ||
        line_count(slice_read_lines, third_predicted) != 1 || missing > 0 || slice_read_lines.size() != 9) begin
      fail($sformatf("all entries in use, six sets: slice read lines%s, expected %h, %h, %h and six demand lines %s",
                     line_list(slice_read_lines), predicted, far_predicted, third_predicted, "once each"));
    end
    prefetch_slice = slice;
  endtask

  // Issue a batch with its argument lines held back, then let them in one at a time in order, so that
  // walk k of an idle slice takes context k
  task automatic issue_in_order(int walks, output int id);
    int lines = (walks + 1) / 2;
    longint unsigned first = argument_next >> 6;
    int waited = 0;
    for (int line = 0; line < lines; line++) begin
      held_line[first + line] = 1;
    end
    issue_batch(walks, 0, 0, id);
    while (batch_fetched[id] != (16'hFFFF >> (16 - lines)) && waited < 2000) begin
      @(posedge clk);
      waited++;
    end
    repeat (30) @(posedge clk);
    for (int line = 0; line < lines; line++) begin
      held_line.delete(first + line);
      repeat (2) @(posedge clk);
    end
  endtask

  // Test part: each context trains a child's prediction and another context uses it. Six three-level
  // trees have roots above 256 GB and children below, so that every child step must take its own node's
  // index and line bits [33:32]. Child 0's pointer has bit 23 set, and child 1's index differs from
  // child 0's in bit 1 alone. Walk k trains tree k in context k, and probe walk k uses tree k + 1.
  task automatic context_predictions(int slice);
    localparam longint unsigned SET = 5;
    longint unsigned roots [6];
    longint unsigned children [6];
    longint unsigned leaves [6];
    longint unsigned train_index [6];
    longint unsigned probe_index [6];
    longint unsigned predicted [6];
    longint unsigned evict_root [12];
    longint unsigned evict_index [12];
    longint unsigned next_child;
    int indexes [6];
    int id;

    // Children: 0 with bit 23 set, 1 at child 0's index with bit 1 inverted, then four more of their own
    next_child = TREE_REGION + 64'h880_0000;
    for (int t = 0; t < 6; t++) begin
      bit found = 0;
      if (t == 1) begin
        next_child = TREE_REGION + 64'h900_0000;
      end else if (t == 2) begin
        next_child = TREE_REGION + 64'hA00_0000;
      end
      while (!found) begin
        int child_index = predictor_index(next_child >> 6, 1);
        found = t != 1 || child_index == (indexes[0] ^ 2);
        for (int other = 0; other < t; other++) begin
          found &= child_index != indexes[other];
        end
        if (found) begin
          children[t] = next_child;
          indexes[t] = child_index;
        end
        next_child += 64;
      end
      next_child += 64'h1000;
    end

    // Roots above 256 GB in the slice, and leaves whose slot lines share one set
    tree_next = 64'h40_0040_0000;
    for (int t = 0; t < 6; t++) begin
      int child_digit;
      do begin
        roots[t] = new_root(slice);
      end while (cache_set(slot_address(roots[t], 21) >> 6) == SET);
      child_digit = 0;
      while (cache_set(slot_address(children[t], child_digit) >> 6) == SET ||
             slot_address(children[t], child_digit) >> 6 != slot_address(children[t], child_digit + 1) >> 6) begin
        child_digit++;
      end
      train_index[t] = (64'd21 << 12) | (longint'(child_digit) << 6);
      probe_index[t] = (64'd21 << 12) | (longint'(child_digit + 1) << 6);
      fill_node(children[t], roots[t], 1, 0);
      own_lines(children[t], slice[2:0]);
      host_write(slot_address(roots[t], 21), (children[t] + config_base) | 2);
      host_write(slot_address(children[t], child_digit + 1), 0);
    end
    tree_next = TREE_REGION + 64'hB00_0000;
    for (int t = 0; t < 6; t++) begin
      int leaf_digit = -1;
      while (leaf_digit < 0) begin
        leaves[t] = allocate(node_stride);
        for (int digit = 0; digit < 64 && leaf_digit < 0; digit++) begin
          if (cache_set(slot_address(leaves[t], digit) >> 6) == SET) begin
            leaf_digit = digit;
          end
        end
      end
      fill_node(leaves[t], children[t], 0, 1);
      own_lines(leaves[t], slice[2:0]);
      host_write(slot_address(leaves[t], leaf_digit), new_page());
      host_write(slot_address(children[t], (train_index[t] >> 6) & 63), (leaves[t] + config_base) | 2);
      train_index[t] |= longint'(leaf_digit);
      predicted[t] = slot_address(leaves[t], leaf_digit) >> 6;
    end
    tree_next = TREE_REGION + 64'hC00_0000;
    for (int i = 0; i < 12; i++) begin
      evict_root[i] = set_leaf_tree(slice, SET, evict_index[i]);
    end
    if (((children[0] >> 23) & 1) != 1 || ((children[1] >> 23) & 1) != 0 || indexes[1] != (indexes[0] ^ 2)) begin
      fail("bench: context prediction trees not built as intended");
    end
    $display("cycle %0d: context predictions in slice %0d, child indexes %0d %0d %0d %0d %0d %0d", now, slice,
             indexes[0], indexes[1], indexes[2], indexes[3], indexes[4], indexes[5]);

    // Train each child in its own context, then push the predicted lines out of the cache
    for (int t = 0; t < 6; t++) begin
      add_walk(roots[t], train_index[t], 3, tombstone_for(sequence_next, t));
    end
    issue_in_order(6, id);
    wait_idle(1);
    for (int i = 0; i < 12; i++) begin
      add_walk(evict_root[i], evict_index[i], 1, tombstone_for(sequence_next, i));
    end
    run_batch(12, 0);
    wait_idle(1);

    // Probe every child from the next context, ending at its empty slot
    slice_read_lines.delete();
    for (int t = 0; t < 6; t++) begin
      add_walk(roots[(t + 1) % 6], probe_index[(t + 1) % 6], 3, tombstone_for(sequence_next, t));
    end
    issue_in_order(6, id);
    wait_idle(1);
    $display("cycle %0d: slice reads:%s", now, line_list(slice_read_lines));
    for (int t = 0; t < 6; t++) begin
      if (line_count(slice_read_lines, predicted[t]) != 1) begin
        fail($sformatf("child %0d trained in context %0d, probed in context %0d: line %h read %0d times, expected one prefetch",
                       t, t, (t + 5) % 6, predicted[t], line_count(slice_read_lines, predicted[t])));
      end
    end
  endtask

  // Test part: in every slice, for each bit of the predictor index and for both of its values in the child,
  // a trained root and an untrained child node whose indexes differ in that bit alone. With the roots'
  // predicted lines pushed out of the cache, a walk through each child must prefetch nothing, and a walk
  // through each root must prefetch its line.
  task automatic neighbour_predictions();
    localparam int PAIRS = 16;
    localparam longint unsigned SET = 11;
    longint unsigned holder_root [$];
    longint unsigned holder_train [$];
    longint unsigned holder_probe [$];
    longint unsigned child_root [$];
    longint unsigned predicted [$];
    longint unsigned evict_root [$];
    longint unsigned evict_index [$];
    int trained [$];
    int untrained [$];
    configure(KERNEL_BASE, 64'd1 << 30, 40, 1);
    tree_next = TREE_REGION + 64'h1100_0000;

    // Build the pairs slice by slice. The loop runs on the count of pairs built, so that the simulator compiles
    // one copy of the tree building rather than unrolling it.
    while (holder_root.size() < 8 * PAIRS) begin
      int pair = holder_root.size();
      int slice = pair / PAIRS;
      int bit_number = pair % 8;
      bit child_bit = pair % PAIRS < 8;
      longint unsigned root;
      longint unsigned parent;
      longint unsigned child;
      longint unsigned leaf;
      int root_hash;
      int child_hash;
      int root_digit;
      int leaf_digit;
      if (pair % PAIRS == 0) begin
        trained.delete();
        untrained.delete();
      end

      // Root whose index, with the bit flipped, is free for the child
      do begin
        root = new_root(slice);
        root_hash = predictor_index(root >> 6, 0);
        child_hash = root_hash ^ (1 << bit_number);
      end while (((child_hash >> bit_number) & 1) != child_bit || listed(root_hash, trained) ||
                 listed(root_hash, untrained) || listed(child_hash, trained));
      trained.push_back(root_hash);
      untrained.push_back(child_hash);

      // Child node at that index, in a region of its own, under a parent root with an index of its own
      child = TREE_REGION + 64'h1000_0000 + 64'h1_0000 * longint'(pair);
      while (predictor_index(child >> 6, 1) != child_hash) begin
        child += 64;
      end
      do begin
        parent = new_root(slice);
      end while (listed(predictor_index(parent >> 6, 0), trained) || listed(predictor_index(parent >> 6, 0), untrained));
      trained.push_back(predictor_index(parent >> 6, 0));

      // Root slot with an empty neighbour on its line, pointing at a leaf whose slot line lies in the set
      root_digit = 0;
      while (slot_address(root, root_digit) >> 6 != slot_address(root, root_digit + 1) >> 6) begin
        root_digit++;
      end
      leaf_digit = -1;
      while (leaf_digit < 0) begin
        leaf = allocate(node_stride);
        for (int digit = 0; digit < 64 && leaf_digit < 0; digit++) begin
          if (cache_set(slot_address(leaf, digit) >> 6) == SET) begin
            leaf_digit = digit;
          end
        end
      end
      fill_node(leaf, root, 0, 1);
      own_lines(leaf, slice[2:0]);
      host_write(slot_address(leaf, leaf_digit), new_page());
      host_write(slot_address(root, root_digit), (leaf + config_base) | 2);
      host_write(slot_address(root, root_digit + 1), 0);
      fill_node(child, parent, 1, 0);
      own_lines(child, slice[2:0]);
      host_write(slot_address(parent, 21), (child + config_base) | 2);
      host_write(slot_address(child, 5), 0);
      holder_root.push_back(root);
      holder_train.push_back((longint'(root_digit) << 6) | longint'(leaf_digit));
      holder_probe.push_back(longint'(root_digit + 1) << 6);
      child_root.push_back(parent);
      predicted.push_back(slot_address(leaf, leaf_digit) >> 6);
    end
    while (evict_root.size() < 8 * 12) begin
      longint unsigned index;
      evict_root.push_back(set_leaf_tree(evict_root.size() / 12, SET, index));
      evict_index.push_back(index);
    end
    $display("cycle %0d: %0d pairs of a trained root and an untrained child in every slice", now, PAIRS);

    // Train the roots, and the children's parents, so that no training write takes the predictor port from a
    // child's step later. The first batch flushes.
    for (int batch = 0; batch < PAIRS / 2; batch++) begin
      for (int walk = 0; walk < 32; walk++) begin
        int pair = (walk / 4) * PAIRS + 2 * batch + walk % 2;
        if (walk % 4 < 2) begin
          add_walk(holder_root[pair], holder_train[pair], 2, tombstone_for(sequence_next, walk));
        end else begin
          add_walk(child_root[pair], (64'd21 << 12) | (64'd5 << 6), 3, tombstone_for(sequence_next, walk));
        end
      end
      run_batch(32, batch == 0);
    end
    wait_idle(1);

    // Push the predicted lines out of the set
    for (int batch = 0; batch < 3; batch++) begin
      for (int walk = 0; walk < 32; walk++) begin
        add_walk(evict_root[32 * batch + walk], evict_index[32 * batch + walk], 1, tombstone_for(sequence_next, walk));
      end
      run_batch(32, 0);
    end
    wait_idle(1);

    // Walk through the children, one pair of each slice at a time, and no predicted line may be read
    for (int k = 0; k < PAIRS; k++) begin
      slice_read_lines.delete();
      for (int slice = 0; slice < 8; slice++) begin
        add_walk(child_root[slice * PAIRS + k], (64'd21 << 12) | (64'd5 << 6), 3, tombstone_for(sequence_next, slice));
      end
      run_batch(8, 0);
      wait_reads();
      foreach (predicted[pair]) begin
        if (line_count(slice_read_lines, predicted[pair]) != 0) begin
          fail($sformatf("untrained child %0d of slice %0d, at root %0d's index with bit %0d flipped: line %h of root %0d read",
                         k, pair / PAIRS, k, k % 8, predicted[pair], pair % PAIRS));
        end
      end
    end
    wait_idle(1);
    $display("cycle %0d: walks through the untrained children done", now);

    // Walk through the roots, one pair of each slice at a time, and each must prefetch its line
    for (int k = 0; k < PAIRS; k++) begin
      slice_read_lines.delete();
      for (int slice = 0; slice < 8; slice++) begin
        add_walk(holder_root[slice * PAIRS + k], holder_probe[slice * PAIRS + k], 2, tombstone_for(sequence_next, slice));
      end
      run_batch(8, 0);
      wait_reads();
      for (int slice = 0; slice < 8; slice++) begin
        if (line_count(slice_read_lines, predicted[slice * PAIRS + k]) != 1) begin
          fail($sformatf("trained root %0d of slice %0d: line %h read %0d times, expected one prefetch", k, slice,
                         predicted[slice * PAIRS + k], line_count(slice_read_lines, predicted[slice * PAIRS + k])));
        end
      end
    end
    wait_idle(1);
    $display("cycle %0d: walks through the trained roots done", now);
  endtask

  // Wait until every batch has finished and every read is answered, without the checks of wait_idle. The
  // memory comparison there grows with every tree built, and the probe loops need only the reads apart.
  task automatic wait_reads();
    while (live_batches > 0 || channel_outstanding > 0) begin
      @(posedge clk);
    end
    repeat (4) @(posedge clk);
  endtask

  // Whether a value is in a list
  function automatic bit listed(int value, int values [$]);
    foreach (values[i]) begin
      if (values[i] == value) begin
        return 1;
      end
    end
    return 0;
  endfunction

  // Refill set 0 of the prefetch test's slice
  task automatic evict_lines(longint unsigned roots [12], longint unsigned indexes [12]);
    for (int i = 0; i < 12; i++) begin
      add_walk(roots[i], indexes[i], 1, tombstone_for(sequence_next, i));
    end
    run_batch(12, 0);
    wait_idle(1);
  endtask

  function automatic int line_count(longint unsigned lines [$], longint unsigned line);
    int count = 0;
    foreach (lines[i]) begin
      count += lines[i] == line;
    end
    return count;
  endfunction

  // One-level tree of a slice whose only read is a line of the given set, ending EMPTY there
  function automatic longint unsigned empty_leaf_tree(int slice, longint unsigned set, output longint unsigned index);
    longint unsigned root = set_leaf_tree(slice, set, index);
    host_write(slot_address(root, index), 0);
    return root;
  endfunction

  // First digit from a start whose slot lies in the given half of its line, with the next slot in that half too
  function automatic int half_digit(longint unsigned node, int start, bit upper);
    for (int digit = start; digit < 63; digit++) begin
      longint unsigned slot = slot_address(node, digit);
      if (slot[5] == upper && slot[4:3] != 2'd3) begin
        return digit;
      end
    end
    return -1;
  endfunction

  // A tree whose every step reads the given half line, so every step uses one half-line bank
  function automatic longint unsigned half_tree(int slice, int levels, bit upper, output longint unsigned index);
    longint unsigned root = new_root(slice);
    longint unsigned node = root;
    index = 0;
    for (int level = 0; level < levels; level++) begin
      int digit = half_digit(node, int'(random_below(32)), upper);
      if (digit < 0) begin
        digit = half_digit(node, 0, upper);
      end
      index = (index << 6) | longint'(digit);
      if (level == levels - 1) begin
        host_write(slot_address(node, digit), new_page());
      end else begin
        longint unsigned child = allocate(node_stride);
        fill_node(child, node, levels - 2 - level, level == levels - 2);
        own_lines(child, slice_of(root));
        host_write(slot_address(node, digit), (child + config_base) | 2);
        node = child;
      end
    end
    return root;
  endfunction

  // A tree whose every step reads a line of one cache set
  function automatic longint unsigned cache_set_tree(int slice, int levels, longint unsigned set,
                                                     output longint unsigned index);
    longint unsigned root;
    longint unsigned node;
    int digit;
    do begin
      root = new_root(slice);
      digit = cache_set_digit(root, set);
    end while (digit < 0);
    node = root;
    index = 0;
    for (int level = 0; level < levels; level++) begin
      digit = cache_set_digit(node, set);
      index = (index << 6) | longint'(digit);
      if (level == levels - 1) begin
        host_write(slot_address(node, digit), new_page());
      end else begin
        longint unsigned child;
        do begin
          child = allocate(node_stride);
        end while (cache_set_digit(child, set) < 0);
        fill_node(child, node, levels - 2 - level, level == levels - 2);
        own_lines(child, slice_of(root));
        host_write(slot_address(node, digit), (child + config_base) | 2);
        node = child;
      end
    end
    return root;
  endfunction

  // Two-level tree of slice 0 whose root slot lies on a line of the set and whose leaf slot does not
  function automatic longint unsigned turn_tree(longint unsigned set, output longint unsigned index);
    longint unsigned root;
    longint unsigned child;
    int digit;
    int leaf_digit;
    do begin
      root = new_root(0);
      digit = cache_set_digit(root, set);
    end while (digit < 0);
    child = allocate(node_stride);
    fill_node(child, root, 0, 1);
    own_lines(child, slice_of(root));
    host_write(slot_address(root, digit), (child + config_base) | 2);
    leaf_digit = 0;
    while (cache_set(slot_address(child, leaf_digit) >> 6) == set) begin
      leaf_digit++;
    end
    host_write(slot_address(child, leaf_digit), new_page());
    index = (longint'(digit) << 6) | longint'(leaf_digit);
    return root;
  endfunction

  function automatic int cache_set_digit(longint unsigned node, longint unsigned set);
    for (int digit = 0; digit < 64; digit++) begin
      if (cache_set(slot_address(node, digit) >> 6) == set) begin
        return digit;
      end
    end
    return -1;
  endfunction

  // Issue a batch with its argument lines held back, then let them return together
  task automatic issue_together(int walks, bit flush, output int id);
    int lines = (walks + 1) / 2;
    longint unsigned first = argument_next >> 6;
    int waited = 0;
    for (int line = 0; line < lines; line++) begin
      held_line[first + line] = 1;
    end
    issue_batch(walks, flush, 0, id);
    while (batch_fetched[id] != (16'hFFFF >> (16 - lines)) && waited < 2000) begin
      @(posedge clk);
      waited++;
    end
    repeat (30) @(posedge clk);
    for (int line = 0; line < lines; line++) begin
      held_line.delete(first + line);
    end
  endtask

  // Wait until a line's read is accepted at or after a cycle
  task automatic wait_read(longint unsigned line, longint since, int limit);
    int waited = 0;
    while (!(line_read_accepted.exists(line) && line_read_accepted[line] >= since) && waited < limit) begin
      @(posedge clk);
      waited++;
    end
  endtask

  // Test: fills that meet leaf write-backs, and a read of a line whose write waits on wr_*
  task automatic test_writeback();
    int id;
    configure(KERNEL_BASE, 64'd1 << 30, 40, 0);
    invalidate_cycles = 20;
    invalidate_jitter = 5;

    // Sweep two cold fills across the leaf write-back of one walk and of two walks on one half line in
    // bank 1, then of one walk in bank 0, with every background step in the same bank
    for (int round = 0; round < 3; round++) begin
      bit upper = round < 2;
      int leaves = round == 1 ? 2 : 1;
      for (int offset = 2; offset < 19; offset++) begin
        longint unsigned pair_root;
        longint unsigned pair_leaf;
        longint unsigned pair_index;
        longint unsigned back_root [3];
        longint unsigned back_index [3];
        longint unsigned cold_root [2];
        longint unsigned cold_index [2];
        longint unsigned cold_line [2];
        longint start;
        int digit;

        // Build the trees in slice 0
        pair_root = new_root(0);
        pair_index = add_page(pair_root, 2);
        pair_leaf = node_at(pair_root, pair_index, 2, 1);
        digit = half_digit(pair_leaf, 0, upper);
        host_write(slot_address(pair_leaf, digit), new_page());
        host_write(slot_address(pair_leaf, digit + 1), new_page());
        pair_index = (pair_index & ~64'h3F) | longint'(digit);
        for (int b = 0; b < 3; b++) begin
          back_root[b] = half_tree(0, 4, upper, back_index[b]);
        end
        for (int c = 0; c < 2; c++) begin
          cold_root[c] = new_root(0);
          cold_index[c] = add_page(cold_root[c], 1);
          cold_line[c] = slot_address(cold_root[c], cold_index[c]) >> 6;
        end

        // Warm the pair's and the background lines in an empty cache
        add_walk(pair_root, pair_index, 2, tombstone_for(sequence_next, 0));
        add_walk(pair_root, pair_index + 1, 2, tombstone_for(sequence_next, 1));
        for (int b = 0; b < 3; b++) begin
          add_walk(back_root[b], back_index[b], 4, tombstone_for(sequence_next, 2 + b));
        end
        run_batch(5, 1);
        wait_idle(0);

        // Start the cold walks and hold their lines
        $display("cycle %0d: write-back sweep with %0d leaves in bank %0d, fills released %0d cycles after the arguments",
                 now, leaves, upper, offset);
        held_line[cold_line[0]] = 1;
        held_line[cold_line[1]] = 1;
        start = longint'(now);
        add_walk(cold_root[0], cold_index[0], 1, tombstone_for(sequence_next, 0));
        add_walk(cold_root[1], cold_index[1], 1, tombstone_for(sequence_next, 1));
        run_batch(2, 0);
        wait_read(cold_line[0], start, 2000);
        wait_read(cold_line[1], start, 2000);

        // Zero the pair's slots and release the fills into their write-back
        add_walk(pair_root, pair_index, 2, 0);
        if (leaves == 2) begin
          add_walk(pair_root, pair_index + 1, 2, 0);
        end
        for (int b = 0; b < 3; b++) begin
          add_walk(back_root[b], back_index[b], 4, tombstone_for(sequence_next, 4 + b));
        end
        issue_together(3 + leaves, 0, id);
        repeat (offset) @(posedge clk);
        held_line.delete(cold_line[0]);
        held_line.delete(cold_line[1]);
        wait_idle(0);

        // Read the zeros back from the cached half line
        add_walk(pair_root, pair_index, 2, tombstone_for(sequence_next, 0));
        if (leaves == 2) begin
          add_walk(pair_root, pair_index + 1, 2, tombstone_for(sequence_next, 1));
        end
        run_batch(leaves, 0);
        wait_idle(0);
      end
    end

  endtask

  // Test part: leaf steps A and B on one half line in consecutive cycles, with one fill swept across their
  // write-backs. A fill in A's write-back cycle alone sends A's merge to the write buffer and lets B, which
  // holds both tombstones, write straight to the bank. A's entry must not drain over it afterwards.
  task automatic superseded_writes();
    int first_offset;
    if (!$value$plusargs("superseded_first_offset=%d", first_offset)) begin
      first_offset = 5;
    end
    superseded_sweep = 1;
    for (int round = 0; round < 2 * SUPERSEDED_OFFSETS; round++) begin
      bit upper = round >= SUPERSEDED_OFFSETS;
      int offset = first_offset + round % SUPERSEDED_OFFSETS;
      longint unsigned pair_root;
      longint unsigned pair_leaf;
      longint unsigned pair_index;
      longint unsigned cold_root;
      longint unsigned cold_index;
      longint unsigned cold_line;
      longint start;
      int digit;
      int id;

      // Build the pair's tree and a one-level tree for the fill, both in slice 0
      pair_root = new_root(0);
      pair_index = add_page(pair_root, 2);
      pair_leaf = node_at(pair_root, pair_index, 2, 1);
      digit = half_digit(pair_leaf, 0, upper);
      host_write(slot_address(pair_leaf, digit), new_page());
      host_write(slot_address(pair_leaf, digit + 1), new_page());
      pair_index = (pair_index & ~64'h3F) | longint'(digit);
      cold_root = new_root(0);
      cold_index = add_page(cold_root, 1);
      cold_line = slot_address(cold_root, cold_index) >> 6;

      // Warm the pair's lines in an empty cache
      add_walk(pair_root, pair_index, 2, tombstone_for(sequence_next, 0));
      add_walk(pair_root, pair_index + 1, 2, tombstone_for(sequence_next, 1));
      run_batch(2, 1);
      wait_idle(0);

      // Start the fill's walk and hold its line
      $display("cycle %0d: superseded write-back in bank %0d, fill released %0d cycles after the pair's arguments",
               now, upper, offset);
      held_line[cold_line] = 1;
      start = longint'(now);
      add_walk(cold_root, cold_index, 1, tombstone_for(sequence_next, 0));
      run_batch(1, 0);
      wait_read(cold_line, start, 2000);

      // Zero both slots, with the fill released among their write-backs
      add_walk(pair_root, pair_index, 2, 0);
      add_walk(pair_root, pair_index + 1, 2, 0);
      issue_together(2, 0, id);
      repeat (offset) @(posedge clk);
      held_line.delete(cold_line);
      wait_idle(0);

      // Walk both slots again from the cached line, where both zeros must be seen
      add_walk(pair_root, pair_index, 2, tombstone_for(sequence_next, 0));
      add_walk(pair_root, pair_index + 1, 2, tombstone_for(sequence_next, 1));
      run_batch(2, 0);
      wait_idle(0);
    end
    superseded_sweep = 0;
  endtask

  // Test part: a leaf write waits on wr_* while its line is replaced in the cache and needed again
  task automatic write_waits();
    localparam longint unsigned NODE_SHAPED = (KERNEL_BASE + 64'h2_0000_0040) | 2;
    longint unsigned root;
    longint unsigned node;
    longint unsigned index;
    longint unsigned slot;
    longint unsigned line;
    longint unsigned evict_root [11];
    longint unsigned evict_index [11];
    longint unsigned index_a;
    longint unsigned index_b;
    longint hold_start;
    int digit;
    int id_a;
    int id_evict;
    int id_b;
    int waited;
    configure(KERNEL_BASE, 64'd1 << 30, 40, 1);

    // Place leaves A and B in slots 0 and 1 of line R
    root = new_root(0);
    index = add_page(root, 2);
    node = node_at(root, index, 2, 1);
    digit = 0;
    slot = slot_address(node, digit);
    while (slot[5:3] != 0) begin
      digit++;
      slot = slot_address(node, digit);
    end
    host_write(slot, new_page());
    host_write(slot + 8, new_page());
    line = slot >> 6;
    index_a = (index & ~64'h3F) | longint'(digit);
    index_b = index_a + 1;
    for (int i = 0; i < 11; i++) begin
      evict_root[i] = empty_leaf_tree(0, cache_set(line), evict_index[i]);
    end

    // Cache R behind three other lines of its set, and train the root's prediction on R
    for (int i = 8; i < 11; i++) begin
      add_walk(evict_root[i], evict_index[i], 1, tombstone_for(sequence_next, i));
    end
    run_batch(3, 1);
    wait_idle(1);
    add_walk(root, index_a, 2, tombstone_for(sequence_next, 0));
    run_batch(1, 0);
    wait_idle(1);

    // Hold wr_ready low once A's write is presented
    write_stall_percent = 100;
    add_walk(root, index_a, 2, NODE_SHAPED);
    issue_batch(1, 0, 0, id_a);
    waited = 0;
    while (wr_valid !== 1 && waited < 2000) begin
      @(posedge clk);
      waited++;
    end
    hold_start = longint'(now);
    $display("cycle %0d: write of line %h held on wr_*, replacing the line in slice 0", now, line);

    // Replace R by eight lines of its set, then walk B to R with R predicted
    for (int i = 0; i < 8; i++) begin
      add_walk(evict_root[i], evict_index[i], 1, tombstone_for(sequence_next, i));
    end
    issue_batch(8, 0, 0, id_evict);
    waited = 0;
    while (batch_live[id_evict] && waited < 3000) begin
      @(posedge clk);
      waited++;
    end
    add_walk(root, index_b, 2, tombstone_for(sequence_next, 0));
    issue_batch(1, 0, 0, id_b);
    repeat (200) @(posedge clk);
    if (line_read_accepted.exists(line) && line_read_accepted[line] >= hold_start) begin
      fail($sformatf("line %h read at cycle %0d while a write of it waited on wr_*", line, line_read_accepted[line]));
    end

    // Release the write
    $display("cycle %0d: release wr_ready", now);
    write_stall_percent = 0;
    wait_read(line, hold_start, 2000);
    if (!(line_read_accepted.exists(line) && line_read_accepted[line] >= hold_start)) begin
      fail($sformatf("write-wait case not reached: line %h was not read again", line));
    end else if (line_read_accepted[line] <= walk_write_cycle[id_a][0]) begin
      fail($sformatf("line %h read at cycle %0d, before its write was accepted at cycle %0d", line,
                     line_read_accepted[line], walk_write_cycle[id_a][0]));
    end
    wait_idle(1);

    // Read A's tombstone, shaped like a node pointer, so walk C ends NOT_NODE
    add_walk(root, index_a, 2, tombstone_for(sequence_next, 0));
    run_batch(1, 0);
    wait_idle(1);
  endtask

  // Test: victim choice in one set, with and without steps in flight
  task automatic test_victims();
    localparam longint unsigned SET = 9;
    localparam longint unsigned OTHER_SET = 3;
    localparam int TURN_OFFSETS = 16;
    int turn_first_offset;
    configure(KERNEL_BASE, 64'd1 << 30, 40, 0);
    invalidate_cycles = 20;
    invalidate_jitter = 5;

    // Fill a set one line at a time, with other fills before and between to turn the pointer
    for (int experiment = 0; experiment < 7; experiment++) begin
      int leading = experiment < 4 ? experiment : 0;
      int between = experiment < 4 ? 3 : experiment - 4;
      longint unsigned roots [4];
      longint unsigned indexes [4];
      longint unsigned order_root [$];
      longint unsigned order_index [$];
      for (int i = 0; i < 4; i++) begin
        roots[i] = empty_leaf_tree(0, SET, indexes[i]);
      end
      for (int i = 0; i < leading + between + 4; i++) begin
        longint unsigned index;
        longint unsigned root;
        if (i < leading || (i >= leading + 3 && i < leading + 3 + between)) begin
          root = empty_leaf_tree(0, OTHER_SET, index);
        end else begin
          int line = i < leading + 3 ? i - leading : 3;
          root = roots[line];
          index = indexes[line];
        end
        order_root.push_back(root);
        order_index.push_back(index);
      end
      $display("cycle %0d: fill set %0d of slice 0 with four lines, %0d other fills before and %0d before the last", now,
               SET, leading, between);
      foreach (order_root[i]) begin
        add_walk(order_root[i], order_index[i], 1, tombstone_for(sequence_next, 0));
        run_batch(1, i == 0);
        wait_idle(0);
      end

      // Walk the set again, which an empty way for each fill leaves cached
      slice_read_lines.delete();
      for (int i = 0; i < 4; i++) begin
        add_walk(roots[i], indexes[i], 1, tombstone_for(sequence_next, i));
      end
      run_batch(4, 0);
      wait_idle(0);
      if (slice_read_lines.size() != 0) begin
        fail($sformatf("set %0d with four lines installed: walks over them read%s", SET, line_list(slice_read_lines)));
      end
    end

    // Repeat with steps of another set in flight
    for (int offset = 0; offset < 12; offset++) begin
      longint unsigned roots [4];
      longint unsigned indexes [4];
      longint unsigned busy_root;
      longint unsigned busy_index;
      longint unsigned last_line;
      longint start;
      int id;
      for (int i = 0; i < 4; i++) begin
        roots[i] = empty_leaf_tree(0, SET, indexes[i]);
      end
      last_line = slot_address(roots[3], indexes[3]) >> 6;
      busy_root = cache_set_tree(0, 4, OTHER_SET, busy_index);

      // Install three lines of the set and the busy tree
      add_walk(busy_root, busy_index, 4, tombstone_for(sequence_next, 0));
      for (int i = 0; i < 3; i++) begin
        add_walk(roots[i], indexes[i], 1, tombstone_for(sequence_next, 1 + i));
      end
      run_batch(4, 1);
      wait_idle(0);

      // Release the fourth line among the busy walks
      $display("cycle %0d: fourth line of set %0d released %0d cycles after the busy walks' arguments", now, SET, offset);
      held_line[last_line] = 1;
      start = longint'(now);
      add_walk(roots[3], indexes[3], 1, tombstone_for(sequence_next, 0));
      run_batch(1, 0);
      wait_read(last_line, start, 2000);
      for (int i = 0; i < 5; i++) begin
        add_walk(busy_root, busy_index, 4, tombstone_for(sequence_next, i));
      end
      issue_together(5, 0, id);
      repeat (offset) @(posedge clk);
      held_line.delete(last_line);
      wait_idle(0);

      slice_read_lines.delete();
      for (int i = 0; i < 4; i++) begin
        add_walk(roots[i], indexes[i], 1, tombstone_for(sequence_next, i));
      end
      run_batch(4, 0);
      wait_idle(0);
      if (slice_read_lines.size() != 0) begin
        fail($sformatf("set %0d with four lines installed beside busy steps: walks over them read%s", SET,
                       line_list(slice_read_lines)));
      end
    end

    // Fill a full set while five walks step through it, so that steps meet the way being replaced.
    // The set holds one tree of four levels, or two trees of two levels whose walks take turns.
    for (int round = 0; round < 34; round++) begin
      int trees = round < 20 ? 1 : 2;
      int levels = round < 20 ? 4 : 2;
      int offset = round < 20 ? round : round - 20;
      longint unsigned busy_root [2];
      longint unsigned busy_index [2];
      longint unsigned cold_root;
      longint unsigned cold_index;
      longint unsigned cold_line;
      longint start;
      int id;
      for (int t = 0; t < trees; t++) begin
        busy_root[t] = cache_set_tree(0, levels, SET, busy_index[t]);
        add_walk(busy_root[t], busy_index[t], levels, tombstone_for(sequence_next, t));
      end
      cold_root = empty_leaf_tree(0, SET, cold_index);
      cold_line = slot_address(cold_root, cold_index) >> 6;
      run_batch(trees, 1);
      wait_idle(0);
      $display("cycle %0d: fifth line of set %0d released %0d cycles after the arguments of walks through %0d trees", now,
               SET, offset, trees);
      held_line[cold_line] = 1;
      start = longint'(now);
      add_walk(cold_root, cold_index, 1, tombstone_for(sequence_next, 0));
      run_batch(1, 0);
      wait_read(cold_line, start, 2000);
      for (int i = 0; i < 5; i++) begin
        add_walk(busy_root[i % trees], busy_index[i % trees], levels, tombstone_for(sequence_next, i));
      end
      issue_together(5, 0, id);
      repeat (offset) @(posedge clk);
      held_line.delete(cold_line);
      wait_idle(0);
    end

    // Fill two lines into the full set in consecutive cycles while six walks of three trees step
    // through it in turn. The first fill finds one way that no step holds, and the second finds
    // the three others held and the first fill installing in the fourth. The argument lines come
    // in one or two cycles apart, and the fills sweep across the steps of both.
    if (!$value$plusargs("turn_first_offset=%d", turn_first_offset)) begin
      turn_first_offset = 0;
    end
    for (int round = 0; round < 2 * TURN_OFFSETS; round++) begin
      int offset = turn_first_offset + round % TURN_OFFSETS;
      int spacing = 1 + round / TURN_OFFSETS;
      longint unsigned busy_root [3];
      longint unsigned busy_index [3];
      longint unsigned quiet_root;
      longint unsigned quiet_index;
      longint unsigned cold_root [2];
      longint unsigned cold_index [2];
      longint unsigned cold_line [2];
      longint unsigned first;
      longint start;
      int id;
      int waited;
      for (int t = 0; t < 3; t++) begin
        busy_root[t] = turn_tree(SET, busy_index[t]);
        add_walk(busy_root[t], busy_index[t], 2, tombstone_for(sequence_next, t));
      end
      quiet_root = empty_leaf_tree(0, SET, quiet_index);
      add_walk(quiet_root, quiet_index, 1, tombstone_for(sequence_next, 3));
      for (int c = 0; c < 2; c++) begin
        cold_root[c] = empty_leaf_tree(0, SET, cold_index[c]);
        cold_line[c] = slot_address(cold_root[c], cold_index[c]) >> 6;
      end
      run_batch(4, 1);
      wait_idle(0);
      $display("cycle %0d: two more lines of set %0d released %0d cycles after six walks through 3 trees, %0d apart",
               now, SET, offset, spacing);
      start = longint'(now);
      for (int c = 0; c < 2; c++) begin
        held_line[cold_line[c]] = 1;
        add_walk(cold_root[c], cold_index[c], 1, tombstone_for(sequence_next, c));
      end
      run_batch(2, 0);
      wait_read(cold_line[0], start, 2000);
      wait_read(cold_line[1], start, 2000);

      // Let the argument lines in one at a time, so that the walks take the three trees in turn
      first = argument_next >> 6;
      for (int line = 0; line < 3; line++) begin
        held_line[first + line] = 1;
      end
      for (int i = 0; i < 6; i++) begin
        add_walk(busy_root[i % 3], busy_index[i % 3], 2, tombstone_for(sequence_next, i));
      end
      issue_batch(6, 0, 0, id);
      waited = 0;
      while (batch_fetched[id] != 16'h0007 && waited < 2000) begin
        @(posedge clk);
        waited++;
      end
      repeat (30) @(posedge clk);
      for (int line = 0; line < 3; line++) begin
        held_line.delete(first + line);
        repeat (spacing) @(posedge clk);
      end
      repeat (offset) @(posedge clk);
      held_line.delete(cold_line[0]);
      held_line.delete(cold_line[1]);
      wait_idle(0);
    end
  endtask

  // Test part: four lines of one set with tag bit 24 (line bit 28) set fill its four ways and stay cached,
  // then four lines that differ from them in that bit alone are read and walked as lines of their own
  task automatic high_tags();
    localparam longint unsigned SET = 12;
    localparam longint unsigned HIGH = 64'h4_0000_0000;
    longint unsigned high_root [4];
    longint unsigned low_root [4];
    longint unsigned index [4];
    longint unsigned high_line [4];
    longint unsigned node;

    // Two-level trees of slice 0 whose leaf nodes differ in device address bit 34 alone
    node = HIGH + 64'h100_0000;
    for (int t = 0; t < 4; t++) begin
      int digit = -1;
      while (digit < 0) begin
        node += 64'h1000;
        for (int d = 0; d < 64 && digit < 0; d++) begin
          if (cache_set(slot_address(node, d) >> 6) == SET) begin
            digit = d;
          end
        end
      end
      for (int copy = 0; copy < 2; copy++) begin
        longint unsigned leaf = copy == 0 ? node : node - HIGH;
        longint unsigned root;
        do begin
          root = new_root(0);
        end while (cache_set(slot_address(root, 21) >> 6) == SET);
        fill_node(leaf, root, 0, 1);
        own_lines(leaf, 0);
        host_write(slot_address(root, 21), (leaf + config_base) | 2);
        host_write(slot_address(leaf, digit), copy == 0 ? 64'd0 : new_page());
        if (copy == 0) begin
          high_root[t] = root;
        end else begin
          low_root[t] = root;
        end
      end
      index[t] = (64'd21 << 6) | longint'(digit);
      high_line[t] = slot_address(node, digit) >> 6;
    end
    $display("cycle %0d: set %0d of slice 0 filled with lines %h %h %h %h, whose tag bit 24 is set", now, SET,
             high_line[0], high_line[1], high_line[2], high_line[3]);

    // Fill the set, then walk its lines again without a read
    for (int t = 0; t < 4; t++) begin
      add_walk(high_root[t], index[t], 2, tombstone_for(sequence_next, t));
    end
    run_batch(4, 1);
    wait_idle(0);
    slice_read_lines.delete();
    for (int t = 0; t < 4; t++) begin
      add_walk(high_root[t], index[t], 2, tombstone_for(sequence_next, t));
    end
    run_batch(4, 0);
    wait_idle(0);
    if (slice_read_lines.size() != 0) begin
      fail($sformatf("set %0d holding four lines with tag bit 24 set: walks over them read%s", SET,
                     line_list(slice_read_lines)));
    end

    // Walk the lines that differ in that bit alone, each of which must be read and end DONE
    for (int t = 0; t < 4; t++) begin
      slice_read_lines.delete();
      add_walk(low_root[t], index[t], 2, tombstone_for(sequence_next, t));
      run_batch(1, 0);
      wait_idle(0);
      if (line_count(slice_read_lines, high_line[t] - (HIGH >> 6)) != 1) begin
        fail($sformatf("line %h, which differs from cached line %h in tag bit 24 alone, read %0d times, expected once",
                       high_line[t] - (HIGH >> 6), high_line[t], line_count(slice_read_lines, high_line[t] - (HIGH >> 6))));
      end
    end
  endtask

  // Test: limits of the window, the batch slots, the tracker, the bank scheduler and the predictor
  task automatic test_limits();
    window_ends();
    eight_batches();
    tracker_holes();
    scheduler_candidates();
    prediction_aliases();
  endtask

  // Test part: roots just inside and just past an unaligned window end, in every slice
  task automatic window_ends();
    localparam longint unsigned WINDOW = 64'h4000_45A5;
    longint unsigned inner_root [8];
    longint unsigned outer_root [8];
    configure(KERNEL_BASE, WINDOW, 40, 0);
    for (int slice = 0; slice < 8; slice++) begin
      longint unsigned lines = 1;
      while (slice_of((WINDOW - lines) << 6) != slice[2:0]) begin
        lines += 16;
      end
      inner_root[slice] = (WINDOW - lines) << 6;
      lines = 0;
      while (slice_of((WINDOW + lines) << 6) != slice[2:0]) begin
        lines += 16;
      end
      outer_root[slice] = (WINDOW + lines) << 6;
      if (inner_root[slice] < ((WINDOW - 16384) << 6)) begin
        fail($sformatf("bench: root %h of slice %0d is not in the window's last 16384 lines", inner_root[slice], slice));
      end
      fill_node(inner_root[slice], 0, 0, 1);
      own_lines(inner_root[slice], slice[2:0]);
      host_write(slot_address(inner_root[slice], 5), new_page());
    end
    $display("cycle %0d: roots in the last lines of window %h and past its end, in every slice", now, WINDOW);
    for (int slice = 0; slice < 8; slice++) begin
      add_walk(inner_root[slice], 5, 1, tombstone_for(sequence_next, 2 * slice));
      add_walk(outer_root[slice], 5, 1, tombstone_for(sequence_next, 2 * slice + 1));
    end
    run_batch(16, 0);
    wait_idle(1);
  endtask

  // Test part: eight batches in flight with their back-invalidates held, then every tracker entry
  // waiting to send at once, then every record waiting on a held completion port
  task automatic eight_batches();
    longint unsigned roots [32];
    longint unsigned indexes [32];
    bit tag_seen [32];
    int writes_before;
    int waited;
    configure(KERNEL_BASE, 64'd1 << 30, 40, 0);
    invalidate_cycles = 60;
    invalidate_jitter = 10;
    for (int walk = 0; walk < 32; walk++) begin
      roots[walk] = new_root(walk % 8);
      indexes[walk] = add_page(roots[walk], 1);
    end

    // Hold bi_req_ready and cpl_ready low while eight batches of four walks write
    invalidate_stall_percent = 100;
    completion_stall_percent = 100;
    writes_before = writes_seen;
    for (int batch = 0; batch < 8; batch++) begin
      for (int walk = 0; walk < 4; walk++) begin
        add_walk(roots[4 * batch + walk], indexes[4 * batch + walk], 1, tombstone_for(sequence_next, walk));
      end
      run_batch(4, 0);
    end
    waited = 0;
    while (writes_seen - writes_before < 32 && waited < 3000) begin
      @(posedge clk);
      waited++;
    end
    repeat (10) @(posedge clk);
    $display("cycle %0d: %0d batches in flight, %0d writes taken, back-invalidates held", now, live_batches,
             writes_seen - writes_before);
    if (live_batches != 8 || writes_seen - writes_before != 32 || invalidate_log.size() != 0) begin
      fail("eight-batch case not reached: not every batch in flight with its writes taken and no invalidate sent");
    end

    // Release the back-invalidates, which leave lowest entry first after the two already issued
    invalidate_stall_percent = 0;
    waited = 0;
    while (invalidate_log.size() < 32 && waited < 1000) begin
      @(posedge clk);
      waited++;
    end
    tag_seen = '{default: 0};
    foreach (invalidate_log[i]) begin
      if (tag_seen[invalidate_log[i].tag]) begin
        fail($sformatf("invalidate tag %0d sent twice for one backlog", invalidate_log[i].tag));
      end
      tag_seen[invalidate_log[i].tag] = 1;
      if (i >= 3 && invalidate_log[i].tag <= invalidate_log[i - 1].tag) begin
        fail($sformatf("invalidate tag %0d sent after tag %0d while both entries waited", invalidate_log[i].tag,
                       invalidate_log[i - 1].tag));
      end
    end
    if (invalidate_log.size() != 32) begin
      fail($sformatf("%0d back-invalidates sent for 32 writes", invalidate_log.size()));
    end

    // Release the completion port once every response is in
    waited = 0;
    while (host_outstanding > 0 && waited < 1000) begin
      @(posedge clk);
      waited++;
    end
    repeat (10) @(posedge clk);
    $display("cycle %0d: responses in, release cpl_ready", now);
    completion_stall_percent = 0;
    wait_idle(1);
  endtask

  // Count the back-invalidates answered so far
  function automatic int answered_invalidates();
    int count = 0;
    foreach (invalidate_log[i]) begin
      count += invalidate_log[i].answered >= 0;
    end
    return count;
  endfunction

  // Test part: tracker entries freed out of order and used again. With all 32 entries waiting for
  // their responses, the ninth to twelfth and the 24th tags are answered, so that the five more
  // writes must take exactly those entries and wait together on bi_req_*. Records then wait on
  // cpl_* for entries on both sides of held ones.
  task automatic tracker_holes();
    longint unsigned roots [37];
    longint unsigned indexes [37];
    int first_tags [$];
    int second_tags [$];
    int records_before;
    int writes_before;
    int target;
    int waited;
    configure(KERNEL_BASE, 64'd1 << 30, 40, 0);
    invalidate_cycles = 30;
    invalidate_jitter = 5;
    for (int walk = 0; walk < 37; walk++) begin
      roots[walk] = new_root(walk % 8);
      indexes[walk] = add_page(roots[walk], 1);
    end

    // Write 32 lines with every response held, which takes every tracker entry
    held_invalidate = '{default: 1};
    for (int walk = 0; walk < 32; walk++) begin
      add_walk(roots[walk], indexes[walk], 1, tombstone_for(sequence_next, walk));
    end
    run_batch(32, 0);
    waited = 0;
    while (invalidate_log.size() < 32 && waited < 2000) begin
      @(posedge clk);
      waited++;
    end
    foreach (invalidate_log[i]) begin
      first_tags.push_back(int'(invalidate_log[i].tag));
    end
    first_tags.sort();
    if (first_tags.size() != 32) begin
      fail($sformatf("tracker case not reached: %0d back-invalidates for 32 writes", first_tags.size()));
      held_invalidate = '{default: 0};
      wait_idle(1);
      return;
    end

    // Answer five tags, whose records then leave
    records_before = records_seen;
    for (int i = 8; i < 12; i++) begin
      held_invalidate[first_tags[i]] = 0;
    end
    held_invalidate[first_tags[23]] = 0;
    $display("cycle %0d: tags %0d to %0d and %0d answered, the other 27 held", now, first_tags[8], first_tags[11],
             first_tags[23]);
    waited = 0;
    while (records_seen - records_before < 5 && waited < 1000) begin
      @(posedge clk);
      waited++;
    end

    // Hold bi_req_ready low while five more walks write, then let their back-invalidates go
    invalidate_stall_percent = 100;
    held_invalidate = '{default: 1};
    writes_before = writes_seen;
    for (int walk = 32; walk < 37; walk++) begin
      add_walk(roots[walk], indexes[walk], 1, tombstone_for(sequence_next, walk - 32));
    end
    run_batch(5, 0);
    waited = 0;
    while (writes_seen - writes_before < 5 && waited < 2000) begin
      @(posedge clk);
      waited++;
    end
    repeat (10) @(posedge clk);
    invalidate_stall_percent = 0;
    waited = 0;
    while (invalidate_log.size() < 37 && waited < 200) begin
      @(posedge clk);
      waited++;
    end
    repeat (5) @(posedge clk);
    for (int i = 32; i < invalidate_log.size(); i++) begin
      second_tags.push_back(int'(invalidate_log[i].tag));
    end
    $display("cycle %0d: tags of the five writes that waited together:%s", now, tag_list(second_tags));
    if (second_tags.size() != 5) begin
      fail($sformatf("%0d back-invalidates sent for 5 writes", second_tags.size()));
    end
    foreach (second_tags[i]) begin
      if (!(second_tags[i] inside {first_tags[8], first_tags[9], first_tags[10], first_tags[11], first_tags[23]})) begin
        fail($sformatf("invalidate tag %0d sent while its entry still waited for a response", second_tags[i]));
      end
    end
    for (int i = 3; i < second_tags.size(); i++) begin
      if (second_tags[i] <= second_tags[i - 1]) begin
        fail($sformatf("invalidate tag %0d sent after tag %0d while both entries waited", second_tags[i],
                       second_tags[i - 1]));
      end
    end

    // Hold cpl_ready low and answer the tags above the twelfth, so that their records fill the way out
    completion_stall_percent = 100;
    target = answered_invalidates();
    for (int i = 13; i < 32; i++) begin
      if (i != 23) begin
        held_invalidate[first_tags[i]] = 0;
        target++;
      end
    end
    foreach (second_tags[i]) begin
      if (second_tags[i] > first_tags[12]) begin
        held_invalidate[second_tags[i]] = 0;
        target++;
      end
    end
    waited = 0;
    while (answered_invalidates() < target && waited < 1000) begin
      @(posedge clk);
      waited++;
    end
    repeat (10) @(posedge clk);

    // Answer the lowest eight tags and the twelfth while the reused tags below it stay held
    for (int i = 0; i < 8; i++) begin
      held_invalidate[first_tags[i]] = 0;
      target++;
    end
    held_invalidate[first_tags[12]] = 0;
    target++;
    waited = 0;
    while (answered_invalidates() < target && waited < 1000) begin
      @(posedge clk);
      waited++;
    end
    repeat (10) @(posedge clk);
    $display("cycle %0d: release cpl_ready with %0d responses in and the reused low tags held", now, target);
    completion_stall_percent = 0;
    repeat (60) @(posedge clk);
    held_invalidate = '{default: 0};
    wait_idle(1);
  endtask

  function automatic string tag_list(int tags [$]);
    string text = "";
    foreach (tags[i]) begin
      text = {text, $sformatf(" %0d", tags[i])};
    end
    return tags.size() == 0 ? " none" : text;
  endfunction

  // Test part: with rdreq_ready low, eight reads wait in the scheduler behind the presented one,
  // and the last to arrive is made the only open-row hit
  task automatic scheduler_candidates();
    longint unsigned roots [9];
    longint unsigned indexes [9];
    longint unsigned lines [9];
    longint unsigned first;
    longint unsigned presented;
    bit shared;
    int id;
    int waited;
    config_age_cap = 8'hFF;
    configure(KERNEL_BASE, 64'd1 << 30, 40, 0);
    config_age_cap = 8'h40;
    for (int walk = 0; walk < 9; walk++) begin
      do begin
        roots[walk] = new_root(walk % 8);
        indexes[walk] = add_page(roots[walk], 1);
        lines[walk] = slot_address(roots[walk], indexes[walk]) >> 6;
        shared = 0;
        for (int other = 0; other < walk; other++) begin
          shared |= walk == 8 && bank_of(lines[other]) == bank_of(lines[8]) && row_of(lines[other]) == row_of(lines[8]);
        end
      end while (shared);
    end

    // Fetch the arguments, then hold rdreq_ready low and deal the walks, the ninth last
    first = argument_next >> 6;
    for (int line = 0; line < 5; line++) begin
      held_line[first + line] = 1;
    end
    for (int walk = 0; walk < 9; walk++) begin
      add_walk(roots[walk], indexes[walk], 1, tombstone_for(sequence_next, walk));
    end
    issue_batch(9, 0, 0, id);
    waited = 0;
    while (batch_fetched[id] != 16'h001F && waited < 2000) begin
      @(posedge clk);
      waited++;
    end
    read_stall_percent = 100;
    precharge_percent = 0;
    bank_override_state = '0;
    bank_override = 1;
    repeat (2) @(posedge clk);
    for (int line = 0; line < 4; line++) begin
      held_line.delete(first + line);
    end
    repeat (80) @(posedge clk);
    held_line.delete(first + 4);
    repeat (80) @(posedge clk);
    presented = rdreq_addr;
    if (rdreq_valid !== 1 || presented == lines[8]) begin
      fail("scheduler case not reached: no read presented, or the last read presented first");
    end

    // Open the last read's row, then release rdreq_ready
    bank_override_state[17 * bank_of(lines[8]) +: 17] = {1'b1, row_of(lines[8])};
    repeat (4) @(posedge clk);
    slice_read_lines.delete();
    $display("cycle %0d: line %h presented, line %h arrived last and is the only open-row hit", now, presented,
             lines[8]);
    read_stall_percent = 0;
    wait_idle(1);
    bank_override = 0;
    precharge_percent = 2;
    $display("cycle %0d: slice reads:%s", now, line_list(slice_read_lines));
    if (slice_read_lines.size() != 9 || slice_read_lines[0] != presented || slice_read_lines[1] != lines[8]) begin
      fail($sformatf("eight candidates: slice reads%s, expected %h presented, then the open-row hit %h",
                     line_list(slice_read_lines), presented, lines[8]));
    end
  endtask

  // Test part: in every slice, a root above 256 GB that shares a trained predictor entry, and one whose
  // child is out of reach, then one more fill and walks over a set that holds four lines
  task automatic prediction_aliases();
    localparam longint unsigned WINDOW_LINES = 64'h1_0100_0000;
    longint unsigned near_root [8];
    longint unsigned near_index [8];
    longint unsigned alias_root [8];
    longint unsigned far_root [8];
    longint unsigned far_index [8];
    longint unsigned set_root [8][3];
    longint unsigned set_index [8][3];
    longint unsigned last_root [8];
    longint unsigned last_index [8];
    longint unsigned last_lines [$];
    int id;
    int records_before;
    int waited;
    configure(KERNEL_BASE, WINDOW_LINES, 40, 1);
    tree_next = TREE_REGION + 64'h800_0000;
    for (int slice = 0; slice < 8; slice++) begin
      longint unsigned child;
      longint unsigned set;
      longint unsigned hash;
      longint unsigned line;
      longint unsigned root_set;
      int digit;
      bit found;

      // Near root: its child slot line picks the set, its own slot line lies in another
      near_root[slice] = new_root(slice);
      child = allocate(node_stride);
      fill_node(child, near_root[slice], 0, 1);
      own_lines(child, slice[2:0]);
      set = cache_set(slot_address(child, 9) >> 6);
      digit = 0;
      while (cache_set(slot_address(near_root[slice], digit) >> 6) == set) begin
        digit++;
      end
      root_set = cache_set(slot_address(near_root[slice], digit) >> 6);
      host_write(slot_address(near_root[slice], digit), (child + config_base) | 2);
      host_write(slot_address(child, 9), new_page());
      near_index[slice] = (longint'(digit) << 6) | 9;
      hash = predictor_index(near_root[slice] >> 6, 0);

      // Alias root above 256 GB with the near root's predictor entry
      found = 0;
      for (int high = 0; high < 256 && !found; high++) begin
        line = (64'd1 << 32) | ((64'h40 + 2 * slice) << 16) | (longint'(high) << 8);
        line |= (hash ^ predictor_index(line, 0)) & 255;
        found = slice_of(line << 6) == slice[2:0] && cache_set(slot_address(line << 6, 22) >> 6) != set;
      end
      alias_root[slice] = line << 6;
      if (!found || predictor_index(line, 0) != hash) begin
        fail($sformatf("bench: no alias root for slice %0d", slice));
      end
      fill_node(alias_root[slice], 0, 0, 0);
      own_lines(alias_root[slice], slice[2:0]);
      host_write(slot_address(alias_root[slice], 22), 0);

      // Far root above 256 GB with its child below, in another predictor entry
      found = 0;
      for (int low = 0; low < 4096 && !found; low++) begin
        line = (64'd1 << 32) | ((64'h80 + 2 * slice) << 16) | (longint'(low) << 4);
        found = slice_of(line << 6) == slice[2:0] && predictor_index(line, 0) != hash &&
                cache_set(slot_address(line << 6, 21) >> 6) != set;
      end
      far_root[slice] = line << 6;
      fill_node(far_root[slice], 0, 0, 0);
      own_lines(far_root[slice], slice[2:0]);
      child = 64'h0800_0000 + 64'h1000 * slice;
      fill_node(child, far_root[slice], 0, 1);
      own_lines(child, slice[2:0]);
      digit = 9;
      while (cache_set(slot_address(child, digit) >> 6) == set) begin
        digit++;
      end
      host_write(slot_address(far_root[slice], 21), (child + config_base) | 2);
      host_write(slot_address(far_root[slice], 22), 0);
      host_write(slot_address(child, digit), new_page());
      far_index[slice] = (64'd21 << 6) | longint'(digit);

      // Three more lines of the set, and a cold line elsewhere
      for (int k = 0; k < 3; k++) begin
        set_root[slice][k] = set_leaf_tree(slice, set, set_index[slice][k]);
      end
      do begin
        last_root[slice] = new_root(slice);
        last_index[slice] = add_page(last_root[slice], 1);
        line = slot_address(last_root[slice], last_index[slice]) >> 6;
      end while (cache_set(line) == set || cache_set(line) == root_set);
      last_lines.push_back(line);
    end

    // Train the near roots and read the other roots' lines after a flush
    for (int slice = 0; slice < 8; slice++) begin
      add_walk(near_root[slice], near_index[slice], 2, tombstone_for(sequence_next, 3 * slice));
      add_walk(alias_root[slice], 64'd22 << 6, 2, tombstone_for(sequence_next, 3 * slice + 1));
      add_walk(far_root[slice], far_index[slice], 2, tombstone_for(sequence_next, 3 * slice + 2));
    end
    run_batch(24, 1);
    wait_idle(1);
    for (int slice = 0; slice < 8; slice++) begin
      for (int k = 0; k < 3; k++) begin
        add_walk(set_root[slice][k], set_index[slice][k], 1, tombstone_for(sequence_next, 3 * slice + k));
      end
    end
    run_batch(24, 0);
    wait_idle(1);

    // Predict the alias line, which lies outside the window, and walk to the out-of-reach child's parent,
    // then let the cold lines' fills in
    $display("cycle %0d: alias predictions past the window and out-of-reach parents in every slice", now);
    slice_read_lines.delete();
    foreach (last_lines[i]) begin
      held_line[last_lines[i]] = 1;
    end
    for (int slice = 0; slice < 8; slice++) begin
      add_walk(alias_root[slice], 64'd22 << 6, 2, tombstone_for(sequence_next, 3 * slice));
      add_walk(far_root[slice], 64'd22 << 6, 2, tombstone_for(sequence_next, 3 * slice + 1));
      add_walk(last_root[slice], last_index[slice], 1, tombstone_for(sequence_next, 3 * slice + 2));
    end
    records_before = records_seen;
    issue_batch(24, 0, 0, id);
    waited = 0;
    while (records_seen - records_before < 16 && waited < 3000) begin
      @(posedge clk);
      waited++;
    end
    held_line.delete();
    wait_idle(1);
    $display("cycle %0d: slice reads:%s", now, line_list(slice_read_lines));
    if (slice_read_lines.size() != 8) begin
      fail($sformatf("alias and out-of-reach predictions: slice read lines%s, expected only the cold lines%s",
                     line_list(slice_read_lines), line_list(last_lines)));
    end
    foreach (last_lines[i]) begin
      if (line_count(slice_read_lines, last_lines[i]) != 1) begin
        fail($sformatf("cold line %h read %0d times", last_lines[i], line_count(slice_read_lines, last_lines[i])));
      end
    end

    // Walk the four lines of each set, which stay cached
    slice_read_lines.delete();
    for (int slice = 0; slice < 8; slice++) begin
      add_walk(near_root[slice], near_index[slice], 2, tombstone_for(sequence_next, 4 * slice));
      for (int k = 0; k < 3; k++) begin
        add_walk(set_root[slice][k], set_index[slice][k], 1, tombstone_for(sequence_next, 4 * slice + 1 + k));
      end
    end
    run_batch(32, 0);
    wait_idle(1);
    $display("cycle %0d: slice reads:%s", now, line_list(slice_read_lines));
    if (slice_read_lines.size() != 0) begin
      fail($sformatf("sets holding four lines: walks over them read%s", line_list(slice_read_lines)));
    end
  endtask

  // Wait a number of cycles after a batch's last argument line
  task automatic after_arguments(int id, int cycles);
    int waited = 0;
    while (batch_last_argument[id] < 0 && waited < 2000) begin
      @(posedge clk);
      waited++;
    end
    repeat (cycles) @(posedge clk);
  endtask

  // Test part: two walks of one batch end on one slot while the records of slice 0 wait behind a stalled
  // wr_*. The first merges a page-shaped tombstone and the second a zero, so both end DONE only in that
  // order, and the zero must reach memory last. In the first two rounds the line is resident, and in
  // the last two both walks join its fill and step right after each other.
  task automatic slot_race();
    longint unsigned race_root;
    longint unsigned race_slot;
    longint unsigned roots [4];
    longint unsigned indexes [4];
    int depth [4] = '{1, 2, 3, 1};
    int id;
    configure(KERNEL_BASE, 64'd1 << 30, 40, 0);
    invalidate_cycles = 60;
    invalidate_jitter = 10;

    // Build the trees of slice 0 and make their lines resident
    race_root = new_root(0);
    race_slot = slot_address(race_root, 4);
    host_write(race_slot, new_page());
    for (int walk = 0; walk < 4; walk++) begin
      roots[walk] = new_root(0);
      indexes[walk] = add_page(roots[walk], depth[walk]);
      add_walk(roots[walk], indexes[walk], depth[walk], tombstone_for(sequence_next, walk));
    end
    add_walk(race_root, 4, 1, tombstone_for(sequence_next, 4));
    run_batch(5, 1);
    wait_idle(1);

    for (int round = 0; round < 4; round++) begin
      bit cold = round >= 2;
      int race_id;

      // Stall wr_* while walks of one, two, three and one levels in contexts 0 to 3 end in the order 0, 3,
      // 1, 2, so that slice 0's records back up with the record of context 2 sent last
      if (cold) begin
        $display("cycle %0d: slot race %0d on a missing line, wr_ready held low behind four walks of slice 0", now, round);
      end else begin
        $display("cycle %0d: slot race %0d on a resident line, wr_ready held low behind four walks of slice 0", now, round);
      end
      write_stall_percent = 100;
      for (int walk = 0; walk < 4; walk++) begin
        add_walk(roots[walk], indexes[walk], depth[walk], tombstone_for(sequence_next, walk));
      end
      issue_in_order(4, id);
      after_arguments(id, 40);

      // Race a page-shaped tombstone in context 0 against a zero in context 3, with two walks that end at
      // dispatch between them
      if (cold) begin
        held_line[race_slot >> 6] = 1;
      end
      add_walk(race_root, 4, 1, tombstone_for(sequence_next, 0));
      add_walk(race_root, 4, 0, tombstone_for(sequence_next, 1));
      add_walk(race_root, 4, 0, tombstone_for(sequence_next, 2));
      add_walk(race_root, 4, 1, 0);
      issue_in_order(4, race_id);
      after_arguments(race_id, 40 + 10 * round);
      if (cold) begin
        held_line.delete(race_slot >> 6);
        repeat (40) @(posedge clk);
      end
      write_stall_percent = 0;
      wait_idle(0);
      $display("cycle %0d: slot race %0d, first walk written %0d, second walk written %0d, memory holds %h", now, round,
               walk_written[race_id][0], walk_written[race_id][3], dram_read(race_slot));
      if (!walk_written[race_id][0] || !walk_written[race_id][3]) begin
        fail($sformatf("slot race %0d not reached: the zero tombstone merged first", round));
      end

      // Read the slot again from the line cache, then from memory after a flush
      add_walk(race_root, 4, 1, tombstone_for(sequence_next, 0));
      run_batch(1, 0);
      wait_idle(0);
      add_walk(race_root, 4, 1, tombstone_for(sequence_next, 0));
      run_batch(1, 1);
      wait_idle(0);

      // Put a page back in the slot, and make the lines of the next round resident
      host_write(race_slot, new_page());
      for (int walk = 0; walk < 4; walk++) begin
        add_walk(roots[walk], indexes[walk], depth[walk], tombstone_for(sequence_next, walk));
      end
      if (round + 1 < 2) begin
        add_walk(race_root, 4, 1, new_page());
      end
      run_batch(round + 1 < 2 ? 5 : 4, 1);
      wait_idle(0);
    end
  endtask

  // Test part: random batches of slice 0 whose walks meet on slots in two or three cache sets, with a
  // zero tombstone on about one walk in seven and wr_* stalled at random
  task automatic slot_races(int batches);
    longint unsigned sets [3];
    int set_count = 2 + int'(random_below(2));
    longint unsigned slot_root [$];
    longint unsigned slot_index [$];
    int slot_depth [$];
    bit zero_slot [longint unsigned];
    int background_stall = write_stall_percent;
    for (int k = 0; k < set_count; k++) begin
      do begin
        sets[k] = random_below(16);
      end while (k > 0 && (sets[k] == sets[0] || sets[k] == sets[k - 1]));
    end

    // Put pages in the slots of one- and two-level trees whose leaf lines fall in those sets
    for (int tree = 0; tree < 12; tree++) begin
      longint unsigned root = new_root(0);
      int levels = tree < 8 ? 1 : 2;
      for (int attempt = 0; attempt < 6; attempt++) begin
        longint unsigned index = random_index(levels);
        longint unsigned line;
        if (levels == 1) begin
          line = slot_address(root, index) >> 6;
        end else begin
          insert(root, index, levels, new_page());
          line = slot_address(node_at(root, index, levels, 1), digit_of(index, levels, 1)) >> 6;
        end
        for (int k = 0; k < set_count; k++) begin
          if (cache_set(line) == sets[k]) begin
            host_write(slot_address(node_at(root, index, levels, levels - 1), digit_of(index, levels, levels - 1)),
                       new_page());
            slot_root.push_back(root);
            slot_index.push_back(index);
            slot_depth.push_back(levels);
            break;
          end
        end
      end
    end
    $display("cycle %0d: %0d slots of slice 0 in %0d cache sets", now, slot_root.size(), set_count);

    for (int batch = 0; batch < batches; batch++) begin
      int walks = 0;
      int races = 2 + int'(random_below(3));
      int stall = int'(random_below(4));
      int id;

      // Two or three walks on each of a few slots, and single walks around them. A slot gets at most one
      // zero in a batch, because two equal writes of one slot cannot be told apart at the port.
      zero_slot.delete();
      for (int race = 0; race < races; race++) begin
        int pick = int'(random_below(slot_root.size()));
        int meet = 2 + int'(random_below(2));
        longint unsigned address = slot_address(node_at(slot_root[pick], slot_index[pick], slot_depth[pick],
                                                        slot_depth[pick] - 1),
                                                digit_of(slot_index[pick], slot_depth[pick], slot_depth[pick] - 1));
        for (int walk = 0; walk < meet; walk++) begin
          bit zero = !zero_slot.exists(address) && chance(15);
          if (zero) begin
            zero_slot[address] = 1;
          end
          add_walk(slot_root[pick], slot_index[pick], slot_depth[pick],
                   zero ? 64'd0 : tombstone_for(sequence_next, walks));
          walks++;
        end
      end
      for (int single = int'(random_below(6)); single > 0; single--) begin
        int pick = int'(random_below(slot_root.size()));
        add_walk(slot_root[pick], slot_index[pick], slot_depth[pick], tombstone_for(sequence_next, walks));
        walks++;
      end
      pending_walks.shuffle();

      // Hold wr_ready low for a while, or stall it at random
      write_stall_percent = stall == 0 ? 100 : 30 * stall;
      run_batch(walks, 0);
      repeat (40 + int'(random_below(60))) @(posedge clk);
      if (stall == 0) begin
        write_stall_percent = background_stall;
      end
      wait_idle(0);
      write_stall_percent = background_stall;

      // Put pages back in zeroed slots now and then, which the next batch's flush makes visible
      if (batch % 6 == 5) begin
        for (int slot = 0; slot < slot_root.size(); slot++) begin
          longint unsigned leaf = node_at(slot_root[slot], slot_index[slot], slot_depth[slot], slot_depth[slot] - 1);
          longint unsigned address = slot_address(leaf, digit_of(slot_index[slot], slot_depth[slot],
                                                                  slot_depth[slot] - 1));
          if (golden_read(address) == 0) begin
            host_write(address, new_page());
          end
        end
      end
    end
    wait_idle(1);
  endtask

  // Test part: with rdreq_ready low, nine slice reads to nine banks enter the bank scheduler about 24
  // cycles apart, the third and sixth waiting reads are made open-row hits, and then rdreq_ready rises.
  // At age cap 0 every read is aged, at 40 all but the youngest, and at 255 all once their ages have
  // saturated, so the reads must leave oldest first.
  task automatic aged_pick(int cap);
    localparam int SPACING = 24;
    int hold = cap == 255 ? 300 : 36;
    longint unsigned roots [9];
    longint unsigned indexes [9];
    longint unsigned lines [9];
    longint unsigned expected [$];
    longint unsigned first;
    longint unsigned presented;
    bit shared;
    int id;
    int waited;
    config_age_cap = 8'(cap);
    configure(KERNEL_BASE, 64'd1 << 30, 40, 0);
    config_age_cap = 8'h40;

    // Nine one-level trees whose slot lines lie in nine banks
    for (int walk = 0; walk < 9; walk++) begin
      do begin
        roots[walk] = new_root(walk % 8);
        indexes[walk] = add_page(roots[walk], 1);
        lines[walk] = slot_address(roots[walk], indexes[walk]) >> 6;
        shared = 0;
        for (int other = 0; other < walk; other++) begin
          shared |= bank_of(lines[other]) == bank_of(lines[walk]);
        end
      end while (shared);
    end

    // Argument line 0 holds the first two reads, and each later line one read and a walk that reads nothing
    add_walk(roots[0], indexes[0], 1, tombstone_for(sequence_next, 0));
    add_walk(roots[1], indexes[1], 1, tombstone_for(sequence_next, 1));
    for (int walk = 2; walk < 9; walk++) begin
      add_walk(roots[walk], indexes[walk], 1, tombstone_for(sequence_next, 2 * walk - 2));
      add_walk(roots[walk], indexes[walk], 0, tombstone_for(sequence_next, 2 * walk - 1));
    end
    first = argument_next >> 6;
    for (int line = 0; line < 8; line++) begin
      held_line[first + line] = 1;
    end
    issue_batch(16, 1, 0, id);
    waited = 0;
    while (batch_fetched[id] != 16'h00FF && waited < 2000) begin
      @(posedge clk);
      waited++;
    end

    // Hold rdreq_ready low with every bank closed, and let the argument lines in one by one
    read_stall_percent = 100;
    precharge_percent = 0;
    bank_override_state = '0;
    bank_override = 1;
    repeat (30) @(posedge clk);
    for (int line = 0; line < 8; line++) begin
      held_line.delete(first + line);
      repeat (line < 7 ? SPACING : hold) @(posedge clk);
    end
    presented = rdreq_addr;
    if (rdreq_valid !== 1 || !(presented inside {lines[0], lines[1]})) begin
      fail($sformatf("aged pick case not reached: read %b of line %h presented, expected line %h or %h",
                     rdreq_valid, presented, lines[0], lines[1]));
    end
    expected.push_back(presented);
    expected.push_back(presented == lines[0] ? lines[1] : lines[0]);
    for (int walk = 2; walk < 9; walk++) begin
      expected.push_back(lines[walk]);
    end

    // Open the rows of the third and sixth waiting reads, and with an age cap of the youngest as well
    for (int read = 1; read < 9; read++) begin
      if (read == 3 || read == 6 || (cap != 0 && read == 8)) begin
        bank_override_state[17 * bank_of(expected[read]) +: 17] = {1'b1, row_of(expected[read])};
      end
    end
    repeat (2) @(posedge clk);
    slice_read_lines.delete();
    $display("cycle %0d: age cap %0d, line %h presented and eight reads waiting, open rows for %h, %h and, with a cap, %h",
             now, cap, presented, expected[3], expected[6], expected[8]);
    read_stall_percent = 0;
    wait_idle(1);
    bank_override = 0;
    precharge_percent = 2;
    $display("cycle %0d: age cap %0d, slice reads:%s", now, cap, line_list(slice_read_lines));
    if (slice_read_lines != expected) begin
      fail($sformatf("aged pick at age cap %0d: slice reads%s, expected oldest first%s", cap,
                     line_list(slice_read_lines), line_list(expected)));
    end
  endtask

  // Test part: with rdreq_ready low and the age cap at 255, each scheduler entry in turn keeps the one read that
  // is not an open-row hit, while the other reads leave as hits and the next batch's argument reads, hits too,
  // take their places. Once that read's age has saturated it must still be aged and leave first. Every entry is
  // released at two delays 8 cycles apart, so that an age that falls back from 255 and climbs again is seen.
  task automatic saturated_ages();
    config_age_cap = 8'hFF;
    configure(KERNEL_BASE, 64'd1 << 30, 40, 0);
    config_age_cap = 8'h40;
    for (int round = 0; round < 16; round++) begin
      saturated_entry(round % 8, 300 + 8 * (round / 8));
    end
  endtask

  // One entry of the scheduler, held past saturation for a number of cycles after its read's argument line
  task automatic saturated_entry(int entry, int hold);
    localparam int SPACING = 24;
    longint unsigned roots [9];
    longint unsigned indexes [9];
    longint unsigned lines [9];
    longint unsigned first;
    longint unsigned next_first;
    longint unsigned old_line;
    longint released;
    bit shared;
    int id;
    int waited;

    // Nine one-level trees whose slot lines lie in nine banks
    for (int read = 0; read < 9; read++) begin
      do begin
        roots[read] = new_root(read % 8);
        indexes[read] = add_page(roots[read], 1);
        lines[read] = slot_address(roots[read], indexes[read]) >> 6;
        shared = 0;
        for (int other = 0; other < read; other++) begin
          shared |= bank_of(lines[other]) == bank_of(lines[read]);
        end
      end while (shared);
    end

    // Argument lines 0 to 6 hold one read and a walk that reads nothing, line 7 the last two reads. Read 0 is
    // presented, and read k + 1 takes entry k.
    for (int read = 0; read < 7; read++) begin
      add_walk(roots[read], indexes[read], 1, tombstone_for(sequence_next, 2 * read));
      add_walk(roots[read], indexes[read], 0, tombstone_for(sequence_next, 2 * read + 1));
    end
    add_walk(roots[7], indexes[7], 1, tombstone_for(sequence_next, 14));
    add_walk(roots[8], indexes[8], 1, tombstone_for(sequence_next, 15));
    old_line = lines[entry + 1];
    first = argument_next >> 6;
    for (int line = 0; line < 8; line++) begin
      held_line[first + line] = 1;
    end
    issue_batch(16, 0, 0, id);
    waited = 0;
    while (batch_fetched[id] != 16'h00FF && waited < 2000) begin
      @(posedge clk);
      waited++;
    end

    // Hold rdreq_ready low with every bank closed, and let the argument lines in one by one
    read_stall_percent = 100;
    precharge_percent = 0;
    bank_override_state = '0;
    bank_override = 1;
    repeat (30) @(posedge clk);
    released = -1;
    for (int line = 0; line < 8; line++) begin
      held_line.delete(first + line);
      if (line == (entry < 6 ? entry + 1 : 7)) begin
        released = longint'(now);
      end
      repeat (SPACING) @(posedge clk);
    end
    if (rdreq_valid !== 1 || rdreq_addr != lines[0]) begin
      fail($sformatf("saturated age case not reached: read %b of line %h presented, expected line %h", rdreq_valid,
                     rdreq_addr, lines[0]));
    end

    // Open the rows of every waiting read but the old one, and let exactly seven reads go
    for (int read = 1; read < 9; read++) begin
      if (lines[read] != old_line) begin
        bank_override_state[17 * bank_of(lines[read]) +: 17] = {1'b1, row_of(lines[read])};
      end
    end
    repeat (4) @(posedge clk);
    slice_read_lines.delete();
    #(DRIVE_DELAY);
    read_stall_percent = 0;
    repeat (7) @(posedge clk);
    #(DRIVE_DELAY);
    read_stall_percent = 100;
    repeat (4) @(posedge clk);
    if (slice_read_lines.size() != 7 || line_count(slice_read_lines, old_line) != 0) begin
      fail($sformatf("saturated age case not reached: slice reads%s, expected seven hits and not line %h",
                     line_list(slice_read_lines), old_line));
    end

    // Open the row of the next batch's argument lines, whose reads take the seven free entries
    next_first = argument_next >> 6;
    bank_override_state = '0;
    bank_override_state[17 * bank_of(next_first) +: 17] = {1'b1, row_of(next_first)};
    for (int walk = 0; walk < 14; walk++) begin
      add_walk(roots[0], indexes[0], 0, tombstone_for(sequence_next, walk));
    end
    issue_batch(14, 0, 0, id);

    // Release rdreq_ready once the old read has waited well past saturation
    while (longint'(now) < released + hold) begin
      @(posedge clk);
    end
    $display("cycle %0d: age cap 255, line %h alone in scheduler entry %0d, released %0d cycles after its argument line",
             now, old_line, entry, longint'(now) - released);
    read_stall_percent = 0;
    wait_idle(1);
    bank_override = 0;
    precharge_percent = 2;
    for (int line = 0; line < 7; line++) begin
      if (!line_read_accepted.exists(next_first + line) || line_read_accepted[next_first + line] < line_read_accepted[old_line]) begin
        fail($sformatf("saturated age in scheduler entry %0d: argument line %h read at cycle %0d, before line %h at %0d",
                       entry, next_first + line, line_read_accepted.exists(next_first + line) ? line_read_accepted[next_first + line] : -1,
                       old_line, line_read_accepted[old_line]));
        break;
      end
    end
  endtask

  // Run selection
  string test;
  bit selected = 0;

  initial begin
    int seed;
    if (!$value$plusargs("test=%s", test)) begin
      test = "workload";
    end
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    random_seed(seed);
    $display("run %s, seed %0d", test, seed);
    reset_both();
    case (test)
      "workload", "reset_clk", "reset_reg", "errors",
      "backpressure", "orderings", "prefetch", "random", "writeback", "victims", "limits": selected = 1;
      default: begin
        fail($sformatf("unknown test %s", test));
        finish_run();
      end
    endcase
  end

  // Start each run from a process of its own, and the second part of a long run from another. Verilator inlines every task into the process that
  // calls it, and one C++ function holding all runs has more lambdas than g++ 12 can number apart.
  initial begin
    wait (selected);
    if (test == "workload") begin
      test_workload();
      finish_run();
    end
  end

  initial begin
    wait (selected);
    if (test == "reset_clk") begin
      test_reset_clk();
      second_part = 1;
    end
  end

  initial begin
    wait (second_part);
    if (test == "reset_clk") begin
      minimum_reset_clk();
      finish_run();
    end
  end

  initial begin
    wait (selected);
    if (test == "reset_reg") begin
      test_reset_reg();
      second_part = 1;
    end
  end

  initial begin
    wait (second_part);
    if (test == "reset_reg") begin
      minimum_reset_reg();
      finish_run();
    end
  end

  initial begin
    wait (selected);
    if (test == "errors") begin
      test_errors();
      last_part = 1;
    end
  end

  initial begin
    wait (selected);
    if (test == "backpressure") begin
      test_backpressure();
      finish_run();
    end
  end

  initial begin
    wait (selected);
    if (test == "orderings") begin
      test_orderings();
      second_part = 1;
    end
  end

  initial begin
    wait (second_part);
    if (test == "orderings") begin
      slot_race();
      third_part = 1;
    end
  end

  initial begin
    wait (selected);
    if (test == "prefetch") begin
      test_prefetch();
      second_part = 1;
    end
  end

  initial begin
    wait (second_part);
    if (test == "prefetch") begin
      context_predictions(prefetch_slice);
      last_part = 1;
    end
  end

  initial begin
    wait (selected);
    if (test == "random") begin
      test_random();
      third_part = 1;
    end
  end

  // Run random slot races after the orderings and random runs
  initial begin
    wait (third_part);
    if (test == "orderings" || test == "random") begin
      slot_races(24);
      finish_run();
    end
  end

  initial begin
    wait (selected);
    if (test == "writeback") begin
      test_writeback();
      second_part = 1;
    end
  end

  initial begin
    wait (second_part);
    if (test == "writeback") begin
      superseded_writes();
      write_waits();
      finish_run();
    end
  end

  initial begin
    wait (selected);
    if (test == "victims") begin
      test_victims();
      second_part = 1;
    end
  end

  initial begin
    wait (second_part);
    if (test == "victims") begin
      high_tags();
      finish_run();
    end
  end

  initial begin
    wait (selected);
    if (test == "limits") begin
      test_limits();
      second_part = 1;
    end
  end

  initial begin
    int caps [3] = '{0, 40, 255};
    wait (second_part);
    if (test == "limits") begin
      foreach (caps[i]) begin
        aged_pick(caps[i]);
      end
      last_part = 1;
    end
  end

  initial begin
    wait (last_part);
    if (test == "errors") begin
      held_error_records();
      finish_run();
    end
  end

  initial begin
    wait (last_part);
    if (test == "prefetch") begin
      neighbour_predictions();
      finish_run();
    end
  end

  initial begin
    wait (last_part);
    if (test == "limits") begin
      saturated_ages();
      finish_run();
    end
  end

endmodule
