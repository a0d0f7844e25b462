// ============================================================================
// regbank_ahb_slave.sv : AHB-Lite slave and fabric half of the crossing
// ============================================================================

module regbank_ahb_slave (
  input  logic        fabric_clk,
  input  logic        fabric_rst_n,

  input  logic        ahb_hsel,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [15:0] ahb_haddr,
  input  logic [1:0]  ahb_htrans,
  input  logic        ahb_hwrite,
  input  logic [31:0] ahb_hwdata,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic        ahb_hready,
  output logic        ahb_hreadyout,
  output logic        ahb_hresp,
  output logic [31:0] ahb_hrdata,

  output logic        request,
  output logic [15:2] request_address,
  output logic        request_write,
  output logic [6:0]  request_data,
  input  logic        acknowledge,
  input  logic [31:0] acknowledge_data,
  input  logic        core_in_reset
);

  // ------------------------------------------------------------------------
  // Address phase
  // ------------------------------------------------------------------------

  logic        starting;
  logic        core_register;
  logic        address_valid;
  logic        address_core;
  logic        address_write;
  logic [15:2] address;
  logic [1:0]  address_recent;

  assign starting      = ahb_hready && ahb_hsel && ahb_htrans[1];
  assign core_register = ahb_haddr[15]
                         || ahb_haddr[15:5] == 11'h000
                         || ahb_haddr[15:2] == 14'h0008
                         || ahb_haddr[15:2] == 14'h0009
                         || ahb_haddr[15:2] == 14'h000a;

  // These registers have no reset, so that a transfer captured in the last
  // two edges of the internal reset, after HRESETn has risen, is kept and done
  // once the reset ends. An older transfer was cut off by the reset and is
  // dropped, because this slave holds HREADY low while one is pending.
  always_ff @(posedge fabric_clk) begin
    if (ahb_hready) begin
      address_valid <= ahb_hsel && ahb_htrans[1];
      address_core  <= core_register;
      address_write <= ahb_hwrite;
      address       <= ahb_haddr[15:2];
    end else if (!fabric_rst_n && address_recent == 2'b00) begin
      address_valid <= 1'b0;
    end
    address_recent <= {address_recent[0], starting};
  end

  // ------------------------------------------------------------------------
  // Crossing synchronizers
  // ------------------------------------------------------------------------

  logic acknowledge_seen;
  logic core_reset_seen;

  regbank_sync u_acknowledge_sync (
    .clock    (fabric_clk),
    .reset_n  (fabric_rst_n),
    .data_in  (acknowledge),
    .data_out (acknowledge_seen)
  );

  regbank_sync u_core_reset_sync (
    .clock    (fabric_clk),
    .reset_n  (fabric_rst_n),
    .data_in  (core_in_reset),
    .data_out (core_reset_seen)
  );

  // Both synchronizers show their reset value for two edges after the reset
  // ends. No request starts before they show the core side's state.
  logic [1:0] view_age;

  always_ff @(posedge fabric_clk) begin
    if (!fabric_rst_n) begin
      view_age <= 2'b00;
    end else begin
      view_age <= {view_age[0], 1'b1};
    end
  end

  // ------------------------------------------------------------------------
  // Core register access
  // ------------------------------------------------------------------------

  logic error_first;
  logic error_last;
  logic okay_last;
  logic idle;
  logic core_access;
  logic start_request;
  logic start_error;
  logic answer_okay;
  logic answer_error;

  assign idle          = !request && !error_first && !error_last && !okay_last;
  assign core_access   = idle && address_valid && address_core
                         && view_age[1] && !acknowledge_seen;
  assign start_request = core_access && !core_reset_seen;
  assign start_error   = core_access && core_reset_seen;
  assign answer_error  = request && core_reset_seen;
  assign answer_okay   = request && acknowledge_seen && !core_reset_seen;

  always_ff @(posedge fabric_clk) begin
    if (!fabric_rst_n) begin
      request     <= 1'b0;
      error_first <= 1'b0;
      error_last  <= 1'b0;
      okay_last   <= 1'b0;
    end else begin
      request     <= start_request || (request && !answer_error && !answer_okay);
      error_first <= start_error || answer_error;
      error_last  <= error_first || (error_last && !ahb_hready);
      okay_last   <= answer_okay || (okay_last && !ahb_hready);
    end
  end

  // Held for the core side, which reads them while the request is high
  always_ff @(posedge fabric_clk) begin
    if (start_request) begin
      request_address <= address;
      request_write   <= address_write;
      request_data    <= ahb_hwdata[6:0];
    end
  end

  // ------------------------------------------------------------------------
  // Response
  // ------------------------------------------------------------------------

  logic [31:0] read_data;

  always_ff @(posedge fabric_clk) begin
    if (!fabric_rst_n) begin
      read_data <= '0;
    end else if (answer_okay) begin
      read_data <= acknowledge_data;
    end else if (!okay_last || ahb_hready) begin
      read_data <= '0;
    end
  end

  assign ahb_hreadyout = !address_valid
                         || (fabric_rst_n && !address_core)
                         || okay_last
                         || error_last;
  assign ahb_hresp     = error_first || error_last;
  assign ahb_hrdata    = read_data;

endmodule
