// ============================================================================
// regbank_slice_write.sv : result and return write path
// ============================================================================

module regbank_slice_write
  import regbank_pkg::*;
(
  input  logic                                  core_clk,
  input  logic                                  core_rst_n,

  input  write_target_t [1:0]                   entry_target,
  input  logic [SLICE_LANES-1:0]                entry_lanes,

  input  logic [1:0][SLICE_LANES*32-1:0]        result_in,
  input  logic [1:0][SLICE_LANES-1:0]           result_mask_in,

  input  logic                                  return_valid_in,
  input  logic [1:0]                            return_bank_in,
  input  logic [6:0]                            return_row_in,
  input  logic [SLICE_LANES*32-1:0]             return_data_in,
  input  logic [SLICE_LANES-1:0]                return_mask_in,

  output write_target_t [1:0]                   write_target,
  output logic [1:0][SLICE_LANES-1:0]           lane_write,
  output logic [1:0][SLICE_LANES*32-1:0]        result_data,

  output logic [BANKS-1:0][SLICE_LANES-1:0]     bank_write_lanes,
  output logic [BANKS-1:0][6:0]                 bank_write_row,
  output logic [BANKS-1:0][SLICE_LANES*32-1:0]  bank_write_data,

  input  logic [CHAIN_W-1:0]                    chain_in,
  output logic [CHAIN_W-1:0]                    chain_out
);

  // ---------------------------------------------------------------- delay line (E6 to E6+K)

  write_target_t [1:0]    line_target [K+1];
  logic [SLICE_LANES-1:0] line_lanes  [K+1];

  always_ff @(posedge core_clk) begin
    line_target[0] <= entry_target;
    line_lanes[0]  <= entry_lanes;
    for (int stage = 1; stage <= K; stage++) begin
      line_target[stage] <= line_target[stage-1];
      line_lanes[stage]  <= line_lanes[stage-1];
    end

    if (!core_rst_n) begin
      for (int stage = 0; stage <= K; stage++) begin
        line_target[stage][0].kind <= WRITE_NONE;
        line_target[stage][1].kind <= WRITE_NONE;
      end
    end
  end

  assign write_target = line_target[K];

  // ---------------------------------------------------------------- result registers (E6+K)

  logic [1:0][SLICE_LANES-1:0] result_mask;

  always_ff @(posedge core_clk) begin
    result_data <= result_in;
    result_mask <= result_mask_in;
  end

  assign lane_write[0] = line_lanes[K] & result_mask[0];
  assign lane_write[1] = line_lanes[K] & result_mask[1];

  // ---------------------------------------------------------------- return tap (R2)

  logic                      return_valid;
  logic [1:0]                return_bank;
  logic [6:0]                return_row;
  logic [SLICE_LANES*32-1:0] return_data;
  logic [SLICE_LANES-1:0]    return_mask;

  always_ff @(posedge core_clk) begin
    return_valid <= return_valid_in;
    return_bank  <= return_bank_in;
    return_row   <= return_row_in;
    return_data  <= return_data_in;
    return_mask  <= return_mask_in;

    if (!core_rst_n) begin
      return_valid <= 1'b0;
    end
  end

  // ---------------------------------------------------------------- bank write select (E6+K+1, R3)

  // Slot 0 takes a bank before slot 1, and a return beat gets only a bank
  // that neither slot names.
  logic [BANKS-1:0] slot0_bank;
  logic [BANKS-1:0] slot1_bank;
  logic [BANKS-1:0] return_hit;

  always_comb begin
    for (int bank = 0; bank < BANKS; bank++) begin
      slot0_bank[bank] = write_target[0].kind == WRITE_BANK
                         && write_target[0].bank == bank[1:0];
      slot1_bank[bank] = write_target[1].kind == WRITE_BANK
                         && write_target[1].bank == bank[1:0];
      return_hit[bank] = return_valid
                         && return_bank == bank[1:0];

      if (slot0_bank[bank]) begin
        bank_write_lanes[bank] = lane_write[0];
        bank_write_row[bank]   = write_target[0].row;
        bank_write_data[bank]  = result_data[0];
      end else if (slot1_bank[bank]) begin
        bank_write_lanes[bank] = lane_write[1];
        bank_write_row[bank]   = write_target[1].row;
        bank_write_data[bank]  = result_data[1];
      end else begin
        bank_write_lanes[bank] = return_hit[bank] ? return_mask : '0;
        bank_write_row[bank]   = return_row;
        bank_write_data[bank]  = return_data;
      end
    end
  end

  // ---------------------------------------------------------------- uniform first-lane chain

  logic                      uniform_slot0;
  logic                      uniform_slot1;
  logic [SLICE_LANES-1:0]    uniform_lanes;
  logic [SLICE_LANES*32-1:0] uniform_data;

  always_comb begin
    uniform_slot0 = write_target[0].kind == WRITE_UNIFORM;
    uniform_slot1 = write_target[1].kind == WRITE_UNIFORM && !uniform_slot0;
    uniform_lanes = '0;
    if (uniform_slot0) begin
      uniform_lanes = lane_write[0];
    end else if (uniform_slot1) begin
      uniform_lanes = lane_write[1];
    end
    uniform_data = uniform_slot0 ? result_data[0] : result_data[1];

    chain_out = chain_in;
    for (int lane = SLICE_LANES - 1; lane >= 0; lane--) begin
      if (uniform_lanes[lane]) begin
        chain_out = {1'b1, uniform_data[32*lane +: 32]};
      end
    end
  end

endmodule
