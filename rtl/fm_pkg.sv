// Shared sizes, field layouts and the register map
package fm_pkg;

  // Allocator width, set after trial synthesis (2 to 4 at the present stage budget)
  localparam int LENGTH_EVALUATORS = 2;

  // Sizes
  localparam int USERS = 16;
  localparam int STATIONS = 256;
  localparam int GROUPS = 64;
  localparam int SLOTS = 32;
  localparam int PAGES = 64;
  localparam int PAGE_LINES = 16;
  localparam int LINES = 1024;
  localparam int BANKS = 4;
  localparam int BANK_ROWS = 256;
  localparam int QUEUE_WORDS = 64;
  localparam int QUEUE_COPIES = 32;
  localparam int MAX_LENGTH = 2304;
  localparam int MAX_PAGES_PER_MSDU = 9;
  localparam int STAGING_LINES = 4;

  // Widths
  localparam int USER_W = 4;
  localparam int STA_W = 8;
  localparam int GROUP_W = 6;
  localparam int SLOT_W = 5;
  localparam int PAGE_W = 6;
  localparam int LINE_W = 10;
  localparam int ROW_W = 8;
  localparam int LENGTH_W = 12;
  localparam int MCS_W = 4;
  localparam int AC_W = 2;
  localparam int SEQ_W = 12;
  localparam int DEFER_W = 20;
  localparam int COUNT_W = 9;
  localparam int NUMBER_W = 8;
  localparam int LIMIT_W = 6;
  localparam int SYMBOLS_W = 9;
  localparam int RU_W = 7;
  localparam int QPTR_W = 7;

  // RU size codes (phy_plan_ru[6:4]); the position at that size is in [3:0]
  localparam logic [2:0] RU_106 = 3'd0;
  localparam logic [2:0] RU_242 = 3'd1;
  localparam logic [2:0] RU_484 = 3'd2;
  localparam logic [2:0] RU_996 = 3'd3;
  localparam logic [2:0] RU_2X996 = 3'd4;
  localparam logic [2:0] RU_484_242 = 3'd5;
  localparam logic [2:0] RU_996_484 = 3'd6;

  // Header word of a copy
  localparam int HDR_RA_LSB = 0;
  localparam int HDR_SEQ_LSB = 48;
  localparam int HDR_AC_LSB = 60;

  // Pointer word of a copy
  localparam int PTR_SLOT_LSB = 0;
  localparam int PTR_PAGE_LSB = 5;
  localparam int PTR_LENGTH_LSB = 11;
  localparam int PTR_STA_LSB = 23;
  localparam int PTR_MCS_LSB = 31;

  // Station table entry
  localparam int STA_RA_LSB = 0;
  localparam int STA_USER_LSB = 48;
  localparam int STA_MCS_LSB = 52;

  // Sequence table entry
  localparam int SEQ_NEXT_LSB = 0;
  localparam int SEQ_DEFER_LSB = 12;

  // Completion word
  localparam int CPL_NUMBER_LSB = 0;
  localparam int CPL_SENT_LSB = 8;
  localparam int CPL_DEFER_LSB = 17;
  localparam int CPL_ERROR_BIT = 26;

  // Register map (word addresses)
  localparam logic [11:0] REG_ID = 12'h000;
  localparam logic [11:0] REG_SCRATCH = 12'h001;
  localparam logic [11:0] REG_STATUS = 12'h002;
  localparam logic [11:0] REG_ACCEPTED = 12'h003;
  localparam logic [11:0] REG_DROPPED = 12'h004;
  localparam logic [11:0] REG_COPIES = 12'h005;
  localparam logic [11:0] REG_DEFERRED = 12'h006;
  localparam logic [11:0] REG_COMPLETED = 12'h007;
  localparam logic [11:0] REG_LIMIT_BASE = 12'h010;
  localparam logic [11:0] REG_USER_DEFERRED_BASE = 12'h020;
  localparam logic [11:0] REG_OCCUPANCY_BASE = 12'h030;
  localparam logic [11:0] REG_STATION_BASE = 12'h200;
  localparam logic [11:0] REG_SEQUENCE_BASE = 12'h400;
  localparam logic [11:0] REG_BITMAP_BASE = 12'h800;
  localparam logic [31:0] ID_VALUE = 32'h464d_0a01;

  // Which unit answers a register address
  typedef enum logic [1:0] {
    OWNER_PORT = 2'd0,
    OWNER_INGRESS = 2'd1,
    OWNER_REPLICATOR = 2'd2,
    OWNER_COMPLETION = 2'd3
  } owner_t;

  function automatic owner_t register_owner(input logic [11:0] address);
    if (address >= REG_STATUS && address <= REG_DROPPED) begin
      return OWNER_INGRESS;
    end
    if (address == REG_COPIES || address == REG_DEFERRED) begin
      return OWNER_REPLICATOR;
    end
    if (address == REG_COMPLETED) begin
      return OWNER_COMPLETION;
    end
    if (address >= REG_LIMIT_BASE && address < REG_OCCUPANCY_BASE + 12'd16) begin
      return OWNER_REPLICATOR;
    end
    if (address >= REG_STATION_BASE && address < REG_SEQUENCE_BASE + 12'd256) begin
      return OWNER_REPLICATOR;
    end
    if (address >= REG_BITMAP_BASE) begin
      return OWNER_REPLICATOR;
    end
    return OWNER_PORT;
  endfunction

endpackage
