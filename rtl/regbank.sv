// ============================================================================
// regbank.sv : slot-ported register bank, top level
// ============================================================================

module regbank
  import regbank_pkg::*;
(
  input  logic                    core_clk,
  input  logic                    fabric_clk,
  input  logic                    core_rst_n,
  input  logic                    fabric_rst_n,
  input  logic                    scan_en,
  input  logic                    test_mode,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [SCAN_CHAINS-1:0]  scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [SCAN_CHAINS-1:0]  scan_out,

  input  logic                    issue_valid,
  output logic                    issue_ready,
  input  logic [2:0]              issue_warp,
  input  logic [6:0]              issue_index,
  input  logic [LANES-1:0]        issue_active_mask,
  output logic                    issue_replay_valid,
  output logic [2:0]              issue_replay_warp,
  output logic [6:0]              issue_replay_index,
  output logic [WARPS-1:0]        issue_blocked,
  input  logic                    fill_valid,
  output logic                    fill_ready,
  input  logic [6:0]              fill_index,
  input  logic [127:0]            fill_data,

  output logic [127:0]            quad0_operand0,
  output logic [127:0]            quad0_operand1,
  output logic [127:0]            quad0_operand2,
  output logic                    quad0_operand_valid,
  input  logic [127:0]            quad0_result0,
  input  logic [127:0]            quad0_result1,
  input  logic [3:0]              quad0_result0_mask,
  input  logic [3:0]              quad0_result1_mask,

  output logic [127:0]            quad1_operand0,
  output logic [127:0]            quad1_operand1,
  output logic [127:0]            quad1_operand2,
  output logic                    quad1_operand_valid,
  input  logic [127:0]            quad1_result0,
  input  logic [127:0]            quad1_result1,
  input  logic [3:0]              quad1_result0_mask,
  input  logic [3:0]              quad1_result1_mask,

  output logic [127:0]            quad2_operand0,
  output logic [127:0]            quad2_operand1,
  output logic [127:0]            quad2_operand2,
  output logic                    quad2_operand_valid,
  input  logic [127:0]            quad2_result0,
  input  logic [127:0]            quad2_result1,
  input  logic [3:0]              quad2_result0_mask,
  input  logic [3:0]              quad2_result1_mask,

  output logic [127:0]            quad3_operand0,
  output logic [127:0]            quad3_operand1,
  output logic [127:0]            quad3_operand2,
  output logic                    quad3_operand_valid,
  input  logic [127:0]            quad3_result0,
  input  logic [127:0]            quad3_result1,
  input  logic [3:0]              quad3_result0_mask,
  input  logic [3:0]              quad3_result1_mask,

  input  logic                    return_valid,
  output logic                    return_ready,
  input  logic [RET_IN_W-1:0]     return_data,
  input  logic [RET_MASK_W-1:0]   return_mask,
  input  logic [2:0]              return_warp,
  input  logic [5:0]              return_register,

  input  logic                    ahb_hsel,
  input  logic [15:0]             ahb_haddr,
  input  logic [1:0]              ahb_htrans,
  input  logic                    ahb_hwrite,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [2:0]              ahb_hsize,
  input  logic [2:0]              ahb_hburst,
  input  logic [3:0]              ahb_hprot,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [31:0]             ahb_hwdata,
  input  logic                    ahb_hready,
  output logic                    ahb_hreadyout,
  output logic                    ahb_hresp,
  output logic [31:0]             ahb_hrdata
);

  // ------------------------------------------------------------------------
  // Resets
  // ------------------------------------------------------------------------

  logic core_reset_n;
  logic fabric_reset_n;

  regbank_reset_sync u_core_reset_sync (
    .clock       (core_clk),
    .reset_n_in  (core_rst_n),
    .test_mode   (test_mode),
    .reset_n_out (core_reset_n)
  );

  regbank_reset_sync u_fabric_reset_sync (
    .clock       (fabric_clk),
    .reset_n_in  (fabric_rst_n),
    .test_mode   (test_mode),
    .reset_n_out (fabric_reset_n)
  );

  // ------------------------------------------------------------------------
  // Partition buses
  // ------------------------------------------------------------------------

  localparam int QUAD_W = SLICE_LANES * 32;

  broadcast_t                bcast_in     [SLICES];
  broadcast_t                bcast_out    [SLICES];
  logic [RET_IN_W-1:0]       ret_in_data  [SLICES];
  logic [RET_MASK_W-1:0]     ret_in_mask  [SLICES];
  return_ctrl_t              ret_in_ctrl  [SLICES];
  /* verilator lint_off UNUSEDSIGNAL */
  logic [RET_OUT_W-1:0]      ret_out_data [SLICES];
  logic [RET_MASK_OUT-1:0]   ret_out_mask [SLICES];
  /* verilator lint_on UNUSEDSIGNAL */
  return_ctrl_t              ret_out_ctrl [SLICES];
  logic [CHAIN_W-1:0]        chain_in     [SLICES];
  logic [CHAIN_W-1:0]        chain_out    [SLICES];
  logic [SLICES-1:0]         debug_valid;
  logic [SLICES-1:0][31:0]   debug_data;
  logic [RET_IN_W-1:0]       launch_data;
  logic [RET_MASK_W-1:0]     launch_mask;
  return_ctrl_t              launch_ctrl;

  // Links between neighbouring slices
  for (genvar quad = 0; quad < SLICES - 1; quad++) begin : g_link
    assign bcast_in[quad+1]  = bcast_out[quad];
    assign ret_in_data[quad] = {{QUAD_W{1'b0}}, ret_out_data[quad+1]};
    assign ret_in_mask[quad] = {{SLICE_LANES{1'b0}}, ret_out_mask[quad+1]};
    assign ret_in_ctrl[quad] = ret_out_ctrl[quad+1];
    assign chain_in[quad]    = chain_out[quad+1];
  end

  assign ret_in_data[SLICES-1] = launch_data;
  assign ret_in_mask[SLICES-1] = launch_mask;
  assign ret_in_ctrl[SLICES-1] = launch_ctrl;
  assign chain_in[SLICES-1]    = '0;

  // ------------------------------------------------------------------------
  // Decoder
  // ------------------------------------------------------------------------

  logic [WARPS*7-1:0] warp_base;
  logic               issue_hold;
  logic               debug_request;
  logic [2:0]         debug_warp;
  logic [5:0]         debug_register;
  logic [3:0]         debug_lane;
  logic               debug_taken;
  logic               conflict_valid;
  logic [2:0]         conflict_kind;
  logic [2:0]         conflict_warp;
  logic [6:0]         conflict_index;

  regbank_decoder u_decoder (
    .core_clk           (core_clk),
    .core_rst_n         (core_reset_n),
    .scan_en            (scan_en),
    .scan_in            (scan_in[TOP_SCAN +: DECODER_SCAN]),
    .scan_out           (scan_out[TOP_SCAN +: DECODER_SCAN]),
    .issue_valid        (issue_valid),
    .issue_ready        (issue_ready),
    .issue_warp         (issue_warp),
    .issue_index        (issue_index),
    .issue_active_mask  (issue_active_mask),
    .issue_replay_valid (issue_replay_valid),
    .issue_replay_warp  (issue_replay_warp),
    .issue_replay_index (issue_replay_index),
    .issue_blocked      (issue_blocked),
    .fill_valid         (fill_valid),
    .fill_ready         (fill_ready),
    .fill_index         (fill_index),
    .fill_data          (fill_data),
    .bcast_out          (bcast_in[0]),
    .ret_ctrl           (ret_out_ctrl[0]),
    .chain_in           (chain_out[0]),
    .warp_base          (warp_base),
    .issue_hold         (issue_hold),
    .debug_request      (debug_request),
    .debug_warp         (debug_warp),
    .debug_register     (debug_register),
    .debug_lane         (debug_lane),
    .debug_taken        (debug_taken),
    .conflict_valid     (conflict_valid),
    .conflict_kind      (conflict_kind),
    .conflict_warp      (conflict_warp),
    .conflict_index     (conflict_index)
  );

  // ------------------------------------------------------------------------
  // Slices
  // ------------------------------------------------------------------------

  regbank_slice u_slice0 (
    .core_clk      (core_clk),
    .core_rst_n    (core_reset_n),
    .scan_en       (scan_en),
    .scan_in       (scan_in[TOP_SCAN + DECODER_SCAN + 0*SLICE_SCAN +: SLICE_SCAN]),
    .scan_out      (scan_out[TOP_SCAN + DECODER_SCAN + 0*SLICE_SCAN +: SLICE_SCAN]),
    .slice_index   (2'd0),
    .bcast_in      (bcast_in[0]),
    .bcast_out     (bcast_out[0]),
    .ret_in_data   (ret_in_data[0]),
    .ret_in_mask   (ret_in_mask[0]),
    .ret_in_ctrl   (ret_in_ctrl[0]),
    .ret_out_data  (ret_out_data[0]),
    .ret_out_mask  (ret_out_mask[0]),
    .ret_out_ctrl  (ret_out_ctrl[0]),
    .chain_in      (chain_in[0]),
    .chain_out     (chain_out[0]),
    .operand0      (quad0_operand0),
    .operand1      (quad0_operand1),
    .operand2      (quad0_operand2),
    .operand_valid (quad0_operand_valid),
    .result0       (quad0_result0),
    .result1       (quad0_result1),
    .result0_mask  (quad0_result0_mask),
    .result1_mask  (quad0_result1_mask),
    .debug_data    (debug_data[0]),
    .debug_valid   (debug_valid[0])
  );

  regbank_slice u_slice1 (
    .core_clk      (core_clk),
    .core_rst_n    (core_reset_n),
    .scan_en       (scan_en),
    .scan_in       (scan_in[TOP_SCAN + DECODER_SCAN + 1*SLICE_SCAN +: SLICE_SCAN]),
    .scan_out      (scan_out[TOP_SCAN + DECODER_SCAN + 1*SLICE_SCAN +: SLICE_SCAN]),
    .slice_index   (2'd1),
    .bcast_in      (bcast_in[1]),
    .bcast_out     (bcast_out[1]),
    .ret_in_data   (ret_in_data[1]),
    .ret_in_mask   (ret_in_mask[1]),
    .ret_in_ctrl   (ret_in_ctrl[1]),
    .ret_out_data  (ret_out_data[1]),
    .ret_out_mask  (ret_out_mask[1]),
    .ret_out_ctrl  (ret_out_ctrl[1]),
    .chain_in      (chain_in[1]),
    .chain_out     (chain_out[1]),
    .operand0      (quad1_operand0),
    .operand1      (quad1_operand1),
    .operand2      (quad1_operand2),
    .operand_valid (quad1_operand_valid),
    .result0       (quad1_result0),
    .result1       (quad1_result1),
    .result0_mask  (quad1_result0_mask),
    .result1_mask  (quad1_result1_mask),
    .debug_data    (debug_data[1]),
    .debug_valid   (debug_valid[1])
  );

  regbank_slice u_slice2 (
    .core_clk      (core_clk),
    .core_rst_n    (core_reset_n),
    .scan_en       (scan_en),
    .scan_in       (scan_in[TOP_SCAN + DECODER_SCAN + 2*SLICE_SCAN +: SLICE_SCAN]),
    .scan_out      (scan_out[TOP_SCAN + DECODER_SCAN + 2*SLICE_SCAN +: SLICE_SCAN]),
    .slice_index   (2'd2),
    .bcast_in      (bcast_in[2]),
    .bcast_out     (bcast_out[2]),
    .ret_in_data   (ret_in_data[2]),
    .ret_in_mask   (ret_in_mask[2]),
    .ret_in_ctrl   (ret_in_ctrl[2]),
    .ret_out_data  (ret_out_data[2]),
    .ret_out_mask  (ret_out_mask[2]),
    .ret_out_ctrl  (ret_out_ctrl[2]),
    .chain_in      (chain_in[2]),
    .chain_out     (chain_out[2]),
    .operand0      (quad2_operand0),
    .operand1      (quad2_operand1),
    .operand2      (quad2_operand2),
    .operand_valid (quad2_operand_valid),
    .result0       (quad2_result0),
    .result1       (quad2_result1),
    .result0_mask  (quad2_result0_mask),
    .result1_mask  (quad2_result1_mask),
    .debug_data    (debug_data[2]),
    .debug_valid   (debug_valid[2])
  );

  regbank_slice u_slice3 (
    .core_clk      (core_clk),
    .core_rst_n    (core_reset_n),
    .scan_en       (scan_en),
    .scan_in       (scan_in[TOP_SCAN + DECODER_SCAN + 3*SLICE_SCAN +: SLICE_SCAN]),
    .scan_out      (scan_out[TOP_SCAN + DECODER_SCAN + 3*SLICE_SCAN +: SLICE_SCAN]),
    .slice_index   (2'd3),
    .bcast_in      (bcast_in[3]),
    .bcast_out     (bcast_out[3]),
    .ret_in_data   (ret_in_data[3]),
    .ret_in_mask   (ret_in_mask[3]),
    .ret_in_ctrl   (ret_in_ctrl[3]),
    .ret_out_data  (ret_out_data[3]),
    .ret_out_mask  (ret_out_mask[3]),
    .ret_out_ctrl  (ret_out_ctrl[3]),
    .chain_in      (chain_in[3]),
    .chain_out     (chain_out[3]),
    .operand0      (quad3_operand0),
    .operand1      (quad3_operand1),
    .operand2      (quad3_operand2),
    .operand_valid (quad3_operand_valid),
    .result0       (quad3_result0),
    .result1       (quad3_result1),
    .result0_mask  (quad3_result0_mask),
    .result1_mask  (quad3_result1_mask),
    .debug_data    (debug_data[3]),
    .debug_valid   (debug_valid[3])
  );

  // ------------------------------------------------------------------------
  // East column
  // ------------------------------------------------------------------------

  logic beat_waiting;

  regbank_return u_return (
    .core_clk        (core_clk),
    .core_rst_n      (core_reset_n),
    .return_valid    (return_valid),
    .return_ready    (return_ready),
    .return_data     (return_data),
    .return_mask     (return_mask),
    .return_warp     (return_warp),
    .return_register (return_register),
    .warp_base       (warp_base),
    .bundle_valid    (bcast_out[SLICES-1].valid),
    .write_target    (bcast_out[SLICES-1].target),
    .launch_data     (launch_data),
    .launch_mask     (launch_mask),
    .launch_ctrl     (launch_ctrl),
    .beat_waiting    (beat_waiting)
  );

  // ------------------------------------------------------------------------
  // AHB-Lite slave and core registers
  // ------------------------------------------------------------------------

  logic        request;
  logic [15:2] request_address;
  logic        request_write;
  logic [6:0]  request_data;
  logic        acknowledge;
  logic [31:0] acknowledge_data;
  logic        core_in_reset;
  logic        debug_waiting;

  regbank_ahb_slave u_ahb_slave (
    .fabric_clk       (fabric_clk),
    .fabric_rst_n     (fabric_reset_n),
    .ahb_hsel         (ahb_hsel),
    .ahb_haddr        (ahb_haddr),
    .ahb_htrans       (ahb_htrans),
    .ahb_hwrite       (ahb_hwrite),
    .ahb_hwdata       (ahb_hwdata),
    .ahb_hready       (ahb_hready),
    .ahb_hreadyout    (ahb_hreadyout),
    .ahb_hresp        (ahb_hresp),
    .ahb_hrdata       (ahb_hrdata),
    .request          (request),
    .request_address  (request_address),
    .request_write    (request_write),
    .request_data     (request_data),
    .acknowledge      (acknowledge),
    .acknowledge_data (acknowledge_data),
    .core_in_reset    (core_in_reset)
  );

  regbank_core_registers u_core_registers (
    .core_clk         (core_clk),
    .core_rst_n       (core_reset_n),
    .request          (request),
    .request_address  (request_address),
    .request_write    (request_write),
    .request_data     (request_data),
    .acknowledge      (acknowledge),
    .acknowledge_data (acknowledge_data),
    .core_in_reset    (core_in_reset),
    .warp_base        (warp_base),
    .conflict_valid   (conflict_valid),
    .conflict_kind    (conflict_kind),
    .conflict_warp    (conflict_warp),
    .conflict_index   (conflict_index),
    .debug_request    (debug_request),
    .debug_warp       (debug_warp),
    .debug_register   (debug_register),
    .debug_lane       (debug_lane),
    .debug_taken      (debug_taken),
    .debug_valid      (debug_valid),
    .debug_data       (debug_data),
    .debug_waiting    (debug_waiting)
  );

  // ------------------------------------------------------------------------
  // Issue hold and scan
  // ------------------------------------------------------------------------

  assign issue_hold = beat_waiting || debug_waiting;

  // The top's own chains are stitched in the layout.
  assign scan_out[TOP_SCAN-1:0] = '0;

endmodule
