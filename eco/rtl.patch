--- a/rtl/packet_parser.sv
+++ b/rtl/packet_parser.sv
@@ -20,6 +20,7 @@
 
   localparam int WORD_WIDTH = $clog2(COEF_WORDS);
   localparam int PORT_WIDTH = $clog2(PORTS);
+  localparam logic [3:0] OPCODE_MULTICAST = 4'd4;
 
   localparam logic [CONFIG_ADDRESS_WIDTH-1:0] INV_SCALE_ADDRESS =
     {1'b1, (CONFIG_ADDRESS_WIDTH - 5)'(0), PART_REG_INV_SCALE};
@@ -48,7 +49,8 @@
   logic                  decode_clk;
   logic                  decode_enable;
   logic                  coefficient_active;
-  logic [PORT_WIDTH-1:0] coefficient_port;
+  logic                  multicast_header;
+  logic [PORTS-1:0]      destination;
   logic [WORD_WIDTH:0]   word_address;
   logic [PORTS-1:0]      swap_bits;
   logic [PORTS-1:0]      swap_select;
@@ -94,7 +96,8 @@
   // decode the header
   assign opcode = beat_data[63:60];
   assign register_address = beat_data[39:32];
-  assign coefficient_header = beat_valid & beat_header & (opcode == OPCODE_COEFFICIENT);
+  assign multicast_header = opcode == OPCODE_MULTICAST;
+  assign coefficient_header = beat_valid & beat_header & ((opcode == OPCODE_COEFFICIENT) | multicast_header);
   assign register_header = beat_valid & beat_header & (opcode == OPCODE_REGISTER);
   assign commit_header = beat_valid & beat_header & (opcode == OPCODE_COMMIT);
 
@@ -121,7 +124,7 @@
       fwd_scale <= FWD_SCALE_RESET;
     end else begin
       if (beat_valid && beat_header)
-        coefficient_active <= (opcode == OPCODE_COEFFICIENT) & ~beat_last;
+        coefficient_active <= ((opcode == OPCODE_COEFFICIENT) | multicast_header) & ~beat_last;
       else if (beat_valid)
         coefficient_active <= coefficient_active & ~beat_last;
 
@@ -135,9 +138,10 @@
     end
   end
 
+  // one partition for a unicast header, the header's mask for a multicast
   always_ff @(posedge decode_clk) begin
     if (coefficient_header) begin
-      coefficient_port <= beat_data[56 +: PORT_WIDTH];
+      destination <= multicast_header ? beat_data[48 +: PORTS] : PORTS'(1) << beat_data[56 +: PORT_WIDTH];
       word_address <= {1'b0, beat_data[32 +: WORD_WIDTH]};
     end else if (coefficient_write) begin
       word_address <= word_address + 1'b1;
@@ -156,7 +160,7 @@
     else if (inverse_write)
       config_valid <= '1;
     else if (coefficient_write)
-      config_valid <= PORTS'(1) << coefficient_port;
+      config_valid <= destination;
     else
       config_valid <= '0;
   end
