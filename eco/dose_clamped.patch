diff --git a/model/make_cases.py b/model/make_cases.py
index 17380b7..a86d97f 100644
--- a/model/make_cases.py
+++ b/model/make_cases.py
@@ -303,6 +303,47 @@ def case_dose_table():
     return builder
 
 
+def dose_clamped_shots(builder):
+    # table at 0x8000 for cold cells, near 2.0 above
+    table = [0xFFFF] * model.TABLE_ENTRIES
+    table[0] = 0x8000
+    for entry, value in enumerate(table):
+        builder.write(model.DOSE_TABLE + entry, value)
+
+    # cold cells: full doses that leave as 0xFFFF unclamped, and doses one bit short
+    columns = iter(range(128))
+    hot = []
+    for _ in range(16):
+        column = next(columns)
+        builder.at_cell(100, column, 0xFFFF)
+        hot.append(column)
+    for bit in range(16):
+        column = next(columns)
+        builder.at_cell(100, column, 0xFFFF ^ (1 << bit))
+        hot.append(column)
+
+    # hot cells: 0x8000 gives exactly 0xFFFF, one more clamps
+    for column in hot:
+        builder.at_cell(100, column, builder.random.choice([0x7FFF, 0x8000, 0x8001, 0xFFFF]))
+
+    for _ in range(200):
+        builder.spanning(builder.random.randrange(98, 102), builder.random.randrange(-1, 40),
+                         builder.random.randrange(0x10000))
+
+
+def case_dose_clamped():
+    builder = Builder(seed=110)
+    dose_clamped_shots(builder)
+    return builder
+
+
+def case_dose_clamped_readout():
+    builder = Builder(seed=110)
+    readout_on(builder)
+    dose_clamped_shots(builder)
+    return builder
+
+
 CASES = {
     "defaults": case_defaults,
     "random_mix": case_random_mix,
@@ -313,6 +354,8 @@ CASES = {
     "saturation": case_saturation,
     "dose_table": case_dose_table,
     "pending_deposit": case_pending_deposit,
+    "dose_clamped": case_dose_clamped,
+    "dose_clamped_readout": case_dose_clamped_readout,
 }
 
 
diff --git a/model/rhc_model.py b/model/rhc_model.py
index a0aa92e..14eb6e2 100644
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
@@ -272,7 +276,12 @@ class Engine:
         if self.readout:
             dose = temperature
         else:
-            dose = corrected_dose(shot.dose, dose_factor(self.table, temperature))
+            factor = dose_factor(self.table, temperature)
+            dose = corrected_dose(shot.dose, factor)
+
+            # An exact 0xFFFF (a full dose at 0x8000) is not a clamp.
+            if ((shot.dose * factor) >> 15) > CELL_MAX:
+                self.dose_clamped = 1
 
         row, column = deposit_cell(word)
         heat = shot_heat(shot.dose, self.heat_gain)
diff --git a/model/test_rhc_model.py b/model/test_rhc_model.py
index a972df4..f978fa2 100644
--- a/model/test_rhc_model.py
+++ b/model/test_rhc_model.py
@@ -349,6 +349,107 @@ def test_pll_reset_resets_core():
     assert engine.read_register(model.DIFFUSION) == 0x0020
 
 
+# DOSE CLAMP FLAG
+def dose_clamped(engine):
+    return (engine.read_register(model.STATUS) & model.STATUS_DOSE_CLAMPED) != 0
+
+
+def clamping_engine():
+    """Engine whose cold cells take a factor of 0xFFFF, so doses above 0x8000 clamp."""
+    engine = model.Engine()
+    engine.write_register(model.DOSE_TABLE, 0xFFFF)
+    return engine
+
+
+def test_clamped_dose_sets_flag():
+    engine = clamping_engine()
+    output = engine.shot(at_centre(2, 2, 0x8000))
+    assert model.decode_shot(output).dose == 0xFFFF
+    assert not dose_clamped(engine)
+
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
+def test_exact_top_dose_at_reset_table_leaves_flag():
+    # 0xFFFF x 0x8000 is 0x7FFF8000, which leaves as 0xFFFF without a clamp
+    engine = model.Engine()
+    for column in range(8):
+        output = engine.shot(at_centre(5, column, 0xFFFF))
+        assert model.decode_shot(output).dose == 0xFFFF
+        output = engine.shot(at_centre(5, column, 0xFFFF))
+        assert model.decode_shot(output).dose == 0xFFFF
+    assert engine.read_register(model.STATUS) == 0x0009
+
+
+def test_readout_never_sets_flag():
+    engine = clamping_engine()
+    engine.write_register(model.CTRL, model.CTRL_READOUT)
+    engine.shot(at_centre(7, 7, 0xFFFF))
+    output = engine.shot(at_centre(7, 7, 0xFFFF))
+    assert model.decode_shot(output).dose == 0xFFFF
+    engine.shot(at_centre(8, 8, 0xFFFF))
+    assert not dose_clamped(engine)
+
+    engine.write_register(model.CTRL, 0)
+    engine.shot(at_centre(8, 9, 0xFFFF))
+    assert dose_clamped(engine)
+
+
+def test_status_write_clears_flag():
+    engine = clamping_engine()
+    engine.shot(at_centre(6, 6, 0xFFFF))
+    engine.write_register(model.MAX_LATENCY, 0xFFFF)
+    engine.write_register(model.CTRL, model.CTRL_CLEAR)
+    engine.write_register(model.HEAT_GAIN, 0x0100)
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
+    engine = clamping_engine()
+    engine.shot(at_centre(9, 9, 0xFFFF))
+    assert dose_clamped(engine)
+    engine.write_register(model.PLL_CTRL, model.PLL_CTRL_RESET)
+    assert engine.read_register(model.STATUS) == 0x0009
+
+
+def test_dose_clamped_cases():
+    builder = make_cases.case_dose_clamped()
+    engine = model.Engine()
+    outputs = [model.decode_shot(word).dose for word in engine.run(builder.writes, builder.shots)]
+    assert outputs[:32] == [0xFFFF] * 16 + [0xFFFF ^ (1 << bit) for bit in range(16)]
+    assert {0xFFFD, 0xFFFF} <= set(outputs[32:64])
+    assert dose_clamped(engine)
+
+    engine = model.Engine()
+    engine.run(builder.writes, builder.shots[:32])
+    assert not dose_clamped(engine)
+
+    builder = make_cases.case_dose_clamped_readout()
+    engine = model.Engine()
+    engine.run(builder.writes, builder.shots)
+    assert engine.readout == model.CTRL_READOUT
+    assert not dose_clamped(engine)
+
+
 # VECTORS
 @pytest.mark.parametrize("name", sorted(make_cases.CASES))
 def test_committed_cases_match_model(name):
diff --git a/rtl/rhc_dose_scale.sv b/rtl/rhc_dose_scale.sv
index 45f204e..0cccd5c 100644
--- a/rtl/rhc_dose_scale.sv
+++ b/rtl/rhc_dose_scale.sv
@@ -27,6 +27,7 @@ module rhc_dose_scale
   // RESULT, REGISTERED BY THE OUTPUT QUEUE AT CYCLE 15
   output logic                                  result_valid,
   output logic [15:0]                           result_dose,     // corrected dose or temperature
+  output logic                                  result_clamped,  // corrected dose clamped to 0xFFFF, readout off
 
   // SHOT WORD OF THE OLDEST SHOT NOT YET IN THE OUTPUT PORT REGISTER
   output logic [SHOT_BITS-1:0]                  release_word,
@@ -264,6 +265,7 @@ module rhc_dose_scale
 
   assign result_valid = stage_valid[LAST_STAGE];
   assign result_dose = readout ? temperature_14 : corrected_dose;
+  assign result_clamped = dose_shifted[16] & ~readout;
 
   // CHECKS
   logic [WORD_POINTER_BITS:0] words_held;
diff --git a/rtl/rhc_regs.sv b/rtl/rhc_regs.sv
index a95fd81..acc9b3a 100644
--- a/rtl/rhc_regs.sv
+++ b/rtl/rhc_regs.sv
@@ -30,7 +30,8 @@ module rhc_regs (
   input  logic        in_ready,
   input  logic [15:0] step_cycles,
   input  logic [15:0] max_latency,
-  input  logic [15:0] table_read_data
+  input  logic [15:0] table_read_data,
+  input  logic        dose_clamp_set    // a shot's dose clamped outside readout
 );
 
   localparam logic [7:0] ADDRESS_CTRL = 8'h00;
@@ -44,6 +45,8 @@ module rhc_regs (
   localparam logic [7:0] DIFFUSION_LIMIT = 8'd64;
 
   logic        table_access;
+  logic        status_clear;
+  logic        dose_clamped;
   logic [15:0] read_value;
 
   assign table_access = (access_address[7:5] == 3'b001);
@@ -51,6 +54,7 @@ module rhc_regs (
   assign table_data = access_wdata;
   assign table_write = access_valid & access_write & table_access;
   assign max_latency_clear = access_valid & access_write & (access_address == ADDRESS_MAX_LATENCY);
+  assign status_clear = access_valid & access_write & (access_address == ADDRESS_STATUS);
 
   // READ MULTIPLEXER
   always_comb begin
@@ -60,7 +64,7 @@ module rhc_regs (
     end else begin
       case (access_address)
         ADDRESS_CTRL: read_value = {15'd0, readout};
-        ADDRESS_STATUS: read_value = {12'd0, in_ready, clear_busy, step_busy, buffer_empty & dispatch_idle};
+        ADDRESS_STATUS: read_value = {11'd0, dose_clamped, in_ready, clear_busy, step_busy, buffer_empty & dispatch_idle};
         ADDRESS_HEAT_GAIN: read_value = heat_gain;
         ADDRESS_DIFFUSION: read_value = {8'd0, diffusion};
         ADDRESS_STEP_CYCLES: read_value = step_cycles;
@@ -106,4 +110,14 @@ module rhc_regs (
     end
   end
 
+  // DOSE CLAMP FLAG
+  // A clamp in the cycle of a STATUS write is kept, so that the host never misses it.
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
index f84fcd5..5aa1e49 100644
--- a/rtl/rhc_top.sv
+++ b/rtl/rhc_top.sv
@@ -354,6 +354,7 @@ module rhc_top
   logic [15:0]          table_read_data;
   logic                 result_valid;
   logic [15:0]          result_dose;
+  logic                 result_clamped;
   logic [SHOT_BITS-1:0] release_word;
   logic                 word_release;
   logic                 max_latency_clear;
@@ -377,6 +378,7 @@ module rhc_top
     .table_read_data  (table_read_data),
     .result_valid     (result_valid),
     .result_dose      (result_dose),
+    .result_clamped   (result_clamped),
     .release_word     (release_word),
     .word_release     (word_release)
   );
@@ -404,6 +406,9 @@ module rhc_top
   logic [15:0] access_wdata;
   logic        access_done;
   logic [15:0] access_read_data;
+  logic        dose_clamp_set;
+
+  assign dose_clamp_set = result_valid & result_clamped;
 
   rhc_reg_port u_reg_port (
     .ref_clk          (ref_clk),
@@ -452,7 +457,8 @@ module rhc_top
     .in_ready          (shot_in_ready),
     .step_cycles       (step_cycles),
     .max_latency       (max_latency),
-    .table_read_data   (table_read_data)
+    .table_read_data   (table_read_data),
+    .dose_clamp_set    (dose_clamp_set)
   );
 
   // SCAN
diff --git a/tests/cases/dose_clamped.in.hex b/tests/cases/dose_clamped.in.hex
new file mode 100644
index 0000000..cf58583
--- /dev/null
+++ b/tests/cases/dose_clamped.in.hex
@@ -0,0 +1,265 @@
+// generated by model/make_cases.py, case dose_clamped
+6480087ffff795e5
+6480187ffffed762
+6480287fffb1ab1f
+6480387fffe5b70b
+6480487fffe92b89
+6480587fffccd1dd
+6480687fff9fb6b6
+6480787fffb4aa9a
+6480887fffbdb42f
+6480987fffdb546a
+6480a87fffa3061e
+6480b87fffd1acb8
+6480c87fffc560ed
+6480d87fffd82c1e
+6480e87fff899953
+6480f87fffc5ac4b
+6481087fff3557f2
+6481187ffec02752
+6481287ffda8745b
+6481387ffbdf6892
+6481487ff7852113
+6481587fef8ee325
+6481687fdfe86603
+6481787fbfc1df65
+6481887f7ff4c99d
+6481987eff8a59d7
+6481a87dff9341aa
+6481b87bffb89507
+6481c877ffd0eecf
+6481d86fff81aa00
+6481e85fffc3aaf6
+6481f83ffff2357a
+6480087ffff98118
+6480184000238994
+6480284000ae6d80
+6480384000c0ed6e
+6480483fffff2cbb
+6480587ffff7244f
+6480687fffa31abe
+648078400018e026
+6480884000b492b8
+6480987fff9d243a
+6480a8400039c9cb
+6480b840006d595b
+6480c83fffbf5788
+6480d84000aa2a9d
+6480e84000151588
+6480f8400091f1f2
+64810840006952bc
+6481184000f1c450
+6481284000007fb1
+6481384000df1289
+648148400001966a
+6481587fffb36585
+64816840001b163b
+6481787fffc0e07a
+6481887fffa9055e
+648198400085befc
+6481a84000f8a7a9
+6481b87fffb6aacf
+6481c83fffa96dfb
+6481d87fff8b978c
+6481e83ffffee057
+6481f83fffbf1af0
+6390a89c4b90c616
+6410899ddac221b6
+6280e912c95d5148
+6420020e7046bde8
+62804b555680e212
+65e046d6327f3f9e
+66618fc59ffd6c07
+6578a7bbd3a5181f
+63e0f6e401173f71
+62c018ad22b3dde9
+639a216e12da9d5f
+6548f72acf18cfb2
+63c269e185887023
+64503aa33e6c54ef
+62f064d7cd405090
+63e0ecec8fb37431
+64d19c29fe2949d3
+63fa454604cee23b
+648236c09c28be51
+6502724348b01ecc
+62f9c428646ae072
+6489047fde491a3d
+63405c54d71dede2
+6371741ab657b9ce
+63401d282f3825ba
+64684e7be969fbf4
+634892a26b386980
+6601399d0c737b11
+65a24af58bd26e05
+62916109e60374b8
+62b0c4d1e99ca0bf
+6529a5c62ffe2aa3
+65f18dd015c1ee92
+6280cd807530043f
+65a01cb71d5a859f
+6298ccf1deea3511
+6641883632b09ca5
+65c02c29284b1930
+63b17794bbe9de14
+638252cf6d887e09
+636a68ffc15f344a
+6368ad80f1ade6c6
+6338c8863d38c2e8
+652a32eb41913d1b
+65a9c1ae66c4097b
+62e80d691e3ba3d5
+62c8487f2af0074b
+63b99dbfb364c308
+62b97d352214e345
+66297ab8d98f2ff9
+65b060417501a3bc
+62ba6ffca12145d8
+6650289a556d9c2e
+6369f73743906675
+64f09ffbca5f5cde
+62c1c1f4391b5f37
+659a4f631352ad7d
+62d1f56d5e1e2141
+6481c2135f7362de
+64488fe418569db0
+64e8bf1948c77cf0
+64a975c4b3767c28
+6619783554b5a5bb
+62c2009a1abfe2cb
+657a378461c93188
+62fa5466da0bc760
+667267f7e32103d3
+647978785600dab0
+635a7b9c0bbd7b92
+64c836061f72c794
+63fa2eb24ed7dc71
+6479464c745394dc
+63f824af51346247
+635955f6f7891625
+64a84a78fd0cd064
+6411324e4f6c09f1
+630837e6e1908c7e
+63b02d9283f08938
+662012bddcc1daae
+64998723e435131e
+66388f0f021a62a3
+6630342f544fb41f
+65e9aba09c807dc8
+655005bffe40c33c
+6598b9bc6f1bbc59
+6520f5bb35e88d60
+65a05ea9d64f47f7
+63c8aed28bcccbf8
+635a78fc76c57469
+64e1c7a4f59f4162
+62d84f4f083f12ca
+64397795c4dcf808
+6288ed1c29112b26
+65c90b0857e27a7b
+639a440fd95fe9f6
+667a0fbf3d6ce13d
+664a467de380f3b2
+62f9cdd5b5a2b5b2
+64e0e3047d32c7ef
+66392378b981b836
+64e8df861d9bd108
+6340d5f167a27a67
+643075f4830ef0f0
+64ba2e4836a15b63
+6380c7644d80c5e0
+6429f681f8842dfd
+6348cf796f2b7d5a
+62f2574b3b5845f7
+65c0cb1596fc0aa3
+6679f1d09493a3f7
+65d1da6c731a3105
+632187f487c09205
+63c13f3b61e95f32
+65c0c5a1498fae80
+6620f4ef0643fe31
+646954b316ab61e5
+659981da3b83fc60
+65e06df5a75f842c
+646a055f2c6104b1
+66784ba9f3a7bbaa
+6291b2bfe2e9e68f
+6581082eaa62c55e
+64b1f93f1e654611
+64fa6a3f7b6ec1e0
+65a23ec3d571deea
+62f202ceafc4577f
+6399ce485f40acb5
+66085bf20692caed
+63f0eaa414de30ab
+62a1bbe400505b48
+6331a5318f95d1d4
+6321ed3b0429b65b
+65a031b8dd30ad37
+650a34ad4bf50fc3
+667a71c0485fe386
+65fa3bf8a6faaa99
+646264d6d69c48ea
+665965a79dcf7d41
+65091b21be599ba3
+6328d5843b3077c1
+62a804831bc0052f
+6330cacff55f3f1c
+64d24f83845a6d98
+63789da5d1eaa3c4
+62fa7573e92638e5
+62f8020b33fbfd60
+64f01dd74e8a0746
+648050db03b326f7
+644057d93b561cac
+63c07e3ee7bcc4e4
+65b25e681b2e7245
+64da11f250b428fb
+6321f8e16e325546
+6350cbe0df52c993
+6378d09053f9d7ad
+6361a6397b0f5996
+65c0c950e5b39984
+6511fd465957988a
+64f162b04a0749c0
+648a089af4d30f9b
+649a8521fb91a73a
+66184dd83b473e20
+64e205513ab4ae53
+645a871b62665e30
+6319084641e8d82d
+64a808d8ab5cd509
+6638f906f378514a
+63383932ccbf11f3
+6292225b1acb181f
+6448179ccbf62aa5
+6298a7300fefe352
+65ca240de61ed9aa
+64ba85068179e92e
+6641edf108fc8282
+65a9bd49ae7ee42a
+6560e3cbad436af2
+63683d09b287f8f9
+62e192f644aa17b7
+66412bb0822fe73c
+65c1a78d92863dbb
+64c05d978a59dc11
+631958e17f19b761
+65021089885e57b8
+65982d7055fd291f
+6362720d07657049
+6621181c758c2fe7
+62d9abb0f0885577
+62b827e1946fd0c0
+6469ab254bd58659
+64a23c6d5fcfcd0e
+64611d893403ef7c
+62a1474f93909bd0
+63605107088fb57b
+63e8178f7daeae48
+63e8c8075d94046d
+660a4c0a9ebc0e2d
+631280ab1298e96c
+655243156be3e169
+6529fd5081d6061c
+65f99b1b20b42845
diff --git a/tests/cases/dose_clamped.out.hex b/tests/cases/dose_clamped.out.hex
new file mode 100644
index 0000000..d5ee4b9
--- /dev/null
+++ b/tests/cases/dose_clamped.out.hex
@@ -0,0 +1,265 @@
+// generated by model/make_cases.py, case dose_clamped
+6480087ffff795e5
+6480187ffffed762
+6480287fffb1ab1f
+6480387fffe5b70b
+6480487fffe92b89
+6480587fffccd1dd
+6480687fff9fb6b6
+6480787fffb4aa9a
+6480887fffbdb42f
+6480987fffdb546a
+6480a87fffa3061e
+6480b87fffd1acb8
+6480c87fffc560ed
+6480d87fffd82c1e
+6480e87fff899953
+6480f87fffc5ac4b
+6481087fff3557f2
+6481187ffec02752
+6481287ffda8745b
+6481387ffbdf6892
+6481487ff7852113
+6481587fef8ee325
+6481687fdfe86603
+6481787fbfc1df65
+6481887f7ff4c99d
+6481987eff8a59d7
+6481a87dff9341aa
+6481b87bffb89507
+6481c877ffd0eecf
+6481d86fff81aa00
+6481e85fffc3aaf6
+6481f83ffff2357a
+6480087ffff98118
+6480187fffa38994
+6480287fffae6d80
+6480387fffc0ed6e
+6480487ffeff2cbb
+6480587ffff7244f
+6480687fffa31abe
+6480787fff98e026
+6480887fffb492b8
+6480987fff9d243a
+6480a87fffb9c9cb
+6480b87fffed595b
+6480c87ffebf5788
+6480d87fffaa2a9d
+6480e87fff951588
+6480f87fff91f1f2
+6481087fffe952bc
+6481187ffff1c450
+6481287fff807fb1
+6481387fffdf1289
+6481487fff81966a
+6481587fffb36585
+6481687fff9b163b
+6481787fffc0e07a
+6481887fffa9055e
+6481987fff85befc
+6481a87ffff8a7a9
+6481b87fffb6aacf
+6481c87ffea96dfb
+6481d87fff8b978c
+6481e87ffefee057
+6481f87ffebf1af0
+6390a8b89690c616
+641089bbb4c221b6
+6280e912c95d5148
+6420021cdfc6bde8
+62804b555680e212
+65e046d6327f3f9e
+66618fc59ffd6c07
+6578a7f79f25181f
+63e0f6ffff973f71
+62c018ad22b3dde9
+639a216e12da9d5f
+6548f7559d98cfb2
+63c269e185887023
+64503ac67bec54ef
+62f064d7cd405090
+63e0ecffffb37431
+64d19c53fba949d3
+63fa454604cee23b
+648236c09c28be51
+6502724348b01ecc
+62f9c428646ae072
+6489047fffc91a3d
+63405c7fff9dede2
+6371741ab657b9ce
+63401d505db825ba
+64684e7fffe9fbf4
+634892a26b386980
+6601399d0c737b11
+65a24af58bd26e05
+62916109e60374b8
+62b0c4d1e99ca0bf
+6529a5fffffe2aa3
+65f18dffffc1ee92
+6280cd80e9b0043f
+65a01cb71d5a859f
+6298ccffffea3511
+6641886c64b09ca5
+65c02c29284b1930
+63b177a976e9de14
+638252ffff887e09
+636a68ffffdf344a
+6368ad81e2ade6c6
+6338c88c79b8c2e8
+652a32ffff913d1b
+65a9c1ae66c4097b
+62e80d7fffbba3d5
+62c8487ffff0074b
+63b99dff65e4c308
+62b97d6a4394e345
+66297af1b28f2ff9
+65b060417501a3bc
+62ba6fffffa145d8
+665028b4a9ed9c2e
+6369f73743906675
+64f09fffffdf5cde
+62c1c1ffff9b5f37
+659a4f7fffd2ad7d
+62d1f57fff9e2141
+6481c226bdf362de
+64488fffffd69db0
+64e8bf3290c77cf0
+64a975fffff67c28
+6619786aa8b5a5bb
+62c200b434bfe2cb
+657a3788c2c93188
+62fa547fff8bc760
+667267f7e32103d3
+6479787fff80dab0
+635a7b9c0bbd7b92
+64c8360c3df2c794
+63fa2ee49cd7dc71
+6479467fffd394dc
+63f824dea1b46247
+635955f6f7891625
+64a84a7fff8cd064
+6411327fffec09f1
+630837fb12108c7e
+63b02da506f08938
+662012fbb8c1daae
+64998747c7b5131e
+66388f0f021a62a3
+6630345ea7cfb41f
+65e9abc138807dc8
+655005fffbc0c33c
+6598b9bc6f1bbc59
+6520f5f66ae88d60
+65a05ed3abcf47f7
+63c8aeffffcccbf8
+635a78ffffc57469
+64e1c7c9ea9f4162
+62d84f7fffbf12ca
+643977ab88dcf808
+6288ed3851912b26
+65c90b0857e27a7b
+639a441fb1dfe9f6
+667a0fbf3d6ce13d
+664a467fff80f3b2
+62f9cdffffa2b5b2
+64e0e308f9b2c7ef
+66392378b981b836
+64e8df8c3a9bd108
+6340d5ffffa27a67
+643075ffff8ef0f0
+64ba2e7fffa15b63
+6380c77fff80c5e0
+6429f683f0842dfd
+6348cf7fffab7d5a
+62f2577fffd845f7
+65c0cb1596fc0aa3
+6679f1d09493a3f7
+65d1da6c731a3105
+632187ffffc09205
+63c13f76c2e95f32
+65c0c5c2928fae80
+6620f4ffffc3fe31
+646954e62cab61e5
+659981ffff83fc60
+65e06dffffdf842c
+646a057fffe104b1
+66784bc30027bbaa
+6291b2bfe2e9e68f
+6581085d53e2c55e
+64b1f97e3be54611
+64fa6a7e076ec1e0
+65a23efffff1deea
+62f202ffffc4577f
+6399ce7fffc0acb5
+66085bffff92caed
+63f0eac828de30ab
+62a1bbffffd05b48
+6331a5631e95d1d4
+6321ed7607a9b65b
+65a031f1b9b0ad37
+650a34da96f50fc3
+667a71ffffdfe386
+65fa3bfffffaaa99
+646264ffff9c48ea
+665965a79dcf7d41
+65091b437bd99ba3
+6328d58875b077c1
+62a8048636c0052f
+6330caffffdf3f1c
+64d24f8707da6d98
+63789dcba2eaa3c4
+62fa757fffa638e5
+62f8021666fbfd60
+64f01dffff8a0746
+648050ffffb326f7
+644057ffffd61cac
+63c07e7dcebcc4e4
+65b25e7fffae7245
+64da11ffffb428fb
+6321f8ffffb25546
+6350cbffffd2c993
+6378d0a0a6f9d7ad
+6361a672f58f5996
+65c0c97fffb39984
+6511fd7fffd7988a
+64f162e0938749c0
+648a08b5e8d30f9b
+649a852c0511a73a
+66184dffffc73e20
+64e2057fffb4ae53
+645a8736c3e65e30
+6319084641e8d82d
+64a808ffffdcd509
+6638f90de5f8514a
+6338396598bf11f3
+6292227fffcb181f
+644817b996f62aa5
+6298a7601eefe352
+65ca240de61ed9aa
+64ba850d01f9e92e
+6641edfffffc8282
+65a9bd7ffffee42a
+6560e3ffffc36af2
+63683d136487f8f9
+62e192ffffaa17b7
+66412be103afe73c
+65c1a79b24863dbb
+64c05daf13d9dc11
+631958ffff99b761
+650210930fde57b8
+65982d7ffffd291f
+6362721a0de57049
+66211838ea8c2fe7
+62d9abe1e0885577
+62b827ffffefd0c0
+6469ab4a96d58659
+64a23c7fffcfcd0e
+64611d926783ef7c
+62a14758c8109bd0
+6360510e108fb57b
+63e8179efaaeae48
+63e8c80eba94046d
+660a4c153cbc0e2d
+631280d62498e96c
+6552432ad6e3e169
+6529fd7fffd6061c
+65f99b3640b42845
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
diff --git a/tests/cases/dose_clamped_readout.in.hex b/tests/cases/dose_clamped_readout.in.hex
new file mode 100644
index 0000000..0abdd7e
--- /dev/null
+++ b/tests/cases/dose_clamped_readout.in.hex
@@ -0,0 +1,265 @@
+// generated by model/make_cases.py, case dose_clamped_readout
+6480087ffff795e5
+6480187ffffed762
+6480287fffb1ab1f
+6480387fffe5b70b
+6480487fffe92b89
+6480587fffccd1dd
+6480687fff9fb6b6
+6480787fffb4aa9a
+6480887fffbdb42f
+6480987fffdb546a
+6480a87fffa3061e
+6480b87fffd1acb8
+6480c87fffc560ed
+6480d87fffd82c1e
+6480e87fff899953
+6480f87fffc5ac4b
+6481087fff3557f2
+6481187ffec02752
+6481287ffda8745b
+6481387ffbdf6892
+6481487ff7852113
+6481587fef8ee325
+6481687fdfe86603
+6481787fbfc1df65
+6481887f7ff4c99d
+6481987eff8a59d7
+6481a87dff9341aa
+6481b87bffb89507
+6481c877ffd0eecf
+6481d86fff81aa00
+6481e85fffc3aaf6
+6481f83ffff2357a
+6480087ffff98118
+6480184000238994
+6480284000ae6d80
+6480384000c0ed6e
+6480483fffff2cbb
+6480587ffff7244f
+6480687fffa31abe
+648078400018e026
+6480884000b492b8
+6480987fff9d243a
+6480a8400039c9cb
+6480b840006d595b
+6480c83fffbf5788
+6480d84000aa2a9d
+6480e84000151588
+6480f8400091f1f2
+64810840006952bc
+6481184000f1c450
+6481284000007fb1
+6481384000df1289
+648148400001966a
+6481587fffb36585
+64816840001b163b
+6481787fffc0e07a
+6481887fffa9055e
+648198400085befc
+6481a84000f8a7a9
+6481b87fffb6aacf
+6481c83fffa96dfb
+6481d87fff8b978c
+6481e83ffffee057
+6481f83fffbf1af0
+6390a89c4b90c616
+6410899ddac221b6
+6280e912c95d5148
+6420020e7046bde8
+62804b555680e212
+65e046d6327f3f9e
+66618fc59ffd6c07
+6578a7bbd3a5181f
+63e0f6e401173f71
+62c018ad22b3dde9
+639a216e12da9d5f
+6548f72acf18cfb2
+63c269e185887023
+64503aa33e6c54ef
+62f064d7cd405090
+63e0ecec8fb37431
+64d19c29fe2949d3
+63fa454604cee23b
+648236c09c28be51
+6502724348b01ecc
+62f9c428646ae072
+6489047fde491a3d
+63405c54d71dede2
+6371741ab657b9ce
+63401d282f3825ba
+64684e7be969fbf4
+634892a26b386980
+6601399d0c737b11
+65a24af58bd26e05
+62916109e60374b8
+62b0c4d1e99ca0bf
+6529a5c62ffe2aa3
+65f18dd015c1ee92
+6280cd807530043f
+65a01cb71d5a859f
+6298ccf1deea3511
+6641883632b09ca5
+65c02c29284b1930
+63b17794bbe9de14
+638252cf6d887e09
+636a68ffc15f344a
+6368ad80f1ade6c6
+6338c8863d38c2e8
+652a32eb41913d1b
+65a9c1ae66c4097b
+62e80d691e3ba3d5
+62c8487f2af0074b
+63b99dbfb364c308
+62b97d352214e345
+66297ab8d98f2ff9
+65b060417501a3bc
+62ba6ffca12145d8
+6650289a556d9c2e
+6369f73743906675
+64f09ffbca5f5cde
+62c1c1f4391b5f37
+659a4f631352ad7d
+62d1f56d5e1e2141
+6481c2135f7362de
+64488fe418569db0
+64e8bf1948c77cf0
+64a975c4b3767c28
+6619783554b5a5bb
+62c2009a1abfe2cb
+657a378461c93188
+62fa5466da0bc760
+667267f7e32103d3
+647978785600dab0
+635a7b9c0bbd7b92
+64c836061f72c794
+63fa2eb24ed7dc71
+6479464c745394dc
+63f824af51346247
+635955f6f7891625
+64a84a78fd0cd064
+6411324e4f6c09f1
+630837e6e1908c7e
+63b02d9283f08938
+662012bddcc1daae
+64998723e435131e
+66388f0f021a62a3
+6630342f544fb41f
+65e9aba09c807dc8
+655005bffe40c33c
+6598b9bc6f1bbc59
+6520f5bb35e88d60
+65a05ea9d64f47f7
+63c8aed28bcccbf8
+635a78fc76c57469
+64e1c7a4f59f4162
+62d84f4f083f12ca
+64397795c4dcf808
+6288ed1c29112b26
+65c90b0857e27a7b
+639a440fd95fe9f6
+667a0fbf3d6ce13d
+664a467de380f3b2
+62f9cdd5b5a2b5b2
+64e0e3047d32c7ef
+66392378b981b836
+64e8df861d9bd108
+6340d5f167a27a67
+643075f4830ef0f0
+64ba2e4836a15b63
+6380c7644d80c5e0
+6429f681f8842dfd
+6348cf796f2b7d5a
+62f2574b3b5845f7
+65c0cb1596fc0aa3
+6679f1d09493a3f7
+65d1da6c731a3105
+632187f487c09205
+63c13f3b61e95f32
+65c0c5a1498fae80
+6620f4ef0643fe31
+646954b316ab61e5
+659981da3b83fc60
+65e06df5a75f842c
+646a055f2c6104b1
+66784ba9f3a7bbaa
+6291b2bfe2e9e68f
+6581082eaa62c55e
+64b1f93f1e654611
+64fa6a3f7b6ec1e0
+65a23ec3d571deea
+62f202ceafc4577f
+6399ce485f40acb5
+66085bf20692caed
+63f0eaa414de30ab
+62a1bbe400505b48
+6331a5318f95d1d4
+6321ed3b0429b65b
+65a031b8dd30ad37
+650a34ad4bf50fc3
+667a71c0485fe386
+65fa3bf8a6faaa99
+646264d6d69c48ea
+665965a79dcf7d41
+65091b21be599ba3
+6328d5843b3077c1
+62a804831bc0052f
+6330cacff55f3f1c
+64d24f83845a6d98
+63789da5d1eaa3c4
+62fa7573e92638e5
+62f8020b33fbfd60
+64f01dd74e8a0746
+648050db03b326f7
+644057d93b561cac
+63c07e3ee7bcc4e4
+65b25e681b2e7245
+64da11f250b428fb
+6321f8e16e325546
+6350cbe0df52c993
+6378d09053f9d7ad
+6361a6397b0f5996
+65c0c950e5b39984
+6511fd465957988a
+64f162b04a0749c0
+648a089af4d30f9b
+649a8521fb91a73a
+66184dd83b473e20
+64e205513ab4ae53
+645a871b62665e30
+6319084641e8d82d
+64a808d8ab5cd509
+6638f906f378514a
+63383932ccbf11f3
+6292225b1acb181f
+6448179ccbf62aa5
+6298a7300fefe352
+65ca240de61ed9aa
+64ba85068179e92e
+6641edf108fc8282
+65a9bd49ae7ee42a
+6560e3cbad436af2
+63683d09b287f8f9
+62e192f644aa17b7
+66412bb0822fe73c
+65c1a78d92863dbb
+64c05d978a59dc11
+631958e17f19b761
+65021089885e57b8
+65982d7055fd291f
+6362720d07657049
+6621181c758c2fe7
+62d9abb0f0885577
+62b827e1946fd0c0
+6469ab254bd58659
+64a23c6d5fcfcd0e
+64611d893403ef7c
+62a1474f93909bd0
+63605107088fb57b
+63e8178f7daeae48
+63e8c8075d94046d
+660a4c0a9ebc0e2d
+631280ab1298e96c
+655243156be3e169
+6529fd5081d6061c
+65f99b1b20b42845
diff --git a/tests/cases/dose_clamped_readout.out.hex b/tests/cases/dose_clamped_readout.out.hex
new file mode 100644
index 0000000..5aee89e
--- /dev/null
+++ b/tests/cases/dose_clamped_readout.out.hex
@@ -0,0 +1,265 @@
+// generated by model/make_cases.py, case dose_clamped_readout
+64800800007795e5
+64801800007ed762
+648028000031ab1f
+648038000065b70b
+6480480000692b89
+64805800004cd1dd
+64806800001fb6b6
+648078000034aa9a
+64808800003db42f
+64809800005b546a
+6480a8000023061e
+6480b8000051acb8
+6480c800004560ed
+6480d80000582c1e
+6480e80000099953
+6480f8000045ac4b
+64810800003557f2
+6481180000402752
+648128000028745b
+64813800005f6892
+6481480000052113
+64815800000ee325
+6481680000686603
+648178000041df65
+648188000074c99d
+64819800000a59d7
+6481a800001341aa
+6481b80000389507
+6481c8000050eecf
+6481d8000001aa00
+6481e8000043aaf6
+6481f8000072357a
+6480087ffff98118
+6480187fffa38994
+6480287fffae6d80
+6480387fffc0ed6e
+6480487fffff2cbb
+6480587ffff7244f
+6480687fffa31abe
+6480787fff98e026
+6480887fffb492b8
+6480987fff9d243a
+6480a87fffb9c9cb
+6480b87fffed595b
+6480c87fffbf5788
+6480d87fffaa2a9d
+6480e87fff951588
+6480f87fff91f1f2
+6481087fff6952bc
+6481187ffef1c450
+6481287ffd807fb1
+6481387ffbdf1289
+6481487ff781966a
+6481587fefb36585
+6481687fdf9b163b
+6481787fbfc0e07a
+6481887f7fa9055e
+6481987eff85befc
+6481a87dfff8a7a9
+6481b87bffb6aacf
+6481c877ffa96dfb
+6481d86fff8b978c
+6481e85ffffee057
+6481f83fffbf1af0
+6390a887ff90c616
+641089c7ffc221b6
+6280e900005d5148
+64200231ffc6bde8
+62804b000000e212
+65e04680007f3f9e
+66618f80007d6c07
+6578a783ffa5181f
+63e0f6afff973f71
+62c018800033dde9
+639a2100005a9d5f
+6548f71bff98cfb2
+63c2698000087023
+64503ae7ffec54ef
+62f0648000405090
+63e0ecc193b37431
+64d19c57ffa949d3
+63fa4500004ee23b
+648236800028be51
+6502720000301ecc
+62f9c400006ae072
+6489047c55491a3d
+63405c057c9dede2
+637174000057b9ce
+63401d07c1b825ba
+64684e76fb69fbf4
+6348928000386980
+6601398000737b11
+65a24a8000526e05
+62916100000374b8
+62b0c480001ca0bf
+6529a5abfffe2aa3
+65f18d93fd41ee92
+6280cdb5c130043f
+65a01c80005a859f
+6298ccb5a76a3511
+664188483d309ca5
+65c02c00004b1930
+63b177ad0669de14
+6382529811887e09
+636a68d59ddf344a
+6368ad90d3ade6c6
+6338c8a2dfb8c2e8
+652a328e93113d1b
+65a9c1800044097b
+62e80d0d79bba3d5
+62c8483d5670074b
+63b99d9bffe4c308
+62b97d072294e345
+66297a90ff0f2ff9
+65b060000001a3bc
+62ba6f8edfa145d8
+6650288779ed9c2e
+6369f70000106675
+64f09fd444df5cde
+62c1c191fc9b5f37
+659a4f3bebd2ad7d
+62d1f50e081e2141
+6481c27ffff362de
+64488fe787569db0
+64e8bf4bffc77cf0
+64a975ebfff67c28
+66197821c135a5bb
+62c200acecbfe2cb
+657a37e69cc93188
+62fa5424210bc760
+66726780002103d3
+6479787d7b00dab0
+635a7b80003d7b92
+64c8365d7272c794
+63fa2eaf0657dc71
+6479467bffd394dc
+63f824c0ab346247
+6359558000091625
+64a84a77c80cd064
+64113247ffec09f1
+63083780c9108c7e
+63b02dcdf6f08938
+6620128d9041daae
+6499877b0935131e
+66388f00001a62a3
+66303407bdcfb41f
+65e9aba08e807dc8
+655005943fc0c33c
+6598b980001bbc59
+6520f5c692e88d60
+65a05e9744cf47f7
+63c8aeb07a4ccbf8
+635a7896ec457469
+64e1c7e0da9f4162
+62d84f3c023f12ca
+643977e8ecdcf808
+6288ed0fd1912b26
+65c90b0000627a7b
+639a44311adfe9f6
+667a0f80006ce13d
+664a461b8d00f3b2
+62f9cdac9fa2b5b2
+64e0e34fffb2c7ef
+663923000001b836
+64e8dfcbff9bd108
+6340d585bb227a67
+643075d7ff8ef0f0
+64ba2e1c16215b63
+6380c705d900c5e0
+6429f6e536842dfd
+6348cf6554ab7d5a
+62f2575929d845f7
+65c0cb00007c0aa3
+6679f1800013a3f7
+65d1da00001a3105
+632187818cc09205
+63c13f1fffe95f32
+65c0c594be0fae80
+6620f49de343fe31
+646954fcb62b61e5
+659981b62e03fc60
+65e06d9ad8df842c
+646a0516b8e104b1
+66784b8263a7bbaa
+6291b2800069e68f
+6581080857e2c55e
+64b1f96654e54611
+64fa6a03f16ec1e0
+65a23eede471deea
+62f202a71844577f
+6399ce0bffc0acb5
+66085b9c7212caed
+63f0eaf44fde30ab
+62a1bbc626505b48
+6331a5083615d1d4
+6321ed179c29b65b
+65a031937ab0ad37
+650a34d430f50fc3
+667a71b06e5fe386
+65fa3bd0e87aaa99
+646264ba111c48ea
+66596580004f7d41
+65091b3bffd99ba3
+6328d5d2cab077c1
+62a804c54ac0052f
+6330caf8a2df3f1c
+64d24f953fda6d98
+63789dbb1b6aa3c4
+62fa754869a638e5
+62f80223ef7bfd60
+64f01dde030a0746
+648050ffffb326f7
+644057f48bd61cac
+63c07e1fffbcc4e4
+65b25e086dae7245
+64da11995f3428fb
+6321f8ca6b325546
+6350cbf8e7d2c993
+6378d0f88a79d7ad
+6361a62ce90f5996
+65c0c92695b39984
+6511fd3382d7988a
+64f162c7ff8749c0
+648a08dcc6d30f9b
+649a85012e91a73a
+66184dc470c73e20
+64e20551f6b4ae53
+645a871c21665e30
+631908000068d82d
+64a808f5f45cd509
+6638f966ad78514a
+6338394792bf11f3
+62922204ffcb181f
+644817ec83f62aa5
+6298a70a3f6fe352
+65ca2400001ed9aa
+64ba8529b679e92e
+6641ed9ad1fc8282
+65a9bd0c3c7ee42a
+6560e38fffc36af2
+63683d537f87f8f9
+62e1929eb2aa17b7
+66412bcb80afe73c
+65c1a7cab0063dbb
+64c05df1dcd9dc11
+631958c48e19b761
+650210bc5d5e57b8
+65982d2cd47d291f
+6362727ee5657049
+6621180ca70c2fe7
+62d9abaf1e885577
+62b8278f53efd0c0
+6469ab7c26d58659
+64a23c3b2b4fcd0e
+64611defff83ef7c
+62a1470076909bd0
+63605130c18fb57b
+63e817cb1caeae48
+63e8c87fff94046d
+660a4c6b5bbc0e2d
+631280b98518e96c
+6552436ff3e3e169
+6529fd4bbcd6061c
+65f99b0b97342845
diff --git a/tests/cases/dose_clamped_readout.regs.hex b/tests/cases/dose_clamped_readout.regs.hex
new file mode 100644
index 0000000..437742a
--- /dev/null
+++ b/tests/cases/dose_clamped_readout.regs.hex
@@ -0,0 +1,34 @@
+// generated by model/make_cases.py, case dose_clamped_readout
+000001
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
