// ============================================================================
// regbank_decoder.sv : decoder partition
// ============================================================================

module regbank_decoder
  import regbank_pkg::*;
(
  input  logic                     core_clk,
  input  logic                     core_rst_n,
  input  logic                     scan_en,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [DECODER_SCAN-1:0]  scan_in,
  // verilator lint_on UNUSEDSIGNAL
  output logic [DECODER_SCAN-1:0]  scan_out,

  // ---------------------------------------------------------------- issue
  input  logic                     issue_valid,
  output logic                     issue_ready,
  input  logic [2:0]               issue_warp,
  input  logic [6:0]               issue_index,
  input  logic [LANES-1:0]         issue_active_mask,
  output logic                     issue_replay_valid,
  output logic [2:0]               issue_replay_warp,
  output logic [6:0]               issue_replay_index,
  output logic [WARPS-1:0]         issue_blocked,

  // ---------------------------------------------------------------- fill
  input  logic                     fill_valid,
  output logic                     fill_ready,
  input  logic [6:0]               fill_index,
  input  logic [127:0]             fill_data,

  // ---------------------------------------------------------------- partition buses
  output logic [BCAST_W-1:0]       bcast_out,
  input  logic [RET_CTRL_W-1:0]    ret_ctrl,
  input  logic [CHAIN_W-1:0]       chain_in,
  input  logic [WARPS*7-1:0]       warp_base,
  input  logic                     issue_hold,

  // ---------------------------------------------------------------- debug read
  input  logic                     debug_request,
  input  logic [2:0]               debug_warp,
  input  logic [5:0]               debug_register,
  input  logic [3:0]               debug_lane,
  output logic                     debug_taken,

  // ---------------------------------------------------------------- conflict event
  output logic                     conflict_valid,
  output logic [2:0]               conflict_kind,
  output logic [2:0]               conflict_warp,
  output logic [6:0]               conflict_index
);

  // Chains are stitched in the layout.
  assign scan_out = '0;

  // --------------------------------------------------------------------------
  // Issue and clause buffer (E0, E1)
  // --------------------------------------------------------------------------

  logic               fill_accept;
  logic               buffer_read;
  logic [6:0]         buffer_address;

  // The reserved fields are never read, and the clause-end bit is taken
  // from the table at E0 instead.
  // verilator lint_off UNUSEDSIGNAL
  bundle_t            bundle;
  // verilator lint_on UNUSEDSIGNAL
  slot_t [2:0]        bundle_read;
  slot_t [1:0]        bundle_write;

  assign bundle_read  = {bundle.read2, bundle.read1, bundle.read0};
  assign bundle_write = {bundle.write1, bundle.write0};

  logic [2:0]         e0_warp;
  logic               e1_valid;
  logic               e1_start;
  logic [2:0]         e1_warp;
  logic [6:0]         e1_index;
  logic [LANES-1:0]   e1_active_mask;
  logic [6:0]         e1_base;

  regbank_decoder_issue u_issue (
    .core_clk          (core_clk),
    .core_rst_n        (core_rst_n),
    .scan_en           (scan_en),
    .issue_valid       (issue_valid),
    .issue_ready       (issue_ready),
    .issue_warp        (issue_warp),
    .issue_index       (issue_index),
    .issue_active_mask (issue_active_mask),
    .issue_hold        (issue_hold),
    .blocked           (issue_blocked),
    .replay_valid      (issue_replay_valid),
    .replay_warp       (issue_replay_warp),
    .fill_accept       (fill_accept),
    .fill_index        (fill_index),
    .fill_clause_end   (fill_data[127]),
    .warp_base         (warp_base),
    .read_enable       (buffer_read),
    .read_address      (buffer_address),
    .e0_warp           (e0_warp),
    .e1_valid          (e1_valid),
    .e1_start          (e1_start),
    .e1_warp           (e1_warp),
    .e1_index          (e1_index),
    .e1_active_mask    (e1_active_mask),
    .e1_base           (e1_base)
  );

  regbank_decoder_clause_buffer u_clause_buffer (
    .core_clk     (core_clk),
    .core_rst_n   (core_rst_n),
    .scan_en      (scan_en),
    .fill_valid   (fill_valid),
    .fill_ready   (fill_ready),
    .fill_index   (fill_index),
    .fill_data    (fill_data),
    .fill_accept  (fill_accept),
    .read_enable  (buffer_read),
    .read_address (buffer_address),
    .bundle       (bundle)
  );

  // --------------------------------------------------------------------------
  // Scoreboard and slot decode (E2)
  // --------------------------------------------------------------------------

  logic                   hit_outside_start;

  logic                   e2_valid;
  logic [2:0]             e2_warp;
  logic [6:0]             e2_index;
  logic [LANES-1:0]       e2_active_mask;
  logic [31:0]            e2_immediate;
  logic [BANKS-1:0]       read_enable;
  logic [BANKS-1:0][6:0]  read_row;
  read_source_t [2:0]     source;
  write_target_t [1:0]    target;
  logic                   read_conflict;
  logic                   write_conflict;
  logic                   uniform_write;
  logic [2:0]             uniform_word;
  logic                   uniform_half;

  regbank_decoder_scoreboard u_scoreboard (
    .core_clk           (core_clk),
    .core_rst_n         (core_rst_n),
    .e0_warp            (e0_warp),
    .e1_valid           (e1_valid),
    .e1_start           (e1_start),
    .e1_warp            (e1_warp),
    .e1_index           (e1_index),
    .e2_warp            (e2_warp),
    .read_slot          (bundle_read),
    .write_slot         (bundle_write),
    .ll_valid           (bundle.ll_valid),
    .ll_register        (bundle.ll_register),
    .ret_ctrl           (ret_ctrl),
    .issue_replay_valid (issue_replay_valid),
    .issue_replay_warp  (issue_replay_warp),
    .issue_replay_index (issue_replay_index),
    .issue_blocked      (issue_blocked),
    .hit_outside_start  (hit_outside_start)
  );

  regbank_decoder_slots u_slots (
    .core_clk         (core_clk),
    .core_rst_n       (core_rst_n),
    .e1_valid         (e1_valid),
    .e1_warp          (e1_warp),
    .e1_index         (e1_index),
    .e1_active_mask   (e1_active_mask),
    .e1_base          (e1_base),
    .bundle_read      (bundle_read),
    .bundle_write     (bundle_write),
    .bundle_immediate (bundle.immediate),
    .e2_valid         (e2_valid),
    .e2_warp          (e2_warp),
    .e2_index         (e2_index),
    .e2_active_mask   (e2_active_mask),
    .e2_immediate     (e2_immediate),
    .read_enable      (read_enable),
    .read_row         (read_row),
    .source           (source),
    .target           (target),
    .read_conflict    (read_conflict),
    .write_conflict   (write_conflict),
    .uniform_write    (uniform_write),
    .uniform_word     (uniform_word),
    .uniform_half     (uniform_half)
  );

  // --------------------------------------------------------------------------
  // Uniform registers and launch (E3)
  // --------------------------------------------------------------------------

  // A bundle that hit on its clause start at E2 is cancelled here.
  logic         launch;
  logic [63:0]  uniform_data;
  broadcast_t   broadcast;

  assign launch = e2_valid & ~issue_replay_valid;

  regbank_decoder_uniform u_uniform (
    .core_clk    (core_clk),
    .core_rst_n  (core_rst_n),
    .scan_en     (scan_en),
    .read_enable (e1_valid),
    .read_warp   (e1_warp),
    .read_word   (bundle.uniform_word),
    .read_data   (uniform_data),
    .launch      (launch),
    .write_valid (uniform_write),
    .write_warp  (e2_warp),
    .write_word  (uniform_word),
    .write_half  (uniform_half),
    .chain_in    (chain_in)
  );

  regbank_decoder_launch u_launch (
    .core_clk          (core_clk),
    .core_rst_n        (core_rst_n),
    .scan_en           (scan_en),
    .launch            (launch),
    .e2_warp           (e2_warp),
    .e2_index          (e2_index),
    .e2_active_mask    (e2_active_mask),
    .e2_immediate      (e2_immediate),
    .read_enable       (read_enable),
    .read_row          (read_row),
    .source            (source),
    .target            (target),
    .read_conflict     (read_conflict),
    .write_conflict    (write_conflict),
    .hit_outside_start (hit_outside_start),
    .uniform_data      (uniform_data),
    .warp_base         (warp_base),
    .debug_request     (debug_request),
    .debug_warp        (debug_warp),
    .debug_register    (debug_register),
    .debug_lane        (debug_lane),
    .debug_taken       (debug_taken),
    .broadcast         (broadcast),
    .conflict_valid    (conflict_valid),
    .conflict_kind     (conflict_kind),
    .conflict_warp     (conflict_warp),
    .conflict_index    (conflict_index)
  );

  assign bcast_out = broadcast;

endmodule
