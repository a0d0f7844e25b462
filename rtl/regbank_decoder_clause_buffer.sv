// ============================================================================
// regbank_decoder_clause_buffer.sv : clause buffer macros and fill port
// ============================================================================

module regbank_decoder_clause_buffer
  import regbank_pkg::*;
(
  input  logic          core_clk,
  input  logic          core_rst_n,
  input  logic          scan_en,

  input  logic          fill_valid,
  output logic          fill_ready,
  input  logic [6:0]    fill_index,
  input  logic [127:0]  fill_data,
  output logic          fill_accept,

  input  logic          read_enable,
  input  logic [6:0]    read_address,
  output bundle_t       bundle
);

  // --------------------------------------------------------------------------
  // Fill port
  // --------------------------------------------------------------------------

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      fill_ready <= 1'b0;
    end else begin
      fill_ready <= 1'b1;
    end
  end

  assign fill_accept = fill_valid & fill_ready;

  // The macros are written one edge after acceptance. A bundle accepted at
  // the fill edge latches its read at that next edge and gets the old row.
  logic          write_clock;
  logic          write_valid;
  logic [6:0]    write_index;
  logic [127:0]  write_data;

  regbank_clock_gate u_write_gate (
    .clock       (core_clk),
    .enable      (fill_accept),
    .test_enable (scan_en),
    .gated_clock (write_clock)
  );

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      write_valid <= 1'b0;
    end else begin
      write_valid <= fill_accept;
    end
  end

  always_ff @(posedge write_clock) begin
    write_index <= fill_index;
    write_data  <= fill_data;
  end

  // --------------------------------------------------------------------------
  // Macros
  // --------------------------------------------------------------------------

  logic [63:0] read_low;
  logic [63:0] read_high;

  regbank_sram_128x64 u_low (
    .clock         (core_clk),
    .test_enable   (scan_en),
    .read_enable   (read_enable),
    .read_address  (read_address),
    .read_data     (read_low),
    .write_enable  (write_valid),
    .write_address (write_index),
    .write_data    (write_data[63:0]),
    .write_mask    ({64{1'b1}})
  );

  regbank_sram_128x64 u_high (
    .clock         (core_clk),
    .test_enable   (scan_en),
    .read_enable   (read_enable),
    .read_address  (read_address),
    .read_data     (read_high),
    .write_enable  (write_valid),
    .write_address (write_index),
    .write_data    (write_data[127:64]),
    .write_mask    ({64{1'b1}})
  );

  assign bundle = {read_high, read_low};

endmodule
