--- a/model/test_model.py
+++ b/model/test_model.py
@@ -265,6 +265,114 @@
 
 
 # ----------------------------------------------------------------------------
+# Saturation flag in ERROR
+# ----------------------------------------------------------------------------
+
+# One clipping slot, issued as the second micro-instruction, with the
+# accumulator of lane 0 preset
+def one_clip(value=40000):
+    p = Program()
+    p.nop()
+    p.nop(mac=mac_word(0b001, accumulate=False, shift=14))
+    p.nop()
+    p.halt()
+    engine = engine_with(p)
+    engine.acc[0][0] = [(value << 14) & (2 ** 40 - 1), 0]
+    result = engine.run()
+    return engine, result
+
+
+def dropped_write(engine):
+    # three writes on three double reads in a row
+    p = Program()
+    for n in range(8):
+        p.nop(mac=mac_word(0b11, clear=True, shift=14, round=True) if n < 3 else 0,
+              opnd=operand_word('bank0', 'half', bank0='double'),
+              wb=wb_word('bank0') if n < 3 else 0, agen=agen_word(g0=(0, '+2'), g2=(0, '+1' if n < 3 else None)))
+    p.nop()
+    p.halt()
+    for n, word in enumerate(p.firmware()):
+        engine.firmware[n] = word
+    for table, entries in enumerate(p.tables):
+        for index, word in enumerate(entries):
+            engine.tables[table][index] = word
+    for word in range(32):
+        engine.banks[0].word[word] = word
+    engine.load_generator(0, 2, 0)
+    engine.load_generator(2, 2, 40)
+    engine.start_pc = 0
+    return engine.run()
+
+
+@check
+def error_bit_2_reads_the_flag():
+    for value, flag in ((40000, 1), (32767, 0), (-32769, 1)):
+        engine, result = one_clip(value)
+        assert engine.error_register() == flag << 2
+        assert engine.status(result) >> 9 & 1 == flag
+        assert engine.error_status() == flag
+
+
+@check
+def set_falls_at_t_plus_5():
+    engine, result = one_clip()
+    t = result.issued[1].issue
+    assert engine.saturation_sets == [t + 5]
+    assert engine.saturated_in(t + 5) == 0 and engine.saturated_in(t + 6) == 1
+
+
+@check
+def set_wins_over_a_clear_in_its_cycle():
+    for offset, flag in ((-3, 1), (0, 1), (1, 0), (8, 0)):
+        engine, result = one_clip()
+        engine.write_error(0x4, sampled=result.issued[1].issue + 5 + offset)
+        assert engine.error_register() == flag << 2, offset
+    engine, result = one_clip()
+    engine.write_error(0x4)
+    assert engine.error_register() == 0 and engine.status(result) & 0x200 == 0
+
+
+@check
+def error_bits_clear_alone():
+    engine, result = one_clip()
+    engine.banks[0].dropped = engine.banks[1].dropped = 1
+    assert engine.error_register() == 0x7
+    engine.write_error(0x3)
+    assert engine.error_register() == 0x4 and engine.error_status() == 1
+    engine.banks[1].dropped = 1
+    engine.write_error(0x4)
+    assert engine.error_register() == 0x2
+    engine.write_error(0)
+    assert engine.error_register() == 0x2
+    engine.write_error(0x2)
+    assert engine.error_register() == 0 and engine.error_status() == 0
+
+
+@check
+def error_status_is_the_or():
+    engine = Engine(2)
+    result = dropped_write(engine)
+    assert result.dropped == [1, 0]
+    assert engine.error_register() == 0x1 and engine.error_status() == 1
+    engine.write_error(0x1)
+    assert engine.error_status() == 0
+    engine.saturated = 1
+    assert engine.error_register() == 0x4 and engine.error_status() == 1
+
+
+@check
+def start_clears_the_flag_not_the_banks():
+    engine = Engine(2)
+    dropped_write(engine)
+    engine.saturated = 1
+    engine.run()
+    assert engine.error_register() == 0x1 and engine.saturation_sets == []
+    engine.saturated = 1
+    engine.reset()
+    assert engine.error_register() == 0
+
+
+# ----------------------------------------------------------------------------
 # CORDIC and reciprocal
 # ----------------------------------------------------------------------------
 
--- a/model/yaqui_model.py
+++ b/model/yaqui_model.py
@@ -260,6 +260,7 @@
         self.irq_event = 0
         self.last_tlast = 0
         self.saturated = 0
+        self.saturation_sets = []
         for bank in self.banks:
             bank.dropped = 0
 
@@ -370,6 +371,7 @@
         """Run from START_PC to HALT. beats: list of (data64, last)."""
         self.irq_event = 0
         self.saturated = 0
+        self.saturation_sets = []
         for bank in self.banks:
             bank.dropped_now = 0
         issued, popped, errors = self.schedule(list(beats), max_cycles)
@@ -584,6 +586,8 @@
                     results.append(pack(scale(acc[0], shift, rounding), scale(acc[1], shift, rounding)))
                     if enabled and (clips(acc[0], shift, rounding) or clips(acc[1], shift, rounding)):
                         self.saturated = 1
+                        if cycle + 1 not in self.saturation_sets:
+                            self.saturation_sets.append(cycle + 1)
             updates['lanes'] = results
 
             mac_m2 = self.mac_word(mac_line.get(cycle - 3), where_of)
@@ -735,18 +739,40 @@
     # Registers after a run
     # ------------------------------------------------------------------------
 
+    def saturation_flag(self):
+        if self.saturated is None:
+            raise FirmwareError('saturation flag unknown: an enabled lane read an unknown accumulator')
+        return self.saturated
+
     def status(self, result, fifo_empty=True):
         value = 1 << 1
         value |= int(fifo_empty) << 3 | 1 << 4
         value |= self.banks[0].dropped << 5 | self.banks[1].dropped << 6
         value |= self.last_tlast << 8
-        if self.saturated is None:
-            raise FirmwareError('saturation flag unknown: an enabled lane read an unknown accumulator')
-        value |= self.saturated << 9
+        value |= self.saturation_flag() << 9
         return value
 
     def error_register(self):
-        return self.banks[0].dropped | self.banks[1].dropped << 1
+        return self.banks[0].dropped | self.banks[1].dropped << 1 | self.saturation_flag() << 2
+
+    def error_status(self):
+        return int(self.error_register() != 0)
+
+    # Flag of the last run as a read sampled in that cycle returns it, with
+    # no clear in between. A set at the end of cycle s shows from s + 1.
+    def saturated_in(self, cycle):
+        return int(any(s < cycle for s in self.saturation_sets))
+
+    # A write to ERROR. Bit 2 is judged against the sets of the last run
+    # when the write's sampled cycle is given, and a set in that same
+    # cycle wins. Bank flags clear as after the run.
+    def write_error(self, value, sampled=None):
+        for b, bank in enumerate(self.banks):
+            if value >> b & 1:
+                bank.dropped = 0
+        if value >> 2 & 1:
+            if sampled is None or not any(s >= sampled for s in self.saturation_sets):
+                self.saturated = 0
 
     def mode_register(self):
         return self.wbdly | self.macdly << 4
