// ============================================================================
// regbank_scan_out_tb.sv : scan outputs in functional and shift mode
// ============================================================================

module regbank_scan_out_tb
  import regbank_pkg::*;
#(
  parameter int SEED = 1
);

  timeunit 1ns;
  timeprecision 1ps;

  // ---------------------------------------------------------------- clocks
  // Functional periods until the shift, then 10 ns on both clocks.
  realtime core_half   = 0.46875;
  realtime fabric_half = 1.25;

  logic core_clk   = 1'b0;
  logic fabric_clk = 1'b0;

  always #(core_half) core_clk = ~core_clk;
  always #(fabric_half) fabric_clk = ~fabric_clk;

  // ---------------------------------------------------------------- test ports
  logic                   core_rst_n   = 1'b0;
  logic                   fabric_rst_n = 1'b0;
  logic                   scan_en      = 1'b0;
  logic                   test_mode    = 1'b0;
  logic [SCAN_CHAINS-1:0] scan_in      = '0;
  logic [SCAN_CHAINS-1:0] scan_out;

  // ---------------------------------------------------------------- idle inputs
  logic                   issue_valid        = 1'b0;
  logic [2:0]             issue_warp         = '0;
  logic [6:0]             issue_index        = '0;
  logic [LANES-1:0]       issue_active_mask  = '0;
  logic                   fill_valid         = 1'b0;
  logic [6:0]             fill_index         = '0;
  logic [127:0]           fill_data          = '0;
  logic [127:0]           quad0_result0      = '0;
  logic [127:0]           quad0_result1      = '0;
  logic [3:0]             quad0_result0_mask = '0;
  logic [3:0]             quad0_result1_mask = '0;
  logic [127:0]           quad1_result0      = '0;
  logic [127:0]           quad1_result1      = '0;
  logic [3:0]             quad1_result0_mask = '0;
  logic [3:0]             quad1_result1_mask = '0;
  logic [127:0]           quad2_result0      = '0;
  logic [127:0]           quad2_result1      = '0;
  logic [3:0]             quad2_result0_mask = '0;
  logic [3:0]             quad2_result1_mask = '0;
  logic [127:0]           quad3_result0      = '0;
  logic [127:0]           quad3_result1      = '0;
  logic [3:0]             quad3_result0_mask = '0;
  logic [3:0]             quad3_result1_mask = '0;
  logic                   return_valid       = 1'b0;
  logic [RET_IN_W-1:0]    return_data        = '0;
  logic [RET_MASK_W-1:0]  return_mask        = '0;
  logic [2:0]             return_warp        = '0;
  logic [5:0]             return_register    = '0;
  logic                   ahb_hsel           = 1'b0;
  logic [15:0]            ahb_haddr          = '0;
  logic [1:0]             ahb_htrans         = '0;
  logic                   ahb_hwrite         = 1'b0;
  logic [2:0]             ahb_hsize          = 3'd2;
  logic [2:0]             ahb_hburst         = '0;
  logic [3:0]             ahb_hprot          = '0;
  logic [31:0]            ahb_hwdata         = '0;
  logic                   ahb_hready         = 1'b1;

  // ---------------------------------------------------------------- outputs
  logic                   issue_ready;
  logic                   issue_replay_valid;
  logic [2:0]             issue_replay_warp;
  logic [6:0]             issue_replay_index;
  logic [WARPS-1:0]       issue_blocked;
  logic                   fill_ready;
  logic [127:0]           quad0_operand0;
  logic [127:0]           quad0_operand1;
  logic [127:0]           quad0_operand2;
  logic                   quad0_operand_valid;
  logic [127:0]           quad1_operand0;
  logic [127:0]           quad1_operand1;
  logic [127:0]           quad1_operand2;
  logic                   quad1_operand_valid;
  logic [127:0]           quad2_operand0;
  logic [127:0]           quad2_operand1;
  logic [127:0]           quad2_operand2;
  logic                   quad2_operand_valid;
  logic [127:0]           quad3_operand0;
  logic [127:0]           quad3_operand1;
  logic [127:0]           quad3_operand2;
  logic                   quad3_operand_valid;
  logic                   return_ready;
  logic                   ahb_hreadyout;
  logic                   ahb_hresp;
  logic [31:0]            ahb_hrdata;

  regbank dut (.*);

  // ---------------------------------------------------------------- random scan inputs
  int unsigned state = SEED;

  function automatic logic [SCAN_CHAINS-1:0] random_word();
    state = state * 1103515245 + 12345;
    return SCAN_CHAINS'(state >> 3);
  endfunction

  task automatic shift(int cycles);
    repeat (cycles) begin
      @(negedge core_clk);
      scan_in = random_word();
    end
  endtask

  // ---------------------------------------------------------------- sequence
  // Functional cycles after both resets, shift with the gates open and one
  // capture, then functional cycles again after a second reset.
  initial begin
    #20;
    core_rst_n   = 1'b1;
    fabric_rst_n = 1'b1;
    repeat (40) @(posedge core_clk);

    @(negedge core_clk);
    core_half   = 5.0;
    fabric_half = 5.0;
    test_mode   = 1'b1;
    scan_en     = 1'b1;
    shift(30);

    @(negedge core_clk);
    scan_en = 1'b0;
    @(negedge core_clk);
    scan_en = 1'b1;
    shift(10);

    @(negedge core_clk);
    scan_en      = 1'b0;
    test_mode    = 1'b0;
    core_rst_n   = 1'b0;
    fabric_rst_n = 1'b0;
    core_half    = 0.46875;
    fabric_half  = 1.25;
    #20;
    core_rst_n   = 1'b1;
    fabric_rst_n = 1'b1;
    repeat (40) @(posedge core_clk);

    $display("scan out judged at %0d clock edges, %0d in shift, %0d missed",
             dut.u_scan_out_check.judged_edges, dut.u_scan_out_check.shift_edges,
             dut.u_scan_out_check.missed_edges);
    if (dut.u_scan_out_check.missed_edges == 0 && dut.u_scan_out_check.shift_edges > 0) begin
      $display("SCAN OUT PASS");
    end else begin
      $display("SCAN OUT FAIL");
    end
    $finish;
  end

endmodule
