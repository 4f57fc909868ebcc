diff -ruN -x __pycache__ a/model/generate.py b/model/generate.py
--- a/model/generate.py
+++ b/model/generate.py
@@ -9,9 +9,9 @@
 from ikaite_eq_model import (
     BANKS, OP_BANK_READ, OP_BANK_WRITE, OP_PLAN_READ, OP_PLAN_WRITE, OP_REG_READ, OP_REG_WRITE, REG_ID, REG_INIT_POWER,
     REG_INIT_TAP, REG_PACKETS_DROPPED, REG_PAIR_DROPS, REG_PILOT_LENGTH, REG_PILOT_PERIOD, REG_PILOT_START,
-    REG_REF_AMP, REG_SCRAMBLER_INIT, REG_SOSF_SEED, REG_STATUS, REG_STROBES_REPLACED, RESET_BOTH, RESET_EQ, RESET_FE,
-    RESET_INITIAL, STROBE_AFTER_KNOWN, STROBE_IDLE_MEASURE, STROBE_REPLACED, TAPS, WRITABLE, IkaiteEq, PlanEntry,
-    Reference, Undetermined, pack_power_word, pack_tap_word, saturate)
+    REG_REF_AMP, REG_SCRAMBLER_INIT, REG_SOSF_SEED, REG_STATUS, REG_STROBES_REPLACED, REG_SWITCHES, RESET_BOTH,
+    RESET_EQ, RESET_FE, RESET_INITIAL, STROBE_AFTER_KNOWN, STROBE_IDLE_MEASURE, STROBE_REPLACED, TAPS, WRITABLE,
+    IkaiteEq, PlanEntry, Reference, Undetermined, pack_power_word, pack_tap_word, saturate)
 
 CASES = os.path.join(os.path.dirname(os.path.dirname(os.path.abspath(__file__))), "tests", "cases")
 
@@ -165,10 +165,12 @@
         self.last_known = False
         self.packets = []
 
-    def configure(self, words, quiet):
-        """Packets sent once the samples so far are accepted. For quiet ones the testbench first stops the stream
-        and waits until the engine is empty, and resumes once they are done."""
-        self.packets.append((len(self.samples), quiet, list(words)))
+    def configure(self, words, quiet, at=None):
+        """Packets sent once the samples so far, or those before sample at, are accepted. For quiet ones the
+        testbench first stops the stream and waits until the engine is empty, and resumes once they are done."""
+        position = len(self.samples) if at is None else at
+        assert not self.packets or self.packets[-1][0] <= position, "packet groups out of order"
+        self.packets.append((position, quiet, list(words)))
         self.reference.registers.update(register_values(words))
 
     def strobe(self, slot, flags=0, replaced_slot=None):
@@ -268,7 +270,8 @@
             copy.deepcopy(self.model).cut(symbols)
         self.segments.append({"mode": mode, "setup": segment.setup, "answers": segment.answers,
                               "samples": segment.samples, "strobes": segment.strobes, "symbols": symbols,
-                              "counts": counts, "variants": written, "traffic": traffic_words(segment.packets)})
+                              "counts": counts, "variants": written, "traffic": traffic_words(segment.packets),
+                              "states": self.model.strobe_states()})
         self.previous = {"prefix": prefix, "symbols": symbols, "states": self.model.cut_states,
                          "window": cut_window(symbols)}
         return symbols
@@ -324,6 +327,9 @@
                 [last << 8 | byte for last, byte in segment["answers"]], 9)
             files[os.path.join(folder, "samples.hex")] = hex_text(segment["samples"], 34)
             files[os.path.join(folder, "strobes.hex")] = hex_text(segment["strobes"], 32)
+            if segment["strobes"]:
+                files[os.path.join(folder, "states.hex")] = hex_text(
+                    [state for pair in segment["states"] for state in pair], 34)
             if segment["counts"]:
                 expect, head = continuations(segment["variants"])
                 files[os.path.join(folder, "counts.hex")] = hex_text(
@@ -533,8 +539,13 @@
     contexts = {10: 5, 11: 5, 12: 6, 13: 7, 14: 6, 15: 8}
     for index, entry in enumerate(order):
         flags = STROBE_IDLE_MEASURE if index else 0
+        start = len(segment.samples)
         segment.dwell(entry, run.channel(contexts[entry]), 140, marker_at=4, flags=flags)
+        segment.configure(reg_read(REG_STATUS) + reg_read(REG_SWITCHES), quiet=False, at=start + 140)
     symbols = run.end(segment)
+    rules = [switch.rule for switch in run.model.strobe_switches]
+    run.notes.append("load rules: " + " ".join(rule[0] for rule in rules))
+    check(set(rules) == {"fresh", "kept", "restored"}, "read-back missing after a load rule")
 
     dwells = dwell_slices(symbols)
     figures = [f"{mse_db(dwell[7:40]):.0f}/{mse_db(dwell[100:140]):.0f}" for dwell in dwells]
@@ -579,31 +590,39 @@
     check(all(run.model.banks[bank][20] is None for bank in range(BANKS)), "context 10 written before its fresh start")
 
     # dwells that end on a known symbol: the last pilot symbol of a field, or inside the SOSF field
-    segment.dwell(30, run.channel(9), 448, marker_at=4)
-    segment.dwell(31, run.channel(10), 400, marker_at=4, flags=STROBE_AFTER_KNOWN)
-    segment.dwell(33, run.channel(9), 200, marker_at=4, replaced_slot=32)
-    segment.dwell(32, run.channel(11), 328, marker_at=4, flags=STROBE_AFTER_KNOWN)
-    segment.dwell(34, run.channel(10), 250, marker_at=4, replaced_slot=31)
-    segment.dwell(33, run.channel(9), 150, marker_at=4, flags=STROBE_AFTER_KNOWN, replaced_slot=30)
+    dwells = ((30, 448, 0, None), (31, 400, STROBE_AFTER_KNOWN, None), (33, 200, 0, 32),
+              (32, 328, STROBE_AFTER_KNOWN, None), (34, 250, 0, 31), (33, 150, STROBE_AFTER_KNOWN, 30))
+    for entry, count, flags, replaced in dwells:
+        switch_read_back(segment, entry, count, flags, replaced)
     check_after_known(segment, run.end(segment))
 
     # INIT_POWER of 0 also sets the floor F to 0, so the fresh start's zero estimates give its first updates no shift.
-    setup = (reg_read(REG_STROBES_REPLACED) + reg_read(REG_STATUS) + reg_read(REG_PAIR_DROPS)
-             + context_read(10) + context_read(9) + reg_write(REG_INIT_POWER, 0))
+    setup = (reg_read(REG_STROBES_REPLACED) + reg_read(REG_STATUS) + reg_read(REG_SWITCHES)
+             + reg_read(REG_PAIR_DROPS) + context_read(10) + context_read(9) + reg_write(REG_INIT_POWER, 0))
     segment = run.begin(RESET_FE, setup)
     segment.symbols(run.channel(9), 60)
-    segment.dwell(31, run.channel(10), 200, marker_at=4, replaced_slot=34)
-    segment.dwell(34, run.channel(10), 150, marker_at=4, flags=STROBE_AFTER_KNOWN)
+    switch_read_back(segment, 31, 200, 0, 34)
+    switch_read_back(segment, 34, 150, STROBE_AFTER_KNOWN, None)
     check_after_known(segment, run.end(segment))
     check(run.model.strobes_replaced == 4, "replaced strobes not counted")
     switch_while_stopped(run)
     return run
 
 
+# Each dwell is read back half way, once its switch has shown at the output.
+def switch_read_back(segment, entry, count, flags, replaced):
+    contexts = {30: 9, 31: 10, 32: 11, 33: 9, 34: 10}
+    start = len(segment.samples)
+    segment.dwell(entry, segment.run.channel(contexts[entry]), count, marker_at=4, flags=flags,
+                  replaced_slot=replaced)
+    segment.configure(reg_read(REG_STATUS) + reg_read(REG_SWITCHES) + reg_read(REG_STROBES_REPLACED), quiet=False,
+                      at=start + count)
+
+
 def switch_while_stopped(run):
     # Each dwell but the last ends on three trained known symbols whose updates are still pending when the stream
     # stops. The testbench lets the FIFO and the engine drain before the strobes.
-    setup = reg_write(REG_INIT_POWER, 0xA0800) + reg_read(REG_STROBES_REPLACED)
+    setup = reg_write(REG_INIT_POWER, 0xA0800) + reg_read(REG_STROBES_REPLACED) + reg_read(REG_SWITCHES)
     for entry, context, fresh in ((36, 13, True), (37, 14, False), (38, 15, False), (39, 14, False)):
         setup += plan_write(entry, entry_word(context, fresh=fresh))
     for context in (14, 15):
@@ -621,7 +640,8 @@
               "updates not pending at a stopped switch")
     check(run.model.strobes_replaced == 9, "strobe before the first new symbol not replaced")
 
-    setup = reg_read(REG_STROBES_REPLACED) + context_read(13) + context_read(14) + context_read(15)
+    setup = (reg_read(REG_STROBES_REPLACED) + reg_read(REG_STATUS) + reg_read(REG_SWITCHES) + context_read(13)
+             + context_read(14) + context_read(15))
     segment = run.begin(RESET_FE, setup)
     segment.symbols(run.channel(14), 40)
     run.end(segment)
@@ -782,7 +802,7 @@
     segment.dwell(60, run.channel(52), 150, marker_at=4)
     segment.dwell(62, run.channel(50), 150, marker_at=4)
     segment.configure(context_read(50) + context_read(52) + context_read(53) + plan_read(60) + plan_read(62)
-                      + [word for address in range(0x0D) for word in reg_read(address)], quiet=True)
+                      + [word for address in range(0x0E) for word in reg_read(address)], quiet=True)
     segment.symbols(run.channel(50), 20)
     symbols = run.end(segment)
 
@@ -837,7 +857,8 @@
     segment.dwell(0, run.channel(1), 400, marker_at=8)
     run.end(segment)
 
-    segment = run.begin(RESET_FE, reg_read(REG_STATUS) + reg_read(REG_PAIR_DROPS) + reg_read(REG_STROBES_REPLACED))
+    segment = run.begin(RESET_FE, reg_read(REG_STATUS) + reg_read(REG_PAIR_DROPS) + reg_read(REG_STROBES_REPLACED)
+                        + reg_read(REG_SWITCHES))
     segment.symbols(run.channel(1), 150, markers=(20,))
     run.end(segment)
     check(run.model.pair_drops == 1, "pair drop count")
@@ -860,7 +881,7 @@
     stored = []
     for context in (0, 30, 31, 32):
         stored += context_read(context)
-    setup = [word for address in range(0x0D) for word in reg_read(address)] + stored
+    setup = [word for address in range(0x0E) for word in reg_read(address)] + stored
     segment = run.begin(RESET_EQ, setup)
     segment.symbols(run.channel(32), 50)
     segment.dwell(3, run.channel(31), 400, marker_at=4)
@@ -868,10 +889,13 @@
     check(run.segments[-1]["answers"][:6] == [(False, 2), (False, 0), (False, 0x1C), (False, 0xA1),
                                                (False, 0x7E), (True, 0x01)], "ID read-back")
 
-    segment = run.begin(RESET_EQ, stored + reg_read(REG_STATUS))
-    register_answers = 13 * 6
-    check(segment.answers[:-6] == run.segments[1]["answers"][register_answers:],
+    segment = run.begin(RESET_EQ, stored + reg_read(REG_STATUS) + reg_read(REG_SWITCHES))
+    register_answers = 14 * 6
+    check(segment.answers[:-12] == run.segments[1]["answers"][register_answers:],
           "stored contexts changed across eq_rst_n")
+    status, switches = (run.segments[1]["answers"][6 * address + 2:6 * address + 6]
+                        for address in (REG_STATUS, REG_SWITCHES))
+    check(status == switches == [(False, 0)] * 3 + [(True, 0)], "STATUS or SWITCHES not cleared by eq_rst_n")
     segment.dwell(4, run.channel(30), 300, marker_at=4)
     run.end(segment)
 
@@ -879,7 +903,7 @@
     segment.dwell(3, run.channel(31), 200, marker_at=4)
     run.end(segment, prefix=True)
 
-    segment = run.begin(RESET_BOTH, context_read(31) + reg_read(REG_STATUS))
+    segment = run.begin(RESET_BOTH, context_read(31) + reg_read(REG_STATUS) + reg_read(REG_SWITCHES))
     segment.dwell(1, run.channel(31), 150, marker_at=4)
     run.end(segment)
     return run
diff -ruN -x __pycache__ a/model/ikaite_eq_model.py b/model/ikaite_eq_model.py
--- a/model/ikaite_eq_model.py
+++ b/model/ikaite_eq_model.py
@@ -27,6 +27,7 @@
 REG_STROBES_REPLACED = 0x0A
 REG_PACKETS_DROPPED = 0x0B
 REG_PAIR_DROPS = 0x0C
+REG_SWITCHES = 0x0D
 
 # reset value and writable bits of every read-write register
 WRITABLE = {
@@ -305,6 +306,10 @@
     slot: int
     entry: PlanEntry = None
     first_symbol: int = None
+    replaced: int = 0                     # earlier strobes that this one replaced
+    rule: str = None                      # load rule: fresh, kept or restored
+    before: int = None                    # {SWITCHES, STATUS} just before and just after the load
+    after: int = None
 
 
 # MODEL
@@ -323,6 +328,7 @@
             self.packets_dropped = 0
             self.pair_drops = 0
             self.pair_drops_determined = True
+            self.switches = 0
             self.packet = []
             self.taps = [(0, 0)] * TAPS
             self.powers = [0] * TAPS
@@ -427,7 +433,8 @@
             return ID_VALUE
         if address == REG_STATUS:
             # Packets are only handled between segments, when no switch is pending, so bit 9 reads zero.
-            return self.live_context | self.live_valid << 7 | self.reference.aligned << 8
+            slot = self.live_slot or 0
+            return self.live_context | self.live_valid << 7 | self.reference.aligned << 8 | slot << 10
         if address in WRITABLE:
             return self.registers[address]
         if address == REG_STROBES_REPLACED:
@@ -438,8 +445,13 @@
             if not self.pair_drops_determined:
                 raise Undetermined("PAIR_DROPS depends on where the segment was cut")
             return self.pair_drops
+        if address == REG_SWITCHES:
+            return self.switches
         return 0
 
+    def switch_state(self):
+        return self.switches << 18 | self.read_register(REG_STATUS)
+
     # INITIAL VALUES
     def initial_context(self):
         init_tap = self.registers[REG_INIT_TAP]
@@ -470,9 +482,13 @@
 
         # restore
         if entry.fresh:
+            switch.rule = "fresh"
             self.taps, self.powers = self.initial_context()
             self.taps_determined = True
-        elif not (self.live_valid and context == self.live_context):
+        elif self.live_valid and context == self.live_context:
+            switch.rule = "kept"
+        else:
+            switch.rule = "restored"
             if None in values:
                 raise Undetermined(f"context {context} restored from never-written bank words")
             self.taps_determined = stored_determined
@@ -480,6 +496,8 @@
 
         self.live_context = context
         self.live_valid = True
+        self.live_slot = switch.slot
+        self.switches = min(COUNTER_MAX, self.switches + 1)
         self.dwell_entry = entry
         self.dwell_symbols = 0
 
@@ -532,12 +550,17 @@
         self.traffic_answers = []
         packets = list(packets)
         switches = []
+        self.strobe_switches = []
+        replaced = 0
         for word in strobes:
             flags = word >> 28 & 0xF
             if flags & STROBE_REPLACED:
-                self.strobes_replaced = min(COUNTER_MAX, self.strobes_replaced + 1)
+                replaced += 1
+                self.strobe_switches.append(None)
                 continue
-            switches.append(Switch(word & 0xFFFFF, word >> 20 & 0xFF))
+            switches.append(Switch(word & 0xFFFFF, word >> 20 & 0xFF, replaced=replaced))
+            self.strobe_switches.append(switches[-1])
+            replaced = 0
         positions = [switch.position for switch in switches]
         if positions != sorted(positions):
             raise AssertionError("strobe positions out of order")
@@ -582,6 +605,18 @@
         self.pending = []
         return symbols
 
+    def strobe_states(self):
+        """{SWITCHES, STATUS} before and after the load of each strobe of the last segment. A replaced strobe
+        loads nothing, so the state before the switch that replaces it, the next strobe, holds throughout."""
+        states = []
+        for index, switch in enumerate(self.strobe_switches):
+            if switch is None:
+                before = self.strobe_switches[index + 1].before
+                states.append((before, before))
+            else:
+                states.append((switch.before, switch.after))
+        return states
+
     def _drop(self, index):
         self.pair_drops = min(COUNTER_MAX, self.pair_drops + 1)
         self.drop_indices.append(index)
@@ -594,6 +629,8 @@
 
         tuser = 0
         if switch is not None:
+            # Strobes that this one replaced are counted by now, which is all that a read during traffic can tell.
+            self.strobes_replaced = min(COUNTER_MAX, self.strobes_replaced + switch.replaced)
             for update in self.pending:
                 update.symbol.dropped = True
             self.pending = []
@@ -601,9 +638,10 @@
             if word is None:
                 raise Undetermined(f"strobe to plan entry {switch.slot}, never written")
             switch.entry = PlanEntry.decode(word)
-            self.live_slot = switch.slot
             switch.first_symbol = number
+            switch.before = self.switch_state()
             self._switch(switch)
+            switch.after = self.switch_state()
             tuser |= 4
 
         known, first, reference = self.reference.next_symbol(marker)
diff -ruN -x __pycache__ a/model/test_model.py b/model/test_model.py
--- a/model/test_model.py
+++ b/model/test_model.py
@@ -5,9 +5,10 @@
 import generate
 from ikaite_eq_model import (
     OP_PLAN_WRITE, OP_REG_READ, OP_REG_WRITE, REG_INIT_POWER, REG_PACKETS_DROPPED, REG_PAIR_DROPS,
-    REG_PILOT_LENGTH, REG_PILOT_PERIOD, REG_PILOT_START, REG_REF_AMP, REG_SCRAMBLER_INIT, REG_SOSF_SEED, RESET_EQ,
-    RESET_FE, IkaiteEq, PlanEntry, Reference, Symbol, Update, filter_output, pack_power_word, pack_tap_word,
-    round_sample, scrambler_sequence, unpack_context, update_shift)
+    REG_PILOT_LENGTH, REG_PILOT_PERIOD, REG_PILOT_START, REG_REF_AMP, REG_SCRAMBLER_INIT, REG_SOSF_SEED, REG_STATUS,
+    REG_STROBES_REPLACED, REG_SWITCHES, RESET_EQ, RESET_FE, STROBE_REPLACED, IkaiteEq, PlanEntry, Reference, Symbol,
+    Update, filter_output, pack_power_word, pack_tap_word, round_sample, scrambler_sequence, unpack_context,
+    update_shift)
 
 
 def standard_scrambler(length):
@@ -201,6 +202,54 @@
     assert whole.cut_states[17] != whole.cut_states[18]
 
 
+# SWITCH READ-BACK
+def switching_model():
+    model = IkaiteEq()
+    for entry, context, fresh in ((5, 1, True), (6, 1, False), (7, 2, False), (9, 3, True)):
+        model.configure(words(OP_PLAN_WRITE, entry, *PlanEntry(context, 2, 4, False, fresh).encode().to_bytes(4, "big")))
+    model.configure(generate.context_write(2, [(0x400000, 0)] * 8, [0x800] * 8))
+    return model
+
+
+def test_every_load_rule_counts():
+    model = switching_model()
+    model.run(symbol_samples(30, marker_at=0), [5 << 20, 6 << 20 | 20, 7 << 20 | 40])
+    assert [switch.rule for switch in model.strobe_switches] == ["fresh", "kept", "restored"]
+    assert model.read_register(REG_SWITCHES) == 3
+    assert model.read_register(REG_STATUS) == 7 << 10 | 1 << 8 | 1 << 7 | 2
+
+
+def test_replaced_strobe_loads_and_counts_nothing():
+    model = switching_model()
+    strobes = [5 << 20, STROBE_REPLACED << 28 | 9 << 20 | 20, 7 << 20 | 20]
+    model.run(symbol_samples(30, marker_at=0), strobes)
+    assert model.read_register(REG_SWITCHES) == 2 and model.read_register(REG_STROBES_REPLACED) == 1
+    assert model.read_register(REG_STATUS) >> 10 == 7
+
+    # the state around each load: nothing moves at the replaced strobe
+    first, replaced, second = model.strobe_states()
+    assert first == (0, 1 << 18 | 5 << 10 | 1 << 7 | 1)
+    assert replaced == (second[0], second[0]) == (first[1] | 1 << 8, first[1] | 1 << 8)
+    assert second[1] == 2 << 18 | 7 << 10 | 1 << 8 | 1 << 7 | 2
+
+
+def test_switch_read_back_across_resets():
+    model = switching_model()
+    model.run(symbol_samples(30, marker_at=0), [5 << 20, 7 << 20 | 20])
+    model.reset(RESET_FE)
+    assert model.read_register(REG_SWITCHES) == 2 and model.read_register(REG_STATUS) >> 10 == 7
+    model.reset(RESET_EQ)
+    assert model.read_register(REG_SWITCHES) == 0 and model.read_register(REG_STATUS) == 0
+
+
+def test_switches_saturate():
+    model = switching_model()
+    model.switches = 0xFFFD
+    model.run(symbol_samples(40, marker_at=0), [5 << 20, 6 << 20 | 20, 9 << 20 | 40, 7 << 20 | 60])
+    assert [state[1] >> 18 for state in model.strobe_states()] == [0xFFFE, 0xFFFF, 0xFFFF, 0xFFFF]
+    assert model.read_register(REG_SWITCHES) == 0xFFFF
+
+
 # PACKETS AND PAIRING
 def test_malformed_packet_is_counted_and_ignored():
     model = IkaiteEq()
