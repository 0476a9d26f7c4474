diff --git a/model/make_cases.py b/model/make_cases.py
index 17380b7..7a9b087 100644
--- a/model/make_cases.py
+++ b/model/make_cases.py
@@ -303,6 +303,33 @@ def case_dose_table():
     return builder
 
 
+def case_dose_clamped():
+    builder = Builder(seed=110)
+    table = [0xFFFF] * model.TABLE_ENTRIES
+    table[0] = 0x8000
+    for entry, value in enumerate(table):
+        builder.write(model.DOSE_TABLE + entry, value)
+
+    # cold cells leave the dose as it is: every dose one bit short of 0xFFFF, then 0xFFFF itself
+    columns = iter(range(128))
+    hot = []
+    for bit in range(16):
+        column = next(columns)
+        builder.at_cell(100, column, 0xFFFF ^ (1 << bit))
+        hot.append(column)
+    builder.at_cell(100, next(columns), 0xFFFF)
+
+    # hot cells nearly double it, so the doses around 0x8000 meet the clamp
+    for column in hot:
+        builder.at_cell(100, column, builder.random.choice([0x7FFF, 0x8000, 0x8001, 0xFFFF]))
+
+    # clamped and unclamped shots mixed with the random traffic
+    for _ in range(200):
+        builder.spanning(builder.random.randrange(98, 102), builder.random.randrange(-1, 20),
+                         builder.random.randrange(0x10000))
+    return builder
+
+
 CASES = {
     "defaults": case_defaults,
     "random_mix": case_random_mix,
@@ -313,6 +340,7 @@ CASES = {
     "saturation": case_saturation,
     "dose_table": case_dose_table,
     "pending_deposit": case_pending_deposit,
+    "dose_clamped": case_dose_clamped,
 }
 
 
diff --git a/model/rhc_model.py b/model/rhc_model.py
index a0aa92e..f288212 100644
--- a/model/rhc_model.py
+++ b/model/rhc_model.py
@@ -27,6 +27,7 @@ CTRL_READOUT = 0x0001
 CTRL_CLEAR = 0x0002
 STATUS_IDLE = 0x0001
 STATUS_IN_READY = 0x0008
+STATUS_DOSE_CLAMPED = 0x0010
 PLL_CTRL_RESET = 0x0001
 PLL_CTRL_LOCK = 0x0002
 
@@ -218,6 +219,7 @@ class Engine:
         self.heat_gain = HEAT_GAIN_RESET
         self.diffusion = DIFFUSION_RESET
         self.table = [TABLE_RESET] * TABLE_ENTRIES
+        self.dose_clamped = 0
         self.clear()
 
     def clear(self):
@@ -230,6 +232,8 @@ class Engine:
             self.readout = (data & CTRL_READOUT)
             if data & CTRL_CLEAR:
                 self.clear()
+        elif address == STATUS:
+            self.dose_clamped = 0
         elif address == HEAT_GAIN:
             self.heat_gain = data
         elif address == DIFFUSION:
@@ -246,7 +250,7 @@ class Engine:
         if address == CTRL:
             return self.readout
         if address == STATUS:
-            return STATUS_IDLE | STATUS_IN_READY
+            return STATUS_IDLE | STATUS_IN_READY | (STATUS_DOSE_CLAMPED if self.dose_clamped else 0)
         if address == HEAT_GAIN:
             return self.heat_gain
         if address == DIFFUSION:
@@ -274,6 +278,10 @@ class Engine:
         else:
             dose = corrected_dose(shot.dose, dose_factor(self.table, temperature))
 
+            # The flag looks at the dose that leaves, not at the clamp.
+            if dose == CELL_MAX:
+                self.dose_clamped = 1
+
         row, column = deposit_cell(word)
         heat = shot_heat(shot.dose, self.heat_gain)
         self.grid[row][column] = saturating_add(self.grid[row][column], heat)
diff --git a/model/test_rhc_model.py b/model/test_rhc_model.py
index a972df4..20a23b9 100644
--- a/model/test_rhc_model.py
+++ b/model/test_rhc_model.py
@@ -349,6 +349,85 @@ def test_pll_reset_resets_core():
     assert engine.read_register(model.DIFFUSION) == 0x0020
 
 
+# DOSE CLAMP FLAG
+def dose_clamped(engine):
+    return (engine.read_register(model.STATUS) & model.STATUS_DOSE_CLAMPED) != 0
+
+
+def test_clamped_dose_sets_flag():
+    engine = model.Engine()
+    engine.write_register(model.DOSE_TABLE, 0xFFFF)
+    engine.shot(at_centre(2, 2, 0x7FFF))
+    assert not dose_clamped(engine)
+    output = engine.shot(at_centre(3, 3, 0x8001))
+    assert model.decode_shot(output).dose == 0xFFFF
+    assert engine.read_register(model.STATUS) == 0x0019
+
+
+def test_dose_below_top_leaves_flag():
+    engine = model.Engine()
+    for bit in range(16):
+        output = engine.shot(at_centre(4, bit, 0xFFFF ^ (1 << bit)))
+        assert model.decode_shot(output).dose == 0xFFFF ^ (1 << bit)
+    assert engine.read_register(model.STATUS) == 0x0009
+
+
+def test_unclamped_top_dose_sets_flag():
+    # (0xFFFF x 0x8000) >> 15 is 0xFFFF with nothing to clamp, and the port cannot tell
+    assert ((0xFFFF * 0x8000) >> 15) == 0xFFFF
+    engine = model.Engine()
+    engine.shot(at_centre(5, 5, 0xFFFF))
+    assert dose_clamped(engine)
+
+
+def test_readout_never_sets_flag():
+    engine = model.Engine()
+    engine.write_register(model.DOSE_TABLE, 0xFFFF)
+    engine.write_register(model.CTRL, model.CTRL_READOUT)
+    outputs = [engine.shot(at_centre(7, 90, 0xC000)) for _ in range(3)]
+    assert model.decode_shot(outputs[-1]).dose == 0xFFFF
+    engine.shot(at_centre(8, 8, 0xFFFF))
+    assert not dose_clamped(engine)
+
+    engine.write_register(model.CTRL, 0)
+    engine.shot(at_centre(8, 9, 0xFFFF))
+    assert dose_clamped(engine)
+
+
+def test_status_write_clears_flag():
+    engine = model.Engine()
+    engine.shot(at_centre(6, 6, 0xFFFF))
+    engine.write_register(model.MAX_LATENCY, 0xFFFF)
+    engine.write_register(model.CTRL, model.CTRL_CLEAR)
+    assert dose_clamped(engine)
+    engine.write_register(model.STATUS, 0x0000)
+    assert engine.read_register(model.STATUS) == 0x0009
+
+    # any value clears, and a later clamp sets it again
+    engine.shot(at_centre(6, 6, 0xFFFF))
+    engine.write_register(model.STATUS, 0x0010)
+    assert not dose_clamped(engine)
+    engine.shot(at_centre(6, 7, 0xFFFF))
+    assert dose_clamped(engine)
+
+
+def test_core_reset_clears_flag():
+    engine = model.Engine()
+    engine.shot(at_centre(9, 9, 0xFFFF))
+    engine.write_register(model.PLL_CTRL, model.PLL_CTRL_RESET)
+    assert engine.read_register(model.STATUS) == 0x0009
+
+
+def test_dose_clamped_case():
+    builder = make_cases.case_dose_clamped()
+    engine = model.Engine()
+    outputs = [model.decode_shot(word).dose for word in engine.run(builder.writes, builder.shots)]
+    assert engine.readout == 0
+    assert outputs[:17] == [0xFFFF ^ (1 << bit) for bit in range(16)] + [0xFFFF]
+    assert {0xFFFD, 0xFFFF} <= set(outputs[17:33])
+    assert dose_clamped(engine)
+
+
 # VECTORS
 @pytest.mark.parametrize("name", sorted(make_cases.CASES))
 def test_committed_cases_match_model(name):
diff --git a/rtl/rhc_regs.sv b/rtl/rhc_regs.sv
index a95fd81..f5b7524 100644
--- a/rtl/rhc_regs.sv
+++ b/rtl/rhc_regs.sv
@@ -30,7 +30,11 @@ module rhc_regs (
   input  logic        in_ready,
   input  logic [15:0] step_cycles,
   input  logic [15:0] max_latency,
-  input  logic [15:0] table_read_data
+  input  logic [15:0] table_read_data,
+
+  // OUTPUT PORT
+  input  logic        out_transfer,
+  input  logic [15:0] out_dose         // dose field of the port register
 );
 
   localparam logic [7:0] ADDRESS_CTRL = 8'h00;
@@ -44,6 +48,9 @@ module rhc_regs (
   localparam logic [7:0] DIFFUSION_LIMIT = 8'd64;
 
   logic        table_access;
+  logic        status_clear;
+  logic        dose_clamp_set;
+  logic        dose_clamped;
   logic [15:0] read_value;
 
   assign table_access = (access_address[7:5] == 3'b001);
@@ -51,6 +58,7 @@ module rhc_regs (
   assign table_data = access_wdata;
   assign table_write = access_valid & access_write & table_access;
   assign max_latency_clear = access_valid & access_write & (access_address == ADDRESS_MAX_LATENCY);
+  assign status_clear = access_valid & access_write & (access_address == ADDRESS_STATUS);
 
   // READ MULTIPLEXER
   always_comb begin
@@ -60,7 +68,7 @@ module rhc_regs (
     end else begin
       case (access_address)
         ADDRESS_CTRL: read_value = {15'd0, readout};
-        ADDRESS_STATUS: read_value = {12'd0, in_ready, clear_busy, step_busy, buffer_empty & dispatch_idle};
+        ADDRESS_STATUS: read_value = {11'd0, dose_clamped, in_ready, clear_busy, step_busy, buffer_empty & dispatch_idle};
         ADDRESS_HEAT_GAIN: read_value = heat_gain;
         ADDRESS_DIFFUSION: read_value = {8'd0, diffusion};
         ADDRESS_STEP_CYCLES: read_value = step_cycles;
@@ -106,4 +114,17 @@ module rhc_regs (
     end
   end
 
+  // DOSE CLAMP FLAG
+  // The flag is taken from the port register at its transfer, because the queue keeps no clamp
+  // bit. A dose that is exactly 0xFFFF without the clamp therefore sets it too.
+  assign dose_clamp_set = out_transfer & ~readout & (&out_dose);
+
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      dose_clamped <= 1'b0;
+    end else begin
+      dose_clamped <= dose_clamp_set | (dose_clamped & ~status_clear);
+    end
+  end
+
 endmodule
diff --git a/rtl/rhc_top.sv b/rtl/rhc_top.sv
index f84fcd5..7e10bea 100644
--- a/rtl/rhc_top.sv
+++ b/rtl/rhc_top.sv
@@ -404,6 +404,9 @@ module rhc_top
   logic [15:0] access_wdata;
   logic        access_done;
   logic [15:0] access_read_data;
+  logic        out_transfer;
+
+  assign out_transfer = shot_out_valid & shot_out_ready;
 
   rhc_reg_port u_reg_port (
     .ref_clk          (ref_clk),
@@ -452,7 +455,9 @@ module rhc_top
     .in_ready          (shot_in_ready),
     .step_cycles       (step_cycles),
     .max_latency       (max_latency),
-    .table_read_data   (table_read_data)
+    .table_read_data   (table_read_data),
+    .out_transfer      (out_transfer),
+    .out_dose          (shot_out_data[38:23])
   );
 
   // SCAN
diff --git a/tests/cases/dose_clamped.in.hex b/tests/cases/dose_clamped.in.hex
new file mode 100644
index 0000000..f8d6c9f
--- /dev/null
+++ b/tests/cases/dose_clamped.in.hex
@@ -0,0 +1,234 @@
+// generated by model/make_cases.py, case dose_clamped
+6480087fff7795e5
+6480187ffefed762
+6480287ffdb1ab1f
+6480387ffbe5b70b
+6480487ff7e92b89
+6480587fefccd1dd
+6480687fdf9fb6b6
+6480787fbfb4aa9a
+6480887f7fbdb42f
+6480987effdb546a
+6480a87dffa3061e
+6480b87bffd1acb8
+6480c877ffc560ed
+6480d86fffd82c1e
+6480e85fff899953
+6480f83fffc5ac4b
+6481087fffb557f2
+6480084000df6892
+6480183fff8ee325
+6480283fff9341aa
+6480387fffd0eecf
+6480483fffc3aaf6
+6480587ffff98118
+6480684000238994
+6480784000ae6d80
+6480884000c0ed6e
+6480983fffff2cbb
+6480a87ffff7244f
+6480b87fffa31abe
+6480c8400018e026
+6480d84000b492b8
+6480e87fff9d243a
+6480f8400039c9cb
+642822feaf1feea0
+63e090a3e3f1c450
+63c800447abb5613
+667866362c29055e
+654815cf95c2eea3
+62a89aed6ffee057
+62d8ebab4504783d
+62c83ba1094d970f
+64f80a144e0181ca
+62986202c4117ad1
+62801b555680e212
+65e026d6327f3f9e
+6660bfc59ffd6c07
+657857bbd3a5181f
+63e076e401173f71
+62c008ad22b3dde9
+6399116e12da9d5f
+6548772acf18cfb2
+63c129e185887023
+64501aa33e6c54ef
+62f034d7cd405090
+63e06cec8fb37431
+64d0cc29fe2949d3
+63f9254604cee23b
+648116c09c28be51
+6501324348b01ecc
+62f8e428646ae072
+6488847fde491a3d
+63402c54d71dede2
+6370b41ab657b9ce
+63400d282f3825ba
+64681e7be969fbf4
+634842a26b386980
+6600999d0c737b11
+65a11af58bd26e05
+6290b109e60374b8
+62b064d1e99ca0bf
+6528d5c62ffe2aa3
+65f0bdd015c1ee92
+62805d807530043f
+65a00cb71d5a859f
+62985cf1deea3511
+6640b83632b09ca5
+65c00c29284b1930
+63b0b794bbe9de14
+638122cf6d887e09
+636928ffc15f344a
+63684d80f1ade6c6
+633858863d38c2e8
+652912eb41913d1b
+65a8e1ae66c4097b
+63513e859c95b4a3
+66781c944fe668ad
+62f83beba448897d
+63e801e01a15227c
+63f0d2e0168b1dfd
+6300cb1a6ba13ce3
+62b803fca12145d8
+65b1450deb749492
+63793e9da6e32f13
+6618ed20ccf66d0c
+65a8763d4cee29e5
+6618fea214b6aeb2
+65a817b8efebea0c
+65f850e9aeb9ca08
+63213e01e013c568
+6610be3fe00ca442
+642913b9cc54ca10
+6550246f341aaa7c
+64b801eb4b108272
+6488f7d2235a2fb3
+66491f9986fd1396
+666827710e3fe82a
+657047e1a3016d85
+63581b9c0bbd7b92
+64c816061f72c794
+63f90eb24ed7dc71
+6478a64c745394dc
+63f814af51346247
+6358a5f6f7891625
+64a81a78fd0cd064
+6410924e4f6c09f1
+630817e6e1908c7e
+63b00d9283f08938
+6620053ddcc1daae
+6498c723e435131e
+66383f0f021a62a3
+6630142f544fb41f
+65e8cba09c807dc8
+655005bffe40c33c
+659859bc6f1bbc59
+652075bb35e88d60
+65a02ea9d64f47f7
+63c84ed28bcccbf8
+635938fc76c57469
+64e0e7a4f59f4162
+62d81f4f083f12ca
+6438b795c4dcf808
+62886d1c29112b26
+65c87b0857e27a7b
+6399240fd95fe9f6
+6678ffbf3d6ce13d
+6649267de380f3b2
+62f8ddd5b5a2b5b2
+64e073047d32c7ef
+66389378b981b836
+64e86f861d9bd108
+634065f167a27a67
+643035f4830ef0f0
+64b90e4836a15b63
+638067644d80c5e0
+6428f681f8842dfd
+63485f796f2b7d5a
+62f1274b3b5845f7
+65c05b1596fc0aa3
+6678f1d09493a3f7
+65d0ea6c731a3105
+6320c7f487c09205
+63c09f3b61e95f32
+65c065a1498fae80
+662074ef0643fe31
+6468a4b316ab61e5
+6598c1da3b83fc60
+65e02df5a75f842c
+6469055f2c6104b1
+66781ba9f3a7bbaa
+6290d2bfe2e9e68f
+6580782eaa62c55e
+64b0f93f1e654611
+64f92a3f7b6ec1e0
+65a11ec3d571deea
+62f102ceafc4577f
+6398de485f40acb5
+6661409b020f98a7
+63c85f3e680a56ff
+62a0dbe400505b48
+6330d5318f95d1d4
+6320ed3b0429b65b
+65a011b8dd30ad37
+650914ad4bf50fc3
+667931c0485fe386
+65f91bf8a6faaa99
+646134d6d69c48ea
+6658b5a79dcf7d41
+65088b21be599ba3
+632865843b3077c1
+62a804831bc0052f
+63305acff55f3f1c
+64d11f83845a6d98
+63784da5d1eaa3c4
+62f93573e92638e5
+62f8020b33fbfd60
+64f00dd74e8a0746
+648020db03b326f7
+644027d93b561cac
+63c03e3ee7bcc4e4
+65b12e681b2e7245
+64d901f250b428fb
+6320f8e16e325546
+63505be0df52c993
+6378609053f9d7ad
+6360d6397b0f5996
+65c05950e5b39984
+6510fd465957988a
+64f0b2b04a0749c0
+6488f89af4d30f9b
+64994521fb91a73a
+66181dd83b473e20
+64e105513ab4ae53
+6459471b62665e30
+6318784641e8d82d
+64a80058ab5cd509
+66387906f378514a
+63381932ccbf11f3
+6291125b1acb181f
+6448079ccbf62aa5
+629857300fefe352
+65c9140de61ed9aa
+64b945068179e92e
+6640edf108fc8282
+65a8dd49ae7ee42a
+656073cbad436af2
+63681d09b287f8f9
+62e0c2f644aa17b7
+66408bb0822fe73c
+65c0d78d92863dbb
+64c02d978a59dc11
+6318a8e17f19b761
+65010089885e57b8
+65980d7055fd291f
+6361320d07657049
+65b9424a47d0030f
+63582e18e3fb61b8
+63a1189c45057e96
+65f035fe2176ab2a
+6438e59948091d98
+6411292f994e8011
+65805207dea7c9eb
+62c0fb7991e50fdb
+631001f35d9b8a38
diff --git a/tests/cases/dose_clamped.out.hex b/tests/cases/dose_clamped.out.hex
new file mode 100644
index 0000000..370ae2e
--- /dev/null
+++ b/tests/cases/dose_clamped.out.hex
@@ -0,0 +1,234 @@
+// generated by model/make_cases.py, case dose_clamped
+6480087fff7795e5
+6480187ffefed762
+6480287ffdb1ab1f
+6480387ffbe5b70b
+6480487ff7e92b89
+6480587fefccd1dd
+6480687fdf9fb6b6
+6480787fbfb4aa9a
+6480887f7fbdb42f
+6480987effdb546a
+6480a87dffa3061e
+6480b87bffd1acb8
+6480c877ffc560ed
+6480d86fffd82c1e
+6480e85fff899953
+6480f83fffc5ac4b
+6481087fffb557f2
+6480087fffdf6892
+6480187ffe8ee325
+6480287ffe9341aa
+6480387fffd0eecf
+6480487ffec3aaf6
+6480587ffff98118
+6480687fffa38994
+6480787fffae6d80
+6480887fffc0ed6e
+6480987ffeff2cbb
+6480a87ffff7244f
+6480b87fffa31abe
+6480c87fff98e026
+6480d87fffb492b8
+6480e87fff9d243a
+6480f87fffb9c9cb
+642822ffff9feea0
+63e090c7c6f1c450
+63c8007fffbb5613
+667866362c29055e
+654815ffffc2eea3
+62a89afffffee057
+62d8ebab4504783d
+62c83ba1094d970f
+64f80a289b8181ca
+62986202c4117ad1
+62801b555680e212
+65e026ffffff3f9e
+6660bfc59ffd6c07
+657857f79f25181f
+63e076ffff973f71
+62c008da44b3dde9
+6399117fffda9d5f
+654877559d98cfb2
+63c129e185887023
+64501ac67bec54ef
+62f034ffffc05090
+63e06cffffb37431
+64d0cc53fba949d3
+63f9257fffcee23b
+648116ffffa8be51
+6501324348b01ecc
+62f8e450c7eae072
+6488847fffc91a3d
+63402c7fff9dede2
+6370b41ab657b9ce
+63400d505db825ba
+64681e7fffe9fbf4
+634842c4d5b86980
+6600999d0c737b11
+65a11af58bd26e05
+6290b10c378374b8
+62b064ffff9ca0bf
+6528d5fffffe2aa3
+65f0bdffffc1ee92
+62805d80e9b0043f
+65a00cee39da859f
+62985cffffea3511
+6640b86c64b09ca5
+65c00c524fcb1930
+63b0b7a976e9de14
+638122ffff887e09
+636928ffffdf344a
+63684d81e2ade6c6
+6338588c79b8c2e8
+652912ffff913d1b
+65a8e1dcccc4097b
+63513e859c95b4a3
+66781ca13b6668ad
+62f83bffffc8897d
+63e801ffff95227c
+63f0d2ffff8b1dfd
+6300cb34d6a13ce3
+62b803ffffa145d8
+65b1451bd5f49492
+63793eb591632f13
+6618ed4198f66d0c
+65a8767a98ee29e5
+6618fea214b6aeb2
+65a817f1deebea0c
+65f850ffffb9ca08
+63213e03bf93c568
+6610be7fbf8ca442
+642913f397d4ca10
+6550247fff9aaa7c
+64b801ffff908272
+6488f7ffffda2fb3
+66491fb30cfd1396
+6668277fffbfe82a
+657047ffff816d85
+63581bb816bd7b92
+64c8160c3df2c794
+63f90ee49cd7dc71
+6478a67fffd394dc
+63f814dea1b46247
+6358a5ffff891625
+64a81a7fff8cd064
+6410927fffec09f1
+630817ffff908c7e
+63b00da506f08938
+6620057bb8c1daae
+6498c747c7b5131e
+66383f1e039a62a3
+6630145ea7cfb41f
+65e8cbc138807dc8
+655005fffbc0c33c
+659859f8dd9bbc59
+652075f66ae88d60
+65a02ed3abcf47f7
+63c84effffcccbf8
+635938ffffc57469
+64e0e7c9ea9f4162
+62d81f7fffbf12ca
+6438b7ab88dcf808
+62886d3851912b26
+65c87b10aee27a7b
+6399241fb1dfe9f6
+6678fffe79ece13d
+6649267fff80f3b2
+62f8ddffffa2b5b2
+64e07308f9b2c7ef
+6638937fff81b836
+64e86f8c3a9bd108
+634065ffffa27a67
+643035ffff8ef0f0
+64b90e7fffa15b63
+6380677fff80c5e0
+6428f683f0842dfd
+63485f7fffab7d5a
+62f1277fffd845f7
+65c05b2b2cfc0aa3
+6678f1ffff93a3f7
+65d0ea7fff9a3105
+6320c7ffffc09205
+63c09f76c2e95f32
+65c065c2928fae80
+662074ffffc3fe31
+6468a4e62cab61e5
+6598c1ffff83fc60
+65e02dffffdf842c
+6469057fffe104b1
+66781bd3e6a7bbaa
+6290d2ffc4e9e68f
+6580785d53e2c55e
+64b0f97e3be54611
+64f92a7e076ec1e0
+65a11efffff1deea
+62f102ffffc4577f
+6398de7fffc0acb5
+666140b6038f98a7
+63c85f7ccf8a56ff
+62a0dbffffd05b48
+6330d5631e95d1d4
+6320ed7607a9b65b
+65a011f1b9b0ad37
+650914da96f50fc3
+667931ffffdfe386
+65f91bfffffaaa99
+646134ffff9c48ea
+6658b5cf3acf7d41
+65088b437bd99ba3
+6328658875b077c1
+62a8048636c0052f
+63305affffdf3f1c
+64d11f8707da6d98
+63784dcba2eaa3c4
+62f9357fffa638e5
+62f8021666fbfd60
+64f00dffff8a0746
+648020ffffb326f7
+644027ffffd61cac
+63c03e7dcebcc4e4
+65b12e7fffae7245
+64d901ffffb428fb
+6320f8ffffb25546
+63505bffffd2c993
+637860a0a6f9d7ad
+6360d672f58f5996
+65c0597fffb39984
+6510fd7fffd7988a
+64f0b2e0938749c0
+6488f8b5e8d30f9b
+64994543f691a73a
+66181dffffc73e20
+64e1057fffb4ae53
+64594736c3e65e30
+6318787fffe8d82d
+64a8007fffdcd509
+6638790de5f8514a
+6338196598bf11f3
+6291127fffcb181f
+644807b996f62aa5
+629857601eefe352
+65c9141bcb9ed9aa
+64b9450d01f9e92e
+6640edfffffc8282
+65a8dd7ffffee42a
+656073ffffc36af2
+63681d136487f8f9
+62e0c2ffffaa17b7
+66408be103afe73c
+65c0d79b24863dbb
+64c02daf13d9dc11
+6318a8ffff99b761
+650100930fde57b8
+65980d7ffffd291f
+6361321a0de57049
+65b9427fffd0030f
+63582e31c6fb61b8
+63a118b889857e96
+65f035fffff6ab2a
+6438e5b28f891d98
+6411295f31ce8011
+6580520fbca7c9eb
+62c0fb7fffe50fdb
+631001ffff9b8a38
diff --git a/tests/cases/dose_clamped.regs.hex b/tests/cases/dose_clamped.regs.hex
new file mode 100644
index 0000000..450cdd7
--- /dev/null
+++ b/tests/cases/dose_clamped.regs.hex
@@ -0,0 +1,33 @@
+// generated by model/make_cases.py, case dose_clamped
+208000
+21ffff
+22ffff
+23ffff
+24ffff
+25ffff
+26ffff
+27ffff
+28ffff
+29ffff
+2affff
+2bffff
+2cffff
+2dffff
+2effff
+2fffff
+30ffff
+31ffff
+32ffff
+33ffff
+34ffff
+35ffff
+36ffff
+37ffff
+38ffff
+39ffff
+3affff
+3bffff
+3cffff
+3dffff
+3effff
+3fffff
