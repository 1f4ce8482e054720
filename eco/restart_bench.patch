diff -ru a/tb/README.rst b/tb/README.rst
--- a/tb/README.rst
+++ b/tb/README.rst
@@ -10,14 +10,15 @@
 
 Some things that the specification fixes cannot be seen at the pins: the
 spectrum-to-accumulator latency of each partition, the writes of the
-transmit block buffers and the timing of the partitions' restart ports.
-``tb/fce_probes.sv`` binds probes for these into ``fce_top`` and into
-every ``fce_rx``, ``channel_mac`` and input buffer macro, and leaves the
-results in the package ``fce_tb_probes``, which ``fce_tb`` judges at the end
-of the run. The sign-off bench must not reach inside the design, because it
-also runs on netlists, so the probes are built only into a second copy of the
-bench. A build without them reports that it has no probe and judges the
-rest as before.
+transmit block buffers, the timing of the partitions' restart ports and the
+writes of each output FIFO while its write side is held clear.
+``tb/fce_probes.sv`` binds probes for these into ``fce_top`` and into every
+``fce_rx``, ``channel_mac``, ``output_fifo`` and input buffer macro, and
+leaves the results in the package ``fce_tb_probes``, which ``fce_tb`` judges
+at the end of the run. The sign-off bench must not reach inside the design,
+because it also runs on netlists, so the probes are built only into a second
+copy of the bench. A build without them reports that it has no probe and
+judges the rest as before.
 
 Running the tests
 =================
@@ -34,6 +35,14 @@
 
     signoff run signoff/fce_top.toml --only mutants
 
+The configuration of release 1.4's partition, ``signoff/fce_rx_eco.toml``,
+reads its cases from ``build/eco2/tests/cases``. It runs ``multicast`` in
+place of ``packets`` and ``reset_playout`` in place of ``reset_pulse``,
+because a bench may have no more than twelve runs. Each of the two cases
+begins with the one it replaces, edge for edge. Its ``[[extra_bench]]`` adds
+``tb/fce_probes.sv`` for ``workload``, ``reset_core``, ``reset_sample`` and
+``reset_playout``.
+
 You can also build it by hand from the project's root and run one test::
 
     files=$(python3 -c "import json; print(' '.join(json.load(open('design.json'))['files']))")
@@ -88,6 +97,13 @@
        so the FIFOs run empty while the ports play.
    * - ``reset_pulse``
      - Short pulses on each reset pin
+   * - ``reset_playout``
+     - ``reset_pulse``, then ten pulses on one pin at a time while all four
+       ports play: ``core_rst_n`` for 16 ps, 3 ns, 13 ns, 11 ns and 30 ns,
+       and ``sample_rst_n`` for 0.5 ns, 13 ns, 11 ns, 5 ns and 40 ns, falling
+       1.7 to 7.0 ns before a sample edge. Each core pulse is followed by a
+       reload of every port and a commit that frame 0 takes, and playout
+       resumes for 40 samples before the next pulse.
    * - ``packets``
      - Packet format corner cases: unknown opcodes, missing or early
        ``s_axis_tlast``, ignored bits, beats past the last word and gaps in
@@ -111,10 +127,15 @@
 simulator's ordering of two events at one instant. A ``stop core_clk`` event
 holds ``core_clk`` low from the change time of its edge to the end of the run.
 
-The transmit pins and both reset pins change 1.0 ns after each sample edge,
-so the next edge is the first to sample them. The first beat of a packet is
-driven at that same change time, so the first core clock edge after it can
-accept the beat. Later beats change in the middle of the core clock cycle. A
+Both reset pins start high and fall 0.1 ns into the run, before the first
+core clock edge, so that the reset synchronisers see a falling edge from any
+start state; the cases' events at edge 0 leave them alone. After that, the
+transmit pins and both reset pins change 1.0 ns after each sample edge,
+so the next edge is the first to sample them. A ``pulse`` event may give a
+lead in ns as its last field (``7412 pulse sample_rst_n 13 1.7``), and the
+pin then falls that long before the event's edge, which is still the first
+edge after the fall. The first beat of a packet is driven at the change
+time, so the first core clock edge after it can accept the beat. Later beats change in the middle of the core clock cycle. A
 beat is held until it is accepted, and the gap that the case gives is left with
 ``s_axis_tvalid`` low. ``scan_en``,
 ``test_mode`` and ``scan_in`` are held low.
@@ -132,6 +153,15 @@
        ``rx*_q`` of the port equal ``expect.hex``. Where the case has
        ``expect_alt.hex``, each port must match one of the two files over
        the whole test.
+   * - Receive pins after a reset fall
+     - At the first three sample edges after either reset pin falls, each
+       port shows the sample that ``due.txt`` gives for that edge with
+       ``rx*_valid`` high, or ``rx*_valid`` low and zero data. Once quiet, a
+       port stays quiet up to the third edge. ``expect.hex`` has its care
+       bits clear at these edges, and from the fourth edge on it gives the
+       quiet pins. A case in which a pin falls must have ``due.txt``, and
+       every edge in the file must follow a fall that the bench drove. The
+       run prints the outcome of each fall and the totals.
    * - Receive timing
      - The receive pins change only at a rising edge of ``sample_clk``.
    * - Ready in reset
@@ -176,6 +206,11 @@
      - With the probes built in, the ``core_restart_n`` port of every
        partition is low after the second ``core_clk`` edge after either
        reset pin falls, as *Caminha-FCE interface* gives it.
+   * - Output FIFO clear
+     - With the probes built in, no output FIFO is written at a ``core_clk``
+       edge at which its write side is held clear by the read side's
+       restart, seen through two flops. The clear wins, so such a word
+       would be lost.
    * - Coverage of the case
      - At least ``blocks`` complete blocks of valid samples are checked on
        every port, and some sample is checked in every test.
@@ -183,6 +218,12 @@
 A case file that is missing, too short, too long or holds a line that cannot
 be read fails the run.
 
+``due.txt`` holds one line for each of the three edges after each fall: the
+edge, its place after the fall (1 to 3) and the four ports' samples in the
+format of ``expect.hex``. The model gives the sample that the stream would
+have played at that edge had the pin not fallen, and a quiet sample where
+no stream would play.
+
 Figures
 =======
 
diff -ru a/tb/fce_probes.sv b/tb/fce_probes.sv
--- a/tb/fce_probes.sv
+++ b/tb/fce_probes.sv
@@ -180,3 +180,37 @@
   .core_clk       (core_clk),
   .core_restart_n (core_restart_n)
 );
+
+// The output FIFO's write side is held clear while it sees the read side's
+// restart, and the overlap-add must write nothing then, because the clear
+// wins and the word would be lost.
+module fifo_clear_probe (
+  input logic core_clk,
+  input logic write,
+  input logic clear_n
+);
+  int port = -1;
+
+  initial begin
+    port = fce_tb_probes::index_after($sformatf("%m"), "u_rx");
+    fce_tb_probes::fifo_probes++;
+  end
+
+  always @(posedge core_clk) begin
+    if (write) fce_tb_probes::fifo_writes++;
+    if (!clear_n) fce_tb_probes::fifo_clear_cycles++;
+    if (write && !clear_n) begin
+      fce_tb_probes::fifo_clear_writes++;
+      if (fce_tb_probes::fifo_clear_writes <= 4) begin
+        $display("fce_tb: error: port %0d output FIFO written at %.3f ns while its write side is held clear", port,
+                 $realtime);
+      end
+    end
+  end
+endmodule
+
+bind output_fifo fifo_clear_probe u_clear_probe (
+  .core_clk (core_clk),
+  .write    (write),
+  .clear_n  (read_restart_seen_n)
+);
diff -ru a/tb/fce_tb.sv b/tb/fce_tb.sv
--- a/tb/fce_tb.sv
+++ b/tb/fce_tb.sv
@@ -19,6 +19,10 @@
   int restart_probes = 0;
   int restart_checks = 0;
   int restart_errors = 0;
+  int fifo_probes = 0;
+  int fifo_writes = 0;
+  int fifo_clear_cycles = 0;
+  int fifo_clear_writes = 0;
 
   // Find a name in a hierarchical path, and the digit that follows it
   function automatic int position_of(string path, string name);
@@ -52,6 +56,7 @@
   localparam real DRIVE_DELAY = 1.0;
   localparam string FILE_NAMES [2] = '{"expect.hex", "expect_alt.hex"};
   localparam real CORE_FIRST_EDGE = 0.35;
+  localparam int UNSETTLED_EDGES = 3;
 
   // Put every sample clock edge half a picosecond off the picosecond grid, so that no sample edge or pin change
   // falls in the same time step as a core clock edge and the order of the two never depends on the simulator.
@@ -60,8 +65,8 @@
   // Ports
   logic core_clk = 1'b0;
   logic sample_clk = 1'b0;
-  logic core_rst_n = 1'b0;
-  logic sample_rst_n = 1'b0;
+  logic core_rst_n = 1'b1;
+  logic sample_rst_n = 1'b1;
   logic [112:0] tx_word = '0;
   logic [63:0] s_axis_tdata = '0;
   logic s_axis_tvalid = 1'b0;
@@ -134,8 +139,27 @@
   bit pin_event_core [$];
   bit pin_event_pulse [$];
   real pin_event_value [$];
+  real pin_event_lead [$];
   int pin_event_next = 0;
 
+  // Samples due after a reset fall, by edge, with a mask of the steps after the fall that the file gives
+  bit has_due = 1'b0;
+  int due_lines = 0;
+  logic [135:0] due_words [int];
+  int due_steps [int];
+  int due_used [int];
+
+  // Falls of the reset pins, and the first edge after each
+  realtime fall_times [$];
+  int window_first [$];
+  int window_quiet [$];
+  int window_played [$];
+  int window_wrong [$];
+  int falls_seen = 0;
+  int unsettled_checks = 0;
+  int unsettled_played = 0;
+  int unsettled_quiet = 0;
+
   // Packets, in file order
   int packet_edge [$];
   int packet_first_beat [$];
@@ -210,6 +234,7 @@
     int tlast;
     int fields;
     real width;
+    real lead_time;
     logic [63:0] data;
     byte lead;
 
@@ -243,16 +268,21 @@
           pin_event_core.push_back(word == "core_rst_n");
           pin_event_pulse.push_back(1'b0);
           pin_event_value.push_back(real'(value));
+          pin_event_lead.push_back(-1.0);
         end
       end else if (word == "pulse") begin
+        // An optional fifth field puts the fall that many ns before the event's edge.
         fields = $sscanf(line, "%d %s %s %f", edge_index, word, pin, width);
-        if (fields != 4 || (pin != "core_rst_n" && pin != "sample_rst_n") || width <= 0.0) begin
+        if (fields == 4 && $sscanf(line, "%d %s %s %f %f", edge_index, word, pin, width, lead_time) == 5) fields = 5;
+        if (fields < 4 || (pin != "core_rst_n" && pin != "sample_rst_n") || width <= 0.0 ||
+            (fields == 5 && (lead_time < DRIVE_DELAY || lead_time > period_ps / 1000.0 - DRIVE_DELAY))) begin
           fail($sformatf("bad pulse event: %s", line));
         end else begin
           pin_event_edge.push_back(edge_index);
           pin_event_core.push_back(pin == "core_rst_n");
           pin_event_pulse.push_back(1'b1);
           pin_event_value.push_back(width);
+          pin_event_lead.push_back(fields == 5 ? lead_time : -1.0);
         end
       end else if (word == "packet") begin
         fields = $sscanf(line, "%d %s %d %d", edge_index, word, beats, gap);
@@ -360,12 +390,47 @@
     end
   endtask
 
+  // Read due.txt, which a case without a reset fall may leave out
+  task automatic read_due();
+    string path = {case_folder, "/due.txt"};
+    string line;
+    int file;
+    int edge_index;
+    int step;
+    logic [135:0] word;
+    byte lead;
+
+    file = $fopen(path, "r");
+    if (file == 0) return;
+    has_due = 1'b1;
+    while ($fgets(line, file) > 0) begin
+      line = trimmed(line);
+      lead = first_character(line);
+      if (lead == 0 || lead == "#") continue;
+      if ($sscanf(line, "%d %d %h", edge_index, step, word) != 3 || step < 1 || step > UNSETTLED_EDGES ||
+          edge_index < 0 || edge_index >= edge_count) begin
+        fail($sformatf("unparsed line in due.txt: %s", line));
+        continue;
+      end
+      if (due_steps.exists(edge_index)) begin
+        if (due_words[edge_index] != word) fail($sformatf("due.txt gives two samples for edge %0d", edge_index));
+        due_steps[edge_index] |= 1 << step;
+      end else begin
+        due_steps[edge_index] = 1 << step;
+        due_used[edge_index] = 0;
+      end
+      due_words[edge_index] = word;
+      due_lines++;
+    end
+    $fclose(file);
+  endtask
+
   task automatic load_case();
     if (!$value$plusargs("test=%s", test_name)) begin
       fail("no +test=<name> given");
       return;
     end
-    case_folder = {"build/eco/tests/cases/", test_name};
+    case_folder = {"build/eco2/tests/cases/", test_name};
     read_events();
     read_meta();
     if (edge_count < 2 || edge_count > MAX_EDGES) begin
@@ -373,12 +438,14 @@
       return;
     end
     read_vectors();
+    read_due();
     sample_period = period_ps / 1000.0;
     fce_tb_probes::sample_period = sample_period;
     first_sample_edge = (period_ps / 2) / 1000.0 + SAMPLE_OFFSET;
     $display("fce_tb: test %s, %0d sample edges of %0d ps, %0d packets, %0d pin events", test_name, edge_count, period_ps,
              packet_edge.size(), pin_event_edge.size());
     if (has_alt) $display("fce_tb: the case gives two reference files, and each port may follow either");
+    if (has_due) $display("fce_tb: due.txt gives %0d edges after reset falls", due_lines);
     if (core_stop_edge >= 0) begin
       $display("fce_tb: core_clk stops at %.3f ns (edge %0d)", core_stop_time(), core_stop_edge);
     end
@@ -402,6 +469,20 @@
     end
   end
 
+  // Both reset pins start high and fall at RESET_FALL, before the first
+  // core_clk edge, so that the reset synchronisers' asynchronous assert sees
+  // a falling edge from any start state, as the pin's low level acts in
+  // silicon. Held low from time zero, they saw no edge in a gate simulation
+  // from the all-ones state, and the resets then took hold one sample edge
+  // late. This fall is the start of the run, not a reset fall that the
+  // checks after a fall count.
+  localparam real RESET_FALL = 0.1;
+  initial begin
+    #(RESET_FALL);
+    core_rst_n = 1'b0;
+    sample_rst_n = 1'b0;
+  end
+
   // Sample clock, from period_ps
   initial begin
     wait (loaded);
@@ -414,24 +495,31 @@
     end
   end
 
+  // Set one reset pin, noting each fall
+  task automatic drive_reset(bit is_core, bit level);
+    if (!level && (is_core ? core_rst_n : sample_rst_n)) fall_times.push_back($realtime);
+    if (is_core) core_rst_n = level;
+    else sample_rst_n = level;
+  endtask
+
   // Drive the reset pins for one edge
   task automatic apply_pin_events(int edge_index);
     while (pin_event_next < pin_event_edge.size() && pin_event_edge[pin_event_next] == edge_index) begin
       automatic bit is_core = pin_event_core[pin_event_next];
       automatic real value = pin_event_value[pin_event_next];
+      automatic real lead_time = pin_event_lead[pin_event_next];
       if (!pin_event_pulse[pin_event_next]) begin
-        if (is_core) core_rst_n = value != 0.0;
-        else sample_rst_n = value != 0.0;
+        drive_reset(is_core, value != 0.0);
       end else begin
         fork
           automatic bit pulse_core = is_core;
           automatic real pulse_width = value;
+          automatic real pulse_wait = lead_time < 0.0 ? 0.0 : sample_edge_time(edge_index) - lead_time - $realtime;
           begin
-            if (pulse_core) core_rst_n = 1'b0;
-            else sample_rst_n = 1'b0;
+            if (pulse_wait > 0.0) #(pulse_wait);
+            drive_reset(pulse_core, 1'b0);
             #(pulse_width);
-            if (pulse_core) core_rst_n = 1'b1;
-            else sample_rst_n = 1'b1;
+            drive_reset(pulse_core, 1'b1);
           end
         join_none
       end
@@ -479,6 +567,77 @@
     last_check_time = $realtime;
   endtask
 
+  // At the first three edges after a reset pin falls, each port shows the sample due with rx_valid high, or is
+  // quiet (rx_valid low and zero data), and once quiet it stays quiet.
+  task automatic check_unsettled(int edge_index);
+    while (fall_times.size() > 0 && fall_times[0] < sample_edge_time(edge_index)) begin
+      void'(fall_times.pop_front());
+      falls_seen++;
+      if (!has_due) continue;
+      window_first.push_back(edge_index);
+      window_quiet.push_back(0);
+      window_played.push_back(0);
+      window_wrong.push_back(0);
+    end
+
+    for (int w = 0; w < window_first.size(); w++) begin
+      int step = edge_index - window_first[w] + 1;
+      logic [135:0] due;
+      if (step > UNSETTLED_EDGES) continue;
+      if (!due_steps.exists(edge_index) || (due_steps[edge_index] & (1 << step)) == 0) begin
+        fail($sformatf("due.txt gives no sample for edge %0d, %0d after a reset fall", edge_index, step));
+        continue;
+      end
+      due = due_words[edge_index];
+      due_used[edge_index] |= 1 << step;
+      for (int r = 0; r < 4; r++) begin
+        logic [32:0] seen = {rx_valid[r], rx_i[r], rx_q[r]};
+        logic [32:0] wanted = due[34 * r +: 33];
+        unsettled_checks++;
+        if (seen == '0) begin
+          unsettled_quiet++;
+          window_quiet[w] |= 1 << r;
+        end else if ((window_quiet[w] & (1 << r)) != 0) begin
+          window_wrong[w]++;
+          fail($sformatf("port %0d played valid %0d i %0d q %0d at edge %0d, %0d after a reset fall, after going quiet",
+                         r, seen[32], $signed(seen[31:16]), $signed(seen[15:0]), edge_index, step));
+        end else if (wanted[32] && seen == wanted) begin
+          unsettled_played++;
+          window_played[w]++;
+        end else begin
+          window_wrong[w]++;
+          fail($sformatf("port %0d at edge %0d, %0d after a reset fall: due valid %0d i %0d q %0d, got valid %0d i %0d q %0d",
+                         r, edge_index, step, wanted[32], $signed(wanted[31:16]), $signed(wanted[15:0]),
+                         seen[32], $signed(seen[31:16]), $signed(seen[15:0])));
+        end
+      end
+    end
+
+    while (window_first.size() > 0 && edge_index - window_first[0] + 1 >= UNSETTLED_EDGES) begin
+      $display("fce_tb: reset fall before edge %0d: of %0d port samples, %0d due, %0d quiet, %0d wrong", window_first[0],
+               4 * UNSETTLED_EDGES, window_played[0], 4 * UNSETTLED_EDGES - window_played[0] - window_wrong[0],
+               window_wrong[0]);
+      void'(window_first.pop_front());
+      void'(window_quiet.pop_front());
+      void'(window_played.pop_front());
+      void'(window_wrong.pop_front());
+    end
+  endtask
+
+  // Every fall has its due samples, and every due sample its fall
+  task automatic check_unsettled_totals();
+    if (falls_seen > 0 && !has_due) fail($sformatf("%0d reset pin falls, and the case has no due.txt", falls_seen));
+    foreach (due_steps[e]) begin
+      if (due_steps[e] != due_used[e]) begin
+        fail($sformatf("due.txt gives edge %0d where the bench saw no reset fall in the three edges before", e));
+      end
+    end
+    if (falls_seen > 0 || has_due) begin
+      $display("fce_tb: %0d port checks at the three edges after %0d reset falls: %0d showed the sample due, %0d were quiet",
+               unsettled_checks, falls_seen, unsettled_played, unsettled_quiet);
+    end
+  endtask
+
   function automatic int blocks_checked();
     int lowest = checked_valid[0];
     for (int r = 1; r < 4; r++) begin
@@ -726,6 +885,22 @@
     end
   endtask
 
+  // Output FIFO writes while its write side is held clear
+  task automatic check_fifo_clear();
+    if (fce_tb_probes::fifo_probes == 0) begin
+      $display("fce_tb: no output FIFO probe in this build");
+      return;
+    end
+    if (fce_tb_probes::fifo_probes != 4) begin
+      fail($sformatf("%0d output FIFO probes, one for each of the 4 ports expected", fce_tb_probes::fifo_probes));
+    end
+    $display("fce_tb: output FIFOs: %0d writes, %0d core cycles with the write side held clear, %0d writes in them",
+             fce_tb_probes::fifo_writes, fce_tb_probes::fifo_clear_cycles, fce_tb_probes::fifo_clear_writes);
+    if (fce_tb_probes::fifo_clear_writes != 0) begin
+      fail($sformatf("%0d output FIFO writes while the write side was held clear", fce_tb_probes::fifo_clear_writes));
+    end
+  endtask
+
   // Check the figures that the model gives and that the run measures
   task automatic check_figures();
     if (meta_mac_latency != SPEC_MAC_LATENCY) begin
@@ -811,6 +986,8 @@
 
       check_buffer_writes();
       check_restart_ports();
+      check_fifo_clear();
+      check_unsettled_totals();
       check_figures();
       $display("fce_tb: test %s, %0d sample edges, %0d blocks checked, %0d errors", test_name, edge_count, blocks_checked(),
                errors);
@@ -843,6 +1020,7 @@
         @(posedge sample_clk);
         #(DRIVE_DELAY);
         check_outputs(k);
+        check_unsettled(k);
         if (k + 1 < edge_count) begin
           tx_word = tx_lines[k + 1][112:0];
           apply_pin_events(k + 1);
