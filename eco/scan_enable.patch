Release 1.4: the test enable of every clock gate is scan_en, so every gate is open while
the chains shift and follows its own enable in the capture cycle. test_mode keeps the
reset bypass and the chip enables of the SRAMs. Paths are relative to the repository,
and make applies the patch with patch -p1 to a copy of rtl/ in build/eco/rtl.

diff -u a/rtl/tcr.sv b/rtl/tcr.sv
--- a/rtl/tcr.sv
+++ b/rtl/tcr.sv
@@ -126,7 +126,7 @@
   tcr_req_port u_req_port (
     .clk(clk),
     .rst(rst),
-    .test_mode(test_mode),
+    .scan_en(scan_en),
     .cfg_valid(cfg_valid),
     .cfg_seamless(cfg_seamless),
     .cfg_lod_offset(cfg_lod_offset),
@@ -174,7 +174,7 @@
   tcr_write_path u_write_path (
     .clk(clk),
     .rst(rst),
-    .test_mode(test_mode),
+    .scan_en(scan_en),
     .coef_valid(coef_valid),
     .coef_ready(coef_ready),
     .coef_data(coef_data),
@@ -200,6 +200,7 @@
     .clk(clk),
     .rst(rst),
     .test_mode(test_mode),
+    .scan_en(scan_en),
     .read(bank_read),
     .read_head(read_head),
     .read_address(read_address),
@@ -214,7 +215,7 @@
   tcr_crossbar u_crossbar (
     .clk(clk),
     .rst(rst),
-    .test_mode(test_mode),
+    .scan_en(scan_en),
     .issue(issue),
     .issue_word(head_word),
     .read_data(read_data),
@@ -225,7 +226,7 @@
   tcr_operand_buffer u_operand_buffer (
     .clk(clk),
     .rst(rst),
-    .test_mode(test_mode),
+    .scan_en(scan_en),
     .in_valid(xbar_valid),
     .in_data(xbar_data),
     .op_take(op_take),
@@ -237,7 +238,7 @@
   tcr_datapath u_datapath (
     .clk(clk),
     .rst(rst),
-    .test_mode(test_mode),
+    .scan_en(scan_en),
     .adv(adv),
     .op_valid(op_valid),
     .op_data(op_data),
@@ -252,7 +253,7 @@
   tcr_east_port u_east_port (
     .clk(clk),
     .rst(rst),
-    .test_mode(test_mode),
+    .scan_en(scan_en),
     .push(res_push),
     .push_data(push_data),
     .adv(adv),
@@ -303,7 +304,7 @@
   tcr_core_regs u_core_regs (
     .clk(clk),
     .rst(rst),
-    .test_mode(test_mode),
+    .scan_en(scan_en),
     .mode_error(mode_error),
     .nonfinite(res_push & res_nonfinite),
     .replay_count(replay_count),
diff -u a/rtl/tcr_bank_station.sv b/rtl/tcr_bank_station.sv
--- a/rtl/tcr_bank_station.sv
+++ b/rtl/tcr_bank_station.sv
@@ -4,6 +4,7 @@
   input  logic clk,
   input  logic rst,
   input  logic test_mode,
+  input  logic scan_en,
   input  logic read,
   input  logic read_head,
   input  logic [ADDR_W-1:0] read_address,
@@ -48,7 +49,7 @@
   tcr_clock_gate u_address_gate (
     .clk(clk),
     .enable(read_head | write_head),
-    .test_enable(test_mode),
+    .test_enable(scan_en),
     .gclk(address_clk)
   );
 
@@ -59,7 +60,7 @@
   tcr_clock_gate u_data_gate (
     .clk(clk),
     .enable(write_head),
-    .test_enable(test_mode),
+    .test_enable(scan_en),
     .gclk(data_clk)
   );
 
@@ -71,7 +72,7 @@
   tcr_clock_gate u_sram_gate (
     .clk(clk),
     .enable(enable_q | rst),
-    .test_enable(test_mode),
+    .test_enable(scan_en),
     .gclk(sram_clk)
   );
 
@@ -99,7 +100,7 @@
   tcr_clock_gate u_read_gate (
     .clk(clk),
     .enable(pending_q),
-    .test_enable(test_mode),
+    .test_enable(scan_en),
     .gclk(read_clk)
   );
 
diff -u a/rtl/tcr_core_regs.sv b/rtl/tcr_core_regs.sv
--- a/rtl/tcr_core_regs.sv
+++ b/rtl/tcr_core_regs.sv
@@ -1,7 +1,7 @@
 module tcr_core_regs (
   input  logic        clk,
   input  logic        rst,
-  input  logic        test_mode,
+  input  logic        scan_en,
   input  logic        mode_error,
   input  logic        nonfinite,
   input  logic [1:0]  replay_count,
@@ -90,7 +90,7 @@
   tcr_clock_gate u_cfg_gate (
     .clk(clk),
     .enable(cfg_take | rst),
-    .test_enable(test_mode),
+    .test_enable(scan_en),
     .gclk(cfg_clk)
   );
 
@@ -177,12 +177,11 @@
   end
 
   // Each counter clocks only when it counts. The registers of this unit keep their load
-  // conditions, because test_mode opens every gate and they must hold their values
-  // through it.
+  // conditions as well, so that they hold their values while scan_en opens every gate.
   tcr_clock_gate u_quads_gate (
     .clk(clk),
     .enable(sent_q | rst),
-    .test_enable(test_mode),
+    .test_enable(scan_en),
     .gclk(quads_clk)
   );
 
@@ -197,7 +196,7 @@
   tcr_clock_gate u_replays_gate (
     .clk(clk),
     .enable((replay_count != 2'd0) | rst),
-    .test_enable(test_mode),
+    .test_enable(scan_en),
     .gclk(replays_clk)
   );
 
@@ -212,7 +211,7 @@
   tcr_clock_gate u_stalls_gate (
     .clk(clk),
     .enable(stall_q | rst),
-    .test_enable(test_mode),
+    .test_enable(scan_en),
     .gclk(stalls_clk)
   );
 
@@ -242,7 +241,7 @@
   tcr_clock_gate u_snap_gate (
     .clk(clk),
     .enable(snap_take),
-    .test_enable(test_mode),
+    .test_enable(scan_en),
     .gclk(snap_clk)
   );
 
diff -u a/rtl/tcr_crossbar.sv b/rtl/tcr_crossbar.sv
--- a/rtl/tcr_crossbar.sv
+++ b/rtl/tcr_crossbar.sv
@@ -3,7 +3,7 @@
 (
   input  logic clk,
   input  logic rst,
-  input  logic test_mode,
+  input  logic scan_en,
   input  logic issue,
   input  logic [ISSUE_W-1:0] issue_word,
   input  logic [BANKS*ENTRY_W-1:0] read_data,
@@ -52,7 +52,7 @@
     tcr_clock_gate u_gate (
       .clk(clk),
       .enable(stage_load[stage]),
-      .test_enable(test_mode),
+      .test_enable(scan_en),
       .gclk(stage_clk[stage])
     );
   end
diff -u a/rtl/tcr_datapath.sv b/rtl/tcr_datapath.sv
--- a/rtl/tcr_datapath.sv
+++ b/rtl/tcr_datapath.sv
@@ -1,7 +1,7 @@
 module tcr_datapath (
   input  logic                          clk,
   input  logic                          rst,
-  input  logic                          test_mode,
+  input  logic                          scan_en,
   input  logic                          adv,
   input  logic                          op_valid,
   input  logic [tcr_pkg::OPERAND_W-1:0] op_data,
@@ -69,49 +69,49 @@
   tcr_clock_gate u_gate_operand (
     .clk(clk),
     .enable(op_take || rst),
-    .test_enable(test_mode),
+    .test_enable(scan_en),
     .gclk(clk_operand)
   );
 
   tcr_clock_gate u_gate_ahead (
     .clk(clk),
     .enable(ahead_enable || rst),
-    .test_enable(test_mode),
+    .test_enable(scan_en),
     .gclk(clk_ahead)
   );
 
   tcr_clock_gate u_gate_array (
     .clk(clk),
     .enable(array_enable || rst),
-    .test_enable(test_mode),
+    .test_enable(scan_en),
     .gclk(clk_array)
   );
 
   tcr_clock_gate u_gate_recip (
     .clk(clk),
     .enable(recip_enable || rst),
-    .test_enable(test_mode),
+    .test_enable(scan_en),
     .gclk(clk_recip)
   );
 
   tcr_clock_gate u_gate_multiply (
     .clk(clk),
     .enable(multiply_enable || rst),
-    .test_enable(test_mode),
+    .test_enable(scan_en),
     .gclk(clk_multiply)
   );
 
   tcr_clock_gate u_gate_back (
     .clk(clk),
     .enable(back_enable || rst),
-    .test_enable(test_mode),
+    .test_enable(scan_en),
     .gclk(clk_back)
   );
 
   tcr_clock_gate u_gate_lod (
     .clk(clk),
     .enable(lod_enable || rst),
-    .test_enable(test_mode),
+    .test_enable(scan_en),
     .gclk(clk_lod)
   );
 
@@ -408,7 +408,7 @@
   ) u_collect (
     .clk(clk),
     .rst(rst),
-    .test_mode(test_mode),
+    .scan_en(scan_en),
     .advance(adv),
     .lod_valid(multiply_valid[MULTIPLY_DEPTH-1]),
     .lod_last(product_last),
diff -u a/rtl/tcr_east_port.sv b/rtl/tcr_east_port.sv
--- a/rtl/tcr_east_port.sv
+++ b/rtl/tcr_east_port.sv
@@ -1,7 +1,7 @@
 module tcr_east_port (
   input  logic         clk,
   input  logic         rst,
-  input  logic         test_mode,
+  input  logic         scan_en,
   input  logic         push,
   input  logic [287:0] push_data,
   output logic         adv,
@@ -37,7 +37,7 @@
   tcr_clock_gate u_out_gate (
     .clk(clk),
     .enable(out_load | rst),
-    .test_enable(test_mode),
+    .test_enable(scan_en),
     .gclk(out_clock)
   );
 
@@ -63,7 +63,7 @@
   tcr_clock_gate u_skid_gate (
     .clk(clk),
     .enable(push | rst),
-    .test_enable(test_mode),
+    .test_enable(scan_en),
     .gclk(skid_clock)
   );
 
diff -u a/rtl/tcr_operand_buffer.sv b/rtl/tcr_operand_buffer.sv
--- a/rtl/tcr_operand_buffer.sv
+++ b/rtl/tcr_operand_buffer.sv
@@ -3,7 +3,7 @@
 (
   input  logic clk,
   input  logic rst,
-  input  logic test_mode,
+  input  logic scan_en,
   input  logic in_valid,
   input  logic [OPERAND_W-1:0] in_data,
   input  logic op_take,
@@ -57,7 +57,7 @@
     tcr_clock_gate u_gate (
       .clk(clk),
       .enable(push && tail_ptr == 2'(entry)),
-      .test_enable(test_mode),
+      .test_enable(scan_en),
       .gclk(entry_clk)
     );
 
diff -u a/rtl/tcr_quad_collect.sv b/rtl/tcr_quad_collect.sv
--- a/rtl/tcr_quad_collect.sv
+++ b/rtl/tcr_quad_collect.sv
@@ -5,7 +5,7 @@
 ) (
   input  logic                  clk,
   input  logic                  rst,
-  input  logic                  test_mode,
+  input  logic                  scan_en,
   input  logic                  advance,
   // multiplier outputs, which are the LOD inputs
   input  logic                  lod_valid,
@@ -39,7 +39,7 @@
   tcr_clock_gate u_valid_gate (
     .clk(clk),
     .enable((advance && (lod_valid || quad_valid)) || rst),
-    .test_enable(test_mode),
+    .test_enable(scan_en),
     .gclk(valid_clk)
   );
 
@@ -56,7 +56,7 @@
   tcr_clock_gate u_fields_gate (
     .clk(clk),
     .enable(advance && lod_valid),
-    .test_enable(test_mode),
+    .test_enable(scan_en),
     .gclk(fields_clk)
   );
 
@@ -73,7 +73,7 @@
     tcr_clock_gate u_gate (
       .clk(clk),
       .enable(advance && lod_valid && lod_beat == BEAT_W'(BEAT) && (!lod_replay || lod_flag[LANE])),
-      .test_enable(test_mode),
+      .test_enable(scan_en),
       .gclk(pixel_clk)
     );
 
@@ -89,7 +89,7 @@
   tcr_clock_gate u_tag_gate (
     .clk(clk),
     .enable(advance && result_valid && !result_replay),
-    .test_enable(test_mode),
+    .test_enable(scan_en),
     .gclk(tag_clk)
   );
 
@@ -103,7 +103,7 @@
     tcr_clock_gate u_gate (
       .clk(clk),
       .enable(advance && result_valid && !result_replay && result_beat == BEAT_W'(beat)),
-      .test_enable(test_mode),
+      .test_enable(scan_en),
       .gclk(beat_clk[beat])
     );
   end
diff -u a/rtl/tcr_req_port.sv b/rtl/tcr_req_port.sv
--- a/rtl/tcr_req_port.sv
+++ b/rtl/tcr_req_port.sv
@@ -3,7 +3,7 @@
 (
   input  logic clk,
   input  logic rst,
-  input  logic test_mode,
+  input  logic scan_en,
   input  logic cfg_valid,
   input  logic cfg_seamless,
   input  logic [7:0] cfg_lod_offset,
@@ -107,7 +107,7 @@
   tcr_clock_gate u_reg_gate (
     .clk(clk),
     .enable(accept),
-    .test_enable(test_mode),
+    .test_enable(scan_en),
     .gclk(reg_clk)
   );
 
@@ -167,7 +167,7 @@
     tcr_clock_gate u_gate (
       .clk(clk),
       .enable(load && tail_ptr == 1'(entry)),
-      .test_enable(test_mode),
+      .test_enable(scan_en),
       .gclk(entry_clk)
     );
 
diff -u a/rtl/tcr_write_path.sv b/rtl/tcr_write_path.sv
--- a/rtl/tcr_write_path.sv
+++ b/rtl/tcr_write_path.sv
@@ -3,7 +3,7 @@
 (
   input  logic clk,
   input  logic rst,
-  input  logic test_mode,
+  input  logic scan_en,
   input  logic coef_valid,
   output logic coef_ready,
   input  logic [COEF_W-1:0] coef_data,
@@ -78,7 +78,7 @@
   tcr_clock_gate u_north_gate (
     .clk(clk),
     .enable(accept),
-    .test_enable(test_mode),
+    .test_enable(scan_en),
     .gclk(north_clk)
   );
 
@@ -148,7 +148,7 @@
     tcr_clock_gate u_gate (
       .clk(clk),
       .enable(move && tail_ptr == 2'(entry)),
-      .test_enable(test_mode),
+      .test_enable(scan_en),
       .gclk(entry_clk)
     );
 
