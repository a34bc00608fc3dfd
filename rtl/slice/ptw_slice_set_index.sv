// Line cache set index

module ptw_slice_set_index (
  input  logic [11:0] line,
  output logic [3:0] set
);

  // Fold three nibbles so that nodes on 4 KB pages spread over all sets
  assign set = line[3:0] ^ line[7:4] ^ line[11:8];

endmodule
