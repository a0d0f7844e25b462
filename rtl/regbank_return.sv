// ============================================================================
// regbank_return.sv : return station, staging and write-port arbiter
// ============================================================================

module regbank_return
  import regbank_pkg::*;
(
  input  logic                   core_clk,
  input  logic                   core_rst_n,

  input  logic                   return_valid,
  output logic                   return_ready,
  input  logic [RET_IN_W-1:0]    return_data,
  input  logic [RET_MASK_W-1:0]  return_mask,
  input  logic [2:0]             return_warp,
  input  logic [5:0]             return_register,

  input  logic [WARPS*7-1:0]     warp_base,
  input  logic                   bundle_valid,
  input  write_target_t [1:0]    write_target,

  output logic [RET_IN_W-1:0]    launch_data,
  output logic [RET_MASK_W-1:0]  launch_mask,
  output return_ctrl_t           launch_ctrl,
  output logic                   beat_waiting
);

  localparam int QUAD_BITS = SLICE_LANES * 32;

  typedef struct packed {
    logic [RET_IN_W-1:0]   data;
    logic [RET_MASK_W-1:0] mask;
    logic [6:0]            row;
    logic [2:0]            warp;
    logic [5:0]            register_index;
  } beat_t;

  // ------------------------------------------------------------------------
  // Return station (R0)
  // ------------------------------------------------------------------------

  // Quads are stored in reverse order, so that slice 3 takes the low 128 bits
  // and passes the rest west like every other slice. The station keeps the
  // warp's base in the row field and adds the register at R1, which keeps the
  // adder off the input path.
  beat_t arriving;

  always_comb begin
    for (int quad = 0; quad < SLICES; quad++) begin
      arriving.data[QUAD_BITS*quad +: QUAD_BITS]
        = return_data[QUAD_BITS*(SLICES-1-quad) +: QUAD_BITS];
      arriving.mask[SLICE_LANES*quad +: SLICE_LANES]
        = return_mask[SLICE_LANES*(SLICES-1-quad) +: SLICE_LANES];
    end
    arriving.row            = warp_base[7*return_warp +: 7];
    arriving.warp           = return_warp;
    arriving.register_index = return_register;
  end

  logic  accept;
  logic  station_valid;
  logic  station_leaves;
  beat_t station;
  beat_t station_beat;

  assign accept = return_valid && return_ready;

  // The station loads whenever it is open, because return_valid arrives late
  // and would otherwise have to reach every bit. station_open is a copy of
  // return_ready that keeps this fanout off the output port. With either high
  // the station is empty or empties at the same edge.
  logic station_open;

  always_ff @(posedge core_clk) begin
    if (station_open) begin
      station <= arriving;
    end
  end

  always_comb begin
    station_beat     = station;
    station_beat.row = station.row + {3'b000, station.register_index[5:2]};
  end

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      station_valid <= 1'b0;
    end else begin
      station_valid <= accept || (station_valid && !station_leaves);
    end
  end

  // ------------------------------------------------------------------------
  // Write banks of the bundles in flight (E4 to E4+K)
  // ------------------------------------------------------------------------

  // A bundle writes its banks K+3 edges after E4, so in the cycle before a
  // beat's R1, stage K holds the bundle that writes at that beat's R3.
  logic [BANKS-1:0] bundle_banks;
  logic [BANKS-1:0] write_banks [K+1];

  always_comb begin
    bundle_banks = '0;
    for (int slot = 0; slot < 2; slot++) begin
      if (bundle_valid && write_target[slot].kind == WRITE_BANK) begin
        bundle_banks[write_target[slot].bank] = 1'b1;
      end
    end
  end

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      for (int stage = 0; stage <= K; stage++) begin
        write_banks[stage] <= '0;
      end
    end else begin
      write_banks[0] <= bundle_banks;
      for (int stage = 1; stage <= K; stage++) begin
        write_banks[stage] <= write_banks[stage-1];
      end
    end
  end

  // ------------------------------------------------------------------------
  // Staging buffer and arbiter (R1)
  // ------------------------------------------------------------------------

  // Beats leave in acceptance order. The oldest beat is the staged one at the
  // read slot, or else the station, and it leaves only when its bank is free.
  // The bank check is the late signal, so the wide registers load without it
  // and only the valid bits and pointers wait for it.
  beat_t      staged [2];
  logic [1:0] staged_count;
  logic [1:0] count_next;
  logic       read_slot;
  logic       write_slot;
  logic       head_staged;
  logic       head_valid;
  beat_t      head;
  logic       launch;
  logic       pop;
  logic       pass;
  logic       stage_write;
  logic       push;

  assign head_staged    = staged_count != 2'd0;
  assign head_valid     = head_staged || station_valid;
  assign head           = head_staged ? staged[read_slot] : station_beat;
  assign launch         = head_valid && !write_banks[K][head.register_index[1:0]];
  assign pop            = launch && head_staged;
  assign pass           = launch && !head_staged;
  assign stage_write    = station_valid && staged_count != 2'd2;
  assign push           = stage_write && !pass;
  assign station_leaves = push || pass;
  assign count_next     = staged_count + {1'b0, push} - {1'b0, pop};

  always_ff @(posedge core_clk) begin
    if (stage_write) begin
      staged[write_slot] <= station_beat;
    end
  end

  // return_ready is registered, so one more beat can arrive at the edge where
  // the buffer fills. The station holds that beat until a staged one leaves.
  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      staged_count <= 2'd0;
      read_slot    <= 1'b0;
      write_slot   <= 1'b0;
      return_ready <= 1'b0;
      station_open <= 1'b0;
      beat_waiting <= 1'b0;
    end else begin
      staged_count <= count_next;
      read_slot    <= read_slot ^ pop;
      write_slot   <= write_slot ^ push;
      return_ready <= count_next != 2'd2;
      station_open <= count_next != 2'd2;
      beat_waiting <= count_next != 2'd0;
    end
  end

  // ------------------------------------------------------------------------
  // Launch registers (R1)
  // ------------------------------------------------------------------------

  always_ff @(posedge core_clk) begin
    if (head_valid) begin
      launch_data                <= head.data;
      launch_mask                <= head.mask;
      launch_ctrl.bank           <= head.register_index[1:0];
      launch_ctrl.row            <= head.row;
      launch_ctrl.warp           <= head.warp;
      launch_ctrl.register_index <= head.register_index;
    end
    launch_ctrl.valid <= launch;

    if (!core_rst_n) begin
      launch_ctrl.valid <= 1'b0;
    end
  end

endmodule
