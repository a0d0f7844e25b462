// ============================================================================
// regbank_reset_sync.sv : reset synchronizer with test bypass
// ============================================================================

module regbank_reset_sync (
  input  logic clock,
  input  logic reset_n_in,
  input  logic test_mode,
  output logic reset_n_out
);

  logic synced_reset_n;

  // The scan flops have no asynchronous reset, so both the assertion and the
  // release of the reset are synchronized and take two clock edges.
  regbank_sync u_sync (
    .clock    (clock),
    .reset_n  (1'b1),
    .data_in  (reset_n_in),
    .data_out (synced_reset_n)
  );

  assign reset_n_out = test_mode ? reset_n_in : synced_reset_n;

endmodule
