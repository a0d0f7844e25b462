// ============================================================================
// regbank_scan_out_check.sv : scan outputs of the RTL at the block ports
// ============================================================================

module regbank_scan_out_check
  import regbank_pkg::*;
(
  input logic                   core_clk,
  input logic                   fabric_clk,
  input logic                   scan_en,
  input logic [SCAN_CHAINS-1:0] scan_out
);

  timeunit 1ns;
  timeprecision 1ps;

  localparam int PRINTED_MISSES = 3;

  int judged_edges;
  int shift_edges;
  int missed_edges;

  // ---------------------------------------------------------------- chain owners
  function automatic string owner(int chain);
    if (chain < TOP_SCAN) begin
      return "the top";
    end
    if (chain < TOP_SCAN + DECODER_SCAN) begin
      return "the decoder";
    end
    return $sformatf("slice %0d", (chain - TOP_SCAN - DECODER_SCAN) / SLICE_SCAN);
  endfunction

  // ---------------------------------------------------------------- judge
  // The chains are stitched in the layout, so every bit is 0 in the RTL at
  // every edge of either clock, in functional and in shift mode.
  task automatic judge(string clock);
    judged_edges++;
    if (scan_en === 1'b1) begin
      shift_edges++;
    end
    if (scan_out !== '0) begin
      missed_edges++;
      if (missed_edges <= PRINTED_MISSES) begin
        for (int chain = 0; chain < SCAN_CHAINS; chain++) begin
          if (scan_out[chain] !== 1'b0) begin
            $error("%m: scan_out[%0d] of %s was %b, expected 0, at the %s edge at %0.3f ns",
                   chain, owner(chain), scan_out[chain], clock, $realtime);
          end
        end
      end
    end
  endtask

  always @(posedge core_clk) begin
    judge("core_clk");
  end

  always @(posedge fabric_clk) begin
    judge("fabric_clk");
  end

  // ---------------------------------------------------------------- end of run
  // Quiet on a pass, because a bench run is judged by its last line.
  final begin
    if (judged_edges == 0) begin
      $error("%m: scan_out was never judged");
    end
    if (missed_edges > 0) begin
      $display("%m: scan out missed at %0d of %0d judged clock edges, %0d of them in shift",
               missed_edges, judged_edges, shift_edges);
    end
  end

endmodule

// ---------------------------------------------------------------- binding
bind regbank regbank_scan_out_check u_scan_out_check (
  .core_clk   (core_clk),
  .fabric_clk (fabric_clk),
  .scan_en    (scan_en),
  .scan_out   (scan_out)
);
