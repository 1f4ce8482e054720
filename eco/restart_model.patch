diff -ru a/model/README.rst b/model/README.rst
--- a/model/README.rst
+++ b/model/README.rst
@@ -22,7 +22,7 @@
 .. code-block:: sh
 
    python3 model/gen_cases.py    # rewrites tests/cases/, about 4 s
-   python3 model/test_model.py   # about 7 s, last line "N passed, N failed"
+   python3 model/test_model.py   # about 9 s, last line "N passed, N failed"
 
 You can write some tests into another folder by naming them after it:
 
@@ -32,7 +32,34 @@
 
 The ``multicast`` test is the ``packets`` test followed by multicast
 coefficient writes (opcode 4, release 1.3), with a core reset and a sample
-reset each in the middle of a multicast.
+reset each in the middle of a multicast. The ``reset_playout`` test is the
+``reset_pulse`` test followed by ten pulses, each on one reset pin alone in
+live playout, of 16 ps to 40 ns and at several phases of ``sample_clk``.
+
+Samples due after a reset
+=========================
+
+For every case in which a reset pin falls, ``gen_cases.py`` also writes
+``due.txt``. It gives, for each of the first three ``sample_clk`` edges
+after each fall, the sample that each port would have played at that edge
+had the pin not fallen. At these edges ``expect.hex`` has its care bits
+clear, and the testbench accepts either the due sample with ``rx*_valid``
+high or ``rx*_valid`` low with zero data. A port that has gone quiet must
+stay quiet up to the third edge.
+
+Where no stream would play at such an edge, the due sample is ``rx*_valid``
+low with zero data, so only a quiet port passes there. That is the case
+before block 0 of a restarted stream reaches the pins, and at the edges of a
+later fall that come after the window of an earlier one, where the earlier
+fall has already stopped the stream. The generator refuses a case in which
+playout would begin inside such a window, or in which an ambiguous commit
+changes a due sample.
+
+A ``pulse`` event may give the time of the fall as a lead in nanoseconds
+before the event's sample edge (``7412 pulse sample_rst_n 13 1.7``). Without
+it the pin falls 1.0 ns after the edge before. Both ends of a pulse must be
+at least 1.0 ns from every sample edge, because a synchroniser may take a
+change inside its setup window at either of two edges.
 
 ``gen_cases.py`` stops with an error if a test would depend on an outcome that
 the specification leaves open, other than a commit in the ambiguity window.
@@ -130,6 +157,20 @@
    * - ``multicast`` begins with the samples, events and pins of ``packets``
      - exact
      - ``scaling`` in place of ``packets``
+   * - Samples due after a fall in playout equal the pins without the fall,
+       and are quiet before the restarted stream plays
+     - exact
+     - the window one edge late or early
+   * - A pulse's lead places its fall and reads back from ``events.txt``
+     - exact
+     - a lead under 1.0 ns, a release within 1.0 ns of an edge
+   * - ``due.txt`` of ``reset_pulse`` re-read against the model
+     - exact
+     - one digit changed
+   * - ``reset_playout`` begins with the samples, events and pins of
+       ``reset_pulse``
+     - exact
+     - ``reset_core`` in place of ``reset_pulse``
 
 The end-to-end errors come mostly from the 5-bit rounding ahead of inverse
 stage 7. The largest seen was about 22 LSB, with an rms of about 6.5 LSB.
diff -ru a/model/fce_model.py b/model/fce_model.py
--- a/model/fce_model.py
+++ b/model/fce_model.py
@@ -430,6 +430,7 @@
 NOMINAL_PERIOD_PS = 8138
 CORE_PERIOD_PS = 1000
 PIN_DELAY_PS = 1000
+PIN_CLEARANCE_PS = 1000
 TAKE_PIPELINE_PS = 200 * CORE_PERIOD_PS
 RESET_ASSERT_PS = 10 * CORE_PERIOD_PS
 RESET_RELEASE_PS = 3 * CORE_PERIOD_PS
@@ -500,6 +501,7 @@
         self.blocks = 0
         self.epochs = []
         self.commits = []
+        self.due = []
         self.log = []
 
 
@@ -556,13 +558,35 @@
                 pin = event["pin"]
                 if open_start[pin] is not None:
                     raise ModelError(f"pulse on {pin} at edge {event['edge']} while the pin is low")
-                time = self.change_time(event["edge"])
-                intervals[pin].append((time, time + int(round(event["ns"] * 1000))))
+                time = self.pulse_time(event)
+                end = time + int(round(event["ns"] * 1000))
+                self.check_clearance(event, time, end)
+                intervals[pin].append((time, end))
         for pin, start in open_start.items():
             if start is not None:
                 intervals[pin].append((start, INFINITY))
         return intervals
 
+    def pulse_time(self, event):
+        """Fall of a pulse: at the change time, or <lead> ns before the sample edge of the event."""
+        lead = event.get("lead")
+        if lead is None:
+            return self.change_time(event["edge"])
+        lead_ps = int(round(lead * 1000))
+        if not PIN_CLEARANCE_PS <= lead_ps <= self.period - PIN_DELAY_PS:
+            raise ModelError(f"pulse at edge {event['edge']} falls {lead} ns before its edge, outside "
+                             f"{PIN_CLEARANCE_PS / 1000} to {(self.period - PIN_DELAY_PS) / 1000} ns")
+        return event["edge"] * self.period - lead_ps
+
+    def check_clearance(self, event, fall, rise):
+        # The synchronisers may take a pin change within their setup window at this edge or the next,
+        # and the pins would then be open for one edge, so a pulse keeps clear of every sample edge.
+        for time in (fall, rise):
+            phase = time % self.period
+            if phase < PIN_CLEARANCE_PS or phase > self.period - PIN_CLEARANCE_PS:
+                raise ModelError(f"pulse on {event['pin']} at edge {event['edge']} changes the pin "
+                                 f"{phase} ps after a sample edge, within {PIN_CLEARANCE_PS} ps of one")
+
     def build_epochs(self, intervals):
         merged = []
         for start, end in sorted(intervals["core_rst_n"] + intervals["sample_rst_n"]):
@@ -802,9 +826,10 @@
             settings[slot.index] = current
         return settings
 
-    def stream_outputs(self, epoch, settings):
-        """Receive blocks of one stream, shaped (count, PORTS, BLOCK)."""
-        stop = self.length if epoch.end_edge is None else min(epoch.end_edge, self.length)
+    def stream_outputs(self, epoch, settings, stop=None):
+        """Receive blocks of one stream up to edge <stop>, shaped (count, PORTS, BLOCK)."""
+        if stop is None:
+            stop = self.length if epoch.end_edge is None else min(epoch.end_edge, self.length)
         count = (stop - epoch.start_edge - self.latency + BLOCK - 1) // BLOCK
         count = max(0, min(count, len(epoch.slots)))
         blocks_real = np.zeros((count, STREAMS, BLOCK), dtype=np.int64)
@@ -856,6 +881,45 @@
         imag[care == 0] = 0
         return care, valid, real, imag, blocks
 
+    def due(self, chain, use_alt):
+        """The sample due on each port at the first UNSETTLED_EDGES edges after every fall of a reset pin.
+
+        The due sample is what the stream would have played at that edge had no pin fallen. Where no stream
+        would play, as before block 0 reaches the pins or after the window of an earlier fall, the due sample
+        is quiet: rx_valid low and zero data. Returns (edge, step, valid, real, imag), step 1 for the first
+        edge after the fall.
+        """
+        settings = self.settings_by_slot(chain, use_alt)
+        playing = {}
+        for epoch in self.epochs:
+            if epoch.start_edge is None or epoch.end_edge is None:
+                continue
+            stop = min(epoch.end_edge + UNSETTLED_EDGES, self.length)
+            out_real, out_imag = self.stream_outputs(epoch, settings, stop)
+            for edge in range(epoch.end_edge, stop):
+                frame, n = divmod(edge - epoch.start_edge - self.latency, BLOCK)
+                if 0 <= frame < len(out_real):
+                    playing[edge] = ((1,) * PORTS, tuple(int(value) for value in out_real[frame][:, n]),
+                                     tuple(int(value) for value in out_imag[frame][:, n]))
+        quiet = ((0,) * PORTS, (0,) * PORTS, (0,) * PORTS)
+        lines = []
+        for fall in self.falls:
+            if fall < 0:
+                continue
+            first = self.first_edge_after(fall)
+            went_quiet = False
+            for step in range(1, UNSETTLED_EDGES + 1):
+                edge = first + step - 1
+                if edge >= self.length:
+                    break
+                valid, real, imag = playing.get(edge, quiet)
+                if went_quiet and any(valid):
+                    raise ModelError(f"playout would begin at edge {edge}, within {UNSETTLED_EDGES} edges of "
+                                     f"a reset fall, where the pins may or may not show it")
+                went_quiet = went_quiet or not all(valid)
+                lines.append((edge, step, valid, real, imag))
+        return lines
+
     def check_stop(self):
         if self.stop_edge is None:
             return
@@ -882,9 +946,12 @@
         primary = self.pins(chain, False)
         self.result.expect = primary[:4]
         self.result.blocks = primary[4]
+        self.result.due = self.due(chain, False)
         if ambiguous:
             alternative = self.pins(chain, True)
             self.result.expect_alt = alternative[:4]
+            if self.due(chain, True) != self.result.due:
+                raise ModelError("an ambiguous commit changes a sample due after a reset fall")
         self.result.epochs = self.epochs
         return self.result
 
@@ -942,6 +1009,10 @@
     return [((field >> 33) & 1, (field >> 32) & 1, signed(field >> 16, 16), signed(field, 16)) for field in fields]
 
 
+def due_line(edge, step, valid, real, imag):
+    return f"{edge} {step} {expect_line([1] * PORTS, valid, real, imag)}"
+
+
 def format_events(events):
     lines = []
     for event in sorted(events, key=lambda item: item["edge"]):
@@ -952,7 +1023,8 @@
         elif kind == "level":
             lines.append(f"{edge} {event['pin']} {event['level']}")
         elif kind == "pulse":
-            lines.append(f"{edge} pulse {event['pin']} {event['ns']}")
+            lead = f" {event['lead']}" if event.get("lead") is not None else ""
+            lines.append(f"{edge} pulse {event['pin']} {event['ns']}{lead}")
         elif kind == "packet":
             lines.append(f"{edge} packet {len(event['beats'])} {event['gap']}")
             for tlast, data in event["beats"]:
@@ -979,8 +1051,11 @@
             events.append({"edge": edge, "kind": "period", "value": int(words[2])})
         elif words[1] in ("core_rst_n", "sample_rst_n"):
             events.append({"edge": edge, "kind": "level", "pin": words[1], "level": int(words[2])})
-        elif words[1] == "pulse":
-            events.append({"edge": edge, "kind": "pulse", "pin": words[2], "ns": float(words[3])})
+        elif words[1] == "pulse" and len(words) in (4, 5):
+            event = {"edge": edge, "kind": "pulse", "pin": words[2], "ns": float(words[3])}
+            if len(words) == 5:
+                event["lead"] = float(words[4])
+            events.append(event)
         elif words[1] == "packet":
             count, gap = int(words[2]), int(words[3])
             beats = []
diff -ru a/model/gen_cases.py b/model/gen_cases.py
--- a/model/gen_cases.py
+++ b/model/gen_cases.py
@@ -1,10 +1,10 @@
 #!/usr/bin/env python3
 """Testbench case generator.
 
-Writes tests/cases/<test>/ for every test: tx.hex, events.txt, expect.hex, meta.txt and, where a commit
-falls in the ambiguity window, expect_alt.hex. The expected pins come from model/fce_model.py. Run it
-from the repository root. An output folder and test names as arguments write only those tests there. The
-folders it writes are committed with it.
+Writes tests/cases/<test>/ for every test: tx.hex, events.txt, expect.hex, meta.txt, where a commit
+falls in the ambiguity window, expect_alt.hex, and where a reset pin falls, due.txt. The expected pins
+come from model/fce_model.py. Run it from the repository root. An output folder and test names as
+arguments write only those tests there. The folders it writes are committed with it.
 """
 
 import math
@@ -24,6 +24,21 @@
 RMS = 8192 * 10 ** (LEVEL_DBFS / 20) / math.sqrt(2)
 TAKE_EDGES = 28
 SETUP_START = 300
+PLAYED_EDGES = 40
+
+# Pulses of reset_playout: pin, width in ns, and lead of the fall before its sample edge in ns
+PLAYOUT_PULSES = (
+    ("core_rst_n", 0.016, 5.0),
+    ("sample_rst_n", 0.5, 4.0),
+    ("core_rst_n", 3, 6.0),
+    ("sample_rst_n", 13, 1.7),
+    ("core_rst_n", 13, 1.7),
+    ("sample_rst_n", 11, 6.8),
+    ("core_rst_n", 11, 6.8),
+    ("sample_rst_n", 5, 7.0),
+    ("core_rst_n", 30, 3.3),
+    ("sample_rst_n", 40, 2.2),
+)
 
 
 # Packets
@@ -113,8 +128,13 @@
     def level(self, edge, pin, value):
         self.events.append({"edge": edge, "kind": "level", "pin": pin, "level": value})
 
-    def pulse(self, edge, pin, ns):
-        self.events.append({"edge": edge, "kind": "pulse", "pin": pin, "ns": ns})
+    def pulse(self, edge, pin, ns, lead=None):
+        self.events.append({"edge": edge, "kind": "pulse", "pin": pin, "ns": ns, "lead": lead})
+
+    def first_edge_after_pulse(self, edge, ns, lead):
+        """The first sample edge after a pulse of <ns> that falls <lead> ns before edge <edge> rises."""
+        rise = edge * self.period - round(lead * 1000) + round(ns * 1000)
+        return rise // self.period + 1
 
     def packet(self, edge, beats, gap=0, ready=0):
         """Queue a packet; return the first edge after it has surely been sent, if the port is ready from <ready>."""
@@ -702,8 +722,45 @@
     return case
 
 
+def reset_playout():
+    case = reset_pulse()
+    case.name = "reset_playout"
+    prefix = case.length
+    case.extend(prefix + len(PLAYOUT_PULSES) * (model.LATENCY + 2 * model.BLOCK))
+    case.samples(prefix, case.length)
+    case.note(f"edges 0 to {prefix - 1} as in reset_pulse, random samples after them")
+
+    # Pulse one pin at a time while every port plays, and let playout resume before the next pulse. After a
+    # core pulse, one multicast fills every port and unicasts overwrite words 0 to 127 of ports 1 to 3, so
+    # that the ports differ and frame 0 already takes the commit.
+    fall = prefix + PLAYED_EDGES
+    for pin, width, lead in PLAYOUT_PULSES:
+        case.pulse(fall, pin, width, lead)
+        first = case.first_edge_after_pulse(fall, width, lead)
+        text = f"{width} ns pulse on {pin}, falling {lead} ns before edge {fall}"
+        if pin == "core_rst_n":
+            case.idle(first + 3, first + 4)
+            restart = first + 4
+            edge = case.multicast(first + 2, 0xF, channel(case.rng))
+            for port in (1, 2, 3):
+                edge = case.load(edge, port, channel(case.rng)[:128])
+            edge = case.clear_edge(edge, restart)
+            case.commit(edge, 0xF)
+            frame = case.frame_of(edge, restart)
+            text += (f"; tx_valid low at edge {first + 3} only, block 0 at edge {restart}; reload from edge "
+                     f"{first + 2}, commit 0xf at edge {edge} (frame {frame})")
+        else:
+            restart = first + 3
+            frame = 0
+            text += f"; block 0 at edge {restart}"
+        case.note(text)
+        fall = restart + model.LATENCY + model.BLOCK * frame + PLAYED_EDGES
+    case.truncate(fall)
+    return case
+
+
 TESTS = (workload, scaling, reset_core, reset_sample, reset_idle, commit_rules, commit_window,
-         clock_slow, clock_fast, reset_pulse, packets, saturation, multicast)
+         clock_slow, clock_fast, reset_pulse, packets, saturation, multicast, reset_playout)
 
 
 # Output files
@@ -745,6 +802,11 @@
         write_lines(alt_path, [f"// {stamp}"] + expect_lines(result.expect_alt))
     elif os.path.exists(alt_path):
         os.remove(alt_path)
+    due_path = os.path.join(folder, "due.txt")
+    if result.due:
+        write_lines(due_path, [f"# {stamp}"] + [model.due_line(*line) for line in result.due])
+    elif os.path.exists(due_path):
+        os.remove(due_path)
     meta = [f"# {stamp}", f"latency {model.LATENCY}", f"mac_latency {model.MAC_LATENCY}"]
     if "impulse_edge" in case.meta:
         impulse = case.meta["impulse_edge"]
@@ -770,9 +832,12 @@
         scenario = model.Scenario(case.tx_valid, case.tx_real, case.tx_imag, case.events, case.period)
         result = scenario.run()
         write_case(case, result, root)
-        alt = ", expect_alt.hex" if result.expect_alt is not None else ""
+        extra = ", expect_alt.hex" if result.expect_alt is not None else ""
+        if result.due:
+            playing = sum(1 for line in result.due if any(line[2]))
+            extra += f", {len(result.due)} edges due after reset falls ({playing} playing)"
         print(f"gen_cases: {case.name}: {case.length} edges, {result.beats} beats, "
-              f"{len(result.commits)} commits, {result.blocks} blocks{alt} ({time.time() - begun:.1f} s)")
+              f"{len(result.commits)} commits, {result.blocks} blocks{extra} ({time.time() - begun:.1f} s)")
         for line in result.log:
             print(f"gen_cases:   {line}")
     print(f"gen_cases: wrote {len(chosen)} tests to {root} in {time.time() - started:.1f} s")
diff -ru a/model/test_model.py b/model/test_model.py
--- a/model/test_model.py
+++ b/model/test_model.py
@@ -637,6 +637,67 @@
     return True, "after a core reset only the port that swapped a full set is nonzero"
 
 
+# Samples due after a reset fall
+
+def due_by_edge(result):
+    lines = {}
+    for edge, step, valid, real, imag in result.due:
+        lines.setdefault(edge, []).append((step, valid, real, imag))
+    return lines
+
+
+def check_due(lead, claimed_shift):
+    events, edge, _ = release_and_load()
+    events.append(commit_event(edge, 0xF))
+    start = 300
+    fall = start + model.LATENCY + model.BLOCK + 37
+    second = fall + 20
+    length = second + 40
+    scenario, _ = small_scenario(events, length, start)
+    steady = scenario.run()
+    _, steady_valid, steady_real, steady_imag = steady.expect
+    if steady.due:
+        return False, f"{len(steady.due)} samples due without a reset fall"
+
+    # a 13 ns sample pulse in playout, then a short one before the restarted stream plays
+    pulses = [{"edge": fall, "kind": "pulse", "pin": "sample_rst_n", "ns": 13.0, "lead": lead},
+              {"edge": second, "kind": "pulse", "pin": "sample_rst_n", "ns": 5.0}]
+    scenario, _ = small_scenario(events + pulses, length, start)
+    result = scenario.run()
+    due = due_by_edge(result)
+    if len(result.due) != 2 * model.UNSETTLED_EDGES:
+        return False, f"{len(result.due)} samples due after two falls"
+    for step in range(1, model.UNSETTLED_EDGES + 1):
+        edge = fall + claimed_shift + step - 1
+        want = (step,) + tuple(tuple(int(value) for value in pins[edge])
+                               for pins in (steady_valid, steady_real, steady_imag))
+        if not all(want[1]) or due.get(edge) != [want]:
+            return False, f"edge {edge}: due {due.get(edge)}, the stream without the pulse plays {want}"
+        edge = second + claimed_shift + step - 1
+        if due.get(edge) != [(step, (0,) * model.PORTS, (0,) * model.PORTS, (0,) * model.PORTS)]:
+            return False, f"edge {edge}: due {due.get(edge)} before the restarted stream plays, not quiet"
+    return True, (f"the three edges after a fall {lead} ns before edge {fall} are due what the stream plays "
+                  f"without it, and quiet before the restarted stream plays")
+
+
+def check_pulse_lead(lead, width):
+    events, edge, _ = release_and_load()
+    events.append(commit_event(edge, 0xF))
+    start = 300
+    fall = start + model.LATENCY + 41
+    pulse = {"edge": fall, "kind": "pulse", "pin": "sample_rst_n", "ns": width, "lead": lead}
+    line = model.format_events([pulse])[0]
+    if model.parse_events([line]) != [pulse]:
+        return False, f"'{line}' does not read back as the event"
+    scenario, _ = small_scenario(events + [pulse], fall + 60, start)
+    scenario.run()
+    release = fall * scenario.period - round(lead * 1000) + round(width * 1000)
+    first, second = scenario.epochs[0], scenario.epochs[1]
+    if first.end_edge != fall or second.first_edge != release // scenario.period + 1:
+        return False, f"stream ends at edge {first.end_edge} and is released before edge {second.first_edge}"
+    return True, f"'{line}' ends the stream at edge {fall} and releases it before edge {second.first_edge}"
+
+
 # Generated cases
 
 def read_case(folder):
@@ -684,7 +745,16 @@
                 return False, f"{name}.hex edge {edge} differs from the model"
     if meta.get("blocks") != result.blocks:
         return False, f"blocks {meta.get('blocks')}, model {result.blocks}"
-    return True, f"{length} edges, {result.blocks} blocks match the model"
+    due_path = os.path.join(folder, "due.txt")
+    if os.path.exists(due_path) != bool(result.due):
+        return False, "due.txt present where the model says otherwise"
+    if result.due:
+        with open(due_path) as handle:
+            lines = [line.strip() for line in handle if line.strip() and not line.startswith("#")]
+        if lines != [model.due_line(*line) for line in result.due]:
+            return False, "due.txt differs from the model"
+    due = f", {len(result.due)} samples due after reset falls" if result.due else ""
+    return True, f"{length} edges, {result.blocks} blocks{due} match the model"
 
 
 def decode_words(words):
@@ -760,6 +830,21 @@
     return folder
 
 
+def corrupted_due(root, folder):
+    source = os.path.join(root, "reset_pulse")
+    target = os.path.join(folder, "reset_pulse")
+    os.makedirs(target)
+    for name in os.listdir(source):
+        with open(os.path.join(source, name)) as handle:
+            lines = handle.readlines()
+        if name == "due.txt":
+            edge, step, word = lines[-2].split()
+            lines[-2] = f"{edge} {step} {word[:-1]}{'0' if word[-1] != '0' else '1'}\n"
+        with open(os.path.join(target, name), "w") as handle:
+            handle.writelines(lines)
+    return target
+
+
 def read_text(path):
     # a missing file gives empty text, which its check then fails
     if not os.path.exists(path):
@@ -800,14 +885,25 @@
     run_check("commit pending across a sample reset", check_reattach, (40,), (600,))
     run_check("two commits in a row", check_back_to_back, (1,), (700,))
     run_check("first commit after a core reset", check_core_reset_zero, (True,), (False,))
+    run_check("samples due after a reset fall", check_due, (1.7, 0), (1.7, 1))
+    run_check("samples due after a fall early in a sample time", check_due, (6.8, 0), (6.8, -1))
+    run_check("pulse with a lead before its edge", check_pulse_lead, (1.7, 13.0), (0.5, 13.0))
+    run_check("pulse edges clear of the sample edges", check_pulse_lead, (6.8, 11.0), (6.8, 6.5))
     run_check("workload pins against linear convolution", check_workload_file,
               (os.path.join(cases, "workload"), 0), (os.path.join(cases, "workload"), 1))
     with tempfile.TemporaryDirectory() as scratch:
         bad_root = corrupted_case(cases, scratch) if os.path.isdir(os.path.join(cases, "packets")) else scratch
         run_check("generated cases match the model", check_all_cases, (cases,), (bad_root,))
+    with tempfile.TemporaryDirectory() as scratch:
+        bad_case = corrupted_due(cases, scratch) if os.path.isdir(os.path.join(cases, "reset_pulse")) else scratch
+        run_check("due.txt of a case matches the model", check_case, (os.path.join(cases, "reset_pulse"),),
+                  (bad_case,))
     run_check("multicast case begins with the packets case", check_case_prefix,
               (os.path.join(cases, "packets"), os.path.join(cases, "multicast")),
               (os.path.join(cases, "scaling"), os.path.join(cases, "multicast")))
+    run_check("reset_playout case begins with the reset_pulse case", check_case_prefix,
+              (os.path.join(cases, "reset_pulse"), os.path.join(cases, "reset_playout")),
+              (os.path.join(cases, "reset_core"), os.path.join(cases, "reset_playout")))
 
     print(f"test_model: finished in {time.time() - started:.1f} s")
     print(f"{passed} passed, {failed} failed")
