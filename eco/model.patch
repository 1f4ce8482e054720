--- a/model/README.rst
+++ b/model/README.rst
@@ -24,6 +24,16 @@
    python3 model/gen_cases.py    # rewrites tests/cases/, about 4 s
    python3 model/test_model.py   # about 7 s, last line "N passed, N failed"
 
+You can write some tests into another folder by naming them after it:
+
+.. code-block:: sh
+
+   python3 model/gen_cases.py build/eco/tests/cases multicast
+
+The ``multicast`` test is the ``packets`` test followed by multicast
+coefficient writes (opcode 4, release 1.3), with a core reset and a sample
+reset each in the middle of a multicast.
+
 ``gen_cases.py`` stops with an error if a test would depend on an outcome that
 the specification leaves open, other than a commit in the ambiguity window.
 For such a commit it writes ``expect_alt.hex``, and it allows at most one such
@@ -102,6 +112,10 @@
    * - Pointer, swap and packet rules
      - exact
      - beats past word 1,023 wrap, pointer moves on any write
+   * - Multicast to the ports of its mask, with beats past word 1,023, a
+       header with ``s_axis_tlast``, a mask of zero and a later unicast
+     - exact
+     - opcode 4 discarded as in release 1.2, mask read from the port field
    * - Latency, commit window, pending commit across a sample reset, two
        commits in a row, first commit after a core reset
      - exact
@@ -113,6 +127,9 @@
    * - ``tests/cases`` re-read and simulated again
      - exact
      - one line of ``expect.hex`` changed
+   * - ``multicast`` begins with the samples, events and pins of ``packets``
+     - exact
+     - ``scaling`` in place of ``packets``
 
 The end-to-end errors come mostly from the 5-bit rounding ahead of inverse
 stage 7. The largest seen was about 22 LSB, with an rms of about 6.5 LSB.
--- a/model/fce_model.py
+++ b/model/fce_model.py
@@ -35,6 +35,7 @@
 OPCODE_COEFFICIENT = 1
 OPCODE_REGISTER = 2
 OPCODE_COMMIT = 3
+OPCODE_MULTICAST = 4
 
 
 # Integer arithmetic
@@ -366,7 +367,7 @@
         self.shadow_fwd = FWD_SCALE_RESET
         self.shadow_inv = INV_SCALE_RESET
         self.state = "header"
-        self.port = 0
+        self.mask = 0
         self.address = 0
         for partition in self.partitions:
             partition.core_reset()
@@ -376,8 +377,11 @@
         commit = None
         if self.state == "header":
             opcode = (data >> 60) & 0xF
-            if opcode == OPCODE_COEFFICIENT:
-                self.port = (data >> 56) & 0x3
+            if opcode in (OPCODE_COEFFICIENT, OPCODE_MULTICAST):
+                if opcode == OPCODE_MULTICAST:
+                    self.mask = (data >> 48) & 0xF
+                else:
+                    self.mask = 1 << ((data >> 56) & 0x3)
                 self.address = (data >> 32) & 0x3FF
                 next_state = "header" if tlast else "payload"
             elif opcode == OPCODE_REGISTER:
@@ -396,7 +400,9 @@
             self.state = next_state
         elif self.state == "payload":
             if self.address < COEF_WORDS:
-                self.partitions[self.port].write(self.address, data)
+                for port, partition in enumerate(self.partitions):
+                    if (self.mask >> port) & 1:
+                        partition.write(self.address, data)
             self.address += 1
             if tlast:
                 self.state = "header"
--- a/model/gen_cases.py
+++ b/model/gen_cases.py
@@ -3,7 +3,8 @@
 
 Writes tests/cases/<test>/ for every test: tx.hex, events.txt, expect.hex, meta.txt and, where a commit
 falls in the ambiguity window, expect_alt.hex. The expected pins come from model/fce_model.py. Run it
-from the repository root. The folders it writes are committed with it.
+from the repository root. An output folder and test names as arguments write only those tests there. The
+folders it writes are committed with it.
 """
 
 import math
@@ -27,8 +28,8 @@
 
 # Packets
 
-def header(opcode, port=0, address=0, value=0):
-    return (opcode << 60) | (port << 56) | (address << 32) | value
+def header(opcode, port=0, address=0, value=0, mask=0):
+    return (opcode << 60) | (port << 56) | (mask << 48) | (address << 32) | value
 
 
 def coefficient_beats(port, first, words, tlast_on_header=False):
@@ -40,6 +41,13 @@
     return beats
 
 
+def multicast_beats(mask, first, words, tlast_on_header=False):
+    head = header(model.OPCODE_MULTICAST, address=first, mask=mask)
+    if tlast_on_header:
+        return [(1, head)]
+    return [(0, head)] + [(0, word) for word in words[:-1]] + [(1, words[-1])]
+
+
 def register_beats(address, value):
     return [(1, header(model.OPCODE_REGISTER, address=address, value=value))]
 
@@ -108,15 +116,18 @@
     def pulse(self, edge, pin, ns):
         self.events.append({"edge": edge, "kind": "pulse", "pin": pin, "ns": ns})
 
-    def packet(self, edge, beats, gap=0):
-        """Queue a packet; return the first edge after it has surely been sent."""
+    def packet(self, edge, beats, gap=0, ready=0):
+        """Queue a packet; return the first edge after it has surely been sent, if the port is ready from <ready>."""
         self.events.append({"edge": edge, "kind": "packet", "gap": gap, "beats": beats})
         cycles = len(beats) * (gap + 1) + 4
-        return edge + math.ceil(cycles * model.CORE_PERIOD_PS / self.period) + 2
+        return max(edge, ready) + math.ceil(cycles * model.CORE_PERIOD_PS / self.period) + 2
 
     def load(self, edge, port, words, first=0, gap=0):
         return self.packet(edge, coefficient_beats(port, first, words), gap)
 
+    def multicast(self, edge, mask, words, first=0, ready=0):
+        return self.packet(edge, multicast_beats(mask, first, words), ready=ready)
+
     def load_all(self, edge, channels):
         for port, words in enumerate(channels):
             edge = self.load(edge, port, words)
@@ -194,6 +205,13 @@
             return block
         return block + 1
 
+    def extend(self, length):
+        added = length - self.length
+        self.length = length
+        self.tx_valid = np.concatenate([self.tx_valid, np.zeros(added, dtype=np.int64)])
+        self.tx_real = np.concatenate([self.tx_real, np.zeros((added, model.STREAMS), dtype=np.int64)])
+        self.tx_imag = np.concatenate([self.tx_imag, np.zeros((added, model.STREAMS), dtype=np.int64)])
+
     def truncate(self, length):
         self.length = length
         self.tx_valid = self.tx_valid[:length]
@@ -603,8 +621,89 @@
     return case
 
 
+def multicast():
+    case = packets()
+    case.name = "multicast"
+    prefix = case.length
+    case.extend(prefix + 5000)
+    case.samples(prefix, case.length)
+    case.note(f"edges 0 to {prefix - 1} as in packets, random samples after them")
+
+    # Reset the core between the first word and the second header of a multicast. The beats are 25 cycles
+    # apart, so the first word is accepted 5 to 8 ns before the fall, and the second header is presented 17 to
+    # 20 ns after it, when ready is surely low, and waits for the first ready cycle after the rise.
+    fall = prefix + 4
+    rise = fall + 4
+    words = channel(case.rng)
+    beats = [(0, header(model.OPCODE_MULTICAST, mask=0xF)), (0, garbage_words(case.rng, 1)[0]),
+             (0, header(model.OPCODE_MULTICAST, mask=0x6)), (0, words[0]), (1, words[1])]
+    case.packet(fall - 4, beats, gap=24)
+    case.level(fall, "core_rst_n", 0)
+    case.level(rise, "core_rst_n", 1)
+    case.idle(rise + 3, rise + 4)
+    restart = rise + 4
+
+    # finish ports 1 and 2 once the interrupted packet has surely ended
+    edge = case.multicast(rise + 10, 0x6, words[2:], first=2)
+    edge = case.clear_edge(edge, restart)
+    case.commit(edge, 0xF)
+    frame = case.frame_of(edge, restart)
+    case.note(f"multicast to mask 0xf from edge {fall - 4} with 24 idle cycles between beats, core_rst_n low "
+              f"at edge {fall} after its first word, high at {rise}; the next beat, a multicast header for "
+              f"mask 0x6, waits for the first ready cycle and writes words 0 and 1; block 0 at edge {restart}; "
+              f"words 2 to 1,023 to mask 0x6, commit 0xf at edge {edge} (frame {frame}): only ports 1 and 2 swap")
+
+    # build every set from multicasts of each mask, the first held behind the commit
+    commit_edge = edge
+    edge = case.take_edge(restart, frame)
+    edge = case.multicast(commit_edge + 1, 0xF, channel(case.rng)[:256], ready=edge)
+    for mask in (0x1, 0x2, 0x4, 0x8):
+        edge = case.multicast(edge, mask, channel(case.rng)[256:512], first=256)
+    for mask in (0x3, 0xC):
+        edge = case.multicast(edge, mask, channel(case.rng)[512:768], first=512)
+    edge = case.multicast(edge, 0xF, channel(case.rng)[768:] + garbage_words(case.rng, 16), first=768)
+
+    # send a header with tlast, a mask of zero and a unicast over multicast words
+    edge = case.packet(edge, multicast_beats(0xF, 0, [], tlast_on_header=True))
+    edge = case.multicast(edge, 0x0, garbage_words(case.rng, 64))
+    edge = case.load(edge, 2, channel(case.rng)[100:104], first=100)
+    edge = case.clear_edge(edge, restart)
+    case.commit(edge, 0xF)
+    frame = case.frame_of(edge, restart)
+    case.note(f"from edge {commit_edge + 1}, the first packet held behind that commit: words 0 to 255 to mask "
+              f"0xf, 256 to 511 to masks 0x1, 0x2, 0x4 and 0x8, 512 to 767 to masks 0x3 and 0xc, 768 to 1,023 "
+              f"and 16 more to mask 0xf, a header with tlast, 64 words to mask 0x0, port 2 words 100 to 103 by "
+              f"unicast; commit 0xf at edge {edge} (frame {frame})")
+
+    # reload two ports in one multicast, held behind the commit, and swap only those
+    commit_edge = edge
+    edge = case.multicast(commit_edge + 1, 0xA, channel(case.rng), ready=case.take_edge(restart, frame))
+    edge = case.clear_edge(edge, restart)
+    case.commit(edge, 0xF)
+    frame = case.frame_of(edge, restart)
+    case.note(f"from edge {commit_edge + 1}, held behind that commit: a full set to mask 0xa, commit 0xf at "
+              f"edge {edge} (frame {frame}): only ports 1 and 3 swap")
+
+    # reset the sample domain in the middle of a multicast, and send a multicast as the pin rises
+    fall = case.last_edge(restart, frame + 1) + model.LATENCY + 1
+    start = fall - 60
+    rise = case.multicast(start, 0x9, channel(case.rng))
+    case.level(fall, "sample_rst_n", 0)
+    case.level(rise, "sample_rst_n", 1)
+    restart = rise + 3
+    edge = case.multicast(rise, 0x6, channel(case.rng))
+    edge = case.clear_edge(edge, restart)
+    case.commit(edge, 0xF)
+    frame = case.frame_of(edge, restart)
+    case.note(f"a full set to mask 0x9 from edge {start}, sample_rst_n low at edge {fall}, high at {rise} "
+              f"with a full set to mask 0x6 presented at the same time; block 0 at edge {restart}; commit 0xf "
+              f"at edge {edge} (frame {frame}): every port swaps")
+    case.truncate(restart + model.LATENCY + model.BLOCK * (frame + 2))
+    return case
+
+
 TESTS = (workload, scaling, reset_core, reset_sample, reset_idle, commit_rules, commit_window,
-         clock_slow, clock_fast, reset_pulse, packets, saturation)
+         clock_slow, clock_fast, reset_pulse, packets, saturation, multicast)
 
 
 # Output files
@@ -658,8 +757,13 @@
 
 def main():
     root = sys.argv[1] if len(sys.argv) > 1 else OUTPUT
+    names = sys.argv[2:]
+    unknown = set(names) - {build.__name__ for build in TESTS}
+    if unknown:
+        sys.exit(f"gen_cases: no test named {', '.join(sorted(unknown))}")
+    chosen = [build for build in TESTS if not names or build.__name__ in names]
     started = time.time()
-    for build in TESTS:
+    for build in chosen:
         begun = time.time()
         case = build()
         case.finish()
@@ -671,7 +775,7 @@
               f"{len(result.commits)} commits, {result.blocks} blocks{alt} ({time.time() - begun:.1f} s)")
         for line in result.log:
             print(f"gen_cases:   {line}")
-    print(f"gen_cases: wrote {len(TESTS)} tests to {root} in {time.time() - started:.1f} s")
+    print(f"gen_cases: wrote {len(chosen)} tests to {root} in {time.time() - started:.1f} s")
 
 
 if __name__ == "__main__":
--- a/model/test_model.py
+++ b/model/test_model.py
@@ -419,6 +419,73 @@
     return True, "pointer, full set, swap, dropped beats, discarded beats, register masking, core reset"
 
 
+class MulticastDiscarded(model.Configuration):
+    def beat(self, tlast, data):
+        if self.state == "header" and (data >> 60) == model.OPCODE_MULTICAST:
+            data = 0x7 << 60
+        return super().beat(tlast, data)
+
+
+class MaskFromPortField(model.Configuration):
+    def beat(self, tlast, data):
+        if self.state == "header" and (data >> 60) == model.OPCODE_MULTICAST:
+            data = (model.OPCODE_COEFFICIENT << 60) | (data & ((1 << 60) - 1))
+        return super().beat(tlast, data)
+
+
+def multicast_packet(mask, first, words, tlast_on_header=False):
+    head = (model.OPCODE_MULTICAST << 60) | (mask << 48) | (first << 32)
+    if tlast_on_header:
+        return [(1, head)]
+    return [(0, head)] + [(0, word) for word in words[:-1]] + [(1, words[-1])]
+
+
+def check_multicast(configuration_class):
+    config = configuration_class()
+    words = list(range(1, model.COEF_WORDS + 1))
+
+    # fill ports 1 and 3 in one packet, with beats past word 1,023
+    feed(config, multicast_packet(0xA, 0, words[:1000]))
+    feed(config, multicast_packet(0xA, 1000, words[1000:] + [7777] * 16))
+    full = [partition.full() for partition in config.partitions]
+    if full != [False, True, False, True]:
+        return False, f"a full set to mask 0xa leaves ports full as {full}"
+
+    # send a header with tlast and a mask of zero
+    feed(config, multicast_packet(0xF, 0, [], tlast_on_header=True))
+    feed(config, multicast_packet(0x0, 0, [9999] * 8))
+    if any(partition.pointer not in (0, model.COEF_WORDS) for partition in config.partitions) or \
+            config.partitions[1].memory[1][0] != words[0]:
+        return False, "a header with tlast or a mask of zero wrote a word"
+
+    # write one word by multicast and then by unicast
+    feed(config, multicast_packet(0x6, 5, [4242]))
+    feed(config, coefficient_packet(2, 5, [5151]))
+    if config.partitions[1].memory[1][5] != 4242 or config.partitions[2].memory[1][5] != 5151:
+        return False, "the later of a multicast and a unicast to one word is not stored"
+
+    # swap only the full ports
+    config.commit(0xF)
+    valid = [partition.valid for partition in config.partitions]
+    if valid != [False, True, False, True]:
+        return False, f"commit 0xf after the multicast leaves valid flags {valid}"
+    return True, "mask 0xa fills ports 1 and 3, dropped beats, tlast header, mask zero, later unicast, swap"
+
+
+def check_case_prefix(shorter, longer):
+    _, tx, expect, _, _ = read_case(shorter)
+    _, longer_tx, longer_expect, _, _ = read_case(longer)
+    if longer_tx[:len(tx)] != tx or longer_expect[:len(expect)] != expect:
+        return False, f"{os.path.basename(longer)} does not begin with the pins of {os.path.basename(shorter)}"
+    with open(os.path.join(shorter, "events.txt")) as handle:
+        events = [line for line in handle if not line.startswith("#")]
+    with open(os.path.join(longer, "events.txt")) as handle:
+        longer_events = [line for line in handle if not line.startswith("#")]
+    if longer_events[:len(events) - 1] != events[:-1]:
+        return False, f"{os.path.basename(longer)} does not begin with the events of {os.path.basename(shorter)}"
+    return True, f"{os.path.basename(longer)} repeats the {len(tx)} edges of {os.path.basename(shorter)}"
+
+
 # Scenarios
 
 def small_scenario(events, length, start, period=model.NOMINAL_PERIOD_PS, seed=51, scenario_class=model.Scenario,
@@ -726,6 +793,8 @@
               (model.Configuration, model.Partition), (WrapPastEnd, model.Partition))
     run_check("pointer advances only on the word it names", check_rules,
               (model.Configuration, model.Partition), (model.Configuration, PointerOnAnyWrite))
+    run_check("multicast to the ports of its mask", check_multicast, (model.Configuration,), (MulticastDiscarded,))
+    run_check("multicast mask from header bits 51:48", check_multicast, (model.Configuration,), (MaskFromPortField,))
     run_check("transmit latency and first sample", check_latency, (300, 300), (300, 301))
     run_check("commit window", check_window, (model.Scenario,), (WideWindow,))
     run_check("commit pending across a sample reset", check_reattach, (40,), (600,))
@@ -736,6 +805,9 @@
     with tempfile.TemporaryDirectory() as scratch:
         bad_root = corrupted_case(cases, scratch) if os.path.isdir(os.path.join(cases, "packets")) else scratch
         run_check("generated cases match the model", check_all_cases, (cases,), (bad_root,))
+    run_check("multicast case begins with the packets case", check_case_prefix,
+              (os.path.join(cases, "packets"), os.path.join(cases, "multicast")),
+              (os.path.join(cases, "scaling"), os.path.join(cases, "multicast")))
 
     print(f"test_model: finished in {time.time() - started:.1f} s")
     print(f"{passed} passed, {failed} failed")
