# ------------------------------------------------------------------------------
# rtl.patch: early-flush watermark on the frozen RTL
# ------------------------------------------------------------------------------
diff -ruN a/rtl/msp_apb.sv b/rtl/msp_apb.sv
--- a/rtl/msp_apb.sv
+++ b/rtl/msp_apb.sv
@@ -72,6 +72,7 @@
   logic access;
   logic offset_valid;
   logic write_clear;
+  logic write_ctrl;
   logic write_phase;
   logic write_phase_q;
   logic pin_low_q;
@@ -83,6 +84,7 @@
   assign access       = apb_psel & apb_penable & apb_pready;
   assign offset_valid = (apb_paddr[1:0] == 2'b00) && (apb_paddr <= ADDR_STRAY_COUNT);
   assign write_clear  = access & apb_pwrite & (apb_paddr == ADDR_CLEAR_COLOR);
+  assign write_ctrl   = access & apb_pwrite & (apb_paddr == ADDR_CTRL);
 
   // presetn falls asynchronously. When it falls close to the edge that ends
   // a write, the register's flops may each see it differently, so the write
@@ -106,14 +108,19 @@
 
   logic [31:0] clear_colour_q;
   logic [31:0] clear_colour_next;
+  logic [3:0]  watermark_q;
+  logic [3:0]  watermark_next;
 
   assign clear_colour_next = write_clear ? apb_pwdata : clear_colour_q;
+  assign watermark_next    = write_ctrl ? apb_pwdata[3:0] : watermark_q;
 
   always_ff @(posedge pclk) begin
     if (prst) begin
       clear_colour_q <= '0;
+      watermark_q    <= '0;
     end else begin
       clear_colour_q <= clear_colour_next;
+      watermark_q    <= watermark_next;
     end
   end
 
@@ -130,19 +137,19 @@
   ) u_cfg_cdc (
     .pclk       (pclk),
     .prst       (prst),
-    .value      (clear_colour_q),
-    .update     (write_clear),
-    .hold       (launch_hold),
-    .clk        (clk),
-    .rst        (rst),
-    .cfg_data   (cfg_clear_colour),
-    .cfg_load   (cfg_load),
-    .cfg_loaded (cfg_loaded_int)
+    .value         (clear_colour_q),
+    .update        (write_clear | write_ctrl),
+    .hold          (launch_hold),
+    .watermark     (watermark_q),
+    .clk           (clk),
+    .rst           (rst),
+    .cfg_data      (cfg_clear_colour),
+    .cfg_watermark (cfg_watermark),
+    .cfg_load      (cfg_load),
+    .cfg_loaded    (cfg_loaded_int)
   );
 
-  // The watermark field is reserved in this revision
-  assign cfg_watermark = 4'd0;
-  assign cfg_loaded    = cfg_loaded_int;
+  assign cfg_loaded = cfg_loaded_int;
 
   assign status_clk = {cfg_loaded_int, stat_flush_req, stat_state, stat_stray_count, stat_flush_count, stat_tile_count};
 
@@ -177,7 +184,7 @@
   always_comb begin
     case (apb_paddr)
       ADDR_ID:          read_value = ID_VALUE;
-      ADDR_CTRL:        read_value = 32'd0;
+      ADDR_CTRL:        read_value = {28'd0, watermark_q};
       ADDR_CLEAR_COLOR: read_value = clear_colour_q;
       ADDR_STATUS:      read_value = {26'd0, snap_cfg_loaded, snap_flush_req, 1'b0, snap_state};
       ADDR_TILE_COUNT:  read_value = {16'd0, snap_tile_count};
diff -ruN a/rtl/msp_cfg_cdc.sv b/rtl/msp_cfg_cdc.sv
--- a/rtl/msp_cfg_cdc.sv
+++ b/rtl/msp_cfg_cdc.sv
@@ -11,11 +11,13 @@
   input  logic [WIDTH-1:0] value,
   input  logic             update,
   input  logic             hold,
+  input  logic [3:0]       watermark,
 
   // clk side
   input  logic             clk,
   input  logic             rst,
   output logic [WIDTH-1:0] cfg_data,
+  output logic [3:0]       cfg_watermark,
   output logic             cfg_load,
   output logic             cfg_loaded
 );
@@ -29,7 +31,7 @@
   logic             resend_q;
   logic             resend_sync;
   logic             req_q;
-  logic [WIDTH:0]   held_q;
+  logic [WIDTH+4:0] held_q;
   logic             pending_q;
   logic             outstanding;
   logic             send_due;
@@ -86,9 +88,10 @@
   end
 
   // Held value, tagged with the resend toggle that it answers
+  // The watermark sits above the tag, so the bits below keep their places.
   always_ff @(posedge pclk) begin
     if (launch) begin
-      held_q <= {resend_sync, value};
+      held_q <= {watermark, resend_sync, value};
     end
   end
 
@@ -98,7 +101,7 @@
 
   logic             req_sync;
   logic             load;
-  logic [WIDTH:0]   cfg_q;
+  logic [WIDTH+4:0] cfg_q;
   logic             loaded_q;
   logic             due_q;
   logic             unanswered;
@@ -170,8 +173,9 @@
     end
   end
 
-  assign cfg_data   = cfg_q[WIDTH-1:0];
-  assign cfg_load   = accepted;
-  assign cfg_loaded = cfg_loaded_q;
+  assign cfg_data      = cfg_q[WIDTH-1:0];
+  assign cfg_watermark = cfg_q[WIDTH+4:WIDTH+1];
+  assign cfg_load      = accepted;
+  assign cfg_loaded    = cfg_loaded_q;
 
 endmodule
diff -ruN a/rtl/msp_free_total.sv b/rtl/msp_free_total.sv
--- a/rtl/msp_free_total.sv
+++ b/rtl/msp_free_total.sv
@@ -0,0 +1,56 @@
+// -----------------------------------------------------------------------------
+// msp_free_total.sv  Sum of the four bank free-slot counts
+// -----------------------------------------------------------------------------
+
+module msp_free_total (
+  input  logic [3:0][6:0] bank_free,
+  output logic [8:0]      total
+);
+
+  // Two carry-save layers of the kit's full adders reduce the four counts to
+  // two words before one add. Synthesis maps the plain four-operand add at
+  // about twice the cells, and this sum is part of an ECO with a cell limit.
+  // A full adder with every input inverted gives true outputs, so the second
+  // layer takes the first layer's inverted outputs as they are.
+  logic [6:0] layer1_sum_n;
+  logic [6:0] layer1_carry_n;
+  logic [6:0] layer2_carry_in;
+  logic [6:0] count3_n;
+  logic [6:0] layer2_sum;
+  logic [6:0] layer2_carry;
+
+  // ===========================================================================
+  // Layer 1: banks 0 to 2
+  // ===========================================================================
+  for (genvar bit_index = 0; bit_index < 7; bit_index++) begin : g_layer1
+    msp_full_adder u_add (
+      .a           (bank_free[0][bit_index]),
+      .b           (bank_free[1][bit_index]),
+      .carry_in    (bank_free[2][bit_index]),
+      .sum_n       (layer1_sum_n[bit_index]),
+      .carry_out_n (layer1_carry_n[bit_index])
+    );
+  end
+
+  // ===========================================================================
+  // Layer 2: bank 3, on inverted inputs
+  // ===========================================================================
+  assign count3_n        = ~bank_free[3];
+  assign layer2_carry_in = {layer1_carry_n[5:0], 1'b1};
+
+  for (genvar bit_index = 0; bit_index < 7; bit_index++) begin : g_layer2
+    msp_full_adder u_add (
+      .a           (layer1_sum_n[bit_index]),
+      .b           (layer2_carry_in[bit_index]),
+      .carry_in    (count3_n[bit_index]),
+      .sum_n       (layer2_sum[bit_index]),
+      .carry_out_n (layer2_carry[bit_index])
+    );
+  end
+
+  // ===========================================================================
+  // Total
+  // ===========================================================================
+  assign total = 9'(layer2_sum) + {1'b0, layer2_carry, 1'b0} + {1'b0, ~layer1_carry_n[6], 7'd0};
+
+endmodule
diff -ruN a/rtl/msp_full_adder.sv b/rtl/msp_full_adder.sv
--- a/rtl/msp_full_adder.sv
+++ b/rtl/msp_full_adder.sv
@@ -0,0 +1,22 @@
+// -----------------------------------------------------------------------------
+// msp_full_adder.sv  Full adder cell of the kit
+// -----------------------------------------------------------------------------
+
+module msp_full_adder (
+  input  logic a,
+  input  logic b,
+  input  logic carry_in,
+  output logic sum_n,
+  output logic carry_out_n
+);
+
+  // The cell gives both outputs inverted
+  FAx1_ASAP7_75t_L u_fa (
+    .A   (a),
+    .B   (b),
+    .CI  (carry_in),
+    .SN  (sum_n),
+    .CON (carry_out_n)
+  );
+
+endmodule
diff -ruN a/rtl/msp_stamp_assign.sv b/rtl/msp_stamp_assign.sv
--- a/rtl/msp_stamp_assign.sv
+++ b/rtl/msp_stamp_assign.sv
@@ -38,6 +38,7 @@
   output logic         s3_free,
   output logic         s3_issue,
   output logic         exhausted,
+  output logic [8:0]   free_slots,
 
   // Stamp sent back to S1 by the replay, with its applied lanes masked off
   output logic [31:0]  s3_replay_cov,
@@ -185,6 +186,12 @@
     end
   end
 
+  // Pool total for the watermark
+  msp_free_total u_free_total (
+    .bank_free (free_count_q),
+    .total     (free_slots)
+  );
+
   // The mirrored decision must agree with the allocator's outcome
   always_ff @(posedge clk) begin
     if (!rst && s3_issue) begin
diff -ruN a/rtl/msp_tile_ctrl.sv b/rtl/msp_tile_ctrl.sv
--- a/rtl/msp_tile_ctrl.sv
+++ b/rtl/msp_tile_ctrl.sv
@@ -8,6 +8,7 @@
 
   // Configuration
   input  logic [31:0] cfg_clear_colour,
+  input  logic [3:0]  cfg_watermark,
   input  logic        cfg_loaded,
 
   // Tile scheduler
@@ -18,6 +19,7 @@
   input  logic        exhausted,
   input  logic        last_commit,
   input  logic        drained,
+  input  logic [8:0]  free_slots,
 
   // Stamp pipeline control
   output logic        accept_en,
@@ -80,6 +82,7 @@
   logic [15:0] stray_count_q;
 
   logic        in_accumulate;
+  logic        watermark_low;
   logic        acked;
   logic        request_set;
   logic        pass_end;
@@ -91,8 +94,11 @@
   // ==========================================================================
   // An acknowledge counts only against a request that is already high, so
   // one that meets the exhaustion cycle leaves the new request standing.
+  // The watermark is ignored at the commit of st_last, because the final
+  // pass starts at that edge and would run with the request open.
   assign in_accumulate = (phase_q == ACCUMULATE);
-  assign request_set   = in_accumulate & exhausted;
+  assign watermark_low = free_slots[8:4] < {1'b0, cfg_watermark};
+  assign request_set   = in_accumulate & (exhausted | (watermark_low & ~last_commit));
   assign acked         = ts_flush_ack & flush_req_q;
 
   always_ff @(posedge clk) begin
diff -ruN a/rtl/msp_top.sv b/rtl/msp_top.sv
--- a/rtl/msp_top.sv
+++ b/rtl/msp_top.sv
@@ -54,11 +54,10 @@
   logic [31:0] cfg_clear_colour;
   logic        cfg_loaded;
 
-  // The watermark is reserved in this revision, INIT waits on the level of
-  // cfg_loaded rather than the load pulse, and tile control follows the
-  // engine's done pulse rather than its busy level.
-  /* verilator lint_off UNUSEDSIGNAL */
+  // INIT waits on the level of cfg_loaded rather than the load pulse, and
+  // tile control follows the engine's done pulse rather than its busy level.
   logic [3:0]  cfg_watermark;
+  /* verilator lint_off UNUSEDSIGNAL */
   logic        cfg_load;
   logic        resolve_busy;
   /* verilator lint_on UNUSEDSIGNAL */
@@ -154,6 +153,7 @@
   logic         s3_free;
   logic         s3_issue;
   logic         exhausted;
+  logic [8:0]   free_slots;
   logic [31:0]  s3_replay_cov;
   logic         s3_replay_last;
   logic         pass_last;
@@ -240,12 +240,14 @@
     .clk              (clk),
     .rst              (rst),
     .cfg_clear_colour (cfg_clear_colour),
+    .cfg_watermark    (cfg_watermark),
     .cfg_loaded       (cfg_loaded),
     .ts_flush_ack     (ts_flush_ack),
     .flush_req_q      (flush_req_q),
     .exhausted        (exhausted),
     .last_commit      (last_commit),
     .drained          (~s4_valid & ~s5_valid),
+    .free_slots       (free_slots),
     .accept_en        (accept_en),
     .pop_en           (pop_en),
     .run              (run),
@@ -406,6 +408,7 @@
     .s3_free             (s3_free),
     .s3_issue            (s3_issue),
     .exhausted           (exhausted),
+    .free_slots          (free_slots),
     .s3_replay_cov       (s3_replay_cov),
     .s3_replay_last      (s3_replay_last),
     .pass_last           (pass_last),
