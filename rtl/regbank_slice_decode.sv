// ============================================================================
// regbank_slice_decode.sv : broadcast tap and operand select decode
// ============================================================================

module regbank_slice_decode
  import regbank_pkg::*;
(
  input  logic                                core_clk,
  input  logic                                core_rst_n,
  input  logic [1:0]                          slice_index,
  input  broadcast_t                          broadcast,

  output logic [BANKS-1:0]                    bank_read_enable,
  output logic [BANKS-1:0][6:0]               bank_read_row,

  output logic                                bundle_valid,
  output logic [SLICE_LANES-1:0]              lane_load,
  output logic [2:0][BANKS-1:0]               bank_select,
  output logic [2:0][TEMPS_PER_LANE-1:0]      temp_select,
  output logic [2:0][31:0]                    constant_value,
  output write_target_t [1:0]                 write_target,

  output logic                                debug_load,
  output logic [BANKS*SLICE_LANES-1:0]        debug_select
);

  // ---------------------------------------------------------------- broadcast tap (E4)

  broadcast_t tap;

  always_ff @(posedge core_clk) begin
    tap <= broadcast;
    if (!core_rst_n) begin
      tap.valid       <= 1'b0;
      tap.debug_valid <= 1'b0;
    end
  end

  // ---------------------------------------------------------------- bank read ports (E5)

  logic [BANKS-1:0] bundle_read;
  logic [BANKS-1:0] debug_read;

  always_comb begin
    for (int bank = 0; bank < BANKS; bank++) begin
      bundle_read[bank]      = tap.valid && tap.read_enable[bank];
      debug_read[bank]       = tap.debug_valid && tap.debug_bank == bank[1:0];
      bank_read_enable[bank] = bundle_read[bank] || debug_read[bank];
      bank_read_row[bank]    = bundle_read[bank] ? tap.read_row[bank] : tap.debug_row;
    end
  end

  // ---------------------------------------------------------------- operand selects (E5)

  // Selects are one-hot, so that the path from the bank outputs to the operand
  // registers is a single AND-OR level. A temporary beyond TEMPS_PER_LANE sets
  // no select and reads as 0.
  always_ff @(posedge core_clk) begin
    for (int slot = 0; slot < 3; slot++) begin
      for (int bank = 0; bank < BANKS; bank++) begin
        bank_select[slot][bank] <= tap.source[slot].kind == READ_BANK
                                   && tap.source[slot].select[1:0] == bank[1:0];
      end

      for (int temp = 0; temp < TEMPS_PER_LANE; temp++) begin
        temp_select[slot][temp] <= tap.source[slot].kind == READ_TEMP
                                   && tap.source[slot].select == temp[3:0];
      end

      case (tap.source[slot].kind)
        READ_UNIFORM:   constant_value[slot] <= tap.source[slot].select[0]
                                                ? tap.uniform_data[63:32]
                                                : tap.uniform_data[31:0];
        READ_IMMEDIATE: constant_value[slot] <= tap.immediate;
        default:        constant_value[slot] <= '0;
      endcase
    end
  end

  // ---------------------------------------------------------------- lanes and write targets (E5)

  always_ff @(posedge core_clk) begin
    bundle_valid <= tap.valid;
    lane_load    <= tap.valid ? tap.active_mask[slice_index*SLICE_LANES +: SLICE_LANES] : '0;
    write_target <= tap.target;
    if (!tap.valid) begin
      write_target[0].kind <= WRITE_NONE;
      write_target[1].kind <= WRITE_NONE;
    end

    if (!core_rst_n) begin
      bundle_valid         <= 1'b0;
      lane_load            <= '0;
      write_target[0].kind <= WRITE_NONE;
      write_target[1].kind <= WRITE_NONE;
    end
  end

  // ---------------------------------------------------------------- debug read (E5)

  always_ff @(posedge core_clk) begin
    debug_load <= tap.debug_valid;
    for (int bank = 0; bank < BANKS; bank++) begin
      for (int lane = 0; lane < SLICE_LANES; lane++) begin
        debug_select[bank*SLICE_LANES+lane] <= tap.debug_bank == bank[1:0]
                                               && tap.debug_lane[1:0] == lane[1:0];
      end
    end

    if (!core_rst_n) begin
      debug_load <= 1'b0;
    end
  end

endmodule
