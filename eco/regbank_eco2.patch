diff -ruN a/rtl/regbank_ahb_slave.sv b/rtl/regbank_ahb_slave.sv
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
diff -ruN a/rtl/regbank_core_registers.sv b/rtl/regbank_core_registers.sv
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
 
