// ============================================================================
// macro_clock_read_open.sv : 128 x 64 wrapper with its read gate held open
// ============================================================================

// The read gate's enable is tied high, so rclk rises in every core cycle.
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

  regbank_clock_gate u_read_gate (
    .clock       (clock),
    .enable      (1'b1),
    .test_enable (test_enable),
    .gated_clock (read_clock)
  );

  regbank_clock_gate u_write_gate (
    .clock       (clock),
    .enable      (write_enable),
    .test_enable (test_enable),
    .gated_clock (write_clock)
  );

  // ---------------------------------------------------------------- macro
  fakeregfile_128x64 u_macro (
    .rclk      (read_clock),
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
