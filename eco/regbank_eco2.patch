--- a/rtl/regbank_ahb_slave.sv
+++ b/rtl/regbank_ahb_slave.sv
@@ -43,7 +43,8 @@
   assign core_register = ahb_haddr[15]
                          || ahb_haddr[15:5] == 11'h000
                          || ahb_haddr[15:2] == 14'h0008
-                         || ahb_haddr[15:2] == 14'h0009;
+                         || ahb_haddr[15:2] == 14'h0009
+                         || ahb_haddr[15:2] == 14'h000a;
 
   // These registers have no reset, so that a transfer captured in the last
   // two edges of the internal reset, after HRESETn has risen, is kept and done
--- a/rtl/regbank_core_registers.sv
+++ b/rtl/regbank_core_registers.sv
@@ -85,12 +85,14 @@
   logic       select_base;
   logic       select_status;
   logic       select_count;
+  logic       select_control;
   logic       select_debug;
   logic [2:0] base_index;
 
   assign select_debug   = access_address[15];
   assign select_status  = access_address[15:2] == 14'h0008;
   assign select_count   = access_address[15:2] == 14'h0009;
+  assign select_control = access_address[15:2] == 14'h000a;
   assign select_base    = access_address[15:5] == 11'h000;
   assign base_index     = access_address[4:2];
 
@@ -152,6 +154,20 @@
   end
 
   // ------------------------------------------------------------------------
+  // CONFLICT_CONTROL
+  // ------------------------------------------------------------------------
+
+  logic read_conflicts;
+
+  always_ff @(posedge core_clk) begin
+    if (!core_rst_n) begin
+      read_conflicts <= 1'b0;
+    end else if (act && access_write && select_control) begin
+      read_conflicts <= access_data[0];
+    end
+  end
+
+  // ------------------------------------------------------------------------
   // CONFLICT_COUNT
   // ------------------------------------------------------------------------
 
@@ -162,7 +178,7 @@
   logic        count_clear;
   logic        count_full;
 
-  assign count_event = event_bits != 3'b000;
+  assign count_event = event_bits != 3'b000 && (!read_conflicts || event_bits[0]);
   assign count_clear = act && !access_write && select_count;
   assign count_full  = conflict_count == 16'hffff;
 
@@ -192,6 +208,8 @@
       register_word[22:16] = first_index;
     end else if (select_count) begin
       register_word[15:0]  = conflict_count;
+    end else if (select_control) begin
+      register_word[0]     = read_conflicts;
     end
   end
 
--- a/tb/README.rst
+++ b/tb/README.rst
@@ -96,8 +96,9 @@
      - ERROR (in its two cycles) only for a core register while the core is
        in reset, OKAY otherwise; idle transfers zero-wait OKAY; read data of
        every register; at most 12 ``fabric_clk`` cycles for ``WARP_BASE``,
-       ``CONFLICT_STATUS`` and ``CONFLICT_COUNT``; an address phase offered as
-       ``fabric_rst_n`` rises is captured at the first edge after it
+       ``CONFLICT_STATUS``, ``CONFLICT_COUNT`` and ``CONFLICT_CONTROL``; an
+       address phase offered as ``fabric_rst_n`` rises is captured at the
+       first edge after it
    * - ``DEBUG`` reads
      - a value the register held while the read was open, within the
        longest clause plus 24 ``core_clk`` and 12 ``fabric_clk`` cycles
@@ -108,6 +109,10 @@
        phase and no later than the completion must give the value as the
        bundles counted before X, held at 0xFFFF, and those bundles are then
        cleared. Bits [31:16] must read 0
+   * - ``CONFLICT_CONTROL``
+     - every read against the model, with bits [31:1] at 0. The model takes
+       a write at its completion and judges each bundle by the bit in force
+       at its E2
 
 Lost, doubled or reordered returns show as wrong operands of later bundles.
 
@@ -126,7 +131,8 @@
      - warp base
    * - E2
      - scoreboard check with the bits as they stand after E1, pending bit
-       set, conflict event and count, uniform word read
+       set, conflict event, count by ``READ_CONFLICTS`` as it stood before
+       this edge, uniform word read
    * - E5
      - bank read, before this edge's writes
    * - E6
@@ -163,6 +169,13 @@
        the request, settled by the next read
    * - ``CONFLICT_COUNT`` read spanning the start of a core reset
      - any value
+   * - bundle that counts in only one setting of ``READ_CONFLICTS``, from the
+       address phase of a write that changes the bit to its completion, or
+       after a write cut by a fabric reset until the bit is read
+     - counted or not
+   * - ``CONFLICT_CONTROL`` write spanning the start of a core reset
+     - the reset value, because the reset clears a write that acted before it
+       took hold
    * - write to ``DEBUG`` or ``CONFLICT_COUNT`` in core reset
      - OKAY or ERROR
    * - ``issue_ready`` at the edge where a waiting beat launches
@@ -230,10 +243,11 @@
        register is cleared at its own replay edge, a base write that makes
        two warps share rows
    * - ``+test=registers +seed=12``
-     - the register map: reset values, base bits, unmapped offsets, debug
-       reads and ignored writes, idle and back-to-back transfers,
-       ``CONFLICT_COUNT`` ignored writes and its clear by a read; then the
-       directed test of ``CONFLICT_COUNT`` below
+     - the register map: reset values, base bits, ``CONFLICT_CONTROL`` bits,
+       unmapped offsets from 0x002C, debug reads and ignored writes, idle and
+       back-to-back transfers, ``CONFLICT_COUNT`` ignored writes and its clear
+       by a read; then the directed tests of ``CONFLICT_COUNT`` and
+       ``CONFLICT_CONTROL`` below
    * - ``+test=conflict_count``
      - the directed test of ``CONFLICT_COUNT`` alone: random clauses with conflicts, loads and
        replays, with pending registers used after a clause start, bundles
@@ -244,6 +258,40 @@
        in mid-traffic; ERROR for reads started in a core reset or waiting
        when one starts; a fabric reset in each cycle of a read; a read in the
        first cycle after each reset
+   * - ``+test=conflict_control``
+     - the directed test of ``CONFLICT_CONTROL`` alone: random words written
+       and read back at once; writes to every warp base, the status, the
+       count and a debug word of every lane in each setting, with bit 0
+       opposite to the bit and with all ones, each followed by a read that
+       must return the bit unchanged; each kind of bundle alone in each setting,
+       where a bundle with a read and a write conflict counts once, and a
+       change of the bit that leaves the count as it is; random clauses with
+       all three events and pending registers used after a clause start, and
+       back-to-back count reads under a sustained stream, in each setting,
+       whose sum must equal the bundles counted; a write of each value at the
+       edge of a counted bundle; a core reset in mid-traffic, which clears the
+       bit; ERROR for accesses started in a core reset and for writes waiting
+       when one starts; a fabric reset in each cycle of a write; a read and a
+       write in the first cycle after a fabric reset and a read after a core
+       reset
+
+Offset 0x0028 was unmapped before release 2.1, and the register map test
+used to read it as the first unmapped offset. It now holds ``CONFLICT_CONTROL``,
+so the test takes unmapped offsets from 0x002C on and checks 0x0028 as a
+core-held register. Such an access must wait at least one cycle for the core
+side, answer ERROR in core reset and complete within 12 ``fabric_clk`` cycles.
+
+The edge at which a ``CONFLICT_CONTROL`` write acts cannot be seen at the
+ports, and a count that is judged one edge late would look the same as a
+write made one edge later. The bench therefore places each such write
+between two ``CONFLICT_COUNT`` reads made at the same phase of both clocks,
+each under a stream of one counted bundle per edge, and takes the edge that
+the reads show as the edge of the write. This rests on the core side acting
+on a read and a write at the same edge when both start at the same phase,
+which the interface does not state. The simulator rounds the core half
+period to 469 ps, so the phase between the clocks moves by 0.5 ps every core
+cycle. Each write therefore uses the phase furthest from a core edge, and a
+write whose two reads disagree is left out.
 
 5. Workload figures
 ===================
--- a/tb/regbank_model.sv
+++ b/tb/regbank_model.sv
@@ -43,6 +43,15 @@
   int         count_doubt_edge;
   int         count_total;
 
+  // READ_CONFLICTS is unknown from the address phase of a write that changes
+  // it until the write completes, or until a read settles a cut one. A
+  // bundle whose count depends on the bit in that time is held apart, and
+  // a read may or may not include it.
+  bit         read_conflicts;
+  bit         control_known;
+  int         count_optional [$];
+  int         count_optional_total;
+
   // ---------------------------------------------------------------- debug watch
   // Every value that one bank word holds while a debug read is open.
   bit         watch_on;
@@ -82,6 +91,9 @@
     status_index = 0;
     count_edges.delete();
     count_doubt_edge = -1;
+    read_conflicts = 0;
+    control_known = 1;
+    count_optional.delete();
   endfunction
 
   function void forget_banks();
@@ -266,13 +278,45 @@
     return 32'hffff_ffff;
   endfunction
 
+  // ---------------------------------------------------------------- conflict control
+  function bit counts(bit [2:0] kinds, bit setting);
+    return kinds != 0 && (!setting || kinds[0]);
+  endfunction
+
+  // A write of the bit from its address phase on
+  function void control_open(bit value);
+    if (value != read_conflicts) begin
+      control_known = 0;
+    end
+  endfunction
+
   // ---------------------------------------------------------------- conflict count
-  // One entry a bundle, at the edge where it sets its status bits.
-  function void count_event(int edge_number);
+  // One entry a counted bundle, at the edge where it sets its status bits.
+  // The bit is judged as it stood before that edge.
+  function void count_event(bit [2:0] kinds, int edge_number);
+    if (!control_known && counts(kinds, 0) != counts(kinds, 1)) begin
+      count_optional.push_back(edge_number);
+      count_optional_total++;
+      return;
+    end
+    if (!counts(kinds, read_conflicts)) begin
+      return;
+    end
     count_edges.push_back(edge_number);
     count_total++;
   endfunction
 
+  function int optional_before(int edge_number);
+    int number;
+    number = 0;
+    foreach (count_optional[position]) begin
+      if (count_optional[position] < edge_number) begin
+        number++;
+      end
+    end
+    return number;
+  endfunction
+
   // Counted bundles still held whose edge is before the given one
   function int count_before(int edge_number);
     int low;
@@ -303,13 +347,16 @@
     while (count_edges.size() > 0 && count_edges[0] < edge_number) begin
       void'(count_edges.pop_front());
     end
+    while (count_optional.size() > 0 && count_optional[0] < edge_number) begin
+      void'(count_optional.pop_front());
+    end
   endfunction
 
   // A read that acted at an edge from first_edge to last_edge returned value.
   // It fits an edge X when the bundles counted before X, less any that an
-  // earlier read may already have cleared, give the value. Bundles before
-  // the first edge that fits are cleared, and those up to the last one
-  // that fits are left in doubt.
+  // earlier read may already have cleared and plus any held apart before X,
+  // give the value. Bundles before the first edge that fits are cleared, and
+  // those up to the last one that fits are left in doubt.
   function bit count_read(bit [31:0] value, int first_edge, int last_edge,
                           output int fit_first, output int fit_last);
     fit_first = -1;
@@ -317,14 +364,16 @@
     for (int edge_number = first_edge; edge_number <= last_edge; edge_number++) begin
       int  held;
       int  doubtful;
+      int  optional;
       bit  fits;
       held = count_before(edge_number);
       doubtful = count_before(edge_number < count_doubt_edge ? edge_number : count_doubt_edge);
+      optional = optional_before(edge_number);
       if (value == COUNT_LIMIT) begin
-        fits = held >= COUNT_LIMIT;
+        fits = held + optional >= COUNT_LIMIT;
       end
       else begin
-        fits = value[31:16] == 0 && held - doubtful <= int'(value) && int'(value) <= held;
+        fits = value[31:16] == 0 && held - doubtful <= int'(value) && int'(value) <= held + optional;
       end
       if (fits) begin
         if (fit_first < 0) begin
@@ -581,7 +630,7 @@
 
   // ---------------------------------------------------------------- AHB registers
   // Kind of an address: 0 unmapped, 1 warp base, 2 conflict status, 3 debug,
-  // 4 conflict count.
+  // 4 conflict count, 5 conflict control.
   function int register_kind(bit [15:0] address);
     if (address[15]) begin
       return 3;
@@ -595,6 +644,9 @@
     if (address[15:2] == 14'h0009) begin
       return 4;
     end
+    if (address[15:2] == 14'h000a) begin
+      return 5;
+    end
     return 0;
   endfunction
 
@@ -603,6 +655,7 @@
       1:       return {25'b0, warp_base[address[4:2]]};
       2:       return status_word();
       4:       return count_word();
+      5:       return {31'b0, read_conflicts};
       default: return 0;
     endcase
   endfunction
@@ -615,6 +668,10 @@
       2: begin
         status_bits = status_bits & ~data[2:0];
       end
+      5: begin
+        read_conflicts = data[0];
+        control_known = 1;
+      end
       default: begin
       end
     endcase
--- a/tb/regbank_tb.sv
+++ b/tb/regbank_tb.sv
@@ -39,6 +39,7 @@
   localparam int  ROW_QUIET          = 126;
   localparam int  ROW_BOTH_CONFLICTS = 127;
   localparam int  COUNT_LIMIT        = 16'hffff;
+  localparam int  STREAM_BUNDLES     = 32;
 
   localparam int EXPECT_HIGH   = 0;
   localparam int EXPECT_LOW    = 1;
@@ -443,11 +444,16 @@
   longint     count_read_sum;
   int         count_kinds [3];
   int         count_several;
+  int         count_without_read;
   int         count_cancelled;
   int         count_fit_first;
   int         count_fit_last;
   bit         count_met;
 
+  // Conflict control accesses, reads at index 0 and writes at 1
+  int         control_accesses [2];
+  int         control_longest [2];
+
   // One probe of the return latency at a time.
   bit         probe_armed;
   bit         probe_valid;
@@ -957,13 +963,16 @@
       if (!record_doubtful[slot]) begin
         model.status_event(kinds, record_warp[slot], record_index[slot]);
         if (kinds != 0) begin
-          model.count_event(core_edge);
+          model.count_event(kinds, core_edge);
           for (int kind = 0; kind < 3; kind++) begin
             count_kinds[kind] += kinds[kind];
           end
           if ($countones(kinds) > 1) begin
             count_several++;
           end
+          if (!kinds[0]) begin
+            count_without_read++;
+          end
         end
       end
       model.read_uniform(record_warp[slot], int'(record_bundle[slot].uniform_word),
@@ -2113,6 +2122,9 @@
             model.watch_start(request_address[address_request]);
             debug_open = 1;
           end
+          if (request_write[address_request] && model.register_kind(request_address[address_request]) == 5) begin
+            model.control_open(request_data[address_request][0]);
+          end
         end
         else begin
           request_done[address_request] = 1;
@@ -2210,6 +2222,13 @@
       return;
     end
     kind = model.register_kind(request_address[id]);
+    if (kind == 5) begin
+      uncertain_valid = 1;
+      uncertain_address = request_address[id];
+      uncertain_old = model.register_read(request_address[id]);
+      uncertain_new = {31'b0, request_data[id][0]};
+      return;
+    end
     if (kind != 1 && kind != 2) begin
       return;
     end
@@ -2289,7 +2308,7 @@
     end
 
     // Duration
-    if (!touched && (kind == 1 || kind == 2 || kind == 4) && request_cycles[id] > BASE_CYCLES) begin
+    if (!touched && (kind == 1 || kind == 2 || kind == 4 || kind == 5) && request_cycles[id] > BASE_CYCLES) begin
       fail($sformatf("access to %h took %0d fabric cycles", request_address[id], request_cycles[id]));
     end
     if (!touched && kind == 3 && !request_write[id]) begin
@@ -2320,6 +2339,14 @@
           uncertain_new = {25'b0, request_data[id][6:0]};
           model.register_write(request_address[id], uncertain_old);
         end
+        // A control write across the start of a core reset acted before the
+        // reset took hold or not at all, so the reset value stands.
+        else if (kind == 5) begin
+          model.register_write(request_address[id], 0);
+        end
+      end
+      else if (kind == 5) begin
+        model.control_known = 1;
       end
     end
     else if (kind == 4) begin
@@ -2406,6 +2433,12 @@
           end
         end
       end
+      5: begin
+        expected = model.register_read(request_address[id]);
+        if (read_data[31:1] !== 0 || (!touched && read_data !== expected)) begin
+          fail($sformatf("CONFLICT_CONTROL read %h, expected %h", read_data, expected));
+        end
+      end
       default: begin
         if (!model.watch_unknown && !touched) begin
           ahb_debug_checked++;
@@ -2818,12 +2851,14 @@
       "conflicts":        test_conflicts();
       "ordering":         test_ordering();
       "conflict_count":   test_conflict_count();
+      "conflict_control": test_conflict_control();
 
-      // The sign-off bench holds twelve runs, so the count's directed test
-      // runs after the register map test.
+      // The sign-off bench holds twelve runs, so the directed tests of the
+      // count and its control run after the register map test.
       "registers": begin
         test_registers();
         test_conflict_count();
+        test_conflict_control();
       end
       default:            fail($sformatf("unknown test %s", test_name));
     endcase
@@ -3670,6 +3705,19 @@
       fail($sformatf("CONFLICT_COUNT reads %h after an ignored write", value));
     end
 
+    // Conflict control: reset value, bit 0 only
+    read_control(value);
+    if (value !== 32'h0) begin
+      fail($sformatf("CONFLICT_CONTROL reads %h after reset", value));
+    end
+    write_control(32'hffff_ffff);
+    read_control(value);
+    if (value !== 32'h1) begin
+      fail($sformatf("CONFLICT_CONTROL reads %h after writing ffffffff", value));
+    end
+    write_control(32'hffff_fffe);
+    read_control(value);
+
     // Bases: only bits [6:0] are kept
     for (int count = 0; count < 12; count++) begin
       int warp;
@@ -3681,7 +3729,7 @@
     // Unmapped offsets read 0 and ignore writes.
     for (int count = 0; count < 10; count++) begin
       bit [15:0] address;
-      address = 16'h0028 + 16'(4 * generator.below(16'h1ff6));
+      address = 16'h002c + 16'(4 * generator.below(16'h1ff5));
       ahb_write(address, generator.next(), error);
       ahb_read(address, 0, value, error);
     end
@@ -4684,4 +4732,755 @@
              kept, core_outcome, rest);
   endtask
 
+  // ---------------------------------------------------------------- conflict_control
+  task automatic test_conflict_control();
+    fill_registers();
+    load_count_rows();
+    control_register();
+    control_other_registers();
+    control_lone_bundles();
+    control_settings();
+    control_reads();
+    control_meeting();
+    control_core_reset();
+    control_reset_error();
+    control_fabric_reset();
+    control_first_cycle();
+    $display("conflict_control: %0d reads and %0d writes of CONFLICT_CONTROL answered OKAY, longest %0d and %0d fabric cycles",
+             control_accesses[0], control_accesses[1], control_longest[0], control_longest[1]);
+  endtask
+
+  // A core-held access waits for the core side, so it never answers in the
+  // cycle after its address phase as an unmapped offset does.
+  function automatic void note_control_access(int id);
+    int direction;
+    direction = int'(request_write[id]);
+    if (request_aborted[id] || request_response[id] ||
+        core_reset_meets(request_address_time[id] - FABRIC_NS, request_done_time[id])) begin
+      return;
+    end
+    control_accesses[direction]++;
+    if (request_cycles[id] > control_longest[direction]) begin
+      control_longest[direction] = request_cycles[id];
+    end
+    if (request_cycles[id] < 2) begin
+      fail($sformatf("CONFLICT_CONTROL %s answered without a wait state", direction ? "write" : "read"));
+    end
+  endfunction
+
+  task automatic read_control(output bit [31:0] value);
+    int id;
+    ahb_submit(0, 16'h0028, 0, 0, 1, 2'b10, id);
+    ahb_wait(id);
+    value = request_read_data[id];
+    if (request_response[id]) begin
+      fail("CONFLICT_CONTROL read answered ERROR outside core reset");
+    end
+    note_control_access(id);
+  endtask
+
+  task automatic write_control(bit [31:0] data);
+    int id;
+    ahb_submit(1, 16'h0028, data, 0, 1, 2'b10, id);
+    ahb_wait(id);
+    if (request_response[id]) begin
+      fail("CONFLICT_CONTROL write answered ERROR outside core reset");
+    end
+    note_control_access(id);
+  endtask
+
+  // ---------------------------------------------------------------- register bits
+  // Random words written and read back at once, with the address phase of
+  // the read in the data phase of the write
+  task automatic control_register();
+    int first;
+    int second;
+    int ones;
+    ones = 0;
+    for (int count = 0; count < 8; count++) begin
+      ahb_submit(1, 16'h0028, (generator.next() & 32'hffff_fffe) | 32'(count % 2), 0, 1, 2'b10, first);
+      ahb_submit(0, 16'h0028, 0, 0, 1, 2'b10, second);
+      ahb_wait(second);
+      note_control_access(first);
+      note_control_access(second);
+      ones += int'(request_read_data[second][0]);
+    end
+    write_control(0);
+    $display("conflict_control register: 8 random words written and read back at once, bit 0 read as 1 in %0d", ones);
+  endtask
+
+  // ---------------------------------------------------------------- other registers
+  // Every other core-held register written in each setting, once with bit 0
+  // opposite to the setting and once with all ones, and the bit read after
+  // each write. The debug writes take every lane, so the low address bits
+  // meet every pattern.
+  task automatic control_other_registers();
+    bit [31:0] value;
+    bit [31:0] bases [WARP_COUNT];
+    bit [15:0] addresses [$];
+    bit [31:0] words [2];
+    bit        error;
+    int        checked;
+    int        changed;
+
+    for (int warp = 0; warp < WARP_COUNT; warp++) begin
+      ahb_read(16'(4 * warp), 0, bases[warp], error);
+    end
+
+    checked = 0;
+    changed = 0;
+    for (int setting = 0; setting < 2; setting++) begin
+      write_control(setting);
+
+      // Offsets in this setting
+      addresses.delete();
+      for (int warp = 0; warp < WARP_COUNT; warp++) begin
+        addresses.push_back(16'(4 * warp));
+      end
+      addresses.push_back(16'h0020);
+      addresses.push_back(16'h0024);
+      for (int lane = 0; lane < 16; lane++) begin
+        addresses.push_back(16'h8000 | 16'(4 * (1024 * generator.below(8) + 16 * generator.below(64) + lane)));
+      end
+
+      foreach (addresses[index]) begin
+        words = '{(generator.next() & 32'hffff_fffe) | 32'(!setting), 32'hffff_ffff};
+        foreach (words[word]) begin
+          ahb_write(addresses[index], words[word], error);
+          read_control(value);
+          checked++;
+
+          // The bit is written back after a miss, so that the later checks
+          // of this run still start from the model's value.
+          if (value !== 32'(setting)) begin
+            fail($sformatf("CONFLICT_CONTROL reads %h after a write of %h to %h with READ_CONFLICTS %0d",
+                           value, words[word], addresses[index], setting));
+            changed++;
+            write_control(setting);
+          end
+        end
+      end
+    end
+
+    // Restore the bases
+    for (int warp = 0; warp < WARP_COUNT; warp++) begin
+      ahb_write(16'(4 * warp), bases[warp], error);
+    end
+    write_control(0);
+    $display("conflict_control other registers: %0d writes to bases, status, count and debug lanes in both settings, %0d changed READ_CONFLICTS",
+             checked, changed);
+  endtask
+
+  // ---------------------------------------------------------------- lone bundles
+  // One bundle of each kind alone between two reads, in each setting
+  task automatic control_lone_bundles();
+    int        rows [4];
+    int        expected [2][5];
+    string     seen [2];
+    bit [31:0] value;
+    bit [31:0] kept;
+    rows = '{ROW_READ_CONFLICT, ROW_WRITE_CONFLICT, ROW_BOTH_CONFLICTS, ROW_QUIET};
+    expected = '{'{1, 1, 1, 0, 1}, '{1, 0, 1, 0, 0}};
+
+    read_count(value);
+    for (int setting = 0; setting < 2; setting++) begin
+      write_control(setting);
+      seen[setting] = "";
+      for (int kind = 0; kind < 5; kind++) begin
+        if (kind < 4) begin
+          script_add(1, generator.below(WARP_COUNT), rows[kind], 16'hffff, 0, 0, 0);
+          script_run(40);
+        end
+        else begin
+          control_pending_use(generator.below(WARP_COUNT));
+        end
+        read_count(value);
+        seen[setting] = {seen[setting], $sformatf(" %0d", value)};
+        if (value !== 32'(expected[setting][kind])) begin
+          fail($sformatf("READ_CONFLICTS %0d: lone bundle of kind %0d counted %0d, expected %0d", setting, kind,
+                         value, expected[setting][kind]));
+        end
+      end
+    end
+
+    // Changing the bit leaves the count as it is.
+    write_control(0);
+    script_add(1, 1, ROW_WRITE_CONFLICT, 16'hffff, 0, 0, 0);
+    script_add(1, 2, ROW_WRITE_CONFLICT, 16'hffff, 0, 0, 0);
+    script_run(40);
+    write_control(1);
+    read_count(kept);
+    if (kept !== 32'd2) begin
+      fail($sformatf("CONFLICT_COUNT reads %0d after two counted bundles and a write of READ_CONFLICTS", kept));
+    end
+    write_control(0);
+    $display("conflict_control lone bundles: read conflict, write conflict, both, none and pending use counted%s with READ_CONFLICTS 0 and%s with 1; count read %0d after two counted bundles and a change of the bit",
+             seen[0], seen[1], kept);
+  endtask
+
+  // Warp loads r50 and holds the beat, and its next clause reads r50 after
+  // the clause start with no conflict.
+  task automatic control_pending_use(int warp);
+    script_add(0, 0, 0, 0, 1, ROW_PENDING + 6,
+               regbank_tb_program::compose(regbank_tb_program::slot(READ_IMMEDIATE, 0),
+                                           regbank_tb_program::slot(READ_IMMEDIATE, 1),
+                                           regbank_tb_program::slot(READ_IMMEDIATE, 2),
+                                           regbank_tb_program::slot(WRITE_NONE, 0),
+                                           regbank_tb_program::slot(WRITE_NONE, 0),
+                                           1, 50, 0, generator.next(), 1));
+    script_add(0, 0, 0, 0, 1, ROW_PENDING + 7,
+               regbank_tb_program::compose(regbank_tb_program::slot(READ_IMMEDIATE, 0),
+                                           regbank_tb_program::slot(READ_IMMEDIATE, 1),
+                                           regbank_tb_program::slot(READ_IMMEDIATE, 2),
+                                           regbank_tb_program::slot(WRITE_NONE, 0),
+                                           regbank_tb_program::slot(WRITE_NONE, 0),
+                                           0, 0, 0, generator.next(), 0));
+    script_add(0, 0, 0, 0, 1, ROW_PENDING + 8,
+               regbank_tb_program::compose(regbank_tb_program::slot(READ_BANK, 50),
+                                           regbank_tb_program::slot(READ_IMMEDIATE, 1),
+                                           regbank_tb_program::slot(READ_IMMEDIATE, 2),
+                                           regbank_tb_program::slot(WRITE_NONE, 0),
+                                           regbank_tb_program::slot(WRITE_NONE, 0),
+                                           0, 0, 0, generator.next(), 1));
+    script_run(40);
+
+    return_delay_min = 0;
+    return_delay_max = 0;
+    return_gate_on = 1;
+    script_add(1, warp, ROW_PENDING + 6, 16'hffff, 0, 0, 0);
+    for (int step = 0; step < 3; step++) begin
+      script_add(0, 0, 0, 0, 0, 0, 0);
+    end
+    script_add(1, warp, ROW_PENDING + 7, pick_active(), 0, 0, 0);
+    script_add(1, warp, ROW_PENDING + 8, pick_active(), 0, 0, 0);
+    script_run(100);
+
+    wait_cleared(warp, 50);
+    wait_unblocked(warp);
+    return_gate_on = 0;
+    return_delay_min = 4;
+    return_delay_max = 40;
+  endtask
+
+  // ---------------------------------------------------------------- each setting under mixed traffic
+  task automatic control_settings();
+    bit [31:0] value;
+    bit        error;
+    longint    sum_mark;
+    int        total_mark;
+    int        reads_mark;
+    int        end_edge;
+    int        counted;
+    int        expected;
+
+    for (int setting = 0; setting < 2; setting++) begin
+      write_control(setting);
+      read_count(value);
+      sum_mark = count_read_sum;
+      total_mark = model.count_total;
+      reads_mark = count_reads_checked;
+      count_kinds = '{0, 0, 0};
+      count_several = 0;
+      count_without_read = 0;
+
+      // Random clauses with conflicts, loads and replays
+      compiler.min_length = 2;
+      compiler.max_length = 8;
+      compiler.read_weight = '{80, 8, 6, 6};
+      compiler.write_weight = '{5, 60, 30, 5};
+      compiler.read_conflict_percent = 20;
+      compiler.write_conflict_percent = 20;
+      compiler.load_percent = 20;
+      compiler.consume_percent = 70;
+      return_delay_min = 10;
+      return_delay_max = 60;
+      mask_mode = 1;
+      generate_on = 1;
+      traffic_on = 1;
+      end_edge = core_edge + 2000;
+      while (core_edge < end_edge) begin
+        read_count(value);
+        case (generator.below(4))
+          0:       ahb_write(16'h0020, 32'(generator.below(8)), error);
+          1:       write_control(setting);
+          default: begin
+          end
+        endcase
+        wait_core(generator.below(60));
+      end
+      drain(1, 3000);
+      clear_programs();
+      compiler.set_default_profile();
+      return_delay_min = 4;
+      return_delay_max = 40;
+      mask_mode = 0;
+
+      // Pending registers used after a clause start, with and without
+      // conflicts. The status is cleared first, because the model takes the
+      // random clears above at their completion and may hold another first
+      // event.
+      ahb_write(16'h0020, 32'h7, error);
+      for (int warp = 0; warp < 4; warp++) begin
+        count_pending_sequence(4 * setting + warp);
+        read_count(value);
+      end
+
+      read_count(value);
+      check_count_sum($sformatf("READ_CONFLICTS %0d", setting), sum_mark, total_mark);
+      check_status(1);
+      counted = model.count_total - total_mark;
+      expected = setting ? count_kinds[0] : count_kinds[0] + count_without_read;
+      $display("conflict_control READ_CONFLICTS %0d: %0d reads, %0d bundles with events (%0d with a read conflict, %0d with only a write conflict or pending use), %0d counted, sum of reads %0d",
+               setting, count_reads_checked - reads_mark, count_kinds[0] + count_without_read, count_kinds[0],
+               count_without_read, counted, count_read_sum - sum_mark);
+      if (counted != expected) begin
+        fail($sformatf("READ_CONFLICTS %0d: the model counted %0d bundles, expected %0d", setting, counted, expected));
+      end
+      if (count_kinds[0] == 0 || count_kinds[1] == 0 || count_kinds[2] == 0 || count_without_read == 0) begin
+        fail($sformatf("READ_CONFLICTS %0d: mixed stream missed a kind of event", setting));
+      end
+    end
+    write_control(0);
+  endtask
+
+  // ---------------------------------------------------------------- count reads in each setting
+  task automatic control_reads();
+    bit [31:0] value;
+    longint    sum_mark;
+    int        total_mark;
+    int        samples;
+
+    for (int setting = 0; setting < 2; setting++) begin
+      write_control(setting);
+      read_count(value);
+      sum_mark = count_read_sum;
+      total_mark = model.count_total;
+      samples = 0;
+      queue_count_bundles(1500, 25);
+      start_script();
+      while (script_issue.size() > 0) begin
+        read_count(value);
+        samples++;
+        if (samples % 8 == 0) begin
+          read_control(value);
+          write_control(setting);
+        end
+      end
+      script_run(100);
+      read_count(value);
+      check_count_sum($sformatf("READ_CONFLICTS %0d sustained", setting), sum_mark, total_mark);
+      $display("conflict_control READ_CONFLICTS %0d sustained: %0d reads during 1500 bundles, sum of reads %0d, model %0d counted bundles",
+               setting, samples, count_read_sum - sum_mark, model.count_total - total_mark);
+      if (samples < 20) begin
+        fail("too few reads under the sustained stream");
+      end
+    end
+    write_control(0);
+  endtask
+
+  // ---------------------------------------------------------------- write and count at one edge
+  // The edge at which a write acts shows only in the count. Each write is
+  // placed between two reads of the count made at the same phase of both
+  // clocks, which the core side acts on at the same edge of the stream as
+  // the write, and it is checked only where both reads agree. A write of 1
+  // leaves counted the bundles up to and including that edge, and a write
+  // of 0 the bundles after it.
+  task automatic control_meeting();
+    int earlier;
+    int later;
+    int counted;
+    int checked [2];
+    int dropped [2];
+    int lowest;
+    int highest;
+    checked = '{0, 0};
+    dropped = '{0, 0};
+    lowest = STREAM_BUNDLES;
+    highest = 0;
+
+    for (int pass = 0; pass < 8; pass++) begin
+      int phase;
+      int direction;
+      int expected;
+      direction = pass % 2;
+      write_control(direction);
+      pick_phase(phase);
+      control_trial(0, 0, phase, ROW_READ_CONFLICT, earlier);
+      control_trial(1, !direction, phase, ROW_WRITE_CONFLICT, counted);
+      control_trial(0, 0, phase, ROW_READ_CONFLICT, later);
+      expected = direction ? STREAM_BUNDLES - earlier - 1 : earlier + 1;
+      if (trace) begin
+        $display("trace %0d: write of %0d between reads at bundles %0d and %0d of the stream, %0d counted",
+                 core_edge, !direction, earlier, later, counted);
+      end
+      if (later != earlier) begin
+        dropped[direction]++;
+      end
+      else begin
+        checked[direction]++;
+        if (counted != expected) begin
+          fail($sformatf("write of READ_CONFLICTS %0d at bundle %0d of the stream: %0d bundles counted, expected %0d",
+                         !direction, earlier, counted, expected));
+        end
+      end
+      if (earlier < lowest) begin
+        lowest = earlier;
+      end
+      if (earlier > highest) begin
+        highest = earlier;
+      end
+    end
+    write_control(0);
+    $display("conflict_control meeting edge: %0d writes of 1 and %0d writes of 0 checked at the edge of a counted bundle, %0d and %0d left out where the phase moved, acting at stream bundles %0d to %0d",
+             checked[0], checked[1], dropped[0], dropped[1], lowest, highest);
+    if (checked[0] == 0 || checked[1] == 0) begin
+      fail("no write of READ_CONFLICTS was checked at the edge of a counted bundle");
+    end
+  endtask
+
+  // Three fabric cycles last eight core cycles, but the simulator rounds the
+  // core half period to 469 ps, so the clocks move 0.5 ps apart every core
+  // cycle. The phase whose fabric falling edge lies furthest from a core
+  // falling edge stays clear of one for several hundred core cycles.
+  task automatic pick_phase(output int phase);
+    real best;
+    best = -1.0;
+    repeat (3) begin
+      real start;
+      real gap;
+      @(negedge fabric_clk);
+      start = $realtime;
+      @(negedge core_clk);
+      gap = $realtime - start;
+      if (period_ns - gap < gap) begin
+        gap = period_ns - gap;
+      end
+      if (gap > best) begin
+        best = gap;
+        phase = fabric_cycle % 3;
+      end
+    end
+  endtask
+
+  // One access at a fixed phase of both clocks, and a stream of bundles of
+  // one row queued in the same core cycle. Gives the value of a read, or for
+  // a write the bundles of the stream that were counted.
+  task automatic control_trial(bit write, bit value, int phase, int row, output int counted);
+    bit [31:0] rest;
+    int        id;
+    read_count(rest);
+
+    // The acknowledge of that read must have cleared both synchronizers, so
+    // that only the phase sets the edge at which the core side acts.
+    repeat (4) @(negedge fabric_clk);
+    do begin
+      @(negedge fabric_clk);
+    end while (fabric_cycle % 3 != phase);
+    @(negedge core_clk);
+    for (int count = 0; count < STREAM_BUNDLES; count++) begin
+      script_add(1, generator.below(WARP_COUNT), row, 16'hffff, 0, 0, 0);
+    end
+    start_script();
+    ahb_submit(write, write ? 16'h0028 : 16'h0024, 32'(value), 0, 1, 2'b10, id);
+    ahb_wait(id);
+    if (request_response[id]) begin
+      fail("access at a fixed phase answered ERROR outside core reset");
+    end
+    if (write) begin
+      note_control_access(id);
+    end
+    script_run(100);
+    read_count(rest);
+    if (write) begin
+      counted = int'(rest);
+    end
+    else begin
+      counted = int'(request_read_data[id]);
+      if (counted + int'(rest) != STREAM_BUNDLES || counted == 0 || int'(rest) < 2) begin
+        fail($sformatf("read at a fixed phase returned %0d and left %0d of a stream of %0d bundles", counted, rest,
+                       STREAM_BUNDLES));
+      end
+    end
+  endtask
+
+  // ---------------------------------------------------------------- core reset in mid-traffic
+  task automatic control_core_reset();
+    bit [31:0] value;
+    bit [31:0] cleared;
+
+    write_control(1);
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
+
+    pulse_resets(1, 0, RESET_NS);
+    traffic_on = 0;
+    generate_on = 0;
+    read_control(cleared);
+    fill_registers();
+    compiler.set_default_profile();
+    mask_mode = 0;
+    load_count_rows();
+
+    // Write conflicts alone count again.
+    read_count(value);
+    for (int count = 0; count < 3; count++) begin
+      script_add(1, generator.below(WARP_COUNT), ROW_WRITE_CONFLICT, 16'hffff, 0, 0, 0);
+    end
+    script_run(40);
+    read_count(value);
+    $display("conflict_control core reset: READ_CONFLICTS reads %0d after a core reset in traffic, then %0d of 3 bundles with a write conflict alone counted",
+             cleared, value);
+    if (cleared !== 32'h0) begin
+      fail($sformatf("CONFLICT_CONTROL reads %h after a core reset", cleared));
+    end
+    if (value !== 32'd3) begin
+      fail($sformatf("%0d of 3 bundles with a write conflict alone counted after a core reset", value));
+    end
+  endtask
+
+  // ---------------------------------------------------------------- ERROR in core reset
+  // A read and a write that start in core reset, then writes of 1 waiting
+  // when it starts, from one core cycle after the address phase on
+  task automatic control_reset_error();
+    bit [31:0] value;
+    bit        read_error;
+    bit        write_error;
+    int        waiting;
+    int        waiting_error;
+    int        waiting_okay;
+    int        done_before;
+    int        cleared;
+    real       margin;
+    margin = 4.0 * period_ns + 3.0 * FABRIC_NS;
+
+    write_control(1);
+    @(negedge core_clk);
+    #(0.11);
+    assert_core_reset();
+    wait_core(16);
+    ahb_read(16'h0028, 0, value, read_error);
+    ahb_write(16'h0028, 32'h1, write_error);
+    if (!read_error) begin
+      fail("CONFLICT_CONTROL read started in core reset answered OKAY");
+    end
+    if (!write_error) begin
+      fail("CONFLICT_CONTROL write started in core reset answered OKAY");
+    end
+    hold_core_reset();
+    release_core_reset();
+    wait_core(SYNC_EDGES + 8);
+    read_control(value);
+    cleared = int'(value == 0);
+    if (value !== 32'h0) begin
+      fail($sformatf("CONFLICT_CONTROL reads %h after a core reset with a write of 1 inside it", value));
+    end
+
+    waiting = 0;
+    waiting_error = 0;
+    waiting_okay = 0;
+    done_before = 0;
+    for (int offset = 0; offset < 40; offset++) begin
+      int  id;
+      real fall;
+      ahb_submit(1, 16'h0028, 32'h1, 0, 1, 2'b10, id);
+      while (request_address_cycle[id] < 0) begin
+        @(negedge core_clk);
+      end
+      repeat (offset) @(negedge core_clk);
+      #(0.11);
+      if (request_done[id]) begin
+        done_before++;
+        note_control_access(id);
+        break;
+      end
+      assert_core_reset();
+      fall = $realtime;
+      waiting++;
+      ahb_wait(id);
+      if (request_response[id]) begin
+        waiting_error++;
+      end
+      else begin
+        waiting_okay++;
+        if (request_done_time[id] > fall + margin) begin
+          fail($sformatf("CONFLICT_CONTROL write waiting when the core reset started answered OKAY %0.2f ns after it",
+                         request_done_time[id] - fall));
+        end
+      end
+      hold_core_reset();
+      release_core_reset();
+      wait_core(SYNC_EDGES + 8);
+      read_control(value);
+      cleared += int'(value == 0);
+      if (value !== 32'h0) begin
+        fail($sformatf("CONFLICT_CONTROL reads %h after a core reset that met a write of 1", value));
+      end
+    end
+    write_control(0);
+    $display("conflict_control reset ERROR: read started in core reset answered %s, write %s; %0d of %0d writes waiting at the reset start answered ERROR, %0d OKAY within %0.2f ns, %0d completed before it; READ_CONFLICTS read 0 after %0d of %0d resets",
+             read_error ? "ERROR" : "OKAY", write_error ? "ERROR" : "OKAY", waiting_error, waiting, waiting_okay,
+             margin, done_before, cleared, waiting + 1);
+    if (waiting_error == 0) begin
+      fail("no CONFLICT_CONTROL write waiting at the start of a core reset answered ERROR");
+    end
+  endtask
+
+  // ---------------------------------------------------------------- fabric reset in each cycle of a write
+  task automatic control_fabric_reset();
+    bit [31:0] value;
+    bit [31:0] count;
+    string     taken_at;
+    string     lost_at;
+    int        span;
+    int        id;
+
+    write_control(0);
+    read_count(count);
+    ahb_submit(1, 16'h0028, 32'h0, 0, 1, 2'b10, id);
+    ahb_wait(id);
+    span = request_cycles[id];
+    taken_at = "";
+    lost_at = "";
+    for (int offset = 0; offset < span + 2; offset++) begin
+      bit captured;
+      bit returned;
+      bit taken;
+      ahb_submit(1, 16'h0028, 32'h1, 0, 1, 2'b10, id);
+      while (address_request != id && !request_done[id]) begin
+        @(negedge fabric_clk);
+      end
+      repeat (offset) @(negedge fabric_clk);
+      #(0.07);
+      if (request_done[id]) begin
+        write_control(0);
+        break;
+      end
+      captured = request_address_cycle[id] >= 0;
+      returned = data_request == id && ahb_hreadyout === 1'b1 && ahb_hresp === 1'b0;
+      assert_fabric_reset();
+      #(RESET_NS);
+      release_fabric_reset();
+      wait_core(SYNC_EDGES + 4);
+
+      // The bit read back and two bundles with a write conflict alone must agree.
+      read_control(value);
+      taken = value[0];
+      script_add(1, generator.below(WARP_COUNT), ROW_WRITE_CONFLICT, 16'hffff, 0, 0, 0);
+      script_add(1, generator.below(WARP_COUNT), ROW_WRITE_CONFLICT, 16'hffff, 0, 0, 0);
+      script_run(40);
+      read_count(count);
+      if (count !== (taken ? 32'd0 : 32'd2)) begin
+        fail($sformatf("fabric reset at cycle %0d of a write: READ_CONFLICTS reads %0d, but %0d of 2 bundles with a write conflict alone counted",
+                       offset, taken, count));
+      end
+      if (taken) begin
+        taken_at = {taken_at, $sformatf(" %0d", offset)};
+        if (!captured) begin
+          fail("fabric reset in the address phase of a CONFLICT_CONTROL write let it act");
+        end
+        write_control(0);
+      end
+      else begin
+        lost_at = {lost_at, $sformatf(" %0d", offset)};
+        if (returned) begin
+          fail($sformatf("fabric reset at cycle %0d of a CONFLICT_CONTROL write whose OKAY was on the bus left it without effect",
+                         offset));
+        end
+      end
+    end
+    $display("conflict_control fabric reset: write of %0d data phase cycles, in force after a reset at cycles%s, without effect at cycles%s",
+             span, taken_at, lost_at);
+  endtask
+
+  // ---------------------------------------------------------------- first cycle after each reset
+  task automatic control_first_cycle();
+    bit [31:0] kept;
+    bit [31:0] count;
+    bit [31:0] written;
+    int        id;
+    int        release_cycle;
+    string     core_outcome;
+
+    // Fabric reset keeps the bit for a read offered as it ends, and a write
+    // offered as the next one ends acts.
+    write_control(1);
+    @(negedge fabric_clk);
+    #(0.07);
+    assert_fabric_reset();
+    ahb_submit(0, 16'h0028, 0, 0, 1, 2'b10, id);
+    #(RESET_NS);
+    release_fabric_reset();
+    ahb_wait(id);
+    kept = request_read_data[id];
+    if (request_aborted[id] || request_response[id] || kept !== 32'd1) begin
+      fail($sformatf("CONFLICT_CONTROL read offered as the fabric reset ends: aborted %0b, error %0b, read %0d, expected 1",
+                     request_aborted[id], request_response[id], kept));
+    end
+    note_control_access(id);
+    @(negedge fabric_clk);
+    #(0.07);
+    assert_fabric_reset();
+    ahb_submit(1, 16'h0028, 32'h0, 0, 1, 2'b10, id);
+    #(RESET_NS);
+    release_fabric_reset();
+    ahb_wait(id);
+    if (request_aborted[id] || request_response[id]) begin
+      fail($sformatf("CONFLICT_CONTROL write offered as the fabric reset ends: aborted %0b, error %0b",
+                     request_aborted[id], request_response[id]));
+    end
+    note_control_access(id);
+    read_control(written);
+    if (written !== 32'h0) begin
+      fail($sformatf("CONFLICT_CONTROL reads %h after a write of 0 offered as the fabric reset ends", written));
+    end
+
+    // A core reset with a read on the bus as it ends, and a bundle with a
+    // write conflict alone taken in its first cycle
+    write_control(1);
+    read_count(count);
+    @(negedge core_clk);
+    #(0.11);
+    assert_core_reset();
+    wait_core(SYNC_EDGES + 1);
+    script_add(1, 0, ROW_WRITE_CONFLICT, 16'hffff, 0, 0, 0);
+    start_script();
+    #(RESET_NS - ($realtime - core_fall_time));
+    ahb_submit(0, 16'h0028, 0, 0, 1, 2'b10, id);
+    release_core_reset();
+    if (address_request < 0 && data_request < 0) begin
+      start_address_phase(1);
+    end
+    release_cycle = fabric_cycle;
+    ahb_wait(id);
+    script_run(40);
+    if (request_address_cycle[id] != release_cycle + 1) begin
+      fail("CONFLICT_CONTROL read offered as the core reset ends was not captured at the first fabric edge");
+    end
+    if (request_response[id]) begin
+      core_outcome = "ERROR";
+    end
+    else begin
+      core_outcome = $sformatf("OKAY %0d", request_read_data[id]);
+      if (request_read_data[id] !== 32'h0) begin
+        fail($sformatf("CONFLICT_CONTROL read in the first cycle after a core reset gave %h", request_read_data[id]));
+      end
+    end
+    read_count(count);
+    if (count !== 32'd1) begin
+      fail($sformatf("bundle with a write conflict alone in the first cycle after a core reset counted %0d", count));
+    end
+    $display("conflict_control first cycle: read after the fabric reset %0d, %0d read back after a write of 0 after the next one, read after the core reset %s, bundle in its first cycle counted %0d",
+             kept, written, core_outcome, count);
+  endtask
+
 endmodule
