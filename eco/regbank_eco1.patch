diff -ru a/rtl/regbank_ahb_slave.sv b/rtl/regbank_ahb_slave.sv
--- a/rtl/regbank_ahb_slave.sv
+++ b/rtl/regbank_ahb_slave.sv
@@ -42,7 +42,8 @@
   assign starting      = ahb_hready && ahb_hsel && ahb_htrans[1];
   assign core_register = ahb_haddr[15]
                          || ahb_haddr[15:5] == 11'h000
-                         || ahb_haddr[15:2] == 14'h0008;
+                         || ahb_haddr[15:2] == 14'h0008
+                         || ahb_haddr[15:2] == 14'h0009;
 
   // These registers have no reset, so that a transfer captured in the last
   // two edges of the internal reset, after HRESETn has risen, is kept and done
diff -ru a/rtl/regbank_core_registers.sv b/rtl/regbank_core_registers.sv
--- a/rtl/regbank_core_registers.sv
+++ b/rtl/regbank_core_registers.sv
@@ -84,11 +84,13 @@
 
   logic       select_base;
   logic       select_status;
+  logic       select_count;
   logic       select_debug;
   logic [2:0] base_index;
 
   assign select_debug   = access_address[15];
   assign select_status  = access_address[15:2] == 14'h0008;
+  assign select_count   = access_address[15:2] == 14'h0009;
   assign select_base    = access_address[15:5] == 11'h000;
   assign base_index     = access_address[4:2];
 
@@ -150,6 +152,31 @@
   end
 
   // ------------------------------------------------------------------------
+  // CONFLICT_COUNT
+  // ------------------------------------------------------------------------
+
+  // A read returns the count before its edge and clears it at that edge, so a
+  // bundle counted at the same edge starts the next count.
+  logic [15:0] conflict_count;
+  logic        count_event;
+  logic        count_clear;
+  logic        count_full;
+
+  assign count_event = event_bits != 3'b000;
+  assign count_clear = act && !access_write && select_count;
+  assign count_full  = conflict_count == 16'hffff;
+
+  always_ff @(posedge core_clk) begin
+    if (!core_rst_n) begin
+      conflict_count <= 16'h0000;
+    end else if (count_clear) begin
+      conflict_count <= {15'h0000, count_event};
+    end else if (count_event && !count_full) begin
+      conflict_count <= conflict_count + 16'h0001;
+    end
+  end
+
+  // ------------------------------------------------------------------------
   // Read data
   // ------------------------------------------------------------------------
 
@@ -163,6 +190,8 @@
       register_word[2:0]   = conflict_bits;
       register_word[10:8]  = first_warp;
       register_word[22:16] = first_index;
+    end else if (select_count) begin
+      register_word[15:0]  = conflict_count;
     end
   end
 
diff -ru a/tb/README.rst b/tb/README.rst
--- a/tb/README.rst
+++ b/tb/README.rst
@@ -95,14 +95,19 @@
    * - AHB-Lite
      - ERROR (in its two cycles) only for a core register while the core is
        in reset, OKAY otherwise; idle transfers zero-wait OKAY; read data of
-       every register; at most 12 ``fabric_clk`` cycles for ``WARP_BASE`` and
-       ``CONFLICT_STATUS``; an address phase offered as ``fabric_rst_n`` rises
-       is captured at the first edge after it
+       every register; at most 12 ``fabric_clk`` cycles for ``WARP_BASE``,
+       ``CONFLICT_STATUS`` and ``CONFLICT_COUNT``; an address phase offered as
+       ``fabric_rst_n`` rises is captured at the first edge after it
    * - ``DEBUG`` reads
      - a value the register held while the read was open, within the
        longest clause plus 24 ``core_clk`` and 12 ``fabric_clk`` cycles
    * - ``CONFLICT_STATUS``
      - against the model once the pipeline is idle
+   * - ``CONFLICT_COUNT``
+     - every read against the model. Some core edge X after the address
+       phase and no later than the completion must give the value as the
+       bundles counted before X, held at 0xFFFF, and those bundles are then
+       cleared. Bits [31:16] must read 0
 
 Lost, doubled or reordered returns show as wrong operands of later bundles.
 
@@ -121,7 +126,7 @@
      - warp base
    * - E2
      - scoreboard check with the bits as they stand after E1, pending bit
-       set, conflict event, uniform word read
+       set, conflict event and count, uniform word read
    * - E5
      - bank read, before this edge's writes
    * - E6
@@ -153,6 +158,13 @@
    * - register write cut by a fabric reset, or spanning the start of a
        core reset
      - the old or the new value, settled by the next read
+   * - ``CONFLICT_COUNT`` read cut by a fabric reset
+     - the count kept or cleared at any edge until the core side has dropped
+       the request, settled by the next read
+   * - ``CONFLICT_COUNT`` read spanning the start of a core reset
+     - any value
+   * - write to ``DEBUG`` or ``CONFLICT_COUNT`` in core reset
+     - OKAY or ERROR
    * - ``issue_ready`` at the edge where a waiting beat launches
      - high or low
 
@@ -219,7 +231,19 @@
        two warps share rows
    * - ``+test=registers +seed=12``
      - the register map: reset values, base bits, unmapped offsets, debug
-       reads and ignored writes, idle and back-to-back transfers
+       reads and ignored writes, idle and back-to-back transfers,
+       ``CONFLICT_COUNT`` ignored writes and its clear by a read; then the
+       directed test of ``CONFLICT_COUNT`` below
+   * - ``+test=conflict_count``
+     - the directed test of ``CONFLICT_COUNT`` alone: random clauses with conflicts, loads and
+       replays, with pending registers used after a clause start, bundles
+       with several events and replayed bundles with conflicts; back-to-back
+       reads under a sustained stream, whose sum must equal the bundles
+       counted; a pair of counted bundles swept against a read until the read
+       acts at the edge of the second; more than 65,535 bundles; a core reset
+       in mid-traffic; ERROR for reads started in a core reset or waiting
+       when one starts; a fabric reset in each cycle of a read; a read in the
+       first cycle after each reset
 
 5. Workload figures
 ===================
diff -ru a/tb/regbank_model.sv b/tb/regbank_model.sv
--- a/tb/regbank_model.sv
+++ b/tb/regbank_model.sv
@@ -35,6 +35,14 @@
   bit [2:0]   status_warp;
   bit [6:0]   status_index;
 
+  // Core edges of counted bundles that no read has returned yet, oldest
+  // first. Those before count_doubt_edge may already have been cleared by a
+  // read whose acting edge is not known exactly.
+  localparam int COUNT_LIMIT = 16'hffff;
+  int         count_edges [$];
+  int         count_doubt_edge;
+  int         count_total;
+
   // ---------------------------------------------------------------- debug watch
   // Every value that one bank word holds while a debug read is open.
   bit         watch_on;
@@ -72,6 +80,8 @@
     status_bits = 0;
     status_warp = 0;
     status_index = 0;
+    count_edges.delete();
+    count_doubt_edge = -1;
   endfunction
 
   function void forget_banks();
@@ -256,6 +266,88 @@
     return 32'hffff_ffff;
   endfunction
 
+  // ---------------------------------------------------------------- conflict count
+  // One entry a bundle, at the edge where it sets its status bits.
+  function void count_event(int edge_number);
+    count_edges.push_back(edge_number);
+    count_total++;
+  endfunction
+
+  // Counted bundles still held whose edge is before the given one
+  function int count_before(int edge_number);
+    int low;
+    int high;
+    low = 0;
+    high = count_edges.size();
+    while (low < high) begin
+      int middle;
+      middle = (low + high) / 2;
+      if (count_edges[middle] < edge_number) begin
+        low = middle + 1;
+      end
+      else begin
+        high = middle;
+      end
+    end
+    return low;
+  endfunction
+
+  function bit [31:0] count_word();
+    if (count_edges.size() >= COUNT_LIMIT) begin
+      return COUNT_LIMIT;
+    end
+    return 32'(count_edges.size());
+  endfunction
+
+  function void count_drop_before(int edge_number);
+    while (count_edges.size() > 0 && count_edges[0] < edge_number) begin
+      void'(count_edges.pop_front());
+    end
+  endfunction
+
+  // A read that acted at an edge from first_edge to last_edge returned value.
+  // It fits an edge X when the bundles counted before X, less any that an
+  // earlier read may already have cleared, give the value. Bundles before
+  // the first edge that fits are cleared, and those up to the last one
+  // that fits are left in doubt.
+  function bit count_read(bit [31:0] value, int first_edge, int last_edge,
+                          output int fit_first, output int fit_last);
+    fit_first = -1;
+    fit_last = -1;
+    for (int edge_number = first_edge; edge_number <= last_edge; edge_number++) begin
+      int  held;
+      int  doubtful;
+      bit  fits;
+      held = count_before(edge_number);
+      doubtful = count_before(edge_number < count_doubt_edge ? edge_number : count_doubt_edge);
+      if (value == COUNT_LIMIT) begin
+        fits = held >= COUNT_LIMIT;
+      end
+      else begin
+        fits = value[31:16] == 0 && held - doubtful <= int'(value) && int'(value) <= held;
+      end
+      if (fits) begin
+        if (fit_first < 0) begin
+          fit_first = edge_number;
+        end
+        fit_last = edge_number;
+      end
+    end
+    if (fit_first < 0) begin
+      return 0;
+    end
+    count_drop_before(fit_first);
+    count_doubt_edge = fit_last;
+    return 1;
+  endfunction
+
+  // A read that may have acted at any edge before the given one
+  function void count_doubt(int edge_number);
+    if (edge_number > count_doubt_edge) begin
+      count_doubt_edge = edge_number;
+    end
+  endfunction
+
   // ---------------------------------------------------------------- reads
   // Bank read at E5. Where two slots name one bank, the lowest slot's row
   // is read and every slot on that bank receives it.
@@ -488,7 +580,8 @@
   endfunction
 
   // ---------------------------------------------------------------- AHB registers
-  // Kind of an address: 0 unmapped, 1 warp base, 2 conflict status, 3 debug.
+  // Kind of an address: 0 unmapped, 1 warp base, 2 conflict status, 3 debug,
+  // 4 conflict count.
   function int register_kind(bit [15:0] address);
     if (address[15]) begin
       return 3;
@@ -499,6 +592,9 @@
     if (address[15:2] == 14'h0008) begin
       return 2;
     end
+    if (address[15:2] == 14'h0009) begin
+      return 4;
+    end
     return 0;
   endfunction
 
@@ -506,6 +602,7 @@
     case (register_kind(address))
       1:       return {25'b0, warp_base[address[4:2]]};
       2:       return status_word();
+      4:       return count_word();
       default: return 0;
     endcase
   endfunction
diff -ru a/tb/regbank_tb.sv b/tb/regbank_tb.sv
--- a/tb/regbank_tb.sv
+++ b/tb/regbank_tb.sv
@@ -32,6 +32,14 @@
   localparam real RESET_NS      = 15.0;
   localparam int  WORKLOAD_CYCLES = 6000;
 
+  // Rows of the conflict count run
+  localparam int  ROW_PENDING        = 100;
+  localparam int  ROW_READ_CONFLICT  = 124;
+  localparam int  ROW_WRITE_CONFLICT = 125;
+  localparam int  ROW_QUIET          = 126;
+  localparam int  ROW_BOTH_CONFLICTS = 127;
+  localparam int  COUNT_LIMIT        = 16'hffff;
+
   localparam int EXPECT_HIGH   = 0;
   localparam int EXPECT_LOW    = 1;
   localparam int EXPECT_EITHER = 2;
@@ -428,6 +436,18 @@
   int         issue_latency_samples [4];
   int         return_latency_samples [4];
 
+  // Conflict count reads
+  int         count_reads_checked;
+  int         count_reads_unchecked;
+  int         count_reads_cut;
+  longint     count_read_sum;
+  int         count_kinds [3];
+  int         count_several;
+  int         count_cancelled;
+  int         count_fit_first;
+  int         count_fit_last;
+  bit         count_met;
+
   // One probe of the return latency at a time.
   bit         probe_armed;
   bit         probe_valid;
@@ -458,6 +478,7 @@
   bit         request_response [REQUESTS];
   bit [31:0]  request_read_data [REQUESTS];
   real        request_address_time [REQUESTS];
+  int         request_address_edge [REQUESTS];
   real        request_done_time [REQUESTS];
   int         request_address_cycle [REQUESTS];
   int         request_cycles [REQUESTS];
@@ -893,10 +914,15 @@
 
     // E2 acts with the check made at the end of the previous edge.
     slot = ring(core_edge - 2);
-    if (!record_valid[slot] || record_edge[slot] != core_edge - 2 || record_cancel[slot]) begin
+    if (!record_valid[slot] || record_edge[slot] != core_edge - 2) begin
+      return;
+    end
+    if (record_cancel[slot]) begin
+      note_cancelled_conflict(slot);
       return;
     end
     if (record_hit[slot] && record_start[slot]) begin
+      note_cancelled_conflict(slot);
       record_cancel[slot] = 1;
       for (int age = 0; age <= 1; age++) begin
         int younger;
@@ -930,6 +956,15 @@
       kinds[2] = record_hit[slot] && !record_start[slot];
       if (!record_doubtful[slot]) begin
         model.status_event(kinds, record_warp[slot], record_index[slot]);
+        if (kinds != 0) begin
+          model.count_event(core_edge);
+          for (int kind = 0; kind < 3; kind++) begin
+            count_kinds[kind] += kinds[kind];
+          end
+          if ($countones(kinds) > 1) begin
+            count_several++;
+          end
+        end
       end
       model.read_uniform(record_warp[slot], int'(record_bundle[slot].uniform_word),
                          record_uniform[slot], record_uniform_known[slot]);
@@ -951,6 +986,16 @@
     end
   endtask
 
+  // A cancelled bundle whose slots conflict must not be counted.
+  function automatic void note_cancelled_conflict(int slot);
+    if (record_doubtful[slot]) begin
+      return;
+    end
+    if (model.read_conflict(record_bundle[slot]) || model.write_conflict(record_bundle[slot])) begin
+      count_cancelled++;
+    end
+  endfunction
+
   // ---------------------------------------------------------------- return arbiter and scoreboard
   function automatic bit bank_busy(int write_edge, int bank);
     int slot;
@@ -2062,6 +2107,7 @@
           data_request = address_request;
           data_error_first = 0;
           request_address_time[address_request] = $realtime;
+          request_address_edge[address_request] = core_edge;
           request_address_cycle[address_request] = fabric_cycle;
           if (!request_write[address_request] && model.register_kind(request_address[address_request]) == 3) begin
             model.watch_start(request_address[address_request]);
@@ -2139,6 +2185,7 @@
       request_aborted[data_request] = 1;
       request_done[data_request] = 1;
       note_uncertain(data_request);
+      note_cut_count_read(data_request);
     end
     if (address_request >= 0) begin
       request_aborted[address_request] = 1;
@@ -2177,6 +2224,18 @@
     end
   endfunction
 
+  // A conflict count read cut by a fabric reset may still act until the
+  // core side has seen the reset and dropped it.
+  function automatic void note_cut_count_read(int id);
+    int latest;
+    if (request_write[id] || model.register_kind(request_address[id]) != 4) begin
+      return;
+    end
+    latest = core_edge + int'(3.0 * FABRIC_NS / period_ns) + SYNC_EDGES + 6;
+    model.count_doubt(latest);
+    count_reads_cut++;
+  endfunction
+
   // Does a core reset meet the span of a transfer?
   function automatic bit core_reset_meets(real start_time, real end_time);
     real margin;
@@ -2224,12 +2283,13 @@
     if (error && (kind == 0 || !touched)) begin
       fail($sformatf("ERROR response for address %h outside core reset", request_address[id]));
     end
-    if (!error && core_in_reset_at(request_address_time[id]) && kind != 0 && !(kind == 3 && request_write[id])) begin
+    if (!error && core_in_reset_at(request_address_time[id]) && kind != 0 &&
+        !((kind == 3 || kind == 4) && request_write[id])) begin
       fail($sformatf("OKAY response for address %h while the core is in reset", request_address[id]));
     end
 
     // Duration
-    if (!touched && (kind == 1 || kind == 2) && request_cycles[id] > BASE_CYCLES) begin
+    if (!touched && (kind == 1 || kind == 2 || kind == 4) && request_cycles[id] > BASE_CYCLES) begin
       fail($sformatf("access to %h took %0d fabric cycles", request_address[id], request_cycles[id]));
     end
     if (!touched && kind == 3 && !request_write[id]) begin
@@ -2262,6 +2322,9 @@
         end
       end
     end
+    else if (kind == 4) begin
+      check_count_read(id, error, read_data);
+    end
     else if (!error) begin
       check_read_data(id, kind, read_data, touched);
     end
@@ -2273,6 +2336,38 @@
     end
   endfunction
 
+  // A conflict count read acts at one core edge after its address phase and
+  // no later than its completion. One that spans the start of a core reset
+  // may have returned the count from before it, which the model has dropped.
+  // An ERROR returns nothing, so it must clear nothing either.
+  function automatic void check_count_read(int id, bit error, logic [31:0] read_data);
+    bit spans_fall;
+    count_met = 0;
+    if (error) begin
+      return;
+    end
+    spans_fall = core_reset_seen && request_address_time[id] - FABRIC_NS <= core_fall_time &&
+                 request_done_time[id] >= core_fall_time;
+    if (spans_fall) begin
+      model.count_doubt(core_edge);
+      count_reads_unchecked++;
+      return;
+    end
+    count_reads_checked++;
+    count_read_sum += read_data[15:0];
+    if ($isunknown(read_data) ||
+        !model.count_read(read_data, request_address_edge[id] + 1, core_edge, count_fit_first, count_fit_last)) begin
+      fail($sformatf("CONFLICT_COUNT read %h, which no core edge from %0d to %0d gives (%0d held before the first)",
+                     read_data, request_address_edge[id] + 1, core_edge,
+                     model.count_before(request_address_edge[id] + 1)));
+      model.count_drop_before(core_edge);
+      model.count_doubt_edge = -1;
+      return;
+    end
+    count_met = count_fit_first == count_fit_last && model.count_edges.size() > 0 &&
+                model.count_edges[0] == count_fit_first;
+  endfunction
+
   function automatic void check_read_data(int id, int kind, logic [31:0] read_data, bit touched);
     bit [31:0] expected;
     bit [31:0] care;
@@ -2339,6 +2434,7 @@
     request_response[id] = 0;
     request_address_cycle[id] = -1;
     request_address_time[id] = -1.0;
+    request_address_edge[id] = -1;
     ahb_queue.push_back(id);
   endtask
 
@@ -2721,7 +2817,14 @@
       "reset_crossings":  test_reset_crossings();
       "conflicts":        test_conflicts();
       "ordering":         test_ordering();
-      "registers":        test_registers();
+      "conflict_count":   test_conflict_count();
+
+      // The sign-off bench holds twelve runs, so the count's directed test
+      // runs after the register map test.
+      "registers": begin
+        test_registers();
+        test_conflict_count();
+      end
       default:            fail($sformatf("unknown test %s", test_name));
     endcase
 
@@ -3553,6 +3656,20 @@
     end
     check_status(0);
 
+    // Conflict count: reset value, ignored writes
+    ahb_read(16'h0024, 0, value, error);
+    if (error || value !== 32'h0) begin
+      fail($sformatf("CONFLICT_COUNT reads %h after reset, error %0b", value, error));
+    end
+    ahb_write(16'h0024, 32'hffff_ffff, error);
+    if (error) begin
+      fail("CONFLICT_COUNT write answered ERROR");
+    end
+    ahb_read(16'h0024, 0, value, error);
+    if (value !== 32'h0) begin
+      fail($sformatf("CONFLICT_COUNT reads %h after an ignored write", value));
+    end
+
     // Bases: only bits [6:0] are kept
     for (int count = 0; count < 12; count++) begin
       int warp;
@@ -3564,7 +3681,7 @@
     // Unmapped offsets read 0 and ignore writes.
     for (int count = 0; count < 10; count++) begin
       bit [15:0] address;
-      address = 16'h0024 + 16'(4 * generator.below(16'h1ff0));
+      address = 16'h0028 + 16'(4 * generator.below(16'h1ff6));
       ahb_write(address, generator.next(), error);
       ahb_read(address, 0, value, error);
     end
@@ -3611,6 +3728,16 @@
       ahb_write(16'h0020, 32'hffff_fff8 | 32'(1 << bit_number), error);
     end
     check_status(0);
+
+    // The count is kept through the status clears, then read and cleared.
+    ahb_read(16'h0024, 0, value, error);
+    if (value == 0) begin
+      fail("CONFLICT_COUNT is 0 after traffic with conflicts");
+    end
+    ahb_read(16'h0024, 0, value, error);
+    if (value !== 32'h0) begin
+      fail($sformatf("CONFLICT_COUNT reads %h right after a read", value));
+    end
   endtask
 
   // ---------------------------------------------------------------- core_reset
@@ -3660,6 +3787,10 @@
         if (!error) begin
           fail("CONFLICT_STATUS read during core reset answered OKAY");
         end
+        ahb_read(16'h0024, 0, value, error);
+        if (!error) begin
+          fail("CONFLICT_COUNT read during core reset answered OKAY");
+        end
         ahb_read(16'h8000 | 16'(4 * generator.below(8192)), 0, value, error);
         if (!error) begin
           fail("DEBUG read during core reset answered OKAY");
@@ -3914,4 +4045,643 @@
     check_status(0);
   endtask
 
+  // ---------------------------------------------------------------- conflict_count
+  task automatic test_conflict_count();
+    fill_registers();
+    load_count_rows();
+    count_mixed();
+    count_sustained();
+    count_meeting();
+    count_saturation();
+    count_core_reset();
+    count_reset_error();
+    count_fabric_reset();
+    count_first_cycle();
+    $display("conflict_count: %0d reads checked against the model, %0d left open by a core reset, %0d cut by a fabric reset",
+             count_reads_checked, count_reads_unchecked, count_reads_cut);
+  endtask
+
+  // Single-bundle clauses: a read conflict, a write conflict, none, and both
+  // a read conflict and a temporary write conflict.
+  task automatic load_count_rows();
+    script_add(0, 0, 0, 0, 1, ROW_READ_CONFLICT,
+               regbank_tb_program::compose(regbank_tb_program::slot(READ_BANK, 5),
+                                           regbank_tb_program::slot(READ_BANK, 9),
+                                           regbank_tb_program::slot(READ_BANK, 0),
+                                           regbank_tb_program::slot(WRITE_NONE, 0),
+                                           regbank_tb_program::slot(WRITE_NONE, 0),
+                                           0, 0, 1, generator.next(), 1));
+    script_add(0, 0, 0, 0, 1, ROW_WRITE_CONFLICT,
+               regbank_tb_program::compose(regbank_tb_program::slot(READ_IMMEDIATE, 0),
+                                           regbank_tb_program::slot(READ_BANK, 7),
+                                           regbank_tb_program::slot(READ_IMMEDIATE, 2),
+                                           regbank_tb_program::slot(WRITE_BANK, 10),
+                                           regbank_tb_program::slot(WRITE_BANK, 14),
+                                           0, 0, 2, generator.next(), 1));
+    script_add(0, 0, 0, 0, 1, ROW_QUIET,
+               regbank_tb_program::compose(regbank_tb_program::slot(READ_BANK, 4),
+                                           regbank_tb_program::slot(READ_BANK, 1),
+                                           regbank_tb_program::slot(READ_IMMEDIATE, 2),
+                                           regbank_tb_program::slot(WRITE_TEMP, 5),
+                                           regbank_tb_program::slot(WRITE_NONE, 0),
+                                           0, 0, 3, generator.next(), 1));
+    script_add(0, 0, 0, 0, 1, ROW_BOTH_CONFLICTS,
+               regbank_tb_program::compose(regbank_tb_program::slot(READ_BANK, 1),
+                                           regbank_tb_program::slot(READ_BANK, 13),
+                                           regbank_tb_program::slot(READ_IMMEDIATE, 2),
+                                           regbank_tb_program::slot(WRITE_TEMP, 3),
+                                           regbank_tb_program::slot(WRITE_TEMP, 16 + 3),
+                                           0, 0, 4, generator.next(), 1));
+    script_run(40);
+  endtask
+
+  // Back-to-back single-bundle clauses
+  task automatic queue_count_bundles(int number, int quiet_percent);
+    for (int count = 0; count < number; count++) begin
+      int row;
+      case (generator.below(3))
+        0:       row = ROW_READ_CONFLICT;
+        1:       row = ROW_WRITE_CONFLICT;
+        default: row = ROW_BOTH_CONFLICTS;
+      endcase
+      if (generator.chance(quiet_percent)) begin
+        row = ROW_QUIET;
+      end
+      script_add(1, generator.below(WARP_COUNT), row, pick_active(), 0, 0, 0);
+    end
+  endtask
+
+  task automatic start_script();
+    script_issue_done = 0;
+    script_fill_done = 0;
+    script_mode = 1;
+  endtask
+
+  task automatic read_count(output bit [31:0] value);
+    bit error;
+    ahb_read(16'h0024, 0, value, error);
+    if (error) begin
+      fail("CONFLICT_COUNT read answered ERROR outside core reset");
+    end
+  endtask
+
+  // Reads against counted bundles
+  task automatic check_count_sum(string part, longint sum_mark, int total_mark);
+    if (count_read_sum - sum_mark != longint'(model.count_total - total_mark)) begin
+      fail($sformatf("%s: CONFLICT_COUNT reads add up to %0d, the model counted %0d bundles", part,
+                     count_read_sum - sum_mark, model.count_total - total_mark));
+    end
+  endtask
+
+  // ---------------------------------------------------------------- mixed stream
+  task automatic count_mixed();
+    bit [31:0] value;
+    bit        error;
+    longint    sum_mark;
+    int        total_mark;
+    int        reads_mark;
+    int        end_edge;
+
+    read_count(value);
+    sum_mark = count_read_sum;
+    total_mark = model.count_total;
+    reads_mark = count_reads_checked;
+    count_kinds = '{0, 0, 0};
+    count_several = 0;
+    count_cancelled = 0;
+
+    // Random clauses with conflicts, loads and replays
+    compiler.min_length = 2;
+    compiler.max_length = 8;
+    compiler.read_weight = '{80, 8, 6, 6};
+    compiler.write_weight = '{5, 60, 30, 5};
+    compiler.read_conflict_percent = 20;
+    compiler.write_conflict_percent = 20;
+    compiler.load_percent = 20;
+    compiler.consume_percent = 70;
+    return_delay_min = 10;
+    return_delay_max = 60;
+    mask_mode = 1;
+    generate_on = 1;
+    traffic_on = 1;
+    end_edge = core_edge + 4000;
+    while (core_edge < end_edge) begin
+      read_count(value);
+      case (generator.below(4))
+        0: ahb_write(16'h0020, 32'(generator.below(8)), error);
+        1: begin
+          ahb_write(16'h0024, generator.next(), error);
+          if (error) begin
+            fail("CONFLICT_COUNT write answered ERROR outside core reset");
+          end
+        end
+        default: begin
+        end
+      endcase
+      wait_core(generator.below(60));
+    end
+    drain(1, 3000);
+    clear_programs();
+    compiler.set_default_profile();
+    return_delay_min = 4;
+    return_delay_max = 40;
+
+    for (int warp = 0; warp < WARP_COUNT; warp++) begin
+      count_pending_sequence(warp);
+      read_count(value);
+    end
+
+    read_count(value);
+    check_count_sum("mixed", sum_mark, total_mark);
+    $display("conflict_count mixed: %0d reads, %0d bundles counted (%0d read conflict, %0d write conflict, %0d pending outside a clause start, %0d with several), %0d cancelled bundles with conflicts not counted, sum of reads %0d",
+             count_reads_checked - reads_mark, model.count_total - total_mark, count_kinds[0], count_kinds[1],
+             count_kinds[2], count_several, count_cancelled, count_read_sum - sum_mark);
+    if (count_kinds[0] == 0 || count_kinds[1] == 0 || count_kinds[2] == 0 || count_several == 0 ||
+        count_cancelled == 0) begin
+      fail("mixed stream missed a kind of counted or cancelled bundle");
+    end
+  endtask
+
+  // Warp loads r50 and holds the beat. A clause then uses r50 after its
+  // start, in a bundle with all three events, and the next clause uses it
+  // at its start and is replayed with three conflicting bundles behind it.
+  task automatic count_pending_sequence(int warp);
+    bit [127:0] bundle [6];
+    bundle[0] = regbank_tb_program::compose(regbank_tb_program::slot(READ_IMMEDIATE, 0),
+                                            regbank_tb_program::slot(READ_IMMEDIATE, 1),
+                                            regbank_tb_program::slot(READ_IMMEDIATE, 2),
+                                            regbank_tb_program::slot(WRITE_NONE, 0),
+                                            regbank_tb_program::slot(WRITE_NONE, 0),
+                                            1, 50, 0, generator.next(), 1);
+    bundle[1] = regbank_tb_program::compose(regbank_tb_program::slot(READ_IMMEDIATE, 0),
+                                            regbank_tb_program::slot(READ_IMMEDIATE, 1),
+                                            regbank_tb_program::slot(READ_IMMEDIATE, 2),
+                                            regbank_tb_program::slot(WRITE_TEMP, 6),
+                                            regbank_tb_program::slot(WRITE_TEMP, 16 + 6),
+                                            0, 0, 0, generator.next(), 0);
+    bundle[2] = regbank_tb_program::compose(regbank_tb_program::slot(READ_BANK, 50),
+                                            regbank_tb_program::slot(READ_BANK, 5),
+                                            regbank_tb_program::slot(READ_BANK, 9),
+                                            regbank_tb_program::slot(WRITE_BANK, 11),
+                                            regbank_tb_program::slot(WRITE_BANK, 15),
+                                            0, 0, 0, generator.next(), 1);
+    bundle[3] = regbank_tb_program::compose(regbank_tb_program::slot(READ_BANK, 50),
+                                            regbank_tb_program::slot(READ_BANK, 1),
+                                            regbank_tb_program::slot(READ_BANK, 13),
+                                            regbank_tb_program::slot(WRITE_NONE, 0),
+                                            regbank_tb_program::slot(WRITE_NONE, 0),
+                                            0, 0, 0, generator.next(), 0);
+    bundle[4] = regbank_tb_program::compose(regbank_tb_program::slot(READ_BANK, 5),
+                                            regbank_tb_program::slot(READ_BANK, 9),
+                                            regbank_tb_program::slot(READ_IMMEDIATE, 2),
+                                            regbank_tb_program::slot(WRITE_NONE, 0),
+                                            regbank_tb_program::slot(WRITE_NONE, 0),
+                                            0, 0, 0, generator.next(), 0);
+    bundle[5] = regbank_tb_program::compose(regbank_tb_program::slot(READ_IMMEDIATE, 0),
+                                            regbank_tb_program::slot(READ_IMMEDIATE, 1),
+                                            regbank_tb_program::slot(READ_IMMEDIATE, 2),
+                                            regbank_tb_program::slot(WRITE_BANK, 10),
+                                            regbank_tb_program::slot(WRITE_BANK, 14),
+                                            0, 0, 0, generator.next(), 1);
+    for (int step = 0; step < 6; step++) begin
+      script_add(0, 0, 0, 0, 1, ROW_PENDING + step, bundle[step]);
+    end
+    script_run(40);
+
+    // Load, then r50 after a clause start
+    return_delay_min = 0;
+    return_delay_max = 0;
+    return_gate_on = 1;
+    script_add(1, warp, ROW_PENDING, 16'hffff, 0, 0, 0);
+    for (int step = 0; step < 3; step++) begin
+      script_add(0, 0, 0, 0, 0, 0, 0);
+    end
+    script_add(1, warp, ROW_PENDING + 1, pick_active(), 0, 0, 0);
+    script_add(1, warp, ROW_PENDING + 2, pick_active(), 0, 0, 0);
+    script_add(0, 0, 0, 0, 0, 0, 0);
+
+    // A clause start on r50 is replayed and takes three more bundles with it.
+    script_add(1, warp, ROW_PENDING + 3, pick_active(), 0, 0, 0);
+    script_add(1, warp, ROW_PENDING + 4, pick_active(), 0, 0, 0);
+    script_add(1, warp, ROW_PENDING + 5, pick_active(), 0, 0, 0);
+    script_add(1, warp, ROW_PENDING + 4, pick_active(), 0, 0, 0);
+    script_run(100);
+
+    // Reissued once r50 has returned, it counts three bundles.
+    wait_cleared(warp, 50);
+    wait_unblocked(warp);
+    return_gate_on = 0;
+    return_delay_min = 4;
+    return_delay_max = 40;
+    for (int step = 3; step < 6; step++) begin
+      script_add(1, warp, ROW_PENDING + step, pick_active(), 0, 0, 0);
+    end
+    script_run(100);
+  endtask
+
+  // ---------------------------------------------------------------- sustained stream
+  task automatic count_sustained();
+    bit [31:0] value;
+    longint    sum_mark;
+    int        total_mark;
+    int        samples;
+    int        smallest;
+    int        largest;
+
+    read_count(value);
+    sum_mark = count_read_sum;
+    total_mark = model.count_total;
+    samples = 0;
+    smallest = 1 << 30;
+    largest = 0;
+    queue_count_bundles(3000, 25);
+    start_script();
+    while (script_issue.size() > 0) begin
+      read_count(value);
+      samples++;
+      if (int'(value) < smallest) begin
+        smallest = int'(value);
+      end
+      if (int'(value) > largest) begin
+        largest = int'(value);
+      end
+    end
+    script_run(100);
+    read_count(value);
+    check_count_sum("sustained", sum_mark, total_mark);
+    $display("conflict_count sustained: %0d reads during 3000 bundles, each from %0d to %0d, sum of reads %0d, model %0d counted bundles",
+             samples, smallest, largest, count_read_sum - sum_mark, model.count_total - total_mark);
+    if (samples < 20) begin
+      fail("too few reads under the sustained stream");
+    end
+  endtask
+
+  // ---------------------------------------------------------------- read and count at one edge
+  // Two counted bundles at consecutive edges, swept against a read from the
+  // core cycle in which the read is queued. A read that returns 1 acted at
+  // the edge of the second, which must then be left in the count.
+  task automatic count_meeting();
+    bit [31:0] value;
+    bit [31:0] rest;
+    int        hits;
+    int        before_pair;
+    int        after_pair;
+    int        attempts;
+
+    read_count(value);
+    hits = 0;
+    before_pair = 0;
+    after_pair = 0;
+    attempts = 0;
+    for (int pass = 0; pass < 4; pass++) begin
+      for (int offset = 0; offset < 10; offset++) begin
+        int id;
+        bit met;
+        @(negedge core_clk);
+        ahb_submit(0, 16'h0024, 0, 0, 1, 2'b10, id);
+        repeat (offset) @(negedge core_clk);
+        script_add(1, generator.below(WARP_COUNT), ROW_READ_CONFLICT, 16'hffff, 0, 0, 0);
+        script_add(1, generator.below(WARP_COUNT), ROW_BOTH_CONFLICTS, 16'hffff, 0, 0, 0);
+        start_script();
+        ahb_wait(id);
+        met = count_met;
+        if (trace) begin
+          $display("trace %0d: pair %0d core cycles after a read was queued, read %0d acting from edge %0d to %0d",
+                   core_edge, offset, request_read_data[id], count_fit_first, count_fit_last);
+        end
+        value = request_read_data[id];
+        script_run(40);
+        read_count(rest);
+        attempts++;
+        if (request_response[id]) begin
+          fail("CONFLICT_COUNT read answered ERROR outside core reset");
+        end
+        else if (met) begin
+          hits++;
+          if (value + rest !== 32'd2 || (value == 1 && rest !== 32'd1)) begin
+            fail($sformatf("read at the edge of a counted bundle returned %0d and left %0d", value, rest));
+          end
+        end
+        else if (value == 0) begin
+          before_pair++;
+        end
+        else begin
+          after_pair++;
+        end
+      end
+    end
+    $display("conflict_count meeting edge: %0d attempts, %0d acted at the edge of a counted bundle, %0d before the pair, %0d after it",
+             attempts, hits, before_pair, after_pair);
+    if (hits == 0) begin
+      fail("no read acted at the edge of a counted bundle");
+    end
+  endtask
+
+  // ---------------------------------------------------------------- saturation
+  task automatic count_saturation();
+    bit [31:0] value;
+    bit [31:0] restart;
+    bit [31:0] idle;
+    bit [31:0] single;
+    int        bundles;
+    int        read_edge;
+
+    read_count(value);
+    bundles = COUNT_LIMIT + 200;
+    queue_count_bundles(bundles, 0);
+    start_script();
+    while (model.count_edges.size() < COUNT_LIMIT + 50) begin
+      @(negedge core_clk);
+    end
+
+    // Read while the count is held and bundles still come
+    read_edge = core_edge;
+    read_count(value);
+    if (value !== COUNT_LIMIT) begin
+      fail($sformatf("CONFLICT_COUNT reads %h after %0d counted bundles, expected 0000ffff", value,
+                     COUNT_LIMIT + 50));
+    end
+    script_run(200);
+    read_count(restart);
+    read_count(idle);
+    if (idle !== 0) begin
+      fail($sformatf("CONFLICT_COUNT reads %h at once after a read", idle));
+    end
+    queue_count_bundles(1, 0);
+    script_run(40);
+    read_count(single);
+    if (single !== 1) begin
+      fail($sformatf("CONFLICT_COUNT reads %h after one counted bundle", single));
+    end
+    $display("conflict_count saturation: %0d counted bundles, read %h at edge %0d, then %0d counted from its edge on, then %0d, then %0d after one bundle",
+             bundles, value, read_edge, restart, idle, single);
+  endtask
+
+  // ---------------------------------------------------------------- core reset in mid-traffic
+  task automatic count_core_reset();
+    bit [31:0] value;
+    int        held;
+    int        after;
+
+    compiler.min_length = 2;
+    compiler.max_length = 8;
+    compiler.read_weight = '{80, 8, 6, 6};
+    compiler.read_conflict_percent = 30;
+    compiler.write_conflict_percent = 30;
+    compiler.load_percent = 10;
+    mask_mode = 1;
+    generate_on = 1;
+    traffic_on = 1;
+    wait_core(200);
+    read_count(value);
+    wait_core(150 + generator.below(100));
+    held = model.count_edges.size();
+
+    // The bundle in the first cycle after the reset has both conflicts.
+    pulse_resets(1, 0, RESET_NS);
+    traffic_on = 0;
+    generate_on = 0;
+    fill_registers();
+    compiler.set_default_profile();
+    mask_mode = 0;
+    after = model.count_edges.size();
+    read_count(value);
+    $display("conflict_count core reset: %0d bundles held when the core reset started, first read after it %0d, %0d bundles counted after it",
+             held, value, after);
+    if (held == 0) begin
+      fail("no bundle was held in the count when the core reset started");
+    end
+    if (after == 0 || value !== 32'(after)) begin
+      fail($sformatf("CONFLICT_COUNT reads %0d after the core reset, %0d bundles counted since", value, after));
+    end
+    load_count_rows();
+  endtask
+
+  task automatic hold_core_reset();
+    if ($realtime - core_fall_time < RESET_NS) begin
+      #(RESET_NS - ($realtime - core_fall_time));
+    end
+  endtask
+
+  // ---------------------------------------------------------------- ERROR in core reset
+  // A read that starts in core reset, then reads waiting when it starts,
+  // from one core cycle after the address phase on.
+  task automatic count_reset_error();
+    bit [31:0] value;
+    bit        error;
+    int        started_error;
+    int        waiting;
+    int        waiting_error;
+    int        waiting_okay;
+    int        done_before;
+    bit        write_error;
+    real       margin;
+    margin = 4.0 * period_ns + 3.0 * FABRIC_NS;
+
+    queue_count_bundles(3, 0);
+    script_run(40);
+    @(negedge core_clk);
+    #(0.11);
+    assert_core_reset();
+    wait_core(16);
+    ahb_read(16'h0024, 0, value, error);
+    started_error = error;
+    if (!error) begin
+      fail("CONFLICT_COUNT read started in core reset answered OKAY");
+    end
+    ahb_write(16'h0024, 32'h0, write_error);
+    hold_core_reset();
+    release_core_reset();
+    wait_core(SYNC_EDGES + 8);
+    read_count(value);
+
+    waiting = 0;
+    waiting_error = 0;
+    waiting_okay = 0;
+    done_before = 0;
+    for (int offset = 0; offset < 40; offset++) begin
+      int  id;
+      int  held;
+      real fall;
+      held = 2 + offset % 3;
+      queue_count_bundles(held, 0);
+      script_run(40);
+      ahb_submit(0, 16'h0024, 0, 0, 1, 2'b10, id);
+      while (request_address_cycle[id] < 0) begin
+        @(negedge core_clk);
+      end
+      repeat (offset) @(negedge core_clk);
+      #(0.11);
+      if (request_done[id]) begin
+        done_before++;
+        read_count(value);
+        break;
+      end
+      assert_core_reset();
+      fall = $realtime;
+      waiting++;
+      ahb_wait(id);
+      if (trace) begin
+        $display("trace %0d: core reset %0d core cycles after the address phase of a read, %0.2f ns before its %s",
+                 core_edge, offset, request_done_time[id] - fall, request_response[id] ? "ERROR" : "OKAY");
+      end
+      if (request_response[id]) begin
+        waiting_error++;
+      end
+      else begin
+        waiting_okay++;
+        if (request_done_time[id] > fall + margin) begin
+          fail($sformatf("CONFLICT_COUNT read waiting when the core reset started answered OKAY %0.2f ns after it",
+                         request_done_time[id] - fall));
+        end
+        if (request_read_data[id] !== 32'(held) && request_read_data[id] !== 32'h0) begin
+          fail($sformatf("CONFLICT_COUNT read across the core reset returned %0d, neither %0d nor 0",
+                         request_read_data[id], held));
+        end
+      end
+      hold_core_reset();
+      release_core_reset();
+      wait_core(SYNC_EDGES + 8);
+      read_count(value);
+      if (value !== 0) begin
+        fail($sformatf("CONFLICT_COUNT reads %0d after a core reset without traffic", value));
+      end
+    end
+    $display("conflict_count reset ERROR: read started in core reset answered %s, write %s; %0d of %0d reads waiting at the reset start answered ERROR, %0d OKAY within %0.2f ns, %0d completed before it",
+             started_error ? "ERROR" : "OKAY", write_error ? "ERROR" : "OKAY", waiting_error, waiting,
+             waiting_okay, margin, done_before);
+    if (waiting_error == 0) begin
+      fail("no read waiting at the start of a core reset answered ERROR");
+    end
+  endtask
+
+  // ---------------------------------------------------------------- fabric reset in each cycle of a read
+  task automatic count_fabric_reset();
+    bit [31:0] value;
+    string     untouched;
+    string     cleared;
+    int        span;
+    int        offsets;
+    int        id;
+
+    read_count(value);
+    ahb_submit(0, 16'h0024, 0, 0, 1, 2'b10, id);
+    ahb_wait(id);
+    span = request_cycles[id];
+    offsets = span + 2;
+    untouched = "";
+    cleared = "";
+    for (int offset = 0; offset < offsets; offset++) begin
+      int held;
+      bit captured;
+      bit returned;
+      held = 3 + offset % 3;
+      queue_count_bundles(held, 0);
+      script_run(40);
+      ahb_submit(0, 16'h0024, 0, 0, 1, 2'b10, id);
+      while (address_request != id && !request_done[id]) begin
+        @(negedge fabric_clk);
+      end
+      repeat (offset) @(negedge fabric_clk);
+      #(0.07);
+      if (request_done[id]) begin
+        read_count(value);
+        break;
+      end
+      captured = request_address_cycle[id] >= 0;
+      returned = data_request == id && ahb_hreadyout === 1'b1 && ahb_hresp === 1'b0;
+      assert_fabric_reset();
+      #(RESET_NS);
+      release_fabric_reset();
+      wait_core(SYNC_EDGES + 4);
+
+      // Two more bundles tell a kept count from a cleared one.
+      queue_count_bundles(2, 0);
+      script_run(40);
+      read_count(value);
+      if (value == 32'(held + 2)) begin
+        untouched = {untouched, $sformatf(" %0d", offset)};
+        if (returned) begin
+          fail($sformatf("fabric reset at cycle %0d of a read whose data was on the bus left the count", offset));
+        end
+      end
+      else if (value == 2) begin
+        cleared = {cleared, $sformatf(" %0d", offset)};
+        if (!captured) begin
+          fail("fabric reset in the address phase of a read cleared the count");
+        end
+      end
+      else begin
+        fail($sformatf("fabric reset at cycle %0d of a read: count %0d, expected %0d or 2", offset, value,
+                       held + 2));
+      end
+    end
+    $display("conflict_count fabric reset: read of %0d data phase cycles, count kept at cycles%s, cleared at cycles%s",
+             span, untouched, cleared);
+  endtask
+
+  // ---------------------------------------------------------------- first cycle after each reset
+  task automatic count_first_cycle();
+    bit [31:0] value;
+    bit [31:0] rest;
+    bit [31:0] kept;
+    int        id;
+    int        release_cycle;
+    string     core_outcome;
+
+    // Fabric reset keeps the count for a read offered as it ends.
+    read_count(value);
+    queue_count_bundles(5, 0);
+    script_run(40);
+    @(negedge fabric_clk);
+    #(0.07);
+    assert_fabric_reset();
+    ahb_submit(0, 16'h0024, 0, 0, 1, 2'b10, id);
+    #(RESET_NS);
+    release_fabric_reset();
+    ahb_wait(id);
+    kept = request_read_data[id];
+    if (request_aborted[id] || request_response[id] || kept !== 32'd5) begin
+      fail($sformatf("read offered as the fabric reset ends: aborted %0b, error %0b, count %0d, expected 5",
+                     request_aborted[id], request_response[id], kept));
+    end
+
+    // A core reset with a read on the bus as it ends, and a bundle with both
+    // conflicts taken in its first cycle.
+    queue_count_bundles(4, 0);
+    script_run(40);
+    @(negedge core_clk);
+    #(0.11);
+    assert_core_reset();
+    wait_core(SYNC_EDGES + 1);
+    script_add(1, 0, ROW_BOTH_CONFLICTS, 16'hffff, 0, 0, 0);
+    start_script();
+    #(RESET_NS - ($realtime - core_fall_time));
+    ahb_submit(0, 16'h0024, 0, 0, 1, 2'b10, id);
+    release_core_reset();
+    if (address_request < 0 && data_request < 0) begin
+      start_address_phase(1);
+    end
+    release_cycle = fabric_cycle;
+    ahb_wait(id);
+    script_run(40);
+    if (request_address_cycle[id] != release_cycle + 1) begin
+      fail("read offered as the core reset ends was not captured at the first fabric edge");
+    end
+    read_count(rest);
+    if (request_response[id]) begin
+      core_outcome = "ERROR";
+      value = 0;
+    end
+    else begin
+      core_outcome = $sformatf("OKAY %0d", request_read_data[id]);
+      value = request_read_data[id];
+    end
+    if (value + rest !== 32'd1) begin
+      fail($sformatf("after the core reset the reads gave %0d and %0d, expected one bundle in all", value, rest));
+    end
+    $display("conflict_count first cycle: read after the fabric reset %0d of 5, read after the core reset %s, then %0d",
+             kept, core_outcome, rest);
+  endtask
+
 endmodule
