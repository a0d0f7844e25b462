// ============================================================================
// regbank_slice_bank.sv : one register bank of two macros
// ============================================================================

module regbank_slice_bank
  import regbank_pkg::*;
(
  input  logic                          core_clk,
  input  logic                          scan_en,

  input  logic                          read_enable,
  input  logic [6:0]                    read_row,
  output logic [SLICE_LANES*32-1:0]     read_data,

  input  logic [SLICE_LANES-1:0]        write_lanes,
  input  logic [6:0]                    write_row,
  input  logic [SLICE_LANES*32-1:0]     write_data
);

  localparam int MACROS = SLICE_LANES / 2;

  // Macro m holds lanes 2m and 2m+1.
  for (genvar macro = 0; macro < MACROS; macro++) begin : g_macro
    logic [1:0]  lanes;
    logic [63:0] mask;

    assign lanes = write_lanes[2*macro +: 2];
    assign mask  = {{32{lanes[1]}}, {32{lanes[0]}}};

    regbank_sram_128x64 u_sram (
      .clock         (core_clk),
      .test_enable   (scan_en),
      .read_enable   (read_enable),
      .read_address  (read_row),
      .read_data     (read_data[64*macro +: 64]),
      .write_enable  (|lanes),
      .write_address (write_row),
      .write_data    (write_data[64*macro +: 64]),
      .write_mask    (mask)
    );
  end

endmodule
