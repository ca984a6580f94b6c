package rdh_pkg;

  localparam int TAG_W = 9;
  localparam int TOTAL_W = 5;
  localparam int WEIGHT_W = 5;
  localparam int LANE_W = 32;
  localparam int LANES = 4;
  localparam int DATA_W = LANE_W * LANES;

  localparam int PORTS = 16;
  localparam int TREES = 4;
  localparam int BANKS = 4;
  localparam int ENTRIES = 128;
  localparam int ENTRY_W = 7;
  localparam int QUEUE_DEPTH = 4;

  localparam logic [31:0] ID_VALUE = 32'h5244_4801;

endpackage
