diff --git a/model/make_cases.py b/model/make_cases.py
index 05c7949..17380b7 100644
--- a/model/make_cases.py
+++ b/model/make_cases.py
@@ -258,7 +258,7 @@ def case_saturation():
             builder.at_cell(20, column, 0x0180)
         builder.at_cell(20, column, 0)
 
-    # saturated cells around a cold one: the step clamps at the top and at 0
+    # saturated cells around a cold one: at K = 64 the cold cell steps exactly to the top
     centres = [(60, 10), (60, 31), (66, 32), (61, 96), (0, 0), (127, 127)]
     for row, column in centres:
         for d_row, d_column in ((-1, 0), (1, 0), (0, -1), (0, 1)):
diff --git a/model/rhc_model.py b/model/rhc_model.py
index 756cc16..a0aa92e 100644
--- a/model/rhc_model.py
+++ b/model/rhc_model.py
@@ -32,6 +32,7 @@ PLL_CTRL_LOCK = 0x0002
 
 HEAT_GAIN_RESET = 0x0100
 DIFFUSION_RESET = 0x0010
+DIFFUSION_LIMIT = 64
 TABLE_RESET = 0x8000
 
 
@@ -232,7 +233,7 @@ class Engine:
         elif address == HEAT_GAIN:
             self.heat_gain = data
         elif address == DIFFUSION:
-            self.diffusion = (data & 0xFF)
+            self.diffusion = min(data & 0xFF, DIFFUSION_LIMIT)
         elif DOSE_TABLE <= address < DOSE_TABLE + TABLE_ENTRIES:
             self.table[address - DOSE_TABLE] = data
         elif address == PLL_CTRL and (data & PLL_CTRL_RESET):
diff --git a/model/test_rhc_model.py b/model/test_rhc_model.py
index e3a0fa1..a972df4 100644
--- a/model/test_rhc_model.py
+++ b/model/test_rhc_model.py
@@ -310,8 +310,8 @@ def test_register_defaults():
 
 def test_register_writes():
     engine = model.Engine()
-    engine.write_register(model.DIFFUSION, 0xABCD)
-    assert engine.read_register(model.DIFFUSION) == 0x00CD
+    engine.write_register(model.DIFFUSION, 0xAB2D)
+    assert engine.read_register(model.DIFFUSION) == 0x002D
     engine.write_register(model.CTRL, 0xFFFD)
     assert engine.read_register(model.CTRL) == model.CTRL_READOUT
     engine.write_register(model.STATUS, 0x0000)
@@ -321,6 +321,15 @@ def test_register_writes():
         assert engine.read_register(unmapped) == 0
 
 
+@pytest.mark.parametrize("written, held", [(0, 0), (63, 63), (64, 64), (65, 64), (128, 64), (255, 64),
+                                            (0x0140, 64), (0xFF3F, 63)])
+def test_diffusion_limit(written, held):
+    engine = model.Engine()
+    engine.write_register(model.DIFFUSION, written)
+    assert engine.read_register(model.DIFFUSION) == held
+    assert engine.diffusion == held
+
+
 def test_clear_register():
     engine = model.Engine()
     engine.shot(at_centre(1, 2, 0x0100))
diff --git a/rtl/rhc_regs.sv b/rtl/rhc_regs.sv
index 8ff1bc8..a95fd81 100644
--- a/rtl/rhc_regs.sv
+++ b/rtl/rhc_regs.sv
@@ -40,6 +40,9 @@ module rhc_regs (
   localparam logic [7:0] ADDRESS_STEP_CYCLES = 8'h04;
   localparam logic [7:0] ADDRESS_MAX_LATENCY = 8'h05;
 
+  // Steps with a larger K oscillate, so a larger write is held at the limit
+  localparam logic [7:0] DIFFUSION_LIMIT = 8'd64;
+
   logic        table_access;
   logic [15:0] read_value;
 
@@ -88,7 +91,7 @@ module rhc_regs (
           heat_gain <= access_wdata;
         end
         if (access_write && (access_address == ADDRESS_DIFFUSION)) begin
-          diffusion <= access_wdata[7:0];
+          diffusion <= (access_wdata[7:0] > DIFFUSION_LIMIT) ? DIFFUSION_LIMIT : access_wdata[7:0];
         end
         if (access_write && (access_address == ADDRESS_CTRL) && access_wdata[1]) begin
           clear_request <= 1'b1;
diff --git a/tb/rhc_tb.sv b/tb/rhc_tb.sv
index 73a5e55..91f7bb4 100644
--- a/tb/rhc_tb.sv
+++ b/tb/rhc_tb.sv
@@ -591,7 +591,7 @@ module rhc_tb;
     end else if (address == HEAT_GAIN_ADDRESS) begin
       reference.heat_gain = int'(data);
     end else if (address == DIFFUSION_ADDRESS) begin
-      reference.diffusion = int'(data[7:0]);
+      reference.diffusion = reference.held_diffusion(int'(data));
     end else if (address >= DOSE_TABLE_ADDRESS && address < DOSE_TABLE_ADDRESS + TABLE_ENTRIES) begin
       reference.dose_table[address - DOSE_TABLE_ADDRESS] = int'(data);
     end
@@ -957,6 +957,8 @@ module rhc_tb;
         write_random_table();
         write_register(HEAT_GAIN_ADDRESS, random_percent(70) ? 16'(random_range(0, 16'h0200)) : 16'(random_word()));
         write_register(DIFFUSION_ADDRESS, random_percent(80) ? 16'(random_range(0, 64)) : 16'(random_word()));
+        check_register(DIFFUSION_ADDRESS, 16'(reference.diffusion), 16'hFFFF,
+                       $sformatf("random group %0d DIFFUSION read back", group));
         write_register(CTRL_ADDRESS, random_percent(30) ? CTRL_READOUT : 16'h0000);
       end
       input_gap_percent = random_range(0, 60);
@@ -976,6 +978,7 @@ module rhc_tb;
     logic [15:0] value;
     logic [15:0] old_value;
     logic [15:0] new_value;
+    logic [15:0] held_value;
     bit acknowledged;
     longint flowing_in;
     longint flowing_out;
@@ -1043,8 +1046,14 @@ module rhc_tb;
     flowing_in = 0;
     flowing_out = 0;
     for (int delay = 0; delay < 10; delay++) begin
+      // The complement of 64 is held as 64 again, so 63 is written in its place to keep the
+      // landed and the dropped write apart.
       old_value = 16'(reference.diffusion);
       new_value = {8'h00, ~old_value[7:0]};
+      if (reference.held_diffusion(int'(new_value)) == int'(old_value)) begin
+        new_value = 16'h003F;
+      end
+      held_value = 16'(reference.held_diffusion(int'(new_value)));
       start_request(1'b1, DIFFUSION_ADDRESS, new_value);
       acknowledged = 1'b0;
       for (int cycle = 0; cycle < delay && !acknowledged; cycle++) begin
@@ -1067,16 +1076,17 @@ module rhc_tb;
 
       // Access in the first ref cycle after the reset
       read_register(DIFFUSION_ADDRESS, value);
-      if (value[7:0] !== old_value[7:0] && value[7:0] !== new_value[7:0]) begin
-        fail($sformatf("write of DIFFUSION 0x%02h over 0x%02h cut by ref_rst_n after %0d cycles left 0x%02h",
-                       new_value[7:0], old_value[7:0], delay, value[7:0]));
+      if (value !== old_value && value !== held_value) begin
+        fail($sformatf("DIFFUSION 0x%02h (held 0x%02h) over 0x%02h cut by ref_rst_n after %0d cycles reads 0x%04h",
+                       new_value[7:0], held_value[7:0], old_value[7:0], delay, value));
       end
-      if (acknowledged && value[7:0] !== new_value[7:0]) begin
-        fail($sformatf("acknowledged write of DIFFUSION 0x%02h lost to ref_rst_n", new_value[7:0]));
+      if (acknowledged && value !== held_value) begin
+        fail($sformatf("acknowledged write of DIFFUSION 0x%02h (held 0x%02h) lost to ref_rst_n", new_value[7:0],
+                       held_value[7:0]));
       end
       if (acknowledged) begin
         writes_acknowledged++;
-      end else if (value[7:0] === new_value[7:0]) begin
+      end else if (value === held_value) begin
         writes_landed++;
       end else begin
         writes_dropped++;
@@ -1261,6 +1271,9 @@ module rhc_tb;
   task automatic test_regs();
     logic [15:0] value;
     logic [15:0] patterns [4] = '{16'hA5C3, 16'h5A3C, 16'hFFFF, 16'h0000};
+    logic [15:0] diffusion_written [8] = '{16'hA5C3, 16'h5A3C, 16'hFFFF, 16'h0000, 16'hA515, 16'h5A2A, 16'hC03F,
+                                           16'h0041};
+    logic [15:0] diffusion_held [8] = '{16'h0040, 16'h003C, 16'h0040, 16'h0000, 16'h0015, 16'h002A, 16'h003F, 16'h0040};
     logic [7:0] unmapped [16] = '{8'h06, 8'h07, 8'h0F, 8'h10, 8'h1F, 8'h40, 8'h42, 8'h60, 8'h7F,
                                   8'h81, 8'h82, 8'h83, 8'hA0, 8'hC0, 8'hFE, 8'hFF};
     int values [TABLE_ENTRIES];
@@ -1288,8 +1301,13 @@ module rhc_tb;
     foreach (patterns[index]) begin
       write_register(HEAT_GAIN_ADDRESS, patterns[index]);
       check_register(HEAT_GAIN_ADDRESS, patterns[index], 16'hFFFF, "HEAT_GAIN read back");
-      write_register(DIFFUSION_ADDRESS, patterns[index]);
-      check_register(DIFFUSION_ADDRESS, patterns[index] & 16'h00FF, 16'hFFFF, "DIFFUSION read back");
+    end
+
+    // DIFFUSION holds at most 64, so the patterns below 64 set the low bits
+    foreach (diffusion_written[index]) begin
+      write_register(DIFFUSION_ADDRESS, diffusion_written[index]);
+      check_register(DIFFUSION_ADDRESS, diffusion_held[index], 16'hFFFF,
+                     $sformatf("DIFFUSION read back after writing 0x%04h", diffusion_written[index]));
     end
     write_register(CTRL_ADDRESS, 16'hFFFD);
     check_register(CTRL_ADDRESS, CTRL_READOUT, 16'hFFFF, "CTRL.READOUT read back");
@@ -1568,7 +1586,9 @@ module rhc_tb;
     queue_region_readout(39, 44, 6, 10);
     wait_idle("readout history across a step");
 
-    // Step clamps at both ends: a checkerboard of full cells with K = 255
+    // Step to both ends of the range: a checkerboard of full cells with DIFFUSION written 0xFF,
+    // which is held at 64. Full cells step to 0 and empty cells between four full ones to 0xFFFF.
+    // The clamps need K above 64, so only the partition's bench reaches them.
     write_register(DIFFUSION_ADDRESS, 16'h00FF);
     for (int row = 80; row < 88; row++) begin
       for (int column = 80; column < 88; column++) begin
@@ -1679,6 +1699,36 @@ module rhc_tb;
     check_latency("boundary DR-6");
   endtask
 
+  // DIFFUSION LIMIT
+  // Each write is read back and then used by a step over heat that spans the boundary of stripes
+  // 0 and 1. The readout after the step compares every cell with the reference, which steps with
+  // the held K, so a K that reads right but steps wrong fails too.
+  task automatic test_diffusion_limit();
+    int written [5] = '{63, 64, 65, 128, 255};
+    int held [5] = '{63, 64, 64, 64, 64};
+
+    write_rising_table();
+    write_register(HEAT_GAIN_ADDRESS, 16'h0100);
+    foreach (written[index]) begin
+      write_register(DIFFUSION_ADDRESS, 16'(written[index]));
+      check_register(DIFFUSION_ADDRESS, 16'(held[index]), 16'hFFFF,
+                     $sformatf("DIFFUSION after writing %0d", written[index]));
+      if (reference.diffusion != held[index]) begin
+        fail($sformatf("the bench's reference holds K = %0d after writing %0d, expected %0d", reference.diffusion,
+                       written[index], held[index]));
+      end
+
+      write_register(CTRL_ADDRESS, 16'h0000);
+      queue_region(120, 50, 61, 26, 37, 16'h1000, 16'hFFFF, 1'b0);
+      queue_step();
+      wait_idle($sformatf("diffusion limit step after writing %0d", written[index]));
+
+      write_register(CTRL_ADDRESS, CTRL_READOUT);
+      queue_region_readout(48, 63, 24, 39);
+      wait_idle($sformatf("diffusion limit readout after writing %0d", written[index]));
+    end
+  endtask
+
   // MODEL-MADE CASES
   // Each case starts from reset: its register writes, then its shots, whose outputs must equal
   // the case's words and the bench's own reference alike.
@@ -1688,6 +1738,7 @@ module rhc_tb;
   logic [64:0] case_inputs [CASE_WORDS];   // bit 64 marks an entry the file did not fill
   logic [64:0] case_outputs [CASE_WORDS];
   logic [24:0] case_writes [CASE_WRITES];
+  string cases_directory;
 
   function automatic bit file_exists(string path);
     int descriptor;
@@ -1707,7 +1758,7 @@ module rhc_tb;
     int writes;
     longint start;
 
-    stem = {"tests/cases/", name};
+    stem = {cases_directory, "/", name};
     if (!file_exists({stem, ".regs.hex"}) || !file_exists({stem, ".in.hex"}) || !file_exists({stem, ".out.hex"})) begin
       fail($sformatf("vectors: case %s is missing a file", name));
       return;
@@ -1816,6 +1867,9 @@ module rhc_tb;
     if (!$value$plusargs("seed=%d", seed)) begin
       seed = 1;
     end
+    if (!$value$plusargs("cases=%s", cases_directory)) begin
+      cases_directory = "tests/cases";
+    end
     random_state = 64'h9E37_79B9_7F4A_7C15 ^ {32'h0, seed};
     gap_state = 64'hD1B5_4A32_D192_ED03 ^ {32'h0, seed};
     stall_state = 64'h94D0_49BB_1331_11EB ^ {32'h0, seed};
@@ -1909,6 +1963,7 @@ module rhc_tb;
       "readout": test_readout();
       "boundary": test_boundary();
       "vectors": test_vectors();
+      "diffusion_limit": test_diffusion_limit();
       default: fail($sformatf("unknown test %s", test_name));
     endcase
 
diff --git a/tb/rhc_tb_reference.sv b/tb/rhc_tb_reference.sv
index fc6e963..2a8d6d3 100644
--- a/tb/rhc_tb_reference.sv
+++ b/tb/rhc_tb_reference.sv
@@ -3,6 +3,7 @@ package rhc_tb_reference;
   import rhc_pkg::*;
 
   localparam int CELL_MAX = 16'hFFFF;
+  localparam int DIFFUSION_LIMIT = 64;
 
   class reference_model;
 
@@ -28,6 +29,14 @@ package rhc_tb_reference;
       readout = 1'b0;
     endfunction
 
+    // A DIFFUSION write above the limit is held at the limit
+    function int held_diffusion(int written);
+      if ((written & 8'hFF) > DIFFUSION_LIMIT) begin
+        return DIFFUSION_LIMIT;
+      end
+      return (written & 8'hFF);
+    endfunction
+
     function void clear();
       foreach (grid[row, column]) begin
         grid[row][column] = 0;
