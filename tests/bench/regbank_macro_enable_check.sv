// ============================================================================
// regbank_macro_enable_check.sv : read and write enables at every macro
// ============================================================================

// ============================================================================
// Expected enables of one partition
// ============================================================================

module regbank_macro_enable_check
  import regbank_pkg::*;
#(
  parameter string PARTITION = "slice"
) (
  input logic                     core_clk,
  input logic                     core_rst_n,
  input logic                     scan_en,

  // ---------------------------------------------------------------- slice ports
  input logic [1:0]               slice_index,
  input logic [BCAST_W-1:0]       bcast_in,
  input logic [RET_CTRL_W-1:0]    ret_in_ctrl,
  input logic [SLICE_LANES-1:0]   ret_in_mask,
  input logic [SLICE_LANES-1:0]   result0_mask,
  input logic [SLICE_LANES-1:0]   result1_mask,

  // ---------------------------------------------------------------- decoder ports
  input logic                     fill_valid,
  input logic                     fill_ready,
  input logic                     issue_valid,
  input logic                     issue_ready,
  input logic [CHAIN_W-1:0]       chain_in
);

  timeunit 1ns;
  timeprecision 1ps;

  localparam int MACROS = PARTITION == "slice" ? 2 * BANKS : 3;

  // Values for the coming edge, loaded with nonblocking assignments, so a
  // judge that reads them at an edge sees the ones meant for that edge. A
  // pin that must be 1 has its required bit set, one that may be 1 its
  // allowed bit.
  logic [MACROS-1:0] read_allowed;
  logic [MACROS-1:0] read_required;
  logic [MACROS-1:0] write_allowed;
  logic [MACROS-1:0] write_required;
  logic              settled = 1'b0;

  // ---------------------------------------------------------------- settling after power-up
  // Nothing is judged until K+3 edges after the first edge in reset, since
  // the history before it holds power-up values. A two-state simulator gives
  // those random values that no unknown check can tell.
  int reset_edges = -1;

  always @(posedge core_clk) begin
    if (reset_edges < 0 && core_rst_n === 1'b0) begin
      reset_edges = 0;
    end else if (reset_edges >= 0 && reset_edges < K + 3) begin
      reset_edges++;
    end
    settled <= reset_edges >= K + 3;
  end

  // ==========================================================================
  // Slice: bank reads at E5, bank writes at E6+K+1 or R3
  // ==========================================================================

  if (PARTITION == "slice") begin : g_slice

    // Entry i was registered i edges ago, so entry K+2 is the E4 word of the
    // write that the next edge latches at E6+K+1.
    broadcast_t word_line [K+3];

    always @(posedge core_clk) begin
      broadcast_t                   word;
      logic [1:0][SLICE_LANES-1:0]  result_mask;
      return_ctrl_t                 beat;
      logic                         slot_names [2];
      logic [SLICE_LANES-1:0]       slot_lanes [2];
      logic [SLICE_LANES-1:0]       beat_lanes;
      logic [SLICE_LANES-1:0]       lanes;
      logic [MACROS-1:0]            reads;
      logic [MACROS-1:0]            writes;

      // ---------------------------------------------------------------- history
      for (int stage = K + 2; stage > 0; stage--) begin
        word_line[stage] = word_line[stage-1];
      end
      word_line[0] = bcast_in;
      result_mask  = {result1_mask, result0_mask};
      beat         = ret_in_ctrl;

      // A core reset empties the issue and return pipelines, so every word
      // still in flight is dropped as well as the one registered now.
      for (int stage = 0; stage < K + 3; stage++) begin
        word_line[stage].valid       = word_line[stage].valid & core_rst_n;
        word_line[stage].debug_valid = word_line[stage].debug_valid & core_rst_n;
      end
      beat.valid = beat.valid & core_rst_n;

      if (scan_en !== 1'b0) begin
        word_line[0] = 'x;
        result_mask  = 'x;
        beat         = 'x;
      end

      // ---------------------------------------------------------------- bank reads
      word = word_line[0];
      for (int bank = 0; bank < BANKS; bank++) begin
        for (int macro = 0; macro < 2; macro++) begin
          reads[2*bank+macro] = (word.valid & word.read_enable[bank])
                                | (word.debug_valid & (word.debug_bank == bank[1:0]));
        end
      end

      // ---------------------------------------------------------------- bank writes
      word = word_line[K+2];
      for (int bank = 0; bank < BANKS; bank++) begin
        for (int slot = 0; slot < 2; slot++) begin
          slot_names[slot] = word.valid
                             & (word.target[slot].kind == WRITE_BANK)
                             & (word.target[slot].bank == bank[1:0]);
          slot_lanes[slot] = word.active_mask[slice_index*SLICE_LANES +: SLICE_LANES]
                             & result_mask[slot];
        end
        beat_lanes = ret_in_mask & {SLICE_LANES{beat.valid & (beat.bank == bank[1:0])}};
        lanes      = slot_names[0] ? slot_lanes[0] : (slot_names[1] ? slot_lanes[1] : beat_lanes);

        for (int macro = 0; macro < 2; macro++) begin
          writes[2*bank+macro] = |lanes[2*macro +: 2];
        end
      end

      read_allowed   <= reads;
      read_required  <= reads;
      write_allowed  <= writes;
      write_required <= writes;
    end

  // ==========================================================================
  // Decoder: clause buffer at E1 and fill, uniform macro at E2 and E6+K+2
  // ==========================================================================

  end else if (PARTITION == "decoder") begin : g_decoder

    logic issue_accepted;

    always @(posedge core_clk) begin
      logic fill_accepted;
      logic chain_valid;
      logic issue_before;

      // ---------------------------------------------------------------- history
      issue_before   = issue_accepted;
      issue_accepted = issue_valid & issue_ready;
      fill_accepted  = fill_valid & fill_ready;
      chain_valid    = chain_in[CHAIN_W-1];

      if (scan_en !== 1'b0) begin
        issue_accepted = 1'bx;
        fill_accepted  = 1'bx;
        chain_valid    = 1'bx;
      end

      // ---------------------------------------------------------------- clause buffer halves, uniform macro
      read_allowed   <= {issue_before, issue_accepted, issue_accepted};
      read_required  <= '0;
      write_allowed  <= {chain_valid, fill_accepted, fill_accepted};
      write_required <= {1'b0, fill_accepted, fill_accepted};
    end

  end else begin : g_unknown

    initial begin
      $fatal(1, "%m: macro enable check for an unknown partition %s", PARTITION);
    end

  end

endmodule

// ============================================================================
// Judge of one macro's enable pins
// ============================================================================

// Bound to the macro models, so that it finds its macro in the RTL and in a
// partition flattened for mutant runs alike. The expected values come from
// the partition's own check, found upwards by its instance name.
module regbank_macro_enable_judge (
  input logic ren_in,
  input logic wen_in
);

  timeunit 1ns;
  timeprecision 1ps;

  localparam int PRINTED_MISSES = 3;

  int    index = -1;
  string scope;
  string macro_name;
  int    bank;
  int    macro;
  int    judged_cycles  [2];
  int    unknown_cycles [2];
  int    missed_cycles  [2];

  // ---------------------------------------------------------------- place of the macro
  function automatic int find(string path, string key);
    for (int i = 0; i + key.len() <= path.len(); i++) begin
      if (path.substr(i, i + key.len() - 1) == key) begin
        return i;
      end
    end
    return -1;
  endfunction

  function automatic int number_after(string path, string key);
    int position;
    int value;

    position = find(path, key);
    if (position < 0) begin
      return -1;
    end
    value = 0;
    for (int i = position + key.len(); i < path.len() && path[i] >= "0" && path[i] <= "9"; i++) begin
      value = 10 * value + (path[i] - "0");
    end
    return value;
  endfunction

  // The generate and instance names give the place, because a flattened
  // partition keeps them inside one escaped instance name.
  initial begin
    scope = $sformatf("%m");
    bank  = number_after(scope, "g_bank[");
    macro = number_after(scope, "g_macro[");
    if (bank >= 0 && macro >= 0) begin
      index      = 2 * bank + macro;
      macro_name = $sformatf("bank %0d macro %0d", bank, macro);
    end else if (find(scope, "u_clause_buffer.u_low") >= 0) begin
      index      = 0;
      macro_name = "clause buffer low half";
    end else if (find(scope, "u_clause_buffer.u_high") >= 0) begin
      index      = 1;
      macro_name = "clause buffer high half";
    end else if (find(scope, "u_uniform.u_uniform") >= 0) begin
      index      = 2;
      macro_name = "uniform registers";
    end else begin
      $error("%s: macro enable check knows no macro at this place", scope);
    end
  end

  // ---------------------------------------------------------------- judge one pin
  task automatic judge(input int write, input logic pin, input logic allowed, input logic required);
    string pin_name;
    string expected;

    pin_name = write ? "wen_in" : "ren_in";
    if (!u_macro_enable_check.settled || u_macro_enable_check.scan_en !== 1'b0
        || $isunknown({allowed, required})) begin
      unknown_cycles[write]++;
      return;
    end

    judged_cycles[write]++;
    if ($isunknown(pin) || (pin && !allowed) || (!pin && required)) begin
      missed_cycles[write]++;
      if (missed_cycles[write] <= PRINTED_MISSES) begin
        expected = required ? "1" : (allowed ? "0 or 1" : "0");
        $error("%s: macro enable %s of %s was %b, expected %s, at %0.3f ns",
               scope, pin_name, macro_name, pin, expected, $realtime);
      end
    end
  endtask

  // Read in the active region, so the pins are the ones before this edge's
  // nonblocking updates, as the macro samples them.
  always @(posedge u_macro_enable_check.core_clk) begin
    if (index >= 0) begin
      judge(0, ren_in, u_macro_enable_check.read_allowed[index], u_macro_enable_check.read_required[index]);
      judge(1, wen_in, u_macro_enable_check.write_allowed[index], u_macro_enable_check.write_required[index]);
    end
  end

  // ---------------------------------------------------------------- end of run
  // Counts of a clean run are printed with +macro_enable_counts only, since
  // the bench's verdict must stay the last line of the log.
  final begin
    for (int write = 0; write < 2; write++) begin
      if (judged_cycles[write] == 0) begin
        $error("%s: macro enable %s of %s was never judged, %0d core cycles with an unknown expectation",
               scope, write ? "wen_in" : "ren_in", macro_name, unknown_cycles[write]);
      end
      if (missed_cycles[write] > 0 || $test$plusargs("macro_enable_counts")) begin
        $display("%s: macro enable %s of %s missed %0d of %0d judged core cycles, %0d not judged",
                 scope, write ? "wen_in" : "ren_in", macro_name, missed_cycles[write],
                 judged_cycles[write], unknown_cycles[write]);
      end
    end
  end

endmodule

// ============================================================================
// Binding
// ============================================================================

bind regbank_slice regbank_macro_enable_check #(
  .PARTITION ("slice")
) u_macro_enable_check (
  .core_clk     (core_clk),
  .core_rst_n   (core_rst_n),
  .scan_en      (scan_en),
  .slice_index  (slice_index),
  .bcast_in     (bcast_in),
  .ret_in_ctrl  (ret_in_ctrl),
  .ret_in_mask  (ret_in_mask[3:0]),
  .result0_mask (result0_mask),
  .result1_mask (result1_mask),
  .fill_valid   (1'b0),
  .fill_ready   (1'b0),
  .issue_valid  (1'b0),
  .issue_ready  (1'b0),
  .chain_in     ('0)
);

bind regbank_decoder regbank_macro_enable_check #(
  .PARTITION ("decoder")
) u_macro_enable_check (
  .core_clk     (core_clk),
  .core_rst_n   (core_rst_n),
  .scan_en      (scan_en),
  .slice_index  (2'd0),
  .bcast_in     ('0),
  .ret_in_ctrl  ('0),
  .ret_in_mask  ('0),
  .result0_mask ('0),
  .result1_mask ('0),
  .fill_valid   (fill_valid),
  .fill_ready   (fill_ready),
  .issue_valid  (issue_valid),
  .issue_ready  (issue_ready),
  .chain_in     (chain_in)
);

bind fakeregfile_128x64 regbank_macro_enable_judge u_enable_check (
  .ren_in (ren_in),
  .wen_in (wen_in)
);

bind fakeregfile_64x64 regbank_macro_enable_judge u_enable_check (
  .ren_in (ren_in),
  .wen_in (wen_in)
);
