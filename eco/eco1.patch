diff --git a/rtl/xtc.v b/rtl/xtc.v
index 7f51e5d..bd26ced 100644
--- a/rtl/xtc.v
+++ b/rtl/xtc.v
@@ -69,6 +69,8 @@ module xtc #(
     wire [3*TAPS*10-1:0]   s2_opnd;
     wire                   s4_valid;
     wire [2:0]             s4_flags;
+    // diffusion enable, the CTRL register (ECO 1)
+    wire                   diffuse;
     wire [71:0]            s4_sum;
     wire [71:0]            s4_carry;
 
@@ -116,7 +118,8 @@ module xtc #(
         .tap_map        (tap_map),
         .coef_wr_en     (coef_wr_en),
         .coef_wr_addr   (coef_wr_addr),
-        .coef_wr_data   (coef_wr_data)
+        .coef_wr_data   (coef_wr_data),
+        .diffuse        (diffuse)
     );
 
     xtc_phase u_phase (
@@ -178,6 +181,7 @@ module xtc #(
         .coef_wr_en   (coef_wr_en),
         .coef_wr_addr (coef_wr_addr),
         .coef_wr_data (coef_wr_data),
+        .diffuse      (diffuse),
         .s2_valid     (s2_valid),
         .s2_flags     (s2_flags),
         .s2_opnd      (s2_opnd),
@@ -191,6 +195,7 @@ module xtc #(
         .clk           (clk),
         .rst_n         (rst_sync_n),
         .scan_en       (scan_en),
+        .diffuse       (diffuse),
         .s4_valid      (s4_valid),
         .s4_flags      (s4_flags),
         .s4_sum        (s4_sum),
diff --git a/rtl/xtc_cdiff.v b/rtl/xtc_cdiff.v
index d1de74e..4ebc15e 100644
--- a/rtl/xtc_cdiff.v
+++ b/rtl/xtc_cdiff.v
@@ -10,6 +10,7 @@ module xtc_cdiff (
     input             rst_n,
     /* verilator lint_on SYNCASYNCNET */
     input             scan_en,
+    input             diffuse,
     input             s4_valid,
     input      [2:0]  s4_flags,
     input      [71:0] s4_sum,
@@ -325,6 +326,18 @@ module xtc_cdiff (
         end
     end
 
+    // Clear select of the left term. s5_sol also marks the output's first
+    // pixel, so the select has a register of its own, set on every pixel
+    // while diffusion is off (ECO 1). No gate enters the S6 loop.
+    reg s5_clear_left;
+
+    always @(posedge clk or negedge rst_n) begin
+        if (!rst_n)
+            s5_clear_left <= 1'b0;
+        else
+            s5_clear_left <= (s4_valid & s4_sol) | ~diffuse;
+    end
+
     // ======================================================================
     // S6: left residue, clamp and saturation
     // ======================================================================
@@ -339,7 +352,7 @@ module xtc_cdiff (
             localparam RESIDUE = 8*(2 - lane);
             localparam PIXEL   = 10*(2 - lane);
 
-            wire [6:0]         left_half    = s5_sol ? 7'd0 : left_half_q[7*(2 - lane) +: 7];
+            wire [6:0]         left_half    = s5_clear_left ? 7'd0 : left_half_q[7*(2 - lane) +: 7];
             wire signed [12:0] level        = {s5_level[12*lane + 11], s5_level[12*lane +: 12]};
             wire signed [12:0] left_term    = {{6{left_half[6]}}, left_half};
             wire signed [12:0] value        = level + left_term;
diff --git a/rtl/xtc_mac.v b/rtl/xtc_mac.v
index deddd1e..94c8f38 100644
--- a/rtl/xtc_mac.v
+++ b/rtl/xtc_mac.v
@@ -16,6 +16,7 @@ module xtc_mac #(
     /* verilator lint_off UNUSEDSIGNAL */
     input  [329:0]         coef_wr_data,
     /* verilator lint_on UNUSEDSIGNAL */
+    input                  diffuse,
     input                  s2_valid,
     input  [2:0]           s2_flags,
     input  [3*TAPS*10-1:0] s2_opnd,
@@ -162,7 +163,9 @@ module xtc_mac #(
             s3_valid  <= s2_valid;
             s3_flags  <= s2_valid ? s2_flags : 3'd0;
             s4_valid  <= s3_valid;
-            s4_flags  <= s3_flags;
+            // With diffusion off the top-line flag is held at 1, so the
+            // above terms are cleared on every line (ECO 1).
+            s4_flags  <= {s3_flags[2] | ~diffuse, s3_flags[1:0]};
         end
     end
 
diff --git a/rtl/xtc_pktdec.v b/rtl/xtc_pktdec.v
index d3d18de..434bfbb 100644
--- a/rtl/xtc_pktdec.v
+++ b/rtl/xtc_pktdec.v
@@ -38,7 +38,10 @@ module xtc_pktdec #(
 
     output             coef_wr_en,
     output     [7:0]   coef_wr_addr,
-    output     [329:0] coef_wr_data
+    output     [329:0] coef_wr_data,
+
+    // CTRL payload bit 0: 1 diffuses the residues, 0 turns diffusion off
+    output             diffuse
 );
 
     // ======================================================================
@@ -59,10 +62,12 @@ module xtc_pktdec #(
     localparam [3:0] TYPE_LENS  = 4'd2;
     localparam [3:0] TYPE_TAPS  = 4'd3;
     localparam [3:0] TYPE_COEF  = 4'd4;
+    localparam [3:0] TYPE_CTRL  = 4'd5;
 
     localparam [1:0] PACKET_LENS = 2'd0;
     localparam [1:0] PACKET_TAPS = 2'd1;
     localparam [1:0] PACKET_COEF = 2'd2;
+    localparam [1:0] PACKET_CTRL = 2'd3;
 
     // line geometry
     localparam [9:0]  LINE_WORDS  = 10'd976;
@@ -141,6 +146,7 @@ module xtc_pktdec #(
     reg  [3:0]  payload_index_q;
     reg         apply_lens_q;
     reg         apply_taps_q;
+    reg         apply_ctrl_q;
     reg         coef_wr_en_q;
     reg  [7:0]  coef_wr_addr_q;
 
@@ -149,6 +155,7 @@ module xtc_pktdec #(
     reg  [23:0]  lens_slant_q;
     reg  [23:0]  lens_offset_q;
     reg  [230:0] tap_map_q;
+    reg          diffuse_q;
 
     wire [329:0] stage_bus;
     wire [230:0] tap_map_staged;
@@ -188,6 +195,7 @@ module xtc_pktdec #(
     reg  [10:0] stage_write;
     reg         apply_lens_next;
     reg         apply_taps_next;
+    reg         apply_ctrl_next;
     reg         coef_write_next;
     reg         coef_address_load;
 
@@ -325,13 +333,16 @@ module xtc_pktdec #(
         stage_write        = 11'd0;
         apply_lens_next    = 1'b0;
         apply_taps_next    = 1'b0;
+        apply_ctrl_next    = 1'b0;
         coef_write_next    = 1'b0;
         coef_address_load  = 1'b0;
 
-        if (packet_type_q == PACKET_LENS)
-            payload_last = (payload_index_q == 4'd2);
-        else
-            payload_last = (payload_index_q == 4'd10);
+        // LENS has three payload words, CTRL one, TAPS and COEF eleven
+        case (packet_type_q)
+            PACKET_LENS: payload_last = (payload_index_q == 4'd2);
+            PACKET_CTRL: payload_last = (payload_index_q == 4'd0);
+            default:     payload_last = (payload_index_q == 4'd10);
+        endcase
 
         if (input_valid_q) begin
             if (!input_pkt_q) begin
@@ -356,6 +367,10 @@ module xtc_pktdec #(
                             packet_type_next   = PACKET_COEF;
                             coef_address_load  = 1'b1;
                         end
+                        TYPE_CTRL: begin
+                            packet_active_next = 1'b1;
+                            packet_type_next   = PACKET_CTRL;
+                        end
                         default: packet_active_next = 1'b0;
                     endcase
                 end
@@ -367,6 +382,7 @@ module xtc_pktdec #(
                     packet_active_next = 1'b0;
                     apply_lens_next    = (packet_type_q == PACKET_LENS);
                     apply_taps_next    = (packet_type_q == PACKET_TAPS);
+                    apply_ctrl_next    = (packet_type_q == PACKET_CTRL);
                     coef_write_next    = (packet_type_q == PACKET_COEF);
                 end
             end
@@ -545,12 +561,14 @@ module xtc_pktdec #(
             payload_index_q <= 4'd0;
             apply_lens_q    <= 1'b0;
             apply_taps_q    <= 1'b0;
+            apply_ctrl_q    <= 1'b0;
         end else begin
             packet_active_q <= packet_active_next;
             packet_type_q   <= packet_type_next;
             payload_index_q <= payload_index_next;
             apply_lens_q    <= apply_lens_next;
             apply_taps_q    <= apply_taps_next;
+            apply_ctrl_q    <= apply_ctrl_next;
         end
     end
 
@@ -631,6 +649,16 @@ module xtc_pktdec #(
             tap_map_q <= tap_map_staged;
     end
 
+    // CTRL payload: diffuse, bit 0 of the staged word. The flop is on the
+    // free-running clock with a load enable, so the clock tree gains a sink
+    // and no clock gate.
+    always @(posedge clk or negedge rst_n) begin
+        if (!rst_n)
+            diffuse_q <= 1'b1;
+        else if (apply_ctrl_q)
+            diffuse_q <= stage_bus[0];
+    end
+
     // payload word t holds lane R in [29:20], lane G in [19:10], lane B in [9:0]
     genvar lane;
     genvar tap;
@@ -669,4 +697,6 @@ module xtc_pktdec #(
     assign coef_wr_en     = coef_wr_en_q;
     assign coef_wr_addr   = coef_wr_addr_q;
 
+    assign diffuse        = diffuse_q;
+
 endmodule
