diff -u a/model/krg_model.py b/model/krg_model.py
--- a/model/krg_model.py
+++ b/model/krg_model.py
@@ -13,8 +13,10 @@
 CYCLES_PER_PERMUTATION = 24
 COEFFICIENTS_PER_BEAT = 4
 MAX_LENGTH = 65536
+# Waiting jobs at which STATUS[3] reads 1. The block takes a few more into its queue's head registers.
+QUEUE_JOBS = 128
 BASE_REVISION = 2
-METAL_REVISION = 0
+METAL_REVISION = 1
 ID_VALUE = 0x4B524700 | METAL_REVISION << 4 | BASE_REVISION
 
 OKAY = 0
@@ -287,7 +289,7 @@
         if offset == 0x004:
             return self.cores | PARTITIONS << 4 | region_rows(self.cores) << 8, OKAY
         if offset == 0x008:
-            return int(self.error_sticky) << 2, OKAY
+            return int(self.queue_full()) << 3 | int(self.error_sticky) << 2, OKAY
         if offset == 0x00C:
             return int(self.error_sticky), OKAY
         if offset == 0x010:
@@ -361,6 +363,9 @@
 
     # Jobs
 
+    def queue_full(self):
+        return len(self.queue) >= QUEUE_JOBS
+
     def submit(self, descriptor):
         if isinstance(descriptor, int):
             descriptor = Descriptor.decode(descriptor)
