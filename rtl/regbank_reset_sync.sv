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

  // Bypass select
  // The select is a kept kit cell, so that test_mode held low blocks the raw
  // reset. Synthesis made the plain mux an OA222 whose third term took the
  // raw reset past the select, and the crossings check followed it in the
  // functional mode.
  logic test_mode_n;

  assign test_mode_n = ~test_mode;

  AO22x1_ASAP7_75t_L u_cell (
    .A1 (test_mode),
    .A2 (reset_n_in),
    .B1 (test_mode_n),
    .B2 (synced_reset_n),
    .Y  (reset_n_out)
  );

endmodule
