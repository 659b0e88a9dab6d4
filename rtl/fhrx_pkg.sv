package fhrx_pkg;

  // flow table
  parameter int FLOW_ENTRIES = 16;
  parameter int FLOW_INDEX_W = $clog2(FLOW_ENTRIES);

  // system sizes
  parameter int NUM_PORTS = 8;
  parameter int NUM_STREAMS = 16;
  parameter int NUM_BANKS = 16;
  parameter int MAX_PRBS = 85;
  parameter int MASK_PRBS = 88;
  parameter int NUM_GROUPS = 22;
  parameter int RES_PER_PRB = 12;

  // grid words
  parameter int BANK_ADDR_W = 11;
  parameter int DATA_W = 32;
  parameter int CHECK_W = 7;
  parameter int WORD_W = DATA_W + CHECK_W;

  // symbol time: linear symbol number and the tag carried by writes and events
  parameter int SYM_W = 19;
  parameter int TAG_W = 8;

  // write credits from the crossbar queues to each partition, per lane and in all
  parameter int LANE_CREDITS = 2;
  parameter int RE_CREDITS = 4 * LANE_CREDITS;

  // scan chains
  parameter int PORT_SCAN_CHAINS = 4;
  parameter int TOP_OWN_SCAN_CHAINS = 4;
  parameter int TOP_SCAN_CHAINS = NUM_PORTS * PORT_SCAN_CHAINS + TOP_OWN_SCAN_CHAINS;

  // partition register bus
  parameter int CFG_ADDR_W = 8;

  // events from a partition to the tracker
  typedef enum logic [1:0] {
    EV_COMMIT = 2'd0,
    EV_INVALIDATE = 2'd1,
    EV_CLOSE = 2'd2,
    EV_LATE = 2'd3
  } event_kind_t;

  // report stream kinds
  typedef enum logic [1:0] {
    RPT_SYMBOL = 2'd0,
    RPT_LATE = 2'd1,
    RPT_FORCED = 2'd2
  } report_kind_t;

  // tokens from port_flow to port_unpack
  typedef enum logic [2:0] {
    TOK_SECTION = 3'd0,
    TOK_DATA = 3'd1,
    TOK_END = 3'd2,
    TOK_CLOSE = 3'd3
  } token_kind_t;

endpackage
