diff -ru a/rtl/krg_axi_slave.sv b/rtl/krg_axi_slave.sv
--- a/rtl/krg_axi_slave.sv
+++ b/rtl/krg_axi_slave.sv
@@ -44,6 +44,7 @@
   input  logic         commit_acknowledge,
 
   input  logic         core_in_reset,
+  input  logic         queue_full,
   input  logic [63:0]  seed_valid,
   input  logic [31:0]  error_count,
   input  logic [31:0]  dispatched_count,
@@ -68,7 +69,7 @@
   // metal revision in [7:4]. Each bit comes from a pair of tie cells, so a
   // metal-only change can alter it.
   localparam logic [23:0] ID_PREFIX = 24'h4B_5247;
-  localparam logic [7:0] REVISION = 8'h02;
+  localparam logic [7:0] REVISION = 8'h12;
   localparam logic [31:0] CONFIG_VALUE = {
     16'b0,
     8'(krg_pkg::REGION_ROWS),
@@ -374,7 +375,7 @@
       unique case (read_address_q)
         ADDRESS_ID: read_data = {ID_PREFIX, revision};
         ADDRESS_CONFIG: read_data = CONFIG_VALUE;
-        ADDRESS_STATUS: read_data = {29'b0, error_sticky, commit_pending, core_in_reset};
+        ADDRESS_STATUS: read_data = {28'b0, queue_full, error_sticky, commit_pending, core_in_reset};
         ADDRESS_ERROR: read_data = {31'b0, error_sticky};
         ADDRESS_ERROR_COUNT: read_data = error_count;
         ADDRESS_DISPATCHED: read_data = dispatched_count;
diff -ru a/rtl/krg_top.sv b/rtl/krg_top.sv
--- a/rtl/krg_top.sv
+++ b/rtl/krg_top.sv
@@ -264,6 +264,7 @@
     .commit_seed        (commit_seed),
     .commit_acknowledge (commit_acknowledge),
     .core_in_reset      (core_in_reset_q),
+    .queue_full         (~queue_space),
     .seed_valid         (seed_valid),
     .error_count        (error_count),
     .dispatched_count   (dispatched_count),
