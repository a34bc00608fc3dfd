// Chilwa-PTW shared definitions

package ptw_pkg;

  // Slice sizing
  localparam int WALKERS = 6;
  localparam int OUTSTANDING = 8;
  localparam int SKID = 4;

  // Scan chains
  localparam int SLICE_SCAN_CHAINS = 15;
  localparam int TOP_SCAN_CHAINS = 34;
  localparam int SCAN_CHAINS = 8 * SLICE_SCAN_CHAINS + TOP_SCAN_CHAINS;

  // Address widths
  localparam int LINE_W = 34;
  localparam int SLOT_W = 37;
  localparam int WALK_ID_W = 13;
  localparam int INDEX_W = 36;

  // Walk status codes
  localparam logic [2:0] STATUS_DONE = 3'd0;
  localparam logic [2:0] STATUS_EMPTY = 3'd1;
  localparam logic [2:0] STATUS_NOT_NODE = 3'd2;
  localparam logic [2:0] STATUS_WINDOW = 3'd3;
  localparam logic [2:0] STATUS_LEVELS = 3'd4;

  // Register map (word index)
  localparam logic [15:0] REG_ID = 16'h0000;
  localparam logic [15:0] REG_CONTROL = 16'h0001;
  localparam logic [15:0] REG_BASE_LO = 16'h0002;
  localparam logic [15:0] REG_BASE_HI = 16'h0003;
  localparam logic [15:0] REG_WINDOW_LO = 16'h0004;
  localparam logic [15:0] REG_WINDOW_HI = 16'h0005;
  localparam logic [15:0] REG_SLOT_OFFSET = 16'h0006;
  localparam logic [15:0] REG_STATUS = 16'h0008;
  localparam logic [15:0] REG_WALKS = 16'h0009;
  localparam logic [15:0] REG_ERRORS = 16'h000A;

  localparam logic [31:0] ID_VALUE = 32'h5054_5701;
  localparam logic [31:0] CONTROL_RESET = 32'h0000_4001;
  localparam logic [31:0] SLOT_OFFSET_RESET = 32'd40;

  // Predictor index of a node line and its level
  function automatic logic [7:0] predictor_index(logic [LINE_W-1:0] line, logic [2:0] level);
    return line[7:0] ^ line[15:8] ^ line[23:16] ^ line[31:24] ^ {line[33:32], 6'd0} ^ {level, 5'd0};
  endfunction

endpackage
