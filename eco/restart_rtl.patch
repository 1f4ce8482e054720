diff -ru a/rtl/fce_rx.sv b/rtl/fce_rx.sv
--- a/rtl/fce_rx.sv
+++ b/rtl/fce_rx.sv
@@ -165,7 +165,6 @@
     .WIDTH (2 * RX_WIDTH + 1)
   ) u_fifo (
     .core_clk         (core_clk),
-    .core_restart_n   (registered_core_restart_n),
     .sample_clk       (sample_clk),
     .sample_restart_n (registered_sample_restart_n),
     .scan_en          (scan_en),
diff -ru a/rtl/output_fifo.sv b/rtl/output_fifo.sv
--- a/rtl/output_fifo.sv
+++ b/rtl/output_fifo.sv
@@ -4,7 +4,6 @@
   parameter int WIDTH = 33
 ) (
   input  logic             core_clk,
-  input  logic             core_restart_n,
   input  logic             sample_clk,
   input  logic             sample_restart_n,
   input  logic             scan_en,
@@ -23,16 +22,32 @@
     gray = value ^ (value >> 1);
   endfunction
 
-  // write side
+  // Write side. It clears its pointers while it sees the read side's
+  // restart through two flops, not at the core's own restart: when a reset
+  // pin falls, the core restart comes first and the read side pops on until
+  // its restart arrives, so the write side keeps the words and the Gray
+  // pointer that the read side still reads. The overlap-add's last write is
+  // at the first edge of the core restart, and its first after the restart
+  // comes a block later, once the read side's restart has ended and been
+  // seen here.
   logic [POINTER_WIDTH-1:0] write_pointer;
   logic [POINTER_WIDTH-1:0] write_gray;
   logic [POINTER_WIDTH-1:0] write_next;
   logic [POINTER_WIDTH-1:0] read_gray_seen;
+  logic                     read_restart_seen_n;
 
   assign write_next = write_pointer + POINTER_WIDTH'(1);
 
+  synchronizer #(
+    .WIDTH (1)
+  ) u_restart_sync (
+    .clk      (core_clk),
+    .data_in  (sample_restart_n),
+    .data_out (read_restart_seen_n)
+  );
+
   always_ff @(posedge core_clk) begin
-    if (!core_restart_n) begin
+    if (!read_restart_seen_n) begin
       write_pointer <= '0;
       write_gray <= '0;
     end else if (write) begin
@@ -43,7 +58,8 @@
 
   assign full = (write_gray == {~read_gray_seen[POINTER_WIDTH-1:POINTER_WIDTH-2], read_gray_seen[POINTER_WIDTH-3:0]});
 
-  // entries
+  // Entries, written only by a write. They have no reset, and the read side
+  // reads an entry only once the synchronised write pointer has passed it.
   logic [DEPTH-1:0][WIDTH-1:0] entry;
 
   for (genvar k = 0; k < DEPTH; k++) begin : g_entry
@@ -52,7 +68,7 @@
 
     clock_gate u_gate (
       .clk       (core_clk),
-      .enable    ((write & (write_pointer[POINTER_WIDTH-2:0] == 3'(k))) | ~core_restart_n),
+      .enable    (write & (write_pointer[POINTER_WIDTH-2:0] == 3'(k))),
       .scan_en   (scan_en),
       .gated_clk (entry_clk)
     );
