diff -ruN orig/rtl/files.f new/rtl/files.f
--- orig/rtl/files.f
+++ new/rtl/files.f
@@ -2,6 +2,7 @@
 rtl/ipcd_reset_sync.sv
 rtl/ipcd_clock_gate.sv
 rtl/ipcd_clock_mux.sv
+rtl/ipcd_metal_revision.sv
 rtl/ipcd_ram_metadata.sv
 rtl/ipcd_ram_staging.sv
 rtl/ipcd_ram_region.sv
diff -ruN orig/rtl/ipcd_metal_revision.sv new/rtl/ipcd_metal_revision.sv
--- orig/rtl/ipcd_metal_revision.sv
+++ new/rtl/ipcd_metal_revision.sv
@@ -0,0 +1,28 @@
+module ipcd_metal_revision #(
+  parameter logic [7:0] VALUE = 8'h00
+) (
+  output logic [7:0] revision
+);
+
+  // every bit has a tie cell of each polarity, so that a change of metal and
+  // vias alone can set it either way
+  logic [7:0] tie_low;
+  logic [7:0] tie_high;
+
+  for (genvar i = 0; i < 8; i++) begin : low
+    TIELOx1_ASAP7_75t_R u_cell (
+      .L (tie_low[i])
+    );
+  end
+
+  for (genvar i = 0; i < 8; i++) begin : high
+    TIEHIx1_ASAP7_75t_R u_cell (
+      .H (tie_high[i])
+    );
+  end
+
+  for (genvar i = 0; i < 8; i++) begin : select
+    assign revision[i] = VALUE[i] ? tie_high[i] : tie_low[i];
+  end
+
+endmodule
diff -ruN orig/rtl/ipcd_registers_core.sv new/rtl/ipcd_registers_core.sv
--- orig/rtl/ipcd_registers_core.sv
+++ new/rtl/ipcd_registers_core.sv
@@ -37,6 +37,8 @@
 );
 
   localparam logic [31:0] ID_VALUE = 32'h49504344;
+  localparam logic [7:0]  BASE_REVISION = 8'h01;
+  localparam logic [7:0]  METAL_REVISION = 8'h00;
 
   typedef enum logic [2:0] {
     IDLE,
@@ -95,7 +97,7 @@
   assign dictionary_access = address[9:5] == 5'b00010;
   assign dictionary_id = address[4:1];
   assign writable = region_access || dictionary_access || address == 10'd1 || address == 10'd2;
-  assign mapped = region_access || dictionary_access || address <= 10'd8;
+  assign mapped = region_access || dictionary_access || address <= 10'd9;
 
   // registers
   logic        irq_enable;
@@ -205,6 +207,15 @@
     end
   end
 
+  // revision
+  logic [7:0] metal_revision;
+
+  ipcd_metal_revision #(
+    .VALUE (METAL_REVISION)
+  ) u_metal_revision (
+    .revision (metal_revision)
+  );
+
   // read data
   logic [31:0] read_data;
 
@@ -227,6 +238,7 @@
         10'd6: read_data = record_batches;
         10'd7: read_data = dictionary_batches;
         10'd8: read_data = rejected;
+        10'd9: read_data = {16'd0, BASE_REVISION, metal_revision};
         default: read_data = 32'd0;
       endcase
     end
--- orig/design.json
+++ new/design.json
@@ -5,6 +5,7 @@
     "rtl/ipcd_reset_sync.sv",
     "rtl/ipcd_clock_gate.sv",
     "rtl/ipcd_clock_mux.sv",
+    "rtl/ipcd_metal_revision.sv",
     "rtl/ipcd_ram_metadata.sv",
     "rtl/ipcd_ram_staging.sv",
     "rtl/ipcd_ram_region.sv",
