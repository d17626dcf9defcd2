--- a/design.json
+++ b/design.json
@@ -16,6 +16,7 @@
     "rtl/tgm_solver.sv",
     "rtl/tgm_merge.sv",
     "rtl/tgm_mapport.sv",
+    "rtl/tgm_rev_tie.sv",
     "rtl/tgm_regs_core.sv",
     "rtl/tgm_regs.sv",
     "rtl/tgm.sv"
--- a/rtl/tgm_regs.sv
+++ b/rtl/tgm_regs.sv
@@ -409,6 +409,23 @@
     end
   end
 
+  // Revision field
+  // ID[7:0] comes from tie cells, one pair a bit, so that a metal-only change
+  // can give a new revision. The other fields fold into the read multiplexer.
+  // verilator lint_off UNUSEDSIGNAL
+  logic [7:0] revision_high;
+  logic [7:0] revision_low;
+  // verilator lint_on UNUSEDSIGNAL
+  logic [7:0] revision;
+
+  for (genvar i = 0; i < 8; i++) begin : g_revision
+    tgm_rev_tie u_tie (
+      .high (revision_high[i]),
+      .low  (revision_low[i])
+    );
+    assign revision[i] = ID_VALUE[i] ? revision_high[i] : revision_low[i];
+  end
+
   // Read data
   logic [31:0] read_data;
   logic        mapped;
@@ -417,7 +434,7 @@
     read_data = 32'h0000_0000;
     mapped    = 1'b1;
     case (word_address)
-      ID_ADDRESS:           read_data = ID_VALUE;
+      ID_ADDRESS:           read_data = {ID_VALUE[31:8], revision};
       INFO_ADDRESS:         read_data = {19'h0, CYCLES_PER_CELL, 6'h00, MAC_COUNT};
       IRQ_ENABLE_ADDRESS:   read_data = {30'h0, irq_enable};
       IRQ_STATUS_ADDRESS:   read_data = {30'h0, irq_status};
--- /dev/null
+++ b/rtl/tgm_rev_tie.sv
@@ -0,0 +1,15 @@
+// Revision field bit: one tie-high and one tie-low cell, kept as a block of
+// its own so that synthesis maps both and the flow keeps both. The register
+// file takes the bit from one of them, and a metal change moves it to the
+// other.
+
+(* keep_hierarchy *)
+module tgm_rev_tie (
+  output logic high,
+  output logic low
+);
+
+  assign high = 1'b1;
+  assign low  = 1'b0;
+
+endmodule
