// ============================================================================
// regbank_core_registers.sv : warp bases, conflict status and debug reads
// ============================================================================

module regbank_core_registers
  import regbank_pkg::*;
(
  input  logic                         core_clk,
  input  logic                         core_rst_n,

  input  logic                         request,
  input  logic [15:2]                  request_address,
  input  logic                         request_write,
  input  logic [6:0]                   request_data,
  output logic                         acknowledge,
  output logic [31:0]                  acknowledge_data,
  output logic                         core_in_reset,

  output logic [WARPS*7-1:0]           warp_base,

  input  logic                         conflict_valid,
  input  logic [2:0]                   conflict_kind,
  input  logic [2:0]                   conflict_warp,
  input  logic [6:0]                   conflict_index,

  output logic                         debug_request,
  output logic [2:0]                   debug_warp,
  output logic [5:0]                   debug_register,
  output logic [3:0]                   debug_lane,
  input  logic                         debug_taken,
  input  logic [SLICES-1:0]            debug_valid,
  input  logic [SLICES-1:0][31:0]      debug_data,
  output logic                         debug_waiting
);

  // ------------------------------------------------------------------------
  // Crossing from the fabric side
  // ------------------------------------------------------------------------

  logic request_seen;

  regbank_sync u_request_sync (
    .clock    (core_clk),
    .reset_n  (core_rst_n),
    .data_in  (request),
    .data_out (request_seen)
  );

  // Registered, so that the fabric side synchronizes a flop output
  always_ff @(posedge core_clk) begin
    core_in_reset <= !core_rst_n;
  end

  // ------------------------------------------------------------------------
  // Access capture
  // ------------------------------------------------------------------------

  logic        access_pending;
  logic        debug_armed;
  logic        busy;
  logic        start;
  logic        act;
  logic [15:2] access_address;
  logic        access_write;
  logic [6:0]  access_data;

  assign busy  = access_pending || debug_request || debug_armed || acknowledge;
  assign start = request_seen && !busy;
  assign act   = access_pending && request_seen;

  // The held fabric registers are copied once, at the edge that starts the
  // access, and only the copies are used afterwards.
  always_ff @(posedge core_clk) begin
    if (start) begin
      access_address <= request_address;
      access_write   <= request_write;
      access_data    <= request_data;
    end
  end

  // ------------------------------------------------------------------------
  // Address decode
  // ------------------------------------------------------------------------

  logic       select_base;
  logic       select_status;
  logic       select_count;
  logic       select_control;
  logic       select_debug;
  logic [2:0] base_index;

  assign select_debug   = access_address[15];
  assign select_status  = access_address[15:2] == 14'h0008;
  assign select_count   = access_address[15:2] == 14'h0009;
  assign select_control = access_address[15:2] == 14'h000a;
  assign select_base    = access_address[15:5] == 11'h000;
  assign base_index     = access_address[4:2];

  assign debug_warp     = access_address[14:12];
  assign debug_register = access_address[11:6];
  assign debug_lane     = access_address[5:2];

  // ------------------------------------------------------------------------
  // WARP_BASE
  // ------------------------------------------------------------------------

  logic [6:0] base [WARPS];

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      for (int warp = 0; warp < WARPS; warp++) begin
        base[warp] <= 7'(16 * warp);
      end
    end else if (act && access_write && select_base) begin
      base[base_index] <= access_data[6:0];
    end
  end

  always_comb begin
    for (int warp = 0; warp < WARPS; warp++) begin
      warp_base[7*warp +: 7] = base[warp];
    end
  end

  // ------------------------------------------------------------------------
  // CONFLICT_STATUS
  // ------------------------------------------------------------------------

  // An event and a write-one-to-clear at the same edge: the event's bits stay
  // set, and it is recorded as the first event if no other bit remains.
  logic [2:0] conflict_bits;
  logic [2:0] first_warp;
  logic [6:0] first_index;
  logic [2:0] clear_bits;
  logic [2:0] event_bits;
  logic [2:0] remaining_bits;

  assign clear_bits     = act && access_write && select_status ? access_data[2:0] : 3'b000;
  assign event_bits     = conflict_valid ? conflict_kind : 3'b000;
  assign remaining_bits = conflict_bits & ~clear_bits;

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      conflict_bits <= 3'b000;
      first_warp    <= 3'b000;
      first_index   <= 7'h00;
    end else begin
      conflict_bits <= remaining_bits | event_bits;
      if (event_bits != 3'b000 && remaining_bits == 3'b000) begin
        first_warp  <= conflict_warp;
        first_index <= conflict_index;
      end
    end
  end

  // ------------------------------------------------------------------------
  // CONFLICT_CONTROL
  // ------------------------------------------------------------------------

  logic read_conflicts;

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      read_conflicts <= 1'b0;
    end else if (act && access_write && select_control) begin
      read_conflicts <= access_data[0];
    end
  end

  // ------------------------------------------------------------------------
  // CONFLICT_COUNT
  // ------------------------------------------------------------------------

  // A read returns the count before its edge and clears it at that edge, so a
  // bundle counted at the same edge starts the next count.
  logic [15:0] conflict_count;
  logic        count_event;
  logic        count_clear;
  logic        count_full;

  assign count_event = event_bits != 3'b000 && (!read_conflicts || event_bits[0]);
  assign count_clear = act && !access_write && select_count;
  assign count_full  = conflict_count == 16'hffff;

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      conflict_count <= 16'h0000;
    end else if (count_clear) begin
      conflict_count <= {15'h0000, count_event};
    end else if (count_event && !count_full) begin
      conflict_count <= conflict_count + 16'h0001;
    end
  end

  // ------------------------------------------------------------------------
  // Read data
  // ------------------------------------------------------------------------

  logic [31:0] register_word;

  always_comb begin
    register_word = '0;
    if (select_base) begin
      register_word[6:0] = base[base_index];
    end else if (select_status) begin
      register_word[2:0]   = conflict_bits;
      register_word[10:8]  = first_warp;
      register_word[22:16] = first_index;
    end else if (select_count) begin
      register_word[15:0]  = conflict_count;
    end else if (select_control) begin
      register_word[0]     = read_conflicts;
    end
  end

  // ------------------------------------------------------------------------
  // Debug read and acknowledge
  // ------------------------------------------------------------------------

  // The read goes out once. The first debug_valid of the slice holding the
  // lane after it was taken carries the word.
  logic debug_read;
  logic debug_capture;
  logic debug_held;

  assign debug_read    = select_debug && !access_write;
  assign debug_capture = debug_armed && request_seen && debug_valid[debug_lane[3:2]];

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      access_pending <= 1'b0;
      debug_request  <= 1'b0;
      debug_armed    <= 1'b0;
      debug_held     <= 1'b0;
      acknowledge    <= 1'b0;
    end else begin
      access_pending <= start;
      debug_request  <= request_seen && (act && debug_read || debug_request && !debug_taken);
      debug_armed    <= request_seen && (debug_request && debug_taken || debug_armed && !debug_capture);
      debug_held     <= request_seen && debug_request && !debug_taken;
      acknowledge    <= request_seen && (act && !debug_read || debug_capture || acknowledge);
    end
  end

  // debug_taken is registered at the edge that takes the request, so the held
  // flag set at that same edge is masked by it.
  assign debug_waiting = debug_held && !debug_taken;

  always_ff @(posedge core_clk) begin
    if (act && !debug_read) begin
      acknowledge_data <= register_word;
    end else if (debug_capture) begin
      acknowledge_data <= debug_data[debug_lane[3:2]];
    end
  end

endmodule
