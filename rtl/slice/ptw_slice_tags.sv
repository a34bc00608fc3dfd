// Line tags, fill intake and victim choice

module ptw_slice_tags
  import ptw_pkg::*;
#(
  parameter int ENTRY_W = 3
) (
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,
  input  logic flush,

  // Stage 1 lookup, with the set as a one-hot mask
  input  logic [15:0] lookup_set_mask,
  input  logic [29:0] lookup_tag,
  output logic [3:0] lookup_hit,

  // Fill pins
  input  logic fill_valid,
  input  logic [3:0] fill_tag,
  input  logic [511:0] fill_data,

  // Outstanding entry named by the fill
  output logic [ENTRY_W-1:0] fill_entry,
  input  logic [LINE_W-1:0] fill_entry_line,
  input  logic fill_entry_install,

  // Prefetch probe, served when no fill is being looked up
  input  logic [LINE_W-1:0] probe_line,
  output logic probe_busy,
  output logic probe_present,

  // Ways held by steps and pending leaf writes in the probed set
  output logic [3:0] probe_set,
  input  logic [3:0] held_ways,

  // Fill write stage
  output logic write_valid,
  output logic write_install,
  output logic [ENTRY_W-1:0] write_entry,
  output logic [LINE_W-1:0] write_line,
  output logic [3:0] write_set,
  output logic [1:0] write_way,
  output logic [511:0] write_data
);

  // Fill pin registers
  logic pin_valid;
  logic [3:0] pin_tag;
  logic [511:0] pin_data;
  logic pin_clk;

  ptw_icg u_pin_gate (
    .clk(clk),
    .enable(fill_valid || !rst_n),
    .test_enable(scan_en),
    .gated_clk(pin_clk)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pin_valid <= 1'b0;
    end else begin
      pin_valid <= fill_valid;
    end
  end

  always_ff @(posedge pin_clk) begin
    pin_tag <= fill_tag;
    pin_data <= fill_data;
  end

  assign fill_entry = pin_tag[ENTRY_W-1:0];

  // Tag array
  logic [63:0] line_valid;
  logic [29:0] line_tag [64];
  logic install_now;
  logic [5:0] install_index;
  logic [29:0] install_tag;

  assign install_now = write_valid && write_install;
  assign install_index = {write_set, write_way};
  assign install_tag = write_line[33:4];

  always_ff @(posedge clk) begin
    if (!rst_n || flush) begin
      line_valid <= '0;
    end else if (install_now) begin
      line_valid[install_index] <= 1'b1;
    end
  end

  for (genvar i = 0; i < 64; i++) begin : gen_line
    logic line_clk;
    logic [29:0] tag;

    ptw_icg u_gate (
      .clk(clk),
      .enable((install_now && (install_index == 6'(i))) || !rst_n),
      .test_enable(scan_en),
      .gated_clk(line_clk)
    );

    always_ff @(posedge line_clk) begin
      tag <= install_tag;
    end

    assign line_tag[i] = tag;
  end

  // Stage 1 lookup port
  // The set arrives one-hot from the context registers, so the way select is a flat AND-OR.
  logic [29:0] way_tag [4];
  logic [3:0] way_valid;

  always_comb begin
    for (int w = 0; w < 4; w++) begin
      way_tag[w] = '0;
      way_valid[w] = 1'b0;
      for (int s = 0; s < 16; s++) begin
        way_tag[w] = way_tag[w] | ({30{lookup_set_mask[s]}} & line_tag[s * 4 + w]);
        way_valid[w] = way_valid[w] | (lookup_set_mask[s] & line_valid[s * 4 + w]);
      end
    end
  end

  for (genvar w = 0; w < 4; w++) begin : gen_lookup
    assign lookup_hit[w] = way_valid[w] && (way_tag[w] == lookup_tag);
  end

  // Probe port, shared by the fill and the prefetch check
  logic [LINE_W-1:0] probe_address;
  logic [29:0] probe_tag;
  logic [3:0] probe_hit;
  logic [3:0] set_valid;
  logic write_same_set;
  logic [3:0] write_way_mask;

  assign probe_busy = pin_valid;
  assign probe_address = pin_valid ? fill_entry_line : probe_line;

  ptw_slice_set_index u_probe_index (
    .line(probe_address[11:0]),
    .set(probe_set)
  );

  assign probe_tag = probe_address[33:4];

  assign write_same_set = install_now && (write_set == probe_set);
  assign write_way_mask = write_same_set ? (4'b0001 << write_way) : 4'b0000;

  for (genvar w = 0; w < 4; w++) begin : gen_probe
    assign set_valid[w] = line_valid[{probe_set, 2'(w)}];
    assign probe_hit[w] = set_valid[w] && (line_tag[{probe_set, 2'(w)}] == probe_tag);
  end

  // A line being installed now counts as present
  assign probe_present = (probe_hit != 4'b0000) || (install_now && (write_line == probe_address));

  // Victim choice
  logic [3:0] busy_ways;
  logic [3:0] free_ways;
  logic [3:0] quiet_ways;
  logic [3:0] candidates;
  logic [3:0] rotated;
  logic [3:0] rotated_pick;
  logic [3:0] victim_mask;
  logic [1:0] victim_way;
  logic [1:0] rotation;

  assign busy_ways = held_ways | write_way_mask;
  assign free_ways = ~(set_valid | write_way_mask) & ~busy_ways;
  assign quiet_ways = ~busy_ways;

  // Prefer an empty way, then one no step holds, then any but the one being installed
  always_comb begin
    if (free_ways != 4'b0000) begin
      candidates = free_ways;
    end else if (quiet_ways != 4'b0000) begin
      candidates = quiet_ways;
    end else begin
      candidates = ~write_way_mask;
    end
  end

  assign rotated = (candidates >> rotation) | (candidates << (3'd4 - {1'b0, rotation}));
  assign rotated_pick = rotated & (~rotated + 4'd1);
  assign victim_mask = (rotated_pick << rotation) | (rotated_pick >> (3'd4 - {1'b0, rotation}));

  always_comb begin
    victim_way = 2'd0;
    for (int w = 0; w < 4; w++) begin
      if (victim_mask[w]) begin
        victim_way = 2'(w);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rotation <= 2'd0;
    end else if (pin_valid) begin
      rotation <= rotation + 2'd1;
    end
  end

  // Fill write stage
  logic write_clk;

  ptw_icg u_write_gate (
    .clk(clk),
    .enable(pin_valid || write_valid || !rst_n),
    .test_enable(scan_en),
    .gated_clk(write_clk)
  );

  always_ff @(posedge write_clk) begin
    if (!rst_n) begin
      write_valid <= 1'b0;
    end else begin
      write_valid <= pin_valid;
    end
  end

  // Drop a fill whose line is present or whose entry was flushed
  always_ff @(posedge write_clk) begin
    write_install <= fill_entry_install && !probe_present && !flush;
    write_entry <= fill_entry;
    write_line <= fill_entry_line;
    write_set <= probe_set;
    write_way <= victim_way;
    write_data <= pin_data;
  end

`ifndef SYNTHESIS
  // Start checking after four cycles of reset. State before it is arbitrary, and the
  // reset flops ahead of this block can pulse rst_n low for fewer from their own state.
  logic [1:0] reset_cycles = '0;
  logic checks_on = 1'b0;

  // Count only a known low, so that an unknown rst_n in four-state simulation restarts the count
  always_ff @(posedge clk) begin
    if (rst_n !== 1'b0) begin
      reset_cycles <= '0;
    end else if (reset_cycles != 2'd3) begin
      reset_cycles <= reset_cycles + 2'd1;
    end else begin
      checks_on <= 1'b1;
    end
  end

  // Check that a fill names an entry that exists
  always_ff @(posedge clk) begin
    if (rst_n && checks_on) begin
      assert (!pin_valid || ((32'(pin_tag) >> ENTRY_W) == 32'd0))
        else $error("fill tag names no outstanding entry");
    end
  end

  // Check that no set holds a line twice
  for (genvar s = 0; s < 16; s++) begin : gen_check
    for (genvar a = 0; a < 4; a++) begin : gen_way_a
      for (genvar b = a + 1; b < 4; b++) begin : gen_way_b
        always_ff @(posedge clk) begin
          if (rst_n && checks_on) begin
            assert (!(line_valid[s * 4 + a] && line_valid[s * 4 + b] && (line_tag[s * 4 + a] == line_tag[s * 4 + b])))
              else $error("set %0d holds one line in two ways", s);
          end
        end
      end
    end
  end
`endif

endmodule
