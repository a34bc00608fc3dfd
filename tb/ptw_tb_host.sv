// Host model for back-invalidates

module ptw_tb_host (
  input  logic clk,
  input  logic bi_req_valid,
  output logic bi_req_ready,
  input  logic [33:0] bi_req_addr,
  input  logic [4:0] bi_req_tag,
  output logic bi_rsp_valid,
  output logic [4:0] bi_rsp_tag
);

  import ptw_tb_pkg::*;

  bit busy [32] = '{default: 0};
  longint unsigned due [32] = '{default: 0};
  longint unsigned cycle = 0;

  initial begin
    bi_req_ready = 0;
    bi_rsp_valid = 0;
    bi_rsp_tag = 0;
  end

  always @(posedge clk) begin
    int due_list [$];
    due_list.delete();
    cycle++;

    // Take a back-invalidate; the host never holds a modified copy of a tree line
    if (reset_acted && bi_req_valid && bi_req_ready) begin
      if (busy[bi_req_tag]) begin
        fail($sformatf("invalidate tag %0d reused while outstanding (line %h)", bi_req_tag, bi_req_addr));
      end
      if (host_modified.exists(longint'(bi_req_addr))) begin
        fail($sformatf("rule of use: host holds a modified copy of line %h during a batch", bi_req_addr));
      end
      busy[bi_req_tag] = 1;
      due[bi_req_tag] = cycle + longint'(invalidate_cycles - invalidate_jitter) +
                        longint'(random_below(2 * invalidate_jitter + 1));
    end

    // Answer one due invalidate
    for (int tag = 0; tag < 32; tag++) begin
      if (busy[tag] && due[tag] <= cycle && !held_invalidate[tag]) begin
        due_list.push_back(tag);
      end
    end
    bi_rsp_valid <= 0;
    if (due_list.size() > 0) begin
      int pick;
      pick = due_list[random_below(due_list.size())];
      bi_rsp_valid <= 1;
      bi_rsp_tag <= pick[4:0];
      busy[pick] = 0;
    end

    host_outstanding = 0;
    for (int tag = 0; tag < 32; tag++) begin
      host_outstanding += busy[tag];
    end
    bi_req_ready <= !chance(invalidate_stall_percent);
  end

endmodule
