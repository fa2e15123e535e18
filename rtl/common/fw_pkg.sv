package fw_pkg;

  // sizes
  localparam int COORD_W = 32;
  localparam int POS_W = 32;
  localparam int ENTRY_W = 64;
  localparam int ADDR_W = 40;
  localparam int NUM_OPS = 4;
  localparam int NUM_LEVELS = 8;
  localparam int NUM_CONTEXTS = 8;
  localparam int NUM_LANES = 4;
  localparam int NUM_BANKS = 8;
  localparam int TAG_W = 8;
  localparam int OPCODE_W = 4;
  localparam int DEPTH_W = 4;
  localparam int LEVEL_W = 4;
  localparam int COUNT_W = 8;
  localparam int RUN_MAX = 128;

  // opcodes
  localparam logic [OPCODE_W-1:0] OP_INTERSECT = 4'h0;
  localparam logic [OPCODE_W-1:0] OP_UNION = 4'h1;

  // descriptor second beat
  localparam int DESC_OPCODE_LSB = 0;
  localparam int DESC_DEPTH_LSB = 4;
  localparam int DESC_OPMASK_LSB = 8;
  localparam int DESC_TAG_LSB = 16;

  // tuple slot
  localparam int SLOT_W = 192;
  localparam int SLOT_COORD_LSB = 0;
  localparam int SLOT_POS_LSB = 32;
  localparam int SLOT_MASK_LSB = 160;
  localparam int SLOT_VALID_BIT = 164;
  localparam int SLOT_END_BIT = 165;
  localparam int SLOT_TAG_LSB = 166;

  // fiber cache
  localparam int LINE_ENTRIES = 64;
  localparam int NUM_LINES = 32;
  localparam int BANK_WORDS = 256;
  localparam int MEM_DATA_W = 256;
  localparam int MEM_ID_W = 2;
  localparam int CFG_ADDR_W = 12;

endpackage
