// ============================================================================
// regbank_decoder_slots.sv : slot decode, rows and bank conflicts
// ============================================================================

module regbank_decoder_slots
  import regbank_pkg::*;
(
  input  logic                        core_clk,
  input  logic                        core_rst_n,

  input  logic                        e1_valid,
  input  logic [2:0]                  e1_warp,
  input  logic [6:0]                  e1_index,
  input  logic [LANES-1:0]            e1_active_mask,
  input  logic [6:0]                  e1_base,
  input  slot_t [2:0]                 bundle_read,
  input  slot_t [1:0]                 bundle_write,
  input  logic [31:0]                 bundle_immediate,

  output logic                        e2_valid,
  output logic [2:0]                  e2_warp,
  output logic [6:0]                  e2_index,
  output logic [LANES-1:0]            e2_active_mask,
  output logic [31:0]                 e2_immediate,
  output logic [BANKS-1:0]            read_enable,
  output logic [BANKS-1:0][6:0]       read_row,
  output read_source_t [2:0]          source,
  output write_target_t [1:0]         target,
  output logic                        read_conflict,
  output logic                        write_conflict,
  output logic                        uniform_write,
  output logic [2:0]                  uniform_word,
  output logic                        uniform_half
);

  // --------------------------------------------------------------------------
  // E2 registers
  // --------------------------------------------------------------------------

  slot_t [2:0]       read_slot;
  slot_t [1:0]       write_slot;
  logic  [2:0][6:0]  read_slot_row;
  logic  [1:0][6:0]  write_slot_row;

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      e2_valid <= 1'b0;
    end else begin
      e2_valid <= e1_valid;
    end
  end

  always_ff @(posedge core_clk) begin
    e2_warp           <= e1_warp;
    e2_index          <= e1_index;
    e2_active_mask    <= e1_active_mask;
    e2_immediate      <= bundle_immediate;
    read_slot         <= bundle_read;
    write_slot        <= bundle_write;
    read_slot_row[0]  <= e1_base + 7'(bundle_read[0].index[5:2]);
    read_slot_row[1]  <= e1_base + 7'(bundle_read[1].index[5:2]);
    read_slot_row[2]  <= e1_base + 7'(bundle_read[2].index[5:2]);
    write_slot_row[0] <= e1_base + 7'(bundle_write[0].index[5:2]);
    write_slot_row[1] <= e1_base + 7'(bundle_write[1].index[5:2]);
  end

  // --------------------------------------------------------------------------
  // Bank reads
  // --------------------------------------------------------------------------

  // Slots that share a bank all take the row of the lowest of them.
  logic [2:0][BANKS-1:0] reads_bank;

  always_comb begin
    for (int s = 0; s < 3; s++) begin
      for (int b = 0; b < BANKS; b++) begin
        reads_bank[s][b] = (read_slot[s].kind == READ_BANK) & (read_slot[s].index[1:0] == 2'(b));
      end
    end
  end

  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      read_enable[b] = reads_bank[0][b] | reads_bank[1][b] | reads_bank[2][b];
      if (reads_bank[0][b]) begin
        read_row[b] = read_slot_row[0];
      end else if (reads_bank[1][b]) begin
        read_row[b] = read_slot_row[1];
      end else begin
        read_row[b] = read_slot_row[2];
      end
    end
  end

  always_comb begin
    for (int s = 0; s < 3; s++) begin
      source[s].kind   = read_slot[s].kind;
      source[s].select = read_slot[s].index[3:0];
    end
  end

  // --------------------------------------------------------------------------
  // Read conflicts
  // --------------------------------------------------------------------------

  function automatic logic reads_collide(slot_t first, slot_t second);
    return (first.kind == READ_BANK)
         & (second.kind == READ_BANK)
         & (first.index[1:0] == second.index[1:0])
         & (first.index != second.index);
  endfunction

  assign read_conflict = reads_collide(read_slot[0], read_slot[1])
                       | reads_collide(read_slot[0], read_slot[2])
                       | reads_collide(read_slot[1], read_slot[2]);

  // --------------------------------------------------------------------------
  // Write targets and conflicts
  // --------------------------------------------------------------------------

  // Slot 1 is dropped when it meets slot 0 in one bank, on one temporary or
  // in the uniform registers.
  logic bank_collide;
  logic temp_collide;
  logic uniform_collide;

  assign bank_collide    = (write_slot[0].kind == WRITE_BANK)
                         & (write_slot[1].kind == WRITE_BANK)
                         & (write_slot[0].index[1:0] == write_slot[1].index[1:0]);
  assign temp_collide    = (write_slot[0].kind == WRITE_TEMP)
                         & (write_slot[1].kind == WRITE_TEMP)
                         & (write_slot[0].index[3:0] == write_slot[1].index[3:0]);
  assign uniform_collide = (write_slot[0].kind == WRITE_UNIFORM)
                         & (write_slot[1].kind == WRITE_UNIFORM);
  assign write_conflict  = bank_collide | temp_collide | uniform_collide;

  always_comb begin
    for (int s = 0; s < 2; s++) begin
      target[s].kind = write_slot[s].kind;
      target[s].bank = write_slot[s].index[1:0];
      target[s].row  = write_slot_row[s];
      target[s].temp = write_slot[s].index[3:0];
    end
    if (write_conflict) begin
      target[1].kind = WRITE_NONE;
    end
  end

  // --------------------------------------------------------------------------
  // Uniform write
  // --------------------------------------------------------------------------

  logic [3:0] uniform_register;

  assign uniform_write    = (write_slot[0].kind == WRITE_UNIFORM) | (write_slot[1].kind == WRITE_UNIFORM);
  assign uniform_register = (write_slot[0].kind == WRITE_UNIFORM) ? write_slot[0].index[3:0] : write_slot[1].index[3:0];
  assign uniform_word     = uniform_register[3:1];
  assign uniform_half     = uniform_register[0];

endmodule
