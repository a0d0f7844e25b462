// ============================================================================
// regbank_slice_operand.sv : operand select and register of one slot
// ============================================================================

module regbank_slice_operand
  import regbank_pkg::*;
(
  input  logic                                  core_clk,
  input  logic                                  scan_en,

  input  logic [SLICE_LANES-1:0]                lane_load,
  input  logic [BANKS-1:0]                      bank_select,
  input  logic [BANKS-1:0][SLICE_LANES*32-1:0]  bank_data,
  input  logic [SLICE_LANES*32-1:0]             temp_value,
  input  logic [31:0]                           constant_value,

  output logic [SLICE_LANES*32-1:0]             operand
);

  // ---------------------------------------------------------------- source select

  // The bank outputs arrive last, so they meet one AND-OR level whose selects
  // come from flops. Every other source is 0 unless selected.
  logic [SLICE_LANES*32-1:0] bank_value;
  logic [SLICE_LANES*32-1:0] operand_next;

  always_comb begin
    bank_value = '0;
    for (int bank = 0; bank < BANKS; bank++) begin
      bank_value = bank_value | (bank_data[bank] & {SLICE_LANES*32{bank_select[bank]}});
    end
    operand_next = bank_value | temp_value | {SLICE_LANES{constant_value}};
  end

  // ---------------------------------------------------------------- lane registers (E6)

  for (genvar lane = 0; lane < SLICE_LANES; lane++) begin : g_lane
    logic        lane_clock;
    logic [31:0] lane_operand;

    regbank_clock_gate u_gate (
      .clock       (core_clk),
      .enable      (lane_load[lane]),
      .test_enable (scan_en),
      .gated_clock (lane_clock)
    );

    always_ff @(posedge lane_clock) begin
      lane_operand <= operand_next[32*lane +: 32];
    end

    assign operand[32*lane +: 32] = lane_operand;
  end

endmodule
