--- a/model/tgm_model.py
+++ b/model/tgm_model.py
@@ -12,7 +12,7 @@
 COUNT_MAX = 63
 EMPTY_MIN = 255
 
-ID_VALUE = 0x5447_4D02
+ID_VALUE = 0x5447_4D03
 CYCLES_PER_CELL = {1: 25, 2: 16, 3: 14}
 
 REG_ID = 0x000
@@ -31,7 +31,8 @@
 # Interrupt bits
 IRQ_MAP_DONE = 0x1
 IRQ_CONFIG_TAKEN = 0x2
-IRQ_BITS = IRQ_MAP_DONE | IRQ_CONFIG_TAKEN
+IRQ_POINTS_DROPPED = 0x4
+IRQ_BITS = IRQ_MAP_DONE | IRQ_CONFIG_TAKEN | IRQ_POINTS_DROPPED
 
 # Configuration registers: reset value and writable mask
 CONFIG_REGISTERS = {
@@ -395,6 +396,8 @@
         self.frame_dropped = dropped
 
     def sweep(self):
+        # The swept frame's drops go with its map, whatever frame follows.
+        dropped = self.frame_dropped > 0
         self.working = Config(**vars(self.shadow))
         self.working_dx = self.pending_dx
         self.working_dy = self.pending_dy
@@ -415,6 +418,8 @@
         self.finished = new_map
         self.map_seq += 1
         self.irq_status |= IRQ_MAP_DONE
+        if dropped:
+            self.irq_status |= IRQ_POINTS_DROPPED
         return new_map
 
     def run_frame(self, points):
