diff -ru a/rtl/fvt_counters.sv b/rtl/fvt_counters.sv
--- a/rtl/fvt_counters.sv
+++ b/rtl/fvt_counters.sv
@@ -1,11 +1,11 @@
 // ============================================================================
-// fvt_counters.sv : verdict class and malformed update counters
+// fvt_counters.sv : verdict class, malformed update and tick hold counters
 // ============================================================================
 
 module fvt_counters
   import fvt_pkg::*;
 #(
-  parameter int COUNTERS = 7
+  parameter int COUNTERS = 8
 ) (
   input  logic                       clk,
   input  logic                       group_clk,
@@ -16,6 +16,7 @@
   input  logic [VERDICT_W-1:0]       vrd_verdict,
   input  logic                       vrd_hit,
   input  logic                       malformed_drop,
+  input  logic                       tick_hold,
 
   // Register access
   input  logic                       clear,
@@ -30,6 +31,7 @@
 
   localparam int MISS      = 5;
   localparam int MALFORMED = 6;
+  localparam int HOLD      = 7;
 
   logic [COUNTERS-1:0]  event_now;
   logic [COUNTERS-1:0]  event_q;
@@ -44,6 +46,7 @@
     end
     event_now[MISS]      = vrd_fire && !vrd_hit;
     event_now[MALFORMED] = malformed_drop;
+    event_now[HOLD]      = tick_hold;
   end
 
   // Events are registered first, since the verdict handshake arrives late
diff -ru a/rtl/fvt_regs.sv b/rtl/fvt_regs.sv
--- a/rtl/fvt_regs.sv
+++ b/rtl/fvt_regs.sv
@@ -5,7 +5,7 @@
 module fvt_regs
   import fvt_pkg::*;
 #(
-  parameter int COUNTERS = 7
+  parameter int COUNTERS = 8
 ) (
   input  logic                       clk,
   input  logic                       rst_n,
@@ -119,7 +119,7 @@
 
   // Decode
   assign word              = command_address[11:2];
-  assign counter_range     = (word[9:4] == A_COUNTER_BASE[9:4]) && (word[3:1] != 3'd7);
+  assign counter_range     = (word[9:4] == A_COUNTER_BASE[9:4]);
   assign counter_index     = word[3:1];
   assign counter_high_word = word[0];
 
diff -ru a/rtl/fvt_top.sv b/rtl/fvt_top.sv
--- a/rtl/fvt_top.sv
+++ b/rtl/fvt_top.sv
@@ -301,9 +301,10 @@
   // ==========================================================================
 
   logic              counter_clear;
-  logic [6:0]        counter_snapshot;
-  logic [6:0][31:0]  count_low;
-  logic [6:0][15:0]  count_high;
+  logic [7:0]        counter_snapshot;
+  logic [7:0][31:0]  count_low;
+  logic [7:0][15:0]  count_high;
+  logic              tick_hold;
   logic [7:0]        tick_now;
   logic              cfg_sweep_en;
   logic [31:0]       cfg_tick_prescale;
@@ -323,6 +324,9 @@
     .gclk        (counter_clk)
   );
 
+  // The tick waits while any sweep holds an event it cannot pass on
+  assign tick_hold = |sweep_blocked_q;
+
   fvt_counters u_counters (
     .clk           (core_clk),
     .group_clk     (counter_clk),
@@ -331,6 +335,7 @@
     .vrd_verdict   (vrd_data[VRD_VERDICT_LSB +: VERDICT_W]),
     .vrd_hit       (vrd_data[VRD_HIT_BIT]),
     .malformed_drop(malformed_drop),
+    .tick_hold     (tick_hold),
     .clear         (counter_clear),
     .snapshot      (counter_snapshot),
     .count_low     (count_low),
@@ -339,12 +344,11 @@
     .group_active_next(counter_active_next)
   );
 
-  // The tick waits while any sweep holds an event it cannot pass on
   fvt_tick u_tick (
     .clk     (core_clk),
     .rst_n   (core_reset_n),
     .prescale(cfg_tick_prescale),
-    .pause   (|sweep_blocked_q),
+    .pause   (tick_hold),
     .tick_now(tick_now)
   );
 
