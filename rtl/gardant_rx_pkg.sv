package gardant_rx_pkg;

  // sizing
  localparam int ACS_UNITS   = 1;
  localparam int STEP_CYCLES = (16 + ACS_UNITS - 1) / ACS_UNITS + 2;
  localparam int BURST_BOUND = (ACS_UNITS >= 2) ? 2500 : 4400;

  // site
  localparam int CARRIERS  = 8;
  localparam int TIMESLOTS = 4;
  localparam int BRANCHES  = 4;

  // slot and burst geometry, in sample words and symbols
  localparam int SLOT_WORDS      = 510;
  localparam int BURST_FIRST_SYM = 17;
  localparam int BURST_SYMBOLS   = 231;
  localparam int BURST_DONE_WORD = 2 * (BURST_FIRST_SYM + BURST_SYMBOLS);
  localparam int TRAIN_FIRST_SYM = 110;
  localparam int TRAIN_LAST_SYM  = 120;
  localparam int HALF_STEPS      = 110;
  localparam int DECISION_DELAY  = 8;
  localparam int BLOCK_STEPS     = 16;
  localparam int DATA_WORDS      = 108;

  // memories
  localparam int SB_ADDR_BITS  = 10;
  localparam int CHS_ADDR_BITS = 9;
  localparam int CVS_ADDR_BITS = 8;
  localparam int MEM_DATA_BITS = 64;

  // output word markers
  localparam logic HEADER_MARK = 1'b1;
  localparam logic DATA_MARK   = 1'b0;

endpackage
