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
