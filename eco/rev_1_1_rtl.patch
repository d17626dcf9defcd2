--- a/rtl/tgm_regs.sv
+++ b/rtl/tgm_regs.sv
@@ -58,7 +58,7 @@
   localparam logic [11:0] STATUS_ADDRESS       = 12'h030;
   localparam logic [11:0] FRAME_POINTS_ADDRESS = 12'h034;
 
-  localparam logic [31:0] ID_VALUE = 32'h5447_4D01;
+  localparam logic [31:0] ID_VALUE = 32'h5447_4D02;
   localparam logic [4:0]  CYCLES_PER_CELL = (SOLVER_MACS == 1) ? 5'd25 : (SOLVER_MACS == 2) ? 5'd16 : 5'd14;
   localparam logic [1:0]  MAC_COUNT = SOLVER_MACS[1:0];
 
@@ -120,7 +120,7 @@
   logic        step_limit_clock;
   logic        min_points_clock;
   logic        decay_clock;
-  logic        irq_enable;
+  logic [1:0]  irq_enable;
   logic [15:0] tilt_limit;
   logic [15:0] rough_limit;
   logic [7:0]  step_limit;
@@ -176,9 +176,9 @@
 
   always_ff @(posedge irq_enable_clock or negedge rst_n) begin
     if (!rst_n) begin
-      irq_enable <= 1'b0;
+      irq_enable <= 2'b00;
     end else begin
-      irq_enable <= apb_pwdata[0];
+      irq_enable <= apb_pwdata[1:0];
     end
   end
 
@@ -381,22 +381,31 @@
   end
 
   // Interrupt
-  logic irq_status;
-  logic irq_status_next;
-  logic irq_enable_next;
+  logic [1:0] irq_status;
+  logic [1:0] irq_status_next;
+  logic [1:0] irq_enable_next;
+  logic       config_taken_set;
 
   // A map-done flag that arrives in the cycle of a clearing write wins, so no
   // completed map goes unreported.
-  assign irq_status_next = (irq_status & ~(write_irq_status & apb_pwdata[0])) | (status_capture & status_hold_done);
-  assign irq_enable_next = write_irq_enable ? apb_pwdata[0] : irq_enable;
+  assign irq_status_next[0] = (irq_status[0] & ~(write_irq_status & apb_pwdata[0])) | (status_capture & status_hold_done);
+
+  // Configuration taken is set at the edge at which config_outstanding falls
+  // because the acknowledge completed a transfer with nothing unsent behind
+  // it. A fall caused by core_running going low sets nothing. A configuration
+  // write clears the bit, so the next set reports the transfer that carries it.
+  assign config_taken_set   = config_request & config_ack_seen & core_running & ~config_unsent & ~config_write;
+  assign irq_status_next[1] = (irq_status[1] & ~(write_irq_status & apb_pwdata[1]) & ~config_write) | config_taken_set;
+
+  assign irq_enable_next = write_irq_enable ? apb_pwdata[1:0] : irq_enable;
 
   always_ff @(posedge clk_apb or negedge rst_n) begin
     if (!rst_n) begin
-      irq_status <= 1'b0;
+      irq_status <= 2'b00;
       apb_irq    <= 1'b0;
     end else begin
       irq_status <= irq_status_next;
-      apb_irq    <= irq_status_next & irq_enable_next;
+      apb_irq    <= |(irq_status_next & irq_enable_next);
     end
   end
 
@@ -410,8 +419,8 @@
     case (word_address)
       ID_ADDRESS:           read_data = ID_VALUE;
       INFO_ADDRESS:         read_data = {19'h0, CYCLES_PER_CELL, 6'h00, MAC_COUNT};
-      IRQ_ENABLE_ADDRESS:   read_data = {31'h0, irq_enable};
-      IRQ_STATUS_ADDRESS:   read_data = {31'h0, irq_status};
+      IRQ_ENABLE_ADDRESS:   read_data = {30'h0, irq_enable};
+      IRQ_STATUS_ADDRESS:   read_data = {30'h0, irq_status};
       TILT_LIMIT_ADDRESS:   read_data = {16'h0, tilt_limit};
       ROUGH_LIMIT_ADDRESS:  read_data = {16'h0, rough_limit};
       STEP_LIMIT_ADDRESS:   read_data = {24'h0, step_limit};
--- a/model/tgm_model.py
+++ b/model/tgm_model.py
@@ -12,7 +12,7 @@
 COUNT_MAX = 63
 EMPTY_MIN = 255
 
-ID_VALUE = 0x5447_4D01
+ID_VALUE = 0x5447_4D02
 CYCLES_PER_CELL = {1: 25, 2: 16, 3: 14}
 
 REG_ID = 0x000
@@ -28,6 +28,11 @@
 REG_STATUS = 0x030
 REG_FRAME_POINTS = 0x034
 
+# Interrupt bits
+IRQ_MAP_DONE = 0x1
+IRQ_CONFIG_TAKEN = 0x2
+IRQ_BITS = IRQ_MAP_DONE | IRQ_CONFIG_TAKEN
+
 # Configuration registers: reset value and writable mask
 CONFIG_REGISTERS = {
     REG_TILT_LIMIT: (0x0800, 0xFFFF),
@@ -290,11 +295,11 @@
         self.registers = {addr: reset for addr, (reset, _) in CONFIG_REGISTERS.items()}
         self.irq_enable = 0
         self.irq_status = 0
-        self.shadow = self._image()
+        self.send_image()
 
     def reset_core(self):
         self.grid.clear()
-        self.shadow = self._image()
+        self.send_image()
         self.pending_dx = 0
         self.pending_dy = 0
         self.working = Config()
@@ -317,21 +322,35 @@
 
     # Registers
 
+    def send_image(self):
+        self.shadow = self._image()
+        self.transfer_outstanding = True
+
+    def take_image(self):
+        # The model has no clock, so its user marks the edge at which the
+        # core's acknowledge completes the transfer that is outstanding.
+        if self.transfer_outstanding:
+            self.transfer_outstanding = False
+            self.irq_status |= IRQ_CONFIG_TAKEN
+
     def write_register(self, addr, value):
         addr &= 0xFFC
         value &= 0xFFFF_FFFF
         if addr in CONFIG_REGISTERS:
             self.registers[addr] = value & CONFIG_REGISTERS[addr][1]
-            self.shadow = self._image()
+            self.irq_status &= ~IRQ_CONFIG_TAKEN
+            self.send_image()
         elif addr == REG_MOTION:
             # Each write is taken as its own transfer. Grouped writes give the
             # same pending motion unless a partial sum saturates.
             self.pending_dx = saturate8(self.pending_dx + signed8(value))
             self.pending_dy = saturate8(self.pending_dy + signed8(value >> 8))
+            self.irq_status &= ~IRQ_CONFIG_TAKEN
+            self.send_image()
         elif addr == REG_IRQ_ENABLE:
-            self.irq_enable = value & 1
+            self.irq_enable = value & IRQ_BITS
         elif addr == REG_IRQ_STATUS:
-            self.irq_status &= ~value & 1
+            self.irq_status &= ~value & IRQ_BITS
 
     def read_register(self, addr):
         addr &= 0xFFC
@@ -395,7 +414,7 @@
         self.grid.clear()
         self.finished = new_map
         self.map_seq += 1
-        self.irq_status |= 1
+        self.irq_status |= IRQ_MAP_DONE
         return new_map
 
     def run_frame(self, points):
