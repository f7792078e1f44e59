diff --git a/design.json b/design.json
index 57885f9..68d2341 100644
--- a/design.json
+++ b/design.json
@@ -5,6 +5,7 @@
     "rtl/ipcd_reset_sync.sv",
     "rtl/ipcd_clock_gate.sv",
     "rtl/ipcd_clock_mux.sv",
+    "rtl/ipcd_metal_revision.sv",
     "rtl/ipcd_ram_metadata.sv",
     "rtl/ipcd_ram_staging.sv",
     "rtl/ipcd_ram_region.sv",
diff --git a/model/README.rst b/model/README.rst
index ccecc41..5dff2be 100644
--- a/model/README.rst
+++ b/model/README.rst
@@ -27,7 +27,7 @@ What the model covers
   replacement, delta append with rebasing to the next 16-byte row, rejection, query reads.
 * The slot table and sequencer: current slot of each id, slot and valid vectors, descriptors in
   stream order with their sequence numbers.
-* The APB registers: configuration, counters, ERROR_STATUS and ERROR_CODE.
+* The APB registers: configuration, ID and REVISION, counters, ERROR_STATUS and ERROR_CODE.
 
 It does not model backpressure, resets, write response errors (AXI_RESPONSE) or the waits of the
 slot table. The cases assume that the testbench finishes every released batch with
diff --git a/model/ipcd_model.py b/model/ipcd_model.py
index a53b8aa..4bb7122 100644
--- a/model/ipcd_model.py
+++ b/model/ipcd_model.py
@@ -68,6 +68,8 @@ ADDRESS_SCHEMAS = 0x014
 ADDRESS_RECORD_BATCHES = 0x018
 ADDRESS_DICTIONARY_BATCHES = 0x01C
 ADDRESS_REJECTED = 0x020
+ADDRESS_REVISION = 0x024
+REVISION_VALUE = 0x00000100
 COUNTER_ADDRESSES = {
     ADDRESS_MESSAGES: "messages",
     ADDRESS_SCHEMAS: "schemas",
@@ -477,7 +479,7 @@ class Ipcd:
 
     def apb_mapped(self, address):
         address &= 0xFFC
-        return (address <= ADDRESS_REJECTED or 0x100 <= address < 0x180
+        return (address <= ADDRESS_REVISION or 0x100 <= address < 0x180
                 or 0x800 <= address < 0x800 + 16 * REGIONS)
 
     def apb_write(self, address, data):
@@ -517,6 +519,8 @@ class Ipcd:
         address &= 0xFFC
         if address == ADDRESS_ID:
             return ID_VALUE
+        if address == ADDRESS_REVISION:
+            return REVISION_VALUE
         if address == ADDRESS_IRQ_ENABLE:
             return self.irq_enable
         if address == ADDRESS_ERROR_STATUS:
diff --git a/rtl/files.f b/rtl/files.f
index 0dff622..a828c43 100644
--- a/rtl/files.f
+++ b/rtl/files.f
@@ -2,6 +2,7 @@ rtl/ipcd_sync.sv
 rtl/ipcd_reset_sync.sv
 rtl/ipcd_clock_gate.sv
 rtl/ipcd_clock_mux.sv
+rtl/ipcd_metal_revision.sv
 rtl/ipcd_ram_metadata.sv
 rtl/ipcd_ram_staging.sv
 rtl/ipcd_ram_region.sv
diff --git a/rtl/ipcd_metal_revision.sv b/rtl/ipcd_metal_revision.sv
new file mode 100644
index 0000000..785dad4
--- /dev/null
+++ b/rtl/ipcd_metal_revision.sv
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
diff --git a/rtl/ipcd_registers_core.sv b/rtl/ipcd_registers_core.sv
index e655589..118e7b0 100644
--- a/rtl/ipcd_registers_core.sv
+++ b/rtl/ipcd_registers_core.sv
@@ -37,6 +37,8 @@ module ipcd_registers_core (
 );
 
   localparam logic [31:0] ID_VALUE = 32'h49504344;
+  localparam logic [7:0]  BASE_REVISION = 8'h01;
+  localparam logic [7:0]  METAL_REVISION = 8'h00;
 
   typedef enum logic [2:0] {
     IDLE,
@@ -95,7 +97,7 @@ module ipcd_registers_core (
   assign dictionary_access = address[9:5] == 5'b00010;
   assign dictionary_id = address[4:1];
   assign writable = region_access || dictionary_access || address == 10'd1 || address == 10'd2;
-  assign mapped = region_access || dictionary_access || address <= 10'd8;
+  assign mapped = region_access || dictionary_access || address <= 10'd9;
 
   // registers
   logic        irq_enable;
@@ -205,6 +207,15 @@ module ipcd_registers_core (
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
 
@@ -227,6 +238,7 @@ module ipcd_registers_core (
         10'd6: read_data = record_batches;
         10'd7: read_data = dictionary_batches;
         10'd8: read_data = rejected;
+        10'd9: read_data = {16'd0, BASE_REVISION, metal_revision};
         default: read_data = 32'd0;
       endcase
     end
diff --git a/tb/README.rst b/tb/README.rst
index c2594ab..068ed7d 100644
--- a/tb/README.rst
+++ b/tb/README.rst
@@ -223,17 +223,27 @@ after it rises.
 The first beat must be taken within 12 core cycles of the release (11 and
 one for the asynchronous arrival of ``rst_n``), and a dictionary read
 offered during the reset must return an error with data 0.
-After every ``rst_n``, IRQ_ENABLE and ERROR_STATUS must read 0 before the
-configuration is written again, and an APB read during ``rst_n`` must end
-with ``apb_pslverr`` and data 0.
+After every ``rst_n``, IRQ_ENABLE and ERROR_STATUS must read 0 and
+REVISION 0x00000100 before the configuration is written again, and an APB
+read during ``rst_n`` must end with ``apb_pslverr`` and data 0.
+After every ``presetn`` alone, IRQ_ENABLE must keep its value and REVISION
+read 0x00000100, and REVISION must read the same after the test mode step.
 During ``presetn`` no APB access may complete and ``apb_irq`` must be low.
 An APB access that starts at least 50 ns after the last edge of ``rst_n``
 or ``presetn`` must take exactly 5 wait states for a register, mapped or
 not, and at most 7 for a region entry.
 Region entries measure 5, fewer than the 6 to 7 that the Interface document
 gives, so only the upper bound is checked there.
-At the end of every run an unmapped read must give ``apb_pslverr`` with data
-0, and ``apb_irq`` must follow ERROR_STATUS and IRQ_ENABLE.
+At the end of every run a read of the unmapped address 0x028 must give
+``apb_pslverr`` with data 0, and ``apb_irq`` must follow ERROR_STATUS and
+IRQ_ENABLE.
+
+The random APB reads of ``random_ready`` pick a configuration register, a
+counter, ID, REVISION or 0x028.
+A configuration register must read as written (a region offset no lower
+than written), a counter must not go back, ID and REVISION must read their
+values and 0x028 must give ``apb_pslverr`` with data 0.
+The run prints how many random reads picked REVISION and fails if none did.
 
 An APB access with ``rst_n`` asserted in one of its core cycles must
 complete.
@@ -241,9 +251,12 @@ It must end with ``apb_pslverr`` and data 0 when ``rst_n`` falls before its
 access phase, and otherwise either that way or as a normal access (ID read
 back).
 IRQ_ENABLE must read 0 after each of these resets, also when the access was a
-write of 1 still in flight.
+write of 1 still in flight, and REVISION must read 0x00000100.
 The single-pass runs and the first pass of ``workload`` and ``short`` also
-write ID (ignored) and clear ERROR_STATUS by writing its bits back.
+write ID and REVISION, which ignore the write, and clear ERROR_STATUS by
+writing its bits back.
+REVISION is written with every bit inverted (0xFFFFFEFF), the write must
+end without ``apb_pslverr``, and REVISION must then read 0x00000100.
 
 Before the stream, every run but ``short``, ``wide`` and the reset runs
 reads every configuration register back in its first pass (``workload`` in
@@ -540,6 +553,66 @@ configuration and final reads after every reset.
 ``cuts`` stays at 50 us, about half of it in the 279 APB accesses at the
 stops around its nine cuts.
 
+The REVISION checks (section Checks) add a read after every reset, a write
+and a read with the register rules at the end of a run, and a read after
+each of the 93 resets of the APB sweep in ``reset_crossings``, which
+therefore grows most.
+The random reads of ``random_ready`` take REVISION in place of ID half of
+the time, so their number is unchanged.
+
+.. list-table:: Core cycles with the REVISION checks
+   :header-rows: 1
+   :widths: 30 35 35
+
+   * - Run
+     - Without
+     - With
+   * - ``workload``
+     - 75,948
+     - 76,488
+   * - ``padding8``
+     - 19,582
+     - 19,852
+   * - ``random_ready``
+     - 51,168
+     - 51,730
+   * - ``dictionary``
+     - 21,562
+     - 21,922
+   * - ``errors``
+     - 116,747
+     - 117,107
+   * - ``wide``
+     - 132,765
+     - 133,035
+   * - ``short``
+     - 78,648
+     - 79,188
+   * - ``reset_core``
+     - 62,641
+     - 64,452
+   * - ``reset_apb``
+     - 7,215
+     - 8,385
+   * - ``reset_both``
+     - 100,020
+     - 103,508
+   * - ``reset_crossings``
+     - 92,810
+     - 103,170
+   * - ``cuts``
+     - 57,208
+     - 57,467
+
+Both columns are ``FIGURE cycles`` on the RTL with REVISION (Verilator,
+seed 1), on top of commit fae8a7c.
+The first is the bench of commit fae8a7c, which gives the counts of the
+table above and fails only its unmapped reads of 0x024, so the RTL change
+adds no cycle.
+The second is the bench check of ``signoff run signoff/ipcd_eco1.toml -j 8
+--only design,bench``.
+The gate-level runs were not repeated.
+
 Results
 =======
 
@@ -1199,6 +1272,14 @@ does.
 Every pass of ``short`` carries 0.9683 body beats a cycle and every pass of
 ``workload`` 1.0000, and ``body_beats_per_cycle`` gives the lowest pass.
 
+The REVISION read after each reset starts the stream 90 core cycles later,
+which is two phases on.
+The first pass of both runs now meets phase 1, so phase n is met in pass
+n - 1 (modulo 4), and every phase gives the latency and message of the
+table.
+The single-pass runs meet another phase for the same reason, and
+``padding8`` prints 47 cycles (49 before).
+
 Rejected batch of one-line buffers
 ==================================
 
@@ -1234,3 +1315,6 @@ drains, and the first record batch behind it (message 37) takes 25 cycles
 from its last body beat to its last W beat.
 ``errors`` holds no message to a latency limit.
 The values are from the simulator at commit 0969e03.
+With the REVISION read after reset the pass meets another phase of
+``clk_quarter`` (section Phases of clk_quarter), and the run prints 290 and
+261.
diff --git a/tb/ipcd_tb.sv b/tb/ipcd_tb.sv
index 09e6277..60659e8 100644
--- a/tb/ipcd_tb.sv
+++ b/tb/ipcd_tb.sv
@@ -23,7 +23,9 @@ module ipcd_tb;
   localparam int APB_WAIT_LIMIT = 400;
   localparam int SETTLE_CYCLES = 200;
   localparam logic [31:0] ID_VALUE = 32'h4950_4344;
-  localparam logic [11:0] UNMAPPED_ADDRESS = 12'h024;
+  localparam logic [11:0] REVISION_ADDRESS = 12'h024;
+  localparam logic [31:0] REVISION_VALUE = 32'h0000_0100;
+  localparam logic [11:0] UNMAPPED_ADDRESS = 12'h028;
 
   localparam int DICT_EXACT = 0;
   localparam int DICT_LOOSE = 1;
@@ -1192,6 +1194,14 @@ module ipcd_tb;
     apb_access(1'b0, address, 32'd0, 1'b0, data, error, completed);
   endtask
 
+  task automatic check_revision(input string when);
+    logic [31:0] data;
+    logic error;
+    apb_read(REVISION_ADDRESS, data, error);
+    if (error !== 1'b0 || data !== REVISION_VALUE)
+      report($sformatf("REVISION %h %s, pslverr %b, expected %h", data, when, error, REVISION_VALUE));
+  endtask
+
   // read-back masks of the writable fields
   function automatic logic [31:0] register_mask(input logic [11:0] address);
     if (address == 12'h004)
@@ -1243,6 +1253,7 @@ module ipcd_tb;
   // random reads during traffic check what cannot change, and counters never go back
   logic [31:0] counter_seen [0:15];
   logic [31:0] apb_random_state = 32'h0BAD_5EED;
+  int          revision_random_reads = 0;
 
   task automatic random_apb_read();
     logic [11:0] address;
@@ -1258,7 +1269,7 @@ module ipcd_tb;
     else if (pick < 6)
       address = 12'h010 + 12'(4 * int'((state >> 8) % 5));
     else if (pick == 6)
-      address = 12'h000;
+      address = state[8] ? REVISION_ADDRESS : 12'h000;
     else
       address = UNMAPPED_ADDRESS;
     apb_read(address, data, error);
@@ -1270,6 +1281,10 @@ module ipcd_tb;
     end else if (address == 12'h000) begin
       if (data !== ID_VALUE)
         report($sformatf("ID read %h during traffic", data));
+    end else if (address == REVISION_ADDRESS) begin
+      revision_random_reads = revision_random_reads + 1;
+      if (data !== REVISION_VALUE)
+        report($sformatf("REVISION read %h during traffic, expected %h", data, REVISION_VALUE));
     end else if (address >= 12'h010 && address <= 12'h020) begin
       if (data < counter_seen[address[5:2]])
         report($sformatf("counter %h went back from %0d to %0d", address, counter_seen[address[5:2]], data));
@@ -1415,6 +1430,7 @@ module ipcd_tb;
     apb_read(12'h008, data, error);
     if (error !== 1'b0 || data !== 32'd0)
       report($sformatf("ERROR_STATUS %h after reset, pslverr %b", data, error));
+    check_revision("after reset");
     apply_config();
     if (config_read_back)
       read_back_config();
@@ -1514,11 +1530,13 @@ module ipcd_tb;
       end
     end
 
-    // a write to ID is ignored, and ERROR_STATUS clears by writing ones
+    // writes to ID and REVISION are ignored, and ERROR_STATUS clears by writing ones
     apb_write(12'h000, 32'hFFFF_FFFF);
     apb_read(12'h000, data, error);
     if (error !== 1'b0 || data !== ID_VALUE)
       report($sformatf("ID reads %h after a write to it", data));
+    apb_write(REVISION_ADDRESS, ~REVISION_VALUE);
+    check_revision($sformatf("after a write of %h", ~REVISION_VALUE));
     apb_write(12'h008, status);
     apb_read(12'h008, data, error);
     if (error !== 1'b0 || data !== 32'd0)
@@ -2228,6 +2246,7 @@ module ipcd_tb;
       apb_read(12'h004, data, error);
       if (error !== 1'b0 || (data & 32'h1) !== (enable & 32'h1))
         report($sformatf("IRQ_ENABLE %h after presetn, expected %h", data, enable));
+      check_revision("after presetn");
     end
 
     wait_pass(1'b0);
@@ -2313,6 +2332,7 @@ module ipcd_tb;
     rst_n <= #(SKEW) 1'b1;
     presetn <= #(SKEW) 1'b1;
     first_apb_access(1'b0);
+    check_revision("after test mode");
   endtask
 
   task automatic run_reset_both();
@@ -2408,6 +2428,7 @@ module ipcd_tb;
     if (error !== 1'b0 || data !== 32'd0)
       report($sformatf("IRQ_ENABLE %h, pslverr %b after rst_n %0d core cycles into an APB %s", data, error, offset,
                        kind));
+    check_revision($sformatf("after rst_n %0d core cycles into an APB %s", offset, kind));
   endtask
 
   // middle beat of the longest body
@@ -2604,6 +2625,9 @@ module ipcd_tb;
           region_rewrites = 1'b0;
           $display("region entries written again during traffic: %0d of %0d record batches", rewrite_count,
                    rewrite_batches);
+          $display("REVISION read %0d times by the random reads during traffic", revision_random_reads);
+          if (revision_random_reads == 0)
+            report("no random read during traffic picked REVISION");
         end else
           run_clean_pass(1'b0);
         register_rules = 1'b0;
diff --git a/tests/test_model.py b/tests/test_model.py
index 0bcba3a..9fd9828 100644
--- a/tests/test_model.py
+++ b/tests/test_model.py
@@ -677,8 +677,8 @@ def test_apb_unmapped_and_read_only():
     assert block.apb_write(model.ADDRESS_MESSAGES, 5) == 0
     assert block.apb_read(model.ADDRESS_ID) == model.ID_VALUE
     assert block.apb_read(model.ADDRESS_MESSAGES) == 0
-    assert block.apb_write(0x024, 1) == 1
-    assert (block.apb_mapped(0x024), block.apb_read(0x024)) == (False, 0)
+    assert block.apb_write(0x028, 1) == 1
+    assert (block.apb_mapped(0x028), block.apb_read(0x028)) == (False, 0)
     assert block.apb_read(0x002) == model.ID_VALUE
     block.apb_write(model.region_address(5, "size") | 3, 0x12345)
     assert block.apb_read(model.region_address(5, "size")) == 0x12340
@@ -686,6 +686,22 @@ def test_apb_unmapped_and_read_only():
         model.Ipcd([(0x200, 1)])
 
 
+def test_revision_reads_its_value_and_ignores_writes():
+    block = model.Ipcd([(model.ADDRESS_REVISION, 0xFFFF_FFFF)] + region_writes(0, 0) + region_writes(1, 0x4000))
+    assert block.apb_read(0x024) == 0x00000100
+    assert block.apb_read(0x027) == 0x00000100
+    assert block.apb_write(0x024, 0x0000_0201) == 0
+    block.run(small_stream(8).data)
+    assert block.apb_read(0x024) == 0x00000100
+
+    # the next word stays unmapped
+    assert block.apb_write(0x028, 0x0000_0201) == 1
+    assert (block.apb_mapped(0x028), block.apb_read(0x028)) == (False, 0)
+    assert block.apb_read(0x024) == 0x00000100
+    with pytest.raises(ValueError):
+        model.Ipcd([(0x028, 0x100)])
+
+
 def test_misaligned_batch_writes_nothing():
     fields = [Field("value", "int64", nullable=False)]
     stream = Stream(fields)
