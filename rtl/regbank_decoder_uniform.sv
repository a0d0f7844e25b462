// ============================================================================
// regbank_decoder_uniform.sv : uniform register macro and write-back
// ============================================================================

module regbank_decoder_uniform
  import regbank_pkg::*;
(
  input  logic                core_clk,
  input  logic                core_rst_n,
  input  logic                scan_en,

  input  logic                read_enable,
  input  logic [2:0]          read_warp,
  input  logic [2:0]          read_word,
  output logic [63:0]         read_data,

  input  logic                launch,
  input  logic                write_valid,
  input  logic [2:0]          write_warp,
  input  logic [2:0]          write_word,
  input  logic                write_half,

  input  logic [CHAIN_W-1:0]  chain_in
);

  // --------------------------------------------------------------------------
  // Write target delay line
  // --------------------------------------------------------------------------

  // Stage 0 is loaded at E3 and the last stage at E6+K+1, together with the
  // first-lane chain.
  localparam int STAGES = K + 5;

  logic [STAGES-1:0]       line_valid;
  logic [STAGES-1:0][2:0]  line_warp;
  logic [STAGES-1:0][2:0]  line_word;
  logic [STAGES-1:0]       line_half;

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      line_valid <= '0;
    end else begin
      line_valid <= {line_valid[STAGES-2:0], launch & write_valid};
    end
  end

  always_ff @(posedge core_clk) begin
    line_warp <= {line_warp[STAGES-2:0], write_warp};
    line_word <= {line_word[STAGES-2:0], write_word};
    line_half <= {line_half[STAGES-2:0], write_half};
  end

  // --------------------------------------------------------------------------
  // First-lane result
  // --------------------------------------------------------------------------

  logic [CHAIN_W-1:0] chain;
  logic               write_enable;
  logic [5:0]         write_address;
  logic [63:0]        write_mask;

  always_ff @(posedge core_clk) begin
    chain <= chain_in;
  end

  assign write_enable  = line_valid[STAGES-1] & chain[32];
  assign write_address = {line_warp[STAGES-1], line_word[STAGES-1]};
  assign write_mask    = line_half[STAGES-1] ? {{32{1'b1}}, 32'd0} : {32'd0, {32{1'b1}}};

  // --------------------------------------------------------------------------
  // Macro
  // --------------------------------------------------------------------------

  regbank_sram_64x64 u_uniform (
    .clock         (core_clk),
    .test_enable   (scan_en),
    .read_enable   (read_enable),
    .read_address  ({read_warp, read_word}),
    .read_data     (read_data),
    .write_enable  (write_enable),
    .write_address (write_address),
    .write_data    ({chain[31:0], chain[31:0]}),
    .write_mask    (write_mask)
  );

endmodule
