// ============================================================================
// cwr_pkg.sv : shared sizes of the codeword router
// ============================================================================

package cwr_pkg;

  // Block shape
  localparam int GROUPS = 4;
  localparam int CHANNELS = 6;
  localparam int FDX_CHANNELS = 3;
  localparam int TGROUPS = 4;
  localparam int PROFILES = 16;

  // Frame header fields
  localparam int LENGTH_WIDTH = 11;
  localparam int PROFILE_WIDTH = 4;
  localparam int TGROUP_WIDTH = 2;
  localparam int SG_WIDTH = 2;
  localparam int SYMBOL_WIDTH = 4;
  localparam int TUSER_WIDTH = LENGTH_WIDTH + PROFILE_WIDTH + TGROUP_WIDTH;
  localparam int MIN_LENGTH = 5;

  // Capacity accounting
  localparam int COST_WIDTH = 8;
  localparam int CHARGE_WIDTH = LENGTH_WIDTH + COST_WIDTH;
  localparam int RELOAD_WIDTH = 20;
  localparam int CAP_WIDTH = 24;

  // Partition sizing
  localparam int INGRESS_DEPTH = 16;
  localparam int BUFFER_WORDS = 256;
  localparam int MAX_CW_BYTES = 1784;
  localparam int MIN_CW_BYTES = 64;

  // Scan chains
  localparam int PACKER_SCAN_CHAINS = 28;
  localparam int TOP_SCAN_CHAINS = 24;
  localparam int SCAN_CHAINS = TOP_SCAN_CHAINS + CHANNELS * PACKER_SCAN_CHAINS;

  // Register port
  localparam int CFG_ADDR_WIDTH = 12;
  localparam int CFG_DATA_WIDTH = 32;
  localparam logic [31:0] BLOCK_ID = 32'h4357_5201;

  // ==========================================================================
  // Packer partition
  // ==========================================================================

  // Closed codewords: a queue for each group and a store that the four
  // share, in slots. A short codeword takes one slot and any other two
  // (plan, section 3.6). Four groups that each close a codeword of 1,784
  // bytes at a marker and then send one-word codewords have about 450
  // closes waiting once the long codewords have left.
  localparam int DESCRIPTOR_DEPTH   = 4;
  localparam int SPILL_DEPTH        = 448;

  // Order between symbols (interface specification, section 6.1): a group
  // with a newer codeword and at most 64 free words may send beside the
  // older codewords while at most 511 words of them wait
  localparam int URGENT_WORDS       = 192;
  localparam int OLD_WORDS_LIMIT    = 511;

  // Finished words per group: one from each beat, behind a partial word
  localparam int WRITE_QUEUE_DEPTH  = 3;

  // Words between formation and port: two in formation, two waiting, two
  // at the port
  localparam int EGRESS_QUEUE_DEPTH = 6;

  // Buffer words kept free: beats in flight in the command stage
  localparam int BUFFER_MARGIN      = 4;

endpackage
