// ============================================================================
// regbank_slice.sv : lane-slice partition for one lane quad
// ============================================================================

module regbank_slice
  import regbank_pkg::*;
(
  input  logic                     core_clk,
  input  logic                     core_rst_n,
  input  logic                     scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [SLICE_SCAN-1:0]    scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [SLICE_SCAN-1:0]    scan_out,
  input  logic [1:0]               slice_index,

  input  logic [BCAST_W-1:0]       bcast_in,
  output logic [BCAST_W-1:0]       bcast_out,

  input  logic [RET_IN_W-1:0]      ret_in_data,
  input  logic [RET_MASK_W-1:0]    ret_in_mask,
  input  logic [RET_CTRL_W-1:0]    ret_in_ctrl,
  output logic [RET_OUT_W-1:0]     ret_out_data,
  output logic [RET_MASK_OUT-1:0]  ret_out_mask,
  output logic [RET_CTRL_W-1:0]    ret_out_ctrl,

  input  logic [CHAIN_W-1:0]       chain_in,
  output logic [CHAIN_W-1:0]       chain_out,

  output logic [127:0]             operand0,
  output logic [127:0]             operand1,
  output logic [127:0]             operand2,
  output logic                     operand_valid,
  input  logic [127:0]             result0,
  input  logic [127:0]             result1,
  input  logic [3:0]               result0_mask,
  input  logic [3:0]               result1_mask,

  output logic [31:0]              debug_data,
  output logic                     debug_valid
);

  localparam int SLICE_BITS = SLICE_LANES * 32;

  // ---------------------------------------------------------------- feedthroughs

  return_ctrl_t return_ctrl;

  assign return_ctrl  = ret_in_ctrl;
  assign bcast_out    = bcast_in;
  assign ret_out_data = ret_in_data[RET_IN_W-1:SLICE_BITS];
  assign ret_out_mask = ret_in_mask[RET_MASK_W-1:SLICE_LANES];
  assign ret_out_ctrl = return_ctrl;

  // Scan chains are stitched in the layout.
  assign scan_out = '0;

  // ---------------------------------------------------------------- broadcast tap and decode

  logic [BANKS-1:0]                 bank_read_enable;
  logic [BANKS-1:0][6:0]            bank_read_row;
  logic                             bundle_valid;
  logic [SLICE_LANES-1:0]           lane_load;
  logic [2:0][BANKS-1:0]            bank_select;
  logic [2:0][TEMPS_PER_LANE-1:0]   temp_select;
  logic [2:0][31:0]                 constant_value;
  write_target_t [1:0]              entry_target;
  logic                             debug_load;
  logic [BANKS*SLICE_LANES-1:0]     debug_select;

  regbank_slice_decode u_decode (
    .core_clk         (core_clk),
    .core_rst_n       (core_rst_n),
    .slice_index      (slice_index),
    .broadcast        (bcast_in),
    .bank_read_enable (bank_read_enable),
    .bank_read_row    (bank_read_row),
    .bundle_valid     (bundle_valid),
    .lane_load        (lane_load),
    .bank_select      (bank_select),
    .temp_select      (temp_select),
    .constant_value   (constant_value),
    .write_target     (entry_target),
    .debug_load       (debug_load),
    .debug_select     (debug_select)
  );

  // ---------------------------------------------------------------- write path

  write_target_t [1:0]                 write_target;
  logic [1:0][SLICE_LANES-1:0]         lane_write;
  logic [1:0][SLICE_BITS-1:0]          result_data;
  logic [BANKS-1:0][SLICE_LANES-1:0]   bank_write_lanes;
  logic [BANKS-1:0][6:0]               bank_write_row;
  logic [BANKS-1:0][SLICE_BITS-1:0]    bank_write_data;

  regbank_slice_write u_write (
    .core_clk         (core_clk),
    .core_rst_n       (core_rst_n),
    .entry_target     (entry_target),
    .entry_lanes      (lane_load),
    .result_in        ({result1, result0}),
    .result_mask_in   ({result1_mask, result0_mask}),
    .return_valid_in  (return_ctrl.valid),
    .return_bank_in   (return_ctrl.bank),
    .return_row_in    (return_ctrl.row),
    .return_data_in   (ret_in_data[SLICE_BITS-1:0]),
    .return_mask_in   (ret_in_mask[SLICE_LANES-1:0]),
    .write_target     (write_target),
    .lane_write       (lane_write),
    .result_data      (result_data),
    .bank_write_lanes (bank_write_lanes),
    .bank_write_row   (bank_write_row),
    .bank_write_data  (bank_write_data),
    .chain_in         (chain_in),
    .chain_out        (chain_out)
  );

  // ---------------------------------------------------------------- banks

  logic [BANKS-1:0][SLICE_BITS-1:0] bank_data;

  for (genvar bank = 0; bank < BANKS; bank++) begin : g_bank
    regbank_slice_bank u_bank (
      .core_clk    (core_clk),
      .scan_en     (scan_en),
      .read_enable (bank_read_enable[bank]),
      .read_row    (bank_read_row[bank]),
      .read_data   (bank_data[bank]),
      .write_lanes (bank_write_lanes[bank]),
      .write_row   (bank_write_row[bank]),
      .write_data  (bank_write_data[bank])
    );
  end

  // ---------------------------------------------------------------- temporaries

  logic [2:0][SLICE_BITS-1:0] temp_value;

  regbank_slice_temps u_temps (
    .core_clk     (core_clk),
    .core_rst_n   (core_rst_n),
    .scan_en      (scan_en),
    .write_target (write_target),
    .lane_write   (lane_write),
    .result_data  (result_data),
    .temp_select  (temp_select),
    .temp_value   (temp_value)
  );

  // ---------------------------------------------------------------- operands (E6)

  logic [2:0][SLICE_BITS-1:0] operand;

  for (genvar slot = 0; slot < 3; slot++) begin : g_slot
    regbank_slice_operand u_operand (
      .core_clk       (core_clk),
      .scan_en        (scan_en),
      .lane_load      (lane_load),
      .bank_select    (bank_select[slot]),
      .bank_data      (bank_data),
      .temp_value     (temp_value[slot]),
      .constant_value (constant_value[slot]),
      .operand        (operand[slot])
    );
  end

  assign operand0 = operand[0];
  assign operand1 = operand[1];
  assign operand2 = operand[2];

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      operand_valid <= 1'b0;
    end else begin
      operand_valid <= bundle_valid;
    end
  end

  // ---------------------------------------------------------------- debug word (E6)

  logic [31:0] debug_word;
  logic        debug_clock;

  always_comb begin
    debug_word = '0;
    for (int bank = 0; bank < BANKS; bank++) begin
      for (int lane = 0; lane < SLICE_LANES; lane++) begin
        debug_word = debug_word
                     | (bank_data[bank][32*lane +: 32] & {32{debug_select[bank*SLICE_LANES+lane]}});
      end
    end
  end

  regbank_clock_gate u_debug_gate (
    .clock       (core_clk),
    .enable      (debug_load),
    .test_enable (scan_en),
    .gated_clock (debug_clock)
  );

  always_ff @(posedge debug_clock) begin
    debug_data <= debug_word;
  end

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      debug_valid <= 1'b0;
    end else begin
      debug_valid <= debug_load;
    end
  end

endmodule
