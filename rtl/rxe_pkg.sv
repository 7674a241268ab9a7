package rxe_pkg;

  // Sizing
  localparam int CONTEXTS = 8;
  localparam int PIPES = 2;
  localparam int PARTITIONS = 4;
  localparam int CTX_BITS = $clog2(CONTEXTS);
  localparam int SLOT_BITS = CTX_BITS + 1;
  localparam int RING_ROWS = 256 / (PIPES * CONTEXTS);
  localparam int ALL_CONTEXTS = PARTITIONS * PIPES * CONTEXTS;

  // Downstream operations
  localparam logic [2:0] OP_NOP = 3'd0;
  localparam logic [2:0] OP_BEAT = 3'd1;
  localparam logic [2:0] OP_FIRST = 3'd2;
  localparam logic [2:0] OP_WRITE = 3'd3;
  localparam logic [2:0] OP_READ = 3'd4;
  localparam logic [2:0] OP_BIST = 3'd5;
  localparam logic [2:0] OP_STATUS = 3'd6;
  localparam logic [2:0] OP_SINGLE = 3'd7;

  // Upstream event kinds
  localparam logic [1:0] EV_MATCH = 2'd0;
  localparam logic [1:0] EV_DONE = 2'd1;
  localparam logic [1:0] EV_CREDIT = 2'd2;
  localparam logic [1:0] EV_READ = 2'd3;

  // Partition tables
  localparam logic [1:0] TABLE_HEADER = 2'd0;
  localparam logic [1:0] TABLE_TRANSITION = 2'd1;
  localparam logic [1:0] TABLE_CLASS = 2'd2;

  // Flow table
  localparam logic [6:0] GROUP_CLOSED = 7'd127;
  localparam logic [12:0] RULE_LOST = 13'd8191;

endpackage
