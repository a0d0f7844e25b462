// ============================================================================
// regbank_decoder_issue.sv : issue acceptance, clause-end table and E1 stage
// ============================================================================

module regbank_decoder_issue
  import regbank_pkg::*;
(
  input  logic                   core_clk,
  input  logic                   core_rst_n,
  input  logic                   scan_en,

  input  logic                   issue_valid,
  output logic                   issue_ready,
  input  logic [2:0]             issue_warp,
  input  logic [6:0]             issue_index,
  input  logic [LANES-1:0]       issue_active_mask,
  input  logic                   issue_hold,
  input  logic [WARPS-1:0]       blocked,
  input  logic                   replay_valid,
  input  logic [2:0]             replay_warp,

  input  logic                   fill_accept,
  input  logic [6:0]             fill_index,
  input  logic                   fill_clause_end,

  input  logic [WARPS*7-1:0]     warp_base,

  output logic                   read_enable,
  output logic [6:0]             read_address,

  output logic [2:0]             e0_warp,

  output logic                   e1_valid,
  output logic                   e1_start,
  output logic [2:0]             e1_warp,
  output logic [6:0]             e1_index,
  output logic [LANES-1:0]       e1_active_mask,
  output logic [6:0]             e1_base
);

  // --------------------------------------------------------------------------
  // Clause-end table
  // --------------------------------------------------------------------------

  // Shadows bit 127 of the clause buffer, so it keeps its contents through
  // reset like the macros do.
  logic [CLAUSE_ROWS-1:0] clause_end_table;
  logic                   clause_end;

  always_ff @(posedge core_clk) begin
    if (fill_accept) begin
      clause_end_table[fill_index] <= fill_clause_end;
    end
  end

  assign clause_end = clause_end_table[issue_index];

  // --------------------------------------------------------------------------
  // Acceptance and issue_ready
  // --------------------------------------------------------------------------

  logic accept;
  logic accept_live;

  assign accept      = issue_valid & issue_ready;
  assign accept_live = accept & ~blocked[issue_warp];

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      issue_ready <= 1'b0;
    end else begin
      issue_ready <= ~(accept & issue_hold & clause_end);
    end
  end

  // --------------------------------------------------------------------------
  // Clause-start tracking
  // --------------------------------------------------------------------------

  // Tracked for each warp, because a replayed warp's clause may already have
  // ended while another warp's clause runs. A bundle cancelled at acceptance
  // leaves the state alone, and a replay wins over an acceptance at one edge.
  logic [WARPS-1:0] warp_start;
  logic             start;

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      warp_start <= '1;
    end else begin
      for (int w = 0; w < WARPS; w++) begin
        if (replay_valid & (replay_warp == 3'(w))) begin
          warp_start[w] <= 1'b1;
        end else if (accept_live & (issue_warp == 3'(w))) begin
          warp_start[w] <= clause_end;
        end
      end
    end
  end

  assign start = warp_start[issue_warp];

  // --------------------------------------------------------------------------
  // E0 registers
  // --------------------------------------------------------------------------

  logic                 e0_clock;
  logic                 e0_valid;
  logic                 e0_start;
  logic [6:0]           e0_index;
  logic [LANES-1:0]     e0_active_mask;
  logic                 e0_kill;

  regbank_clock_gate u_e0_gate (
    .clock       (core_clk),
    .enable      (accept),
    .test_enable (scan_en),
    .gated_clock (e0_clock)
  );

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      e0_valid <= 1'b0;
    end else begin
      e0_valid <= accept_live;
    end
  end

  always_ff @(posedge e0_clock) begin
    e0_start       <= start;
    e0_warp        <= issue_warp;
    e0_index       <= issue_index;
    e0_active_mask <= issue_active_mask;
  end

  assign read_enable  = e0_valid;
  assign read_address = e0_index;

  // --------------------------------------------------------------------------
  // E1 registers
  // --------------------------------------------------------------------------

  // A replay registered at E2 cancels the younger bundles of its warp while
  // they stand in E0 and E1.
  logic e1_valid_held;
  logic e1_kill;

  assign e0_kill = replay_valid & (replay_warp == e0_warp);
  assign e1_kill = replay_valid & (replay_warp == e1_warp);

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      e1_valid_held <= 1'b0;
    end else begin
      e1_valid_held <= e0_valid & ~e0_kill;
    end
  end

  always_ff @(posedge core_clk) begin
    e1_start       <= e0_start;
    e1_warp        <= e0_warp;
    e1_index       <= e0_index;
    e1_active_mask <= e0_active_mask;
    e1_base        <= warp_base[7*e0_warp +: 7];
  end

  assign e1_valid = e1_valid_held & ~e1_kill;

endmodule
