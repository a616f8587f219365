--- a/rtl/control_registers.sv
+++ b/rtl/control_registers.sv
@@ -58,10 +58,10 @@
 
   localparam logic [15:0] CHIP_ID = 16'h4D46;
 
-  // The write side clears one pix_clk period after its acknowledge rises, and
-  // that clear needs a few more core cycles to cross back. We hold the read
-  // side this many cycles after the acknowledge, which covers pix_clk periods
-  // up to about 50 ns.
+  // From release 1.6 the acknowledge rises on the pix_clk edge that clears
+  // the write pointer. The pointer crosses through synchronisers of its own,
+  // which can resolve a cycle after the acknowledge's, so we hold the read
+  // side this many cycles after the acknowledge.
   localparam int SETTLE_CYCLES = 8;
 
   typedef enum logic [1:0] {
--- a/rtl/pixel_capture.sv
+++ b/rtl/pixel_capture.sv
@@ -5,8 +5,8 @@
 // and caught on the next rising edge together with a copy of a. One period
 // later we push the pair if the synchronised ready allows it and the FIFO has
 // room, and count it as dropped otherwise. The pipeline-reset request clears
-// the write side while it is high, and its synchronised copy is the
-// acknowledge.
+// the write side while it is high, and the acknowledge follows it one edge
+// later, once the write pointer is 0.
 
 module pixel_capture (
   input  logic        pix_clk,
@@ -38,6 +38,7 @@
   logic        pair_b_start_reg;
   logic        ready_sync;
   logic        req_sync;
+  logic        pipe_ack_reg;
   logic        accept;
   logic        pair_valid;
   logic        drop;
@@ -100,8 +101,19 @@
     .q    (req_sync)
   );
 
+  // The acknowledge is taken on the edge that clears the write pointer, so
+  // the core never releases the read side before the pointer is 0, however
+  // long the pix_clk period (release 1.6).
+  always_ff @(posedge pix_clk or negedge rst_n) begin
+    if (!rst_n) begin
+      pipe_ack_reg <= 1'b0;
+    end else begin
+      pipe_ack_reg <= req_sync;
+    end
+  end
+
   assign wr_clear = req_sync;
-  assign pipe_ack = req_sync;
+  assign pipe_ack = pipe_ack_reg;
 
   // accept decision
   assign accept     = ready_sync & ~req_sync;
