// ============================================================================
// regbank_decoder_launch.sv : broadcast launch, debug read and conflict event
// ============================================================================

module regbank_decoder_launch
  import regbank_pkg::*;
(
  input  logic                        core_clk,
  input  logic                        core_rst_n,
  input  logic                        scan_en,

  input  logic                        launch,
  input  logic [2:0]                  e2_warp,
  input  logic [6:0]                  e2_index,
  input  logic [LANES-1:0]            e2_active_mask,
  input  logic [31:0]                 e2_immediate,
  input  logic [BANKS-1:0]            read_enable,
  input  logic [BANKS-1:0][6:0]       read_row,
  input  read_source_t [2:0]          source,
  input  write_target_t [1:0]         target,
  input  logic                        read_conflict,
  input  logic                        write_conflict,
  input  logic                        hit_outside_start,
  input  logic [63:0]                 uniform_data,

  input  logic [WARPS*7-1:0]          warp_base,
  input  logic                        debug_request,
  input  logic [2:0]                  debug_warp,
  input  logic [5:0]                  debug_register,
  input  logic [3:0]                  debug_lane,
  output logic                        debug_taken,

  output broadcast_t                  broadcast,

  output logic                        conflict_valid,
  output logic [2:0]                  conflict_kind,
  output logic [2:0]                  conflict_warp,
  output logic [6:0]                  conflict_index
);

  // --------------------------------------------------------------------------
  // Debug read insertion
  // --------------------------------------------------------------------------

  // The request is still high at the edge after debug_taken, so a second
  // take is held off for that edge.
  logic take;
  logic bank_busy;

  assign bank_busy = launch & read_enable[debug_register[1:0]];
  assign take      = debug_request & ~debug_taken & ~bank_busy;

  // --------------------------------------------------------------------------
  // Control registers
  // --------------------------------------------------------------------------

  logic              valid;
  logic [BANKS-1:0]  bank_read;
  logic [1:0][1:0]   target_kind;

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      valid          <= 1'b0;
      bank_read      <= '0;
      target_kind[0] <= WRITE_NONE;
      target_kind[1] <= WRITE_NONE;
      debug_taken    <= 1'b0;
    end else begin
      valid          <= launch;
      bank_read      <= read_enable & {BANKS{launch}};
      target_kind[0] <= launch ? target[0].kind : WRITE_NONE;
      target_kind[1] <= launch ? target[1].kind : WRITE_NONE;
      debug_taken    <= take;
    end
  end

  // --------------------------------------------------------------------------
  // Bundle data
  // --------------------------------------------------------------------------

  logic                   bundle_clock;
  logic [LANES-1:0]       active_mask;
  logic [BANKS-1:0][6:0]  row;
  read_source_t [2:0]     read_source;
  logic [1:0][1:0]        target_bank;
  logic [1:0][6:0]        target_row;
  logic [1:0][3:0]        target_temp;
  logic [63:0]            uniform;
  logic [31:0]            immediate;

  regbank_clock_gate u_bundle_gate (
    .clock       (core_clk),
    .enable      (launch),
    .test_enable (scan_en),
    .gated_clock (bundle_clock)
  );

  always_ff @(posedge bundle_clock) begin
    active_mask    <= e2_active_mask;
    row            <= read_row;
    read_source    <= source;
    target_bank[0] <= target[0].bank;
    target_bank[1] <= target[1].bank;
    target_row[0]  <= target[0].row;
    target_row[1]  <= target[1].row;
    target_temp[0] <= target[0].temp;
    target_temp[1] <= target[1].temp;
    uniform        <= uniform_data;
    immediate      <= e2_immediate;
  end

  // --------------------------------------------------------------------------
  // Debug data
  // --------------------------------------------------------------------------

  logic        debug_clock;
  logic [1:0]  debug_bank;
  logic [6:0]  debug_row;
  logic [3:0]  debug_lane_held;

  regbank_clock_gate u_debug_gate (
    .clock       (core_clk),
    .enable      (take),
    .test_enable (scan_en),
    .gated_clock (debug_clock)
  );

  always_ff @(posedge debug_clock) begin
    debug_bank      <= debug_register[1:0];
    debug_row       <= warp_base[7*debug_warp +: 7] + 7'(debug_register[5:2]);
    debug_lane_held <= debug_lane;
  end

  // --------------------------------------------------------------------------
  // Broadcast
  // --------------------------------------------------------------------------

  always_comb begin
    broadcast.valid       = valid;
    broadcast.active_mask = active_mask;
    broadcast.read_enable = bank_read;
    broadcast.read_row    = row;
    broadcast.source      = read_source;
    for (int s = 0; s < 2; s++) begin
      broadcast.target[s].kind = target_kind[s];
      broadcast.target[s].bank = target_bank[s];
      broadcast.target[s].row  = target_row[s];
      broadcast.target[s].temp = target_temp[s];
    end
    broadcast.uniform_data = uniform;
    broadcast.immediate    = immediate;
    broadcast.debug_valid  = debug_taken;
    broadcast.debug_bank   = debug_bank;
    broadcast.debug_row    = debug_row;
    broadcast.debug_lane   = debug_lane_held;
  end

  // --------------------------------------------------------------------------
  // Conflict event
  // --------------------------------------------------------------------------

  logic event_seen;

  assign event_seen = launch & (read_conflict | write_conflict | hit_outside_start);

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      conflict_valid <= 1'b0;
      conflict_kind  <= '0;
      conflict_warp  <= '0;
      conflict_index <= '0;
    end else begin
      conflict_valid <= event_seen;
      if (event_seen) begin
        conflict_kind  <= {hit_outside_start, write_conflict, read_conflict};
        conflict_warp  <= e2_warp;
        conflict_index <= e2_index;
      end
    end
  end

endmodule
