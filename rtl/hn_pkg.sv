// every unit imports the whole field map but reads only part of it
/* verilator lint_off UNUSEDPARAM */
package hn_pkg;

  // core request opcodes
  localparam logic [3:0] OP_READ = 4'd1;
  localparam logic [3:0] OP_STORE = 4'd2;
  localparam logic [3:0] OP_EVICT = 4'd3;
  localparam logic [3:0] OP_BARRIER = 4'd4;

  // response opcodes
  localparam logic [3:0] RSP_FILL = 4'd1;
  localparam logic [3:0] RSP_UPDATE = 4'd2;
  localparam logic [3:0] RSP_INVALIDATE = 4'd3;

  // L2 request opcodes
  localparam logic [1:0] L2_READ = 2'd1;
  localparam logic [1:0] L2_WRITE = 2'd2;

  // widths
  localparam int CORES = 16;
  localparam int BANKS = 8;
  localparam int REQ_W = 80;
  localparam int BANK_REQ_W = 84;
  localparam int RSP_W = 128;
  localparam int L2_REQ_W = 80;
  localparam int L2_FILL_W = 70;
  localparam int WA_W = 38;
  localparam int LINE_W = 34;
  localparam int BANK_SCAN_CHAINS = 4;
  localparam int TOP_SCAN_CHAINS = 41;

  // core request fields
  localparam int REQ_OP_HI = 79;
  localparam int REQ_OP_LO = 76;
  localparam int REQ_WA_HI = 75;
  localparam int REQ_WA_LO = 38;
  localparam int REQ_MASK_HI = 37;
  localparam int REQ_MASK_LO = 34;
  localparam int REQ_DATA_HI = 31;
  localparam int REQ_DATA_LO = 0;

  // bank request: core number above the core request
  localparam int BREQ_CORE_HI = 83;
  localparam int BREQ_CORE_LO = 80;

  // response fields
  localparam int RSP_DEST_HI = 127;
  localparam int RSP_DEST_LO = 112;
  localparam int RSP_OP_HI = 111;
  localparam int RSP_OP_LO = 108;
  localparam int RSP_WA_HI = 107;
  localparam int RSP_WA_LO = 70;
  localparam int RSP_MASK_HI = 69;
  localparam int RSP_MASK_LO = 66;
  localparam int RSP_DATA_HI = 63;
  localparam int RSP_DATA_LO = 0;
  localparam int RSP_WRITER_HI = 35;
  localparam int RSP_WRITER_LO = 32;
  localparam int RSP_WRITER_VALID = 36;

  // L2 request fields
  localparam int L2Q_OP_HI = 79;
  localparam int L2Q_OP_LO = 78;
  localparam int L2Q_INDEX_HI = 77;
  localparam int L2Q_INDEX_LO = 75;
  localparam int L2Q_WA_HI = 74;
  localparam int L2Q_WA_LO = 37;
  localparam int L2Q_MASK_HI = 36;
  localparam int L2Q_MASK_LO = 33;
  localparam int L2Q_DATA_HI = 31;
  localparam int L2Q_DATA_LO = 0;

  // L2 fill beat fields
  localparam int L2F_INDEX_HI = 69;
  localparam int L2F_INDEX_LO = 67;
  localparam int L2F_BEAT_HI = 66;
  localparam int L2F_BEAT_LO = 64;
  localparam int L2F_DATA_HI = 63;
  localparam int L2F_DATA_LO = 0;

  // directory word in the 64-bit SRAM word
  localparam int DIR_TAG_HI = 23;
  localparam int DIR_TAG_LO = 0;
  localparam int DIR_STATE_HI = 25;
  localparam int DIR_STATE_LO = 24;
  localparam int DIR_SHARERS_HI = 41;
  localparam int DIR_SHARERS_LO = 26;
  localparam int DIR_WRITER_HI = 45;
  localparam int DIR_WRITER_LO = 42;
  localparam int DIR_COUNT_HI = 49;
  localparam int DIR_COUNT_LO = 46;
  localparam int DIR_PARITY_HI = 51;
  localparam int DIR_PARITY_LO = 50;
  localparam logic [1:0] DIR_INVALID = 2'd0;
  localparam logic [1:0] DIR_VALID = 2'd1;

endpackage
/* verilator lint_on UNUSEDPARAM */
