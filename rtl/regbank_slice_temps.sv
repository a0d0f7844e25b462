// ============================================================================
// regbank_slice_temps.sv : lane temporaries with write forwarding
// ============================================================================

module regbank_slice_temps
  import regbank_pkg::*;
(
  input  logic                                    core_clk,
  input  logic                                    core_rst_n,
  input  logic                                    scan_en,

  input  write_target_t [1:0]                     write_target,
  input  logic [1:0][SLICE_LANES-1:0]             lane_write,
  input  logic [1:0][SLICE_LANES*32-1:0]          result_data,

  input  logic [2:0][TEMPS_PER_LANE-1:0]          temp_select,
  output logic [2:0][SLICE_LANES*32-1:0]          temp_value
);

  // ---------------------------------------------------------------- write decode

  // Where both write slots name one temporary, slot 0 writes it in every lane
  // and slot 1 is dropped.
  logic [1:0][TEMPS_PER_LANE-1:0] slot_temp;

  always_comb begin
    for (int temp = 0; temp < TEMPS_PER_LANE; temp++) begin
      slot_temp[0][temp] = write_target[0].kind == WRITE_TEMP
                           && write_target[0].temp == temp[3:0];
      slot_temp[1][temp] = write_target[1].kind == WRITE_TEMP
                           && write_target[1].temp == temp[3:0]
                           && !slot_temp[0][temp];
    end
  end

  // ---------------------------------------------------------------- temporaries (E6+K+1)

  logic [SLICE_LANES-1:0][TEMPS_PER_LANE-1:0][31:0] temp_data;

  for (genvar lane = 0; lane < SLICE_LANES; lane++) begin : g_lane
    for (genvar temp = 0; temp < TEMPS_PER_LANE; temp++) begin : g_temp
      logic        write_enable;
      logic [31:0] write_value;
      logic        temp_clock;
      logic [31:0] value;

      assign write_enable = (slot_temp[0][temp] && lane_write[0][lane])
                            || (slot_temp[1][temp] && lane_write[1][lane]);
      assign write_value  = slot_temp[0][temp] ? result_data[0][32*lane +: 32]
                                               : result_data[1][32*lane +: 32];

      // The gate is held open during reset so that the clear reaches the flops.
      regbank_clock_gate u_gate (
        .clock       (core_clk),
        .enable      (write_enable || !core_rst_n),
        .test_enable (scan_en),
        .gated_clock (temp_clock)
      );

      always_ff @(posedge temp_clock) begin
        if (!core_rst_n) begin
          value <= '0;
        end else begin
          value <= write_value;
        end
      end

      assign temp_data[lane][temp] = value;
    end
  end

  // ---------------------------------------------------------------- read with forwarding

  // A temporary written at the edge that registers the operand is read from
  // the result registers instead of the flops.
  logic [2:0][SLICE_LANES-1:0] forward_slot0;
  logic [2:0][SLICE_LANES-1:0] forward_slot1;
  logic [2:0][SLICE_LANES-1:0][31:0] stored_value;

  always_comb begin
    for (int slot = 0; slot < 3; slot++) begin
      for (int lane = 0; lane < SLICE_LANES; lane++) begin
        forward_slot0[slot][lane] = |(temp_select[slot] & slot_temp[0]) && lane_write[0][lane];
        forward_slot1[slot][lane] = |(temp_select[slot] & slot_temp[1]) && lane_write[1][lane];

        stored_value[slot][lane] = '0;
        for (int temp = 0; temp < TEMPS_PER_LANE; temp++) begin
          stored_value[slot][lane] = stored_value[slot][lane]
                                     | (temp_data[lane][temp] & {32{temp_select[slot][temp]}});
        end

        if (forward_slot0[slot][lane]) begin
          temp_value[slot][32*lane +: 32] = result_data[0][32*lane +: 32];
        end else if (forward_slot1[slot][lane]) begin
          temp_value[slot][32*lane +: 32] = result_data[1][32*lane +: 32];
        end else begin
          temp_value[slot][32*lane +: 32] = stored_value[slot][lane];
        end
      end
    end
  end

endmodule
