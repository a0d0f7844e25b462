// ============================================================================
// regbank_decoder_scoreboard.sv : pending registers, replay and blocked warps
// ============================================================================

module regbank_decoder_scoreboard
  import regbank_pkg::*;
(
  input  logic                   core_clk,
  input  logic                   core_rst_n,

  input  logic [2:0]             e0_warp,
  input  logic                   e1_valid,
  input  logic                   e1_start,
  input  logic [2:0]             e1_warp,
  input  logic [6:0]             e1_index,
  input  logic [2:0]             e2_warp,
  input  slot_t [2:0]            read_slot,
  input  slot_t [1:0]            write_slot,
  input  logic                   ll_valid,
  input  logic [5:0]             ll_register,

  // Bank and row are the slices' own.
  // verilator lint_off UNUSEDSIGNAL
  input  return_ctrl_t           ret_ctrl,
  // verilator lint_on UNUSEDSIGNAL

  output logic                   issue_replay_valid,
  output logic [2:0]             issue_replay_warp,
  output logic [6:0]             issue_replay_index,
  output logic [WARPS-1:0]       issue_blocked,
  output logic                   hit_outside_start
);

  // --------------------------------------------------------------------------
  // Set and clear at R2 and E2
  // --------------------------------------------------------------------------

  // The pending and waiting flops trail the architectural state by one edge.
  // The clear registered at R2 and the set registered at E2 are applied on
  // top of them, so the check never waits for a decode of either.
  logic        clear_valid;
  logic [2:0]  clear_warp;
  logic [5:0]  clear_register;
  logic        set_valid;
  logic [5:0]  set_register;

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      clear_valid <= 1'b0;
      set_valid   <= 1'b0;
    end else begin
      clear_valid <= ret_ctrl.valid;
      set_valid   <= e1_valid & ll_valid;
    end
  end

  always_ff @(posedge core_clk) begin
    clear_warp     <= ret_ctrl.warp;
    clear_register <= ret_ctrl.register_index;
    set_register   <= ll_register;
  end

  // A bundle whose own hit was registered at E2 is cancelled, so its set
  // is dropped here.
  logic                         set_live;
  logic [WARPS-1:0][63:0]       clear_mask;
  logic [WARPS-1:0][63:0]       set_mask;

  assign set_live = set_valid & ~issue_replay_valid;

  always_comb begin
    for (int w = 0; w < WARPS; w++) begin
      for (int r = 0; r < 64; r++) begin
        clear_mask[w][r] = clear_valid & (clear_warp == 3'(w)) & (clear_register == 6'(r));
        set_mask[w][r]   = set_live & (e2_warp == 3'(w)) & (set_register == 6'(r));
      end
    end
  end

  // --------------------------------------------------------------------------
  // Pending bits
  // --------------------------------------------------------------------------

  logic [WARPS-1:0][63:0] pending_held;
  logic [WARPS-1:0][63:0] pending;

  assign pending = (pending_held & ~clear_mask) | set_mask;

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      pending_held <= '0;
    end else begin
      pending_held <= pending;
    end
  end

  // --------------------------------------------------------------------------
  // Check at E2
  // --------------------------------------------------------------------------

  // Read slots, write slots and the long-latency destination, in that order
  localparam int NAMES = 6;

  logic [NAMES-1:0]       named;
  logic [NAMES-1:0][5:0]  named_register;
  logic [63:0]            warp_pending;
  logic                   warp_clear;
  logic                   warp_set;
  logic [NAMES-1:0]       named_hit;
  logic                   hit;
  logic                   replay;

  assign named[0] = read_slot[0].kind == READ_BANK;
  assign named[1] = read_slot[1].kind == READ_BANK;
  assign named[2] = read_slot[2].kind == READ_BANK;
  assign named[3] = write_slot[0].kind == WRITE_BANK;
  assign named[4] = write_slot[1].kind == WRITE_BANK;
  assign named[5] = ll_valid;

  assign named_register[0] = read_slot[0].index;
  assign named_register[1] = read_slot[1].index;
  assign named_register[2] = read_slot[2].index;
  assign named_register[3] = write_slot[0].index;
  assign named_register[4] = write_slot[1].index;
  assign named_register[5] = ll_register;

  // The warp's bits are selected a cycle early, and the clear and set of
  // this edge are compared with each name, to keep both off the path from
  // the macros.
  always_ff @(posedge core_clk) begin
    warp_pending <= pending[e0_warp];
  end

  assign warp_clear = clear_valid & (clear_warp == e1_warp);
  assign warp_set   = set_live & (e2_warp == e1_warp);

  always_comb begin
    for (int n = 0; n < NAMES; n++) begin
      named_hit[n] = named[n]
                   & ((warp_pending[named_register[n]] & ~(warp_clear & (clear_register == named_register[n])))
                    | (warp_set & (set_register == named_register[n])));
    end
  end

  assign hit    = |named_hit;
  assign replay = e1_valid & e1_start & hit;

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      issue_replay_valid <= 1'b0;
      issue_replay_warp  <= '0;
      issue_replay_index <= '0;
      hit_outside_start  <= 1'b0;
    end else begin
      issue_replay_valid <= replay;
      hit_outside_start  <= e1_valid & ~e1_start & hit;
      if (replay) begin
        issue_replay_warp  <= e1_warp;
        issue_replay_index <= e1_index;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Blocked warps
  // --------------------------------------------------------------------------

  // Each warp keeps the registers of its one replay. A blocked warp runs no
  // check until its list is empty, so a replay never finds a list in use.
  logic [WARPS-1:0][NAMES-1:0]       waiting_held;
  logic [WARPS-1:0][NAMES-1:0][5:0]  waiting_register;
  logic [WARPS-1:0][NAMES-1:0]       waiting;

  // A clear at the edge that registers the replay wins, because no later
  // return would clear that register again.
  always_comb begin
    for (int w = 0; w < WARPS; w++) begin
      for (int n = 0; n < NAMES; n++) begin
        waiting[w][n] = waiting_held[w][n]
                      & ~(clear_valid & (clear_warp == 3'(w)) & (clear_register == waiting_register[w][n]));
      end
    end
  end

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      waiting_held <= '0;
    end else begin
      for (int w = 0; w < WARPS; w++) begin
        if (replay & (e1_warp == 3'(w))) begin
          waiting_held[w] <= named_hit;
        end else begin
          waiting_held[w] <= waiting[w];
        end
      end
    end
  end

  // The names are loaded into any empty list of the warp, which keeps the
  // hit off their enables.
  always_ff @(posedge core_clk) begin
    for (int w = 0; w < WARPS; w++) begin
      if (~|waiting_held[w] & (e1_warp == 3'(w))) begin
        waiting_register[w] <= named_register;
      end
    end
  end

  // Taken from the held lists alone, so the output leaves a register stage
  // and falls one edge after the last clear.
  always_comb begin
    for (int w = 0; w < WARPS; w++) begin
      issue_blocked[w] = |waiting_held[w];
    end
  end

endmodule
