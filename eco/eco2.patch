diff -ruN a/rtl/xtc_pktdec.v b/rtl/xtc_pktdec.v
--- a/rtl/xtc_pktdec.v
+++ b/rtl/xtc_pktdec.v
@@ -157,6 +157,13 @@
     reg  [230:0] tap_map_q;
     reg          diffuse_q;
 
+    // CTRL held through an active frame (release 1.3): the payload bit of
+    // the last CTRL inside the frame, its flag, and the edges counted after
+    // the flush's last column
+    reg          pending_q;
+    reg          pending_value_q;
+    reg  [1:0]   pending_count_q;
+
     wire [329:0] stage_bus;
     wire [230:0] tap_map_staged;
 
@@ -196,6 +203,7 @@
     reg         apply_lens_next;
     reg         apply_taps_next;
     reg         apply_ctrl_next;
+    reg         pending_write;
     reg         coef_write_next;
     reg         coef_address_load;
 
@@ -334,6 +342,7 @@
         apply_lens_next    = 1'b0;
         apply_taps_next    = 1'b0;
         apply_ctrl_next    = 1'b0;
+        pending_write      = 1'b0;
         coef_write_next    = 1'b0;
         coef_address_load  = 1'b0;
 
@@ -373,6 +382,12 @@
                         end
                         default: packet_active_next = 1'b0;
                     endcase
+                end else if (input_type == TYPE_CTRL && !hold_load) begin
+                    // A CTRL inside an active frame opens its packet too.
+                    // A header that the hold register takes is handled
+                    // when it leaves it, as before.
+                    packet_active_next = 1'b1;
+                    packet_type_next   = PACKET_CTRL;
                 end
             end else if (packet_active_q) begin
                 // payload word
@@ -382,7 +397,10 @@
                     packet_active_next = 1'b0;
                     apply_lens_next    = (packet_type_q == PACKET_LENS);
                     apply_taps_next    = (packet_type_q == PACKET_TAPS);
-                    apply_ctrl_next    = (packet_type_q == PACKET_CTRL);
+                    // a packet keeps the frame state of its header, so a
+                    // CTRL inside a frame goes to the pending register
+                    apply_ctrl_next    = (packet_type_q == PACKET_CTRL) && (state_q == IDLE);
+                    pending_write      = (packet_type_q == PACKET_CTRL) && (state_q != IDLE);
                     coef_write_next    = (packet_type_q == PACKET_COEF);
                 end
             end
@@ -649,14 +667,49 @@
             tap_map_q <= tap_map_staged;
     end
 
+    // CTRL held through an active frame. The pending value lands where the
+    // earliest CTRL after the flush would land: the flush's last column is
+    // strobed at f, the count runs 1, 2, 3 from f+1, and diffuse loads at
+    // f+4. A CTRL from the stream that lands on that edge wins (below).
+    // A frame ended by FRAME before any line started has no flush: its
+    // pending value lands at the edge that takes that FRAME header in, unless
+    // the count of the frame before is at 2 or 3 (its own value then lands
+    // at f+4, so that nothing changes before f+4).
+    wire flush_end      = col_we_q && col_last_q && (state_q == FLUSH);
+    wire frame_in_armed = input_valid_q && input_pkt_q && input_sol_q && input_frame
+                       && (state_q == ARMED);
+    wire count_done     = pending_count_q[1] && pending_count_q[0];
+    wire pending_apply  = count_done
+                       || (pending_q && frame_in_armed && !pending_count_q[1]);
+
+    // New flops: plain scan flops with a mux, no load enable. A value set at
+    // the edge that applies the one before it is kept (set wins).
+    always @(posedge clk or negedge rst_n) begin
+        if (!rst_n) begin
+            pending_q       <= 1'b0;
+            pending_value_q <= 1'b1;
+            pending_count_q <= 2'd0;
+        end else begin
+            pending_q          <= pending_write || (pending_q && !pending_apply);
+            pending_value_q    <= pending_write ? input_data_q[0] : pending_value_q;
+            // 0 idle; 1, 2, 3 after the flush's end; back to 0 after 3
+            pending_count_q[0] <= !pending_count_q[0]
+                               && (pending_count_q[1] || (flush_end && pending_q));
+            pending_count_q[1] <= pending_count_q[1] ^ pending_count_q[0];
+        end
+    end
+
     // CTRL payload: diffuse, bit 0 of the staged word. The flop is on the
     // free-running clock with a load enable, so the clock tree gains a sink
     // and no clock gate.
+    // A CTRL from the stream wins over a pending value on the same edge.
     always @(posedge clk or negedge rst_n) begin
         if (!rst_n)
             diffuse_q <= 1'b1;
         else if (apply_ctrl_q)
             diffuse_q <= stage_bus[0];
+        else if (pending_apply)
+            diffuse_q <= pending_value_q;
     end
 
     // payload word t holds lane R in [29:20], lane G in [19:10], lane B in [9:0]
