// ============================================================================
// regbank_macro_clock_check.sv : gated edges at every macro clock pin
// ============================================================================

module regbank_macro_clock_check #(
  parameter string PIN = "rclk"
) (
  input logic clock,
  input logic enable
);

  timeunit 1ns;
  timeprecision 1ps;

  localparam int PRINTED_MISSES = 3;

  logic    expected;
  int      edges;
  realtime core_edge_time;
  realtime pin_edge_time;
  int      judged_cycles;
  int      unknown_cycles;
  int      missed_cycles;

  // ---------------------------------------------------------------- expected edge
  // Read in the active region, so the enable is the one before this edge's
  // nonblocking updates, as the macro sees it.
  always @(posedge regbank_tb.core_clk) begin
    expected = enable | regbank_tb.scan_en;
    core_edge_time = $realtime;
  end

  // ---------------------------------------------------------------- pin edges
  always @(posedge clock) begin
    edges = edges + 1;
    pin_edge_time = $realtime;
  end

  // ---------------------------------------------------------------- judge
  // Edges in the low phase count towards the next cycle, so a late or stray
  // edge still shows as a miss.
  always @(negedge regbank_tb.core_clk) begin
    if ($isunknown(expected)) begin
      unknown_cycles = unknown_cycles + 1;
    end else begin
      judged_cycles = judged_cycles + 1;
      if (edges != int'(expected)) begin
        missed_cycles = missed_cycles + 1;
        if (missed_cycles <= PRINTED_MISSES) begin
          $error("%m: macro clock %s had %0d rising edges in the core cycle from %0.3f ns, expected %0d, at %0.3f ns",
                 PIN, edges, core_edge_time, expected, $realtime);
        end
      end else if (edges == 1 && pin_edge_time != core_edge_time) begin
        missed_cycles = missed_cycles + 1;
        if (missed_cycles <= PRINTED_MISSES) begin
          $error("%m: macro clock %s rose at %0.3f ns, not with the core edge at %0.3f ns",
                 PIN, pin_edge_time, core_edge_time);
        end
      end
    end
    edges = 0;
  end

  // ---------------------------------------------------------------- end of run
  final begin
    if (judged_cycles == 0) begin
      $error("%m: macro clock %s was never judged, %0d core cycles with an unknown enable", PIN, unknown_cycles);
    end
    if (missed_cycles > 0) begin
      $display("%m: macro clock %s missed %0d of %0d judged core cycles, %0d not judged",
               PIN, missed_cycles, judged_cycles, unknown_cycles);
    end
  end

endmodule

// ---------------------------------------------------------------- binding
bind fakeregfile_128x64 regbank_macro_clock_check #(.PIN("rclk")) u_read_clock_check (
  .clock  (rclk),
  .enable (ren_in)
);

bind fakeregfile_128x64 regbank_macro_clock_check #(.PIN("wclk")) u_write_clock_check (
  .clock  (wclk),
  .enable (wen_in)
);

bind fakeregfile_64x64 regbank_macro_clock_check #(.PIN("rclk")) u_read_clock_check (
  .clock  (rclk),
  .enable (ren_in)
);

bind fakeregfile_64x64 regbank_macro_clock_check #(.PIN("wclk")) u_write_clock_check (
  .clock  (wclk),
  .enable (wen_in)
);
