// ============================================================================
// macro_clock_read_late.sv : 128 x 64 wrapper with its read clock 50 ps late
// ============================================================================

// The read clock reaches rclk 50 ps after the core edge, one edge a cycle.
module regbank_sram_128x64 (
  input  logic        clock,
  input  logic        test_enable,
  input  logic        read_enable,
  input  logic [6:0]  read_address,
  output logic [63:0] read_data,
  input  logic        write_enable,
  input  logic [6:0]  write_address,
  input  logic [63:0] write_data,
  input  logic [63:0] write_mask
);

  // ---------------------------------------------------------------- clock gates
  // Each clock pin has a gate of its own, so that a port that is not enabled
  // in a cycle gets no edge. The enables still reach ren_in and wen_in.
  logic read_clock;
  logic write_clock;
  logic late_read_clock;

  regbank_clock_gate u_read_gate (
    .clock       (clock),
    .enable      (read_enable),
    .test_enable (test_enable),
    .gated_clock (read_clock)
  );

  regbank_clock_gate u_write_gate (
    .clock       (clock),
    .enable      (write_enable),
    .test_enable (test_enable),
    .gated_clock (write_clock)
  );

  assign #0.05 late_read_clock = read_clock;

  // ---------------------------------------------------------------- macro
  fakeregfile_128x64 u_macro (
    .rclk      (late_read_clock),
    .ren_in    (read_enable),
    .raddr_in  (read_address),
    .rdata_out (read_data),
    .wclk      (write_clock),
    .wen_in    (write_enable),
    .waddr_in  (write_address),
    .wdata_in  (write_data),
    .wmask_in  (write_mask)
  );

endmodule
