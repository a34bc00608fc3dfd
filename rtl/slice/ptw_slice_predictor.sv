// Child-line predictor and prefetch check

module ptw_slice_predictor
  import ptw_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,
  input  logic flush,
  input  logic prefetch_enable,
  input  logic [LINE_W-1:0] window,

  // Issued step in stage 1, with the index of its node line and level
  input  logic issue_valid,
  input  logic issue_leaf,
  input  logic [7:0] issue_hash,
  input  logic [1:0] issue_parent_high,

  // Prediction in stage 2
  output logic prediction_valid,
  output logic [31:0] prediction,

  // Prefetch check on the shared probe port
  output logic [LINE_W-1:0] probe_line,
  input  logic probe_busy,
  input  logic probe_present,
  input  logic prefetch_match,
  input  logic prefetch_free,
  input  logic demand_allocate,
  input  logic [LINE_W-1:0] demand_line,
  output logic prefetch_allocate,

  // Training from stage 4
  input  logic decode_valid,
  input  logic train_valid,
  input  logic train_reach,
  input  logic [31:0] train_word,
  input  logic [7:0] train_hash,
  input  logic train_predicted,
  input  logic [31:0] train_prediction,

  // Predictor array
  output logic array_ce,
  output logic array_we,
  output logic [7:0] array_addr,
  output logic [31:0] array_wdata,
  input  logic [31:0] array_rdata
);

  // Training register, written ahead of reads
  logic write_pending;
  logic write_reach;
  logic [7:0] write_hash;
  logic [31:0] write_word;
  logic write_clk;
  logic train_needed;

  assign train_needed = prefetch_enable && train_valid
                        && (!train_predicted || !train_reach || (train_prediction != train_word));

  ptw_icg u_write_gate (
    .clk(clk),
    .enable(decode_valid || write_pending || !rst_n),
    .test_enable(scan_en),
    .gated_clk(write_clk)
  );

  always_ff @(posedge write_clk) begin
    if (!rst_n) begin
      write_pending <= 1'b0;
    end else begin
      write_pending <= train_needed;
    end
  end

  always_ff @(posedge write_clk) begin
    write_reach <= train_reach;
    write_hash <= train_hash;
    write_word <= train_word;
  end

  // Array port
  // Only a write takes the port from an issued step, because clearing an
  // entry outside the reach changes just its valid bit.
  logic array_write;
  logic issue_predicted;

  assign array_write = write_pending && write_reach;
  assign issue_predicted = issue_valid && !issue_leaf && prefetch_enable && !array_write;
  assign array_ce = issue_predicted || array_write;
  assign array_we = array_write;
  assign array_addr = array_write ? write_hash : issue_hash;
  assign array_wdata = write_word;

  // Valid bits
  // A child outside the parent's 256 GB reach clears its entry, because the array cannot name it.
  logic [255:0] entry_valid;

  always_ff @(posedge clk) begin
    if (!rst_n || flush) begin
      entry_valid <= '0;
    end else if (write_pending) begin
      entry_valid[write_hash] <= write_reach;
    end
  end

  // Stage 2 register of the read
  logic predict_clk;
  logic predict_valid;
  logic [7:0] predict_hash;
  logic [1:0] predict_parent_high;

  ptw_icg u_predict_gate (
    .clk(clk),
    .enable(issue_predicted || predict_valid || !rst_n),
    .test_enable(scan_en),
    .gated_clk(predict_clk)
  );

  always_ff @(posedge predict_clk) begin
    if (!rst_n) begin
      predict_valid <= 1'b0;
    end else begin
      predict_valid <= issue_predicted;
    end
  end

  always_ff @(posedge predict_clk) begin
    predict_hash <= issue_hash;
    predict_parent_high <= issue_parent_high;
  end

  assign prediction_valid = predict_valid && entry_valid[predict_hash];
  assign prediction = array_rdata;

  // Prefetch candidate
  logic candidate_valid;
  logic [LINE_W-1:0] candidate_line;
  logic candidate_clk;
  logic candidate_checked;
  logic candidate_inside;
  logic candidate_taken;

  assign candidate_checked = candidate_valid && !probe_busy;
  assign candidate_inside = candidate_line < window;
  assign candidate_taken = !(demand_allocate && (demand_line == candidate_line));
  assign prefetch_allocate = candidate_checked && !probe_present && !prefetch_match && candidate_inside
                             && prefetch_free && candidate_taken;
  assign probe_line = candidate_line;

  ptw_icg u_candidate_gate (
    .clk(clk),
    .enable(prediction_valid || candidate_valid || flush || !rst_n),
    .test_enable(scan_en),
    .gated_clk(candidate_clk)
  );

  // Hold a candidate while fills take the probe port, and let a newer one replace it.
  always_ff @(posedge candidate_clk) begin
    if (!rst_n || flush) begin
      candidate_valid <= 1'b0;
    end else if (prediction_valid) begin
      candidate_valid <= 1'b1;
    end else if (candidate_checked) begin
      candidate_valid <= 1'b0;
    end
  end

  always_ff @(posedge candidate_clk) begin
    if (prediction_valid) begin
      candidate_line <= {predict_parent_high, array_rdata};
    end
  end

endmodule
