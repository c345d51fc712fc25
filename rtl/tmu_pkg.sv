// Andradite-TMU shared widths, field positions and codes
package tmu_pkg;

  // sizing
  localparam int LIST_ENTRIES = 20;
  localparam int ENGINES = 4;
  localparam int ENGINE_CHAINS = 20;
  localparam int TOP_CHAINS = 27;
  localparam int SCAN_CHAINS = TOP_CHAINS + ENGINES * ENGINE_CHAINS;

  // key and record fields
  localparam int CTX_W = 12;
  localparam int SRC_W = 20;
  localparam int TAG_W = 32;
  localparam int KEY_W = CTX_W + SRC_W + TAG_W;
  localparam int REC_W = 28;
  localparam int STORED_W = KEY_W + REC_W;
  localparam int EPOCH_W = 24;
  localparam int SEQ_W = 7;
  localparam int ROB_DEPTH = 128;
  localparam int BID_W = 5;

  // operation word (in_data)
  localparam int IN_W = 128;
  localparam int IN_KIND = 0;
  localparam int IN_ANY_SOURCE = 1;
  localparam int IN_ANY_TAG = 2;
  localparam int IN_ANY_CONTEXT = 3;
  localparam int IN_CTX_LO = 4;
  localparam int IN_SRC_LO = 16;
  localparam int IN_TAG_LO = 36;
  localparam int IN_REC_LO = 68;

  // completion word (cpl_data); bits 127:0 are stored in the reorder buffer
  localparam int CPL_W = 160;
  localparam int CPL_STORED_W = 128;
  localparam int CPL_STATUS_LO = 0;
  localparam int CPL_KIND = 2;
  localparam int CPL_BROADCAST = 3;
  localparam int CPL_ENGINE_LO = 4;
  localparam int CPL_CAUSE_LO = 6;
  localparam int CPL_CTX_LO = 8;
  localparam int CPL_SRC_LO = 20;
  localparam int CPL_TAG_LO = 40;
  localparam int CPL_MSG_REC_LO = 72;
  localparam int CPL_RECV_REC_LO = 100;
  localparam int CPL_SEQUENCE_LO = 128;

  localparam logic [1:0] STATUS_MATCHED = 2'd0;
  localparam logic [1:0] STATUS_QUEUED = 2'd1;
  localparam logic [1:0] STATUS_OVERFLOW = 2'd2;

  localparam logic [1:0] CAUSE_NONE = 2'd0;
  localparam logic [1:0] CAUSE_LIST_FULL = 2'd1;
  localparam logic [1:0] CAUSE_CONTEXT_SOFTWARE = 2'd2;
  localparam logic [1:0] CAUSE_BLOCK_SOFTWARE = 2'd3;

  // engine operation codes (op_code)
  localparam logic [2:0] OP_HEADER = 3'd0;
  localparam logic [2:0] OP_POST = 3'd1;
  localparam logic [2:0] OP_BROADCAST = 3'd2;
  localparam logic [2:0] OP_OVERFLOW = 3'd3;
  localparam logic [2:0] OP_MIGRATE_COUNT = 3'd4;
  localparam logic [2:0] OP_MIGRATE_OUT = 3'd5;

  // op_flags
  localparam int FLAG_ANY_SOURCE = 0;
  localparam int FLAG_ANY_TAG = 1;
  localparam int FLAG_CAUSE_LO = 2;
  localparam int FLAG_KIND = 0;
  localparam int FLAG_BROADCAST = 1;

  // answers on gnt_answer
  localparam logic [2:0] ANSWER_GRANT = 3'd0;
  localparam logic [2:0] ANSWER_LOST = 3'd1;
  localparam logic [2:0] ANSWER_RETRY = 3'd2;
  localparam logic [2:0] ANSWER_WIN = 3'd3;
  localparam logic [2:0] ANSWER_LOSE = 3'd4;
  localparam logic [2:0] ANSWER_STORE = 3'd5;
  localparam logic [2:0] ANSWER_STORE_WRITE = 3'd6;
  localparam logic [2:0] ANSWER_OVERFLOW_WRITE = 3'd7;

  // engine input buffer and result queue
  localparam int ENGINE_CREDITS = 4;
  localparam int RESULT_QUEUE_DEPTH = 8;
  localparam int RESULT_READY_FREE = 6;

  // migration beat (mig_out_data, mig_in_data)
  localparam int MIG_LIST = 0;
  localparam int MIG_ANY_SOURCE = 1;
  localparam int MIG_ANY_TAG = 2;
  localparam int MIG_STALE = 3;
  localparam int MIG_EPOCH_LO = 4;
  localparam int MIG_STORED_LO = MIG_EPOCH_LO + EPOCH_W;
  localparam int MIG_OLDER_LO = MIG_STORED_LO + STORED_W;
  localparam int MIG_W = MIG_OLDER_LO + LIST_ENTRIES;
  localparam int COUNT_W = 6;

  // context table entry
  localparam int TABLE_W = 39;
  localparam int TABLE_ENGINE_LO = 0;
  localparam int TABLE_SOFTWARE = 2;

  // payload bus
  localparam int BUS_W = 576;

  // AXI4-Lite register offsets
  localparam logic [15:0] REG_ID = 16'h0000;
  localparam logic [15:0] REG_STATUS = 16'h0004;
  localparam logic [15:0] REG_EPOCH = 16'h0008;
  localparam logic [15:0] REG_CTX_INDEX = 16'h0010;
  localparam logic [15:0] REG_CTX_DATA = 16'h0014;
  localparam logic [15:0] REG_MIGRATE = 16'h0020;
  localparam logic [15:0] REG_MIGRATE_STALL = 16'h0024;
  localparam logic [15:0] REG_CLAIM = 16'h0030;
  localparam logic [15:0] REG_OPERATIONS = 16'h0040;
  localparam logic [15:0] REG_MATCHED = 16'h0044;
  localparam logic [15:0] REG_QUEUED = 16'h0048;
  localparam logic [15:0] REG_OVERFLOWED = 16'h004C;

  localparam logic [31:0] ID_VALUE = {16'h0001, 8'(LIST_ENTRIES), 8'(ENGINES)};

  // default engine of a context after the table sweep
  function automatic logic [1:0] home_engine(input logic [CTX_W-1:0] ctx);
    return ctx[1:0] ^ ctx[3:2] ^ ctx[5:4] ^ ctx[7:6] ^ ctx[9:8] ^ ctx[11:10];
  endfunction

endpackage
