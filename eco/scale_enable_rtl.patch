--- a/rtl/control_registers.sv
+++ b/rtl/control_registers.sv
@@ -6,7 +6,9 @@
 // pixel side together, and releases the core side first once the pixel side
 // has answered. ready is the AND of every condition that lets pixels in.
 
-module control_registers (
+module control_registers #(
+  parameter int SCALES = 4
+) (
   input  logic        clk,
   input  logic        rst_n,
 
@@ -28,6 +30,7 @@
   output logic [15:0] pad_value,
   output logic [7:0]  cfar_scale,
   output logic [7:0]  score_floor,
+  output logic [SCALES-1:0] scale_enable,
 
   output logic        table_wr_req,
   output logic [8:0]  table_wr_addr,
@@ -88,6 +91,7 @@
   logic [15:0] pad_value_reg;
   logic [7:0]  cfar_scale_reg;
   logic [7:0]  score_floor_reg;
+  logic [SCALES-1:0] scale_enable_reg;
   logic        table_wr_req_reg;
   logic [8:0]  table_wr_addr_reg;
   logic [15:0] table_wr_data_reg;
@@ -166,6 +170,7 @@
       pad_value_reg   <= 16'd0;
       cfar_scale_reg  <= 8'd64;
       score_floor_reg <= 8'd16;
+      scale_enable_reg <= '1;
     end else if (execute && command_write) begin
       if (command_address == 15'h0003) begin
         pad_value_reg <= command_data;
@@ -176,6 +181,9 @@
       if (command_address == 15'h0005) begin
         score_floor_reg <= command_data[7:0];
       end
+      if (command_address == 15'h000E) begin
+        scale_enable_reg <= command_data[SCALES-1:0];
+      end
     end
   end
 
@@ -305,6 +313,7 @@
       15'h000B: read_data = {6'd0, bist_result};
       15'h000C: read_data = events_count;
       15'h000D: read_data = cut_lines;
+      15'h000E: read_data = 16'(scale_enable_reg);
       default:  read_data = 16'd0;
     endcase
   end
@@ -314,6 +323,7 @@
   assign pad_value     = pad_value_reg;
   assign cfar_scale    = cfar_scale_reg;
   assign score_floor   = score_floor_reg;
+  assign scale_enable  = scale_enable_reg;
   assign table_wr_req  = table_wr_req_reg;
   assign table_wr_addr = table_wr_addr_reg;
   assign table_wr_data = table_wr_data_reg;
--- a/rtl/mandrel_core.sv
+++ b/rtl/mandrel_core.sv
@@ -90,6 +90,7 @@
   logic [15:0] pad_value;
   logic [7:0]  cfar_scale;
   logic [7:0]  score_floor;
+  logic [GAUSSIANS-2:0] scale_enable;
   logic        table_wr_req;
   logic [8:0]  table_wr_addr;
   logic [15:0] table_wr_data;
@@ -448,6 +449,7 @@
 
   // Normalizer and detector
   logic [GAUSSIANS-2:0][7:0] score;
+  logic [GAUSSIANS-2:0]      score_enable;
   logic                      score_valid;
   logic                      score_first;
   logic                      score_inside;
@@ -478,7 +480,9 @@
     .table_wr_addr(table_wr_addr),
     .table_wr_data(table_wr_data),
     .table_wr_done(table_wr_done),
+    .scale_enable (scale_enable),
     .score        (score),
+    .score_enable (score_enable),
     .score_valid  (score_valid),
     .score_first  (score_first),
     .score_inside (score_inside),
@@ -501,6 +505,7 @@
     .scan_en     (scan_en),
     .pipe_clear  (pipe_clear),
     .score       (score),
+    .score_enable(score_enable),
     .score_valid (score_valid),
     .score_first (score_first),
     .score_inside(score_inside),
@@ -636,7 +641,9 @@
     .ring_alive     (ring_alive)
   );
 
-  control_registers u_control_registers (
+  control_registers #(
+    .SCALES(GAUSSIANS - 1)
+  ) u_control_registers (
     .clk            (core_clk),
     .rst_n          (core_rst_n),
     .command_valid  (command_valid),
@@ -655,6 +662,7 @@
     .pad_value      (pad_value),
     .cfar_scale     (cfar_scale),
     .score_floor    (score_floor),
+    .scale_enable   (scale_enable),
     .table_wr_req   (table_wr_req),
     .table_wr_addr  (table_wr_addr),
     .table_wr_data  (table_wr_data),
--- a/rtl/noise_normalizer.sv
+++ b/rtl/noise_normalizer.sv
@@ -20,7 +20,9 @@
   input  logic [8:0]                  table_wr_addr,
   input  logic [15:0]                 table_wr_data,
   output logic                        table_wr_done,
+  input  logic [GAUSSIANS-2:0]        scale_enable,
   output logic [GAUSSIANS-2:0][7:0]   score,
+  output logic [GAUSSIANS-2:0]        score_enable,
   output logic                        score_valid,
   output logic                        score_first,
   output logic                        score_inside,
@@ -197,6 +199,16 @@
     end
   end
 
+  // The enables change only on the edge that registers a line's column 0,
+  // so every line is decided with one value.
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      score_enable <= '1;
+    end else if (stage_valid[2] && stage_first[2]) begin
+      score_enable <= scale_enable;
+    end
+  end
+
   clock_gate u_part_gate (
     .clk(clk),
     .enable(stage_valid[1]),
--- a/rtl/scale_max.sv
+++ b/rtl/scale_max.sv
@@ -7,6 +7,7 @@
   input  logic                       scan_en,
   input  logic                       pipe_clear,
   input  logic [GAUSSIANS-2:0][7:0]  score,
+  input  logic [GAUSSIANS-2:0]       score_enable,
   input  logic                       score_valid,
   input  logic                       score_first,
   input  logic                       score_inside,
@@ -17,17 +18,23 @@
   output logic                       best_inside
 );
 
+  logic [GAUSSIANS-2:0][7:0] enabled_score;
   logic [GAUSSIANS-2:0][7:0] running_score;
   logic [GAUSSIANS-2:0][1:0] running_scale;
   logic                      best_clk;
 
+  // A disabled scale counts as 0.
+  for (genvar s = 0; s < GAUSSIANS - 1; s++) begin : g_enable
+    assign enabled_score[s] = score_enable[s] ? score[s] : 8'd0;
+  end
+
   // A later scale wins only when strictly larger.
-  assign running_score[0] = score[0];
+  assign running_score[0] = enabled_score[0];
   assign running_scale[0] = 2'd0;
 
   for (genvar s = 1; s < GAUSSIANS - 1; s++) begin : g_compare
-    assign running_score[s] = (score[s] > running_score[s - 1]) ? score[s] : running_score[s - 1];
-    assign running_scale[s] = (score[s] > running_score[s - 1]) ? 2'(s) : running_scale[s - 1];
+    assign running_score[s] = (enabled_score[s] > running_score[s - 1]) ? enabled_score[s] : running_score[s - 1];
+    assign running_scale[s] = (enabled_score[s] > running_score[s - 1]) ? 2'(s) : running_scale[s - 1];
   end
 
   clock_gate u_best_gate (
