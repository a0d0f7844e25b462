// ============================================================================
// xcheck_short_reset.sv : four-state check with resets released too early
// ============================================================================

// Every reset is held for 2 ns instead of the minimum 15 ns. No fabric edge
// falls inside the first one, so the AHB side and through it the core keep
// unknown outputs, and the check must fail.
module xcheck_short_reset;

  timeunit 1ns;
  timeprecision 1ps;

  regbank_xcheck_tb #(
    .RESET_NS (2.0)
  ) bench ();

endmodule
