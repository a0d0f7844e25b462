// ============================================================================
// regbank_pkg.sv : sizes, bundle fields and partition buses
// ============================================================================

package regbank_pkg;

  // ---------------------------------------------------------------- sizes
  localparam int TEMPS_PER_LANE = 12;
  localparam int K              = 4;
  localparam int WARPS          = 8;
  localparam int LANES          = 16;
  localparam int SLICES         = 4;
  localparam int SLICE_LANES    = 4;
  localparam int BANKS          = 4;
  localparam int ROWS           = 128;
  localparam int CLAUSE_ROWS    = 128;
  localparam int SLICE_SCAN     = 4;
  localparam int DECODER_SCAN   = 4;
  localparam int TOP_SCAN       = 4;
  localparam int SCAN_CHAINS    = TOP_SCAN + DECODER_SCAN + SLICES * SLICE_SCAN;

  // ---------------------------------------------------------------- slot kinds
  localparam logic [1:0] READ_BANK      = 2'd0;
  localparam logic [1:0] READ_TEMP      = 2'd1;
  localparam logic [1:0] READ_UNIFORM   = 2'd2;
  localparam logic [1:0] READ_IMMEDIATE = 2'd3;

  localparam logic [1:0] WRITE_NONE     = 2'd0;
  localparam logic [1:0] WRITE_BANK     = 2'd1;
  localparam logic [1:0] WRITE_TEMP     = 2'd2;
  localparam logic [1:0] WRITE_UNIFORM  = 2'd3;

  // ---------------------------------------------------------------- bundle
  typedef struct packed {
    logic [1:0] kind;
    logic [5:0] index;
  } slot_t;

  typedef struct packed {
    logic        clause_end;     // 127
    logic [30:0] reserved_hi;    // 126:96
    logic [31:0] immediate;      // 95:64
    logic [12:0] reserved_mid;   // 63:51
    logic [2:0]  uniform_word;   // 50:48
    logic        reserved_lo;    // 47
    logic        ll_valid;       // 46
    logic [5:0]  ll_register;    // 45:40
    slot_t       write1;         // 39:32
    slot_t       write0;         // 31:24
    slot_t       read2;          // 23:16
    slot_t       read1;          // 15:8
    slot_t       read0;          // 7:0
  } bundle_t;

  // ---------------------------------------------------------------- broadcast
  // Launched by the decoder at E3, registered by every slice at E4 and by
  // the top's east column at E4.
  typedef struct packed {
    logic [1:0] kind;            // READ_*
    logic [3:0] select;          // bank in [1:0], temporary, or half in [0]
  } read_source_t;

  typedef struct packed {
    logic [1:0] kind;            // WRITE_*
    logic [1:0] bank;
    logic [6:0] row;
    logic [3:0] temp;            // temporary, or uniform half in [0]
  } write_target_t;

  typedef struct packed {
    logic                valid;
    logic [LANES-1:0]    active_mask;
    logic [BANKS-1:0]    read_enable;
    logic [BANKS-1:0][6:0] read_row;
    read_source_t [2:0]  source;
    write_target_t [1:0] target;
    logic [63:0]         uniform_data;
    logic [31:0]         immediate;
    logic                debug_valid;
    logic [1:0]          debug_bank;
    logic [6:0]          debug_row;
    logic [3:0]          debug_lane;
  } broadcast_t;

  localparam int BCAST_W = $bits(broadcast_t);

  // ---------------------------------------------------------------- return
  // Launched by the top's east column at R1, registered by every slice and
  // by the decoder at R2.
  typedef struct packed {
    logic       valid;
    logic [1:0] bank;
    logic [6:0] row;
    logic [2:0] warp;
    logic [5:0] register_index;
  } return_ctrl_t;

  localparam int RET_CTRL_W   = $bits(return_ctrl_t);
  localparam int RET_IN_W     = SLICES * SLICE_LANES * 32;
  localparam int RET_OUT_W    = RET_IN_W - SLICE_LANES * 32;
  localparam int RET_MASK_W   = LANES;
  localparam int RET_MASK_OUT = LANES - SLICE_LANES;

  // ---------------------------------------------------------------- uniform chain
  localparam int CHAIN_W = 33;   // valid in [32], data in [31:0]

endpackage
