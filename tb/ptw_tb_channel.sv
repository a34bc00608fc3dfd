// Channel controller model

module ptw_tb_channel (
  input  logic clk,
  input  logic rdreq_valid,
  output logic rdreq_ready,
  input  logic [33:0] rdreq_addr,
  input  logic [7:0] rdreq_tag,
  output logic rddata_valid,
  output logic [7:0] rddata_tag,
  output logic [511:0] rddata_data,
  input  logic wr_valid,
  output logic wr_ready,
  input  logic [33:0] wr_addr,
  input  logic [63:0] wr_mask,
  input  logic [511:0] wr_data,
  output logic [543:0] bank_state
);

  import ptw_tb_pkg::*;

  typedef struct {
    logic [7:0] tag;
    logic [33:0] line;
    logic [511:0] data;
    longint unsigned due;
  } response_t;

  response_t pending [$];
  bit tag_busy [256] = '{default: 0};
  longint unsigned cycle = 0;
  int reads = 0;
  int row_hits = 0;

  initial begin
    rdreq_ready = 0;
    rddata_valid = 0;
    rddata_tag = 0;
    rddata_data = 0;
    wr_ready = 0;
    bank_state = 0;
  end

  always @(posedge clk) begin
    int due_list [$];
    due_list.delete();
    cycle++;

    // Take a read; its data is that of memory when the request is accepted
    if (reset_acted && rdreq_valid && rdreq_ready) begin
      response_t response;
      int latency;
      int bank;
      bit hit;
      bank = bank_of(rdreq_addr);
      hit = bank_state[17 * bank + 16] && bank_state[17 * bank +: 16] == row_of(rdreq_addr);
      bank_state[17 * bank +: 17] <= {1'b1, row_of(rdreq_addr)};
      if (tag_busy[rdreq_tag]) begin
        fail($sformatf("read tag %h reused while outstanding (line %h)", rdreq_tag, rdreq_addr));
      end
      tag_busy[rdreq_tag] = 1;
      latency = (hit ? 15 : 23) + int'(random_below(5));
      if (chance(read_slow_percent)) begin
        latency += read_slow_cycles / 2 + int'(random_below(read_slow_cycles));
      end
      reads++;
      row_hits += hit;
      response.tag = rdreq_tag;
      response.line = rdreq_addr;
      response.data = dram_line(rdreq_addr);
      response.due = cycle + longint'(latency);
      pending.push_back(response);
    end

    // Apply a write
    if (reset_acted && wr_valid && wr_ready) begin
      bank_state[17 * bank_of(wr_addr) +: 17] <= {1'b1, row_of(wr_addr)};
      dram_write_masked(wr_addr, wr_mask, wr_data);
    end

    // Return one due response, chosen at random among those due
    for (int i = 0; i < pending.size(); i++) begin
      if (pending[i].due <= cycle && !held_line.exists(longint'(pending[i].line))) begin
        due_list.push_back(i);
      end
    end
    rddata_valid <= 0;
    if (due_list.size() > 0) begin
      int pick;
      pick = due_list[random_below(due_list.size())];
      rddata_valid <= 1;
      rddata_tag <= pending[pick].tag;
      rddata_data <= pending[pick].data;
      tag_busy[pending[pick].tag] = 0;
      pending.delete(pick);
    end

    // Close a bank now and then
    if (chance(precharge_percent)) begin
      bank_state[17 * random_below(32) + 16] <= 0;
    end
    if (bank_override) begin
      bank_state <= bank_override_state;
    end
    channel_outstanding = pending.size();

    rdreq_ready <= !chance(read_stall_percent);
    wr_ready <= !chance(write_stall_percent);
  end

endmodule
