diff --git a/rtl/flow_ctrl.sv b/rtl/flow_ctrl.sv
index 4ed8259..cec267c 100644
--- a/rtl/flow_ctrl.sv
+++ b/rtl/flow_ctrl.sv
@@ -5,6 +5,7 @@ module flow_ctrl (
     input  logic       arst_n,
     output logic [5:0] core_time,
     output logic       core_tick,
+    output logic       core_alive,
     input  logic [7:0] tx_time_gray,
     output logic [7:0] tx_time,
     input  logic       mb_req,
@@ -22,8 +23,8 @@ module flow_ctrl (
     output logic       stop_req,
     output logic       stop_flag,
     output logic [8:0] stop_node,
-    output logic [5:0] stop_hops,
     input  logic       stop_ack,
+    input  logic       tx_ring_stop,
     output logic       local_stop,
     output logic       ring_stop,
     output logic [8:0] ring_stop_node,
@@ -55,6 +56,21 @@ module flow_ctrl (
         end
     end
 
+    // a square wave of four cycles, which the lanes watch to see the clock stop
+    logic alive_half;
+
+    always_ff @(posedge clk or negedge por_n) begin
+        if (!por_n) begin
+            alive_half <= 1'b0;
+            core_alive <= 1'b0;
+        end else begin
+            alive_half <= !alive_half;
+            if (alive_half) begin
+                core_alive <= !core_alive;
+            end
+        end
+    end
+
     // tx time base
     logic [7:0] tx_gray_sync;
     logic [7:0] tx_binary;
@@ -103,45 +119,46 @@ module flow_ctrl (
         end
     end
 
-    // relayed stop, lapses after 205 ticks without a refresh
-    logic [5:0] ring_stop_hops;
-    logic [7:0] lapse;
+    // relayed stop from the lanes, and its node for STATUS only
+    sync_bit u_ring_stop_sync (
+        .clk   (clk),
+        .rst_n (por_n),
+        .d     (tx_ring_stop),
+        .q     (ring_stop)
+    );
 
     always_ff @(posedge clk) begin
         if (!srst_n) begin
-            ring_stop      <= 1'b0;
             ring_stop_node <= 9'd0;
-            ring_stop_hops <= 6'd0;
-            lapse          <= 8'd0;
         end else if (mb_new && mb_sets) begin
-            ring_stop      <= 1'b1;
             ring_stop_node <= mb_stop_node;
-            ring_stop_hops <= mb_stop_hops;
-            lapse          <= 8'd0;
         end else if (mb_new && !mb_stop) begin
-            ring_stop      <= 1'b0;
             ring_stop_node <= 9'd0;
-            ring_stop_hops <= 6'd0;
-        end else if (ring_stop && core_tick) begin
-            if (lapse == 8'd204) begin
-                ring_stop      <= 1'b0;
-                ring_stop_node <= 9'd0;
-                ring_stop_hops <= 6'd0;
-            end
-            lapse <= lapse + 8'd1;
         end
     end
 
     // local stop at 80 %, cleared below 10 %
+    logic fifos_high;
+    logic fifos_low;
     logic fill_high;
     logic fill_low;
 
-    assign fill_high = (coin_fill >= 10'd410) | (pair_fill >= 9'd205) | (holders >= 10'd410);
-    assign fill_low  = (coin_fill <= 10'd51) & (pair_fill <= 9'd25) & (holders <= 10'd51);
+    assign fifos_high = (coin_fill >= 10'd410) | (pair_fill >= 9'd205);
+    assign fifos_low  = (coin_fill <= 10'd51) & (pair_fill <= 9'd25);
+    assign fill_high  = fifos_high | (holders >= 10'd410);
+    assign fill_low   = fifos_low & (holders <= 10'd51);
 
-    always_ff @(posedge clk) begin
-        if (!srst_n) begin
+    // a reset loses the holders, so the stop then follows the TX FIFOs alone, by
+    // fills that only por_n clears
+    always_ff @(posedge clk or negedge por_n) begin
+        if (!por_n) begin
             local_stop <= 1'b0;
+        end else if (!srst_n) begin
+            if (fifos_high) begin
+                local_stop <= 1'b1;
+            end else if (fifos_low) begin
+                local_stop <= 1'b0;
+            end
         end else if (fill_high) begin
             local_stop <= 1'b1;
         end else if (fill_low) begin
@@ -166,27 +183,7 @@ module flow_ctrl (
         end
     end
 
-    // stop fields for the status packets
-    logic       want_flag;
-    logic [8:0] want_node;
-    logic [5:0] want_hops;
-
-    always_comb begin
-        want_flag = 1'b0;
-        want_node = 9'd0;
-        want_hops = 6'd0;
-        if (local_stop) begin
-            want_flag = 1'b1;
-            want_node = cfg_node;
-            want_hops = 6'd63;
-        end else if (ring_stop) begin
-            want_flag = 1'b1;
-            want_node = ring_stop_node;
-            want_hops = ring_stop_hops - 6'd1;
-        end
-    end
-
-    // stop mailbox to the transmit lanes
+    // local stop and node number to the transmit lanes
     logic stop_ack_sync;
     logic stop_load;
     logic stop_idle;
@@ -200,22 +197,20 @@ module flow_ctrl (
     );
 
     assign stop_idle    = (stop_ack_sync == stop_req) & ~stop_load;
-    assign stop_changed = {want_flag, want_node, want_hops} != {stop_flag, stop_node, stop_hops};
+    assign stop_changed = {local_stop, cfg_node} != {stop_flag, stop_node};
 
     // fields settle one cycle before the request toggles
     always_ff @(posedge clk or negedge por_n) begin
         if (!por_n) begin
             stop_flag <= 1'b0;
             stop_node <= 9'd0;
-            stop_hops <= 6'd0;
             stop_load <= 1'b0;
             stop_req  <= 1'b0;
         end else begin
             stop_load <= stop_idle & stop_changed;
             if (stop_idle && stop_changed) begin
-                stop_flag <= want_flag;
-                stop_node <= want_node;
-                stop_hops <= want_hops;
+                stop_flag <= local_stop;
+                stop_node <= cfg_node;
             end
             if (stop_load) begin
                 stop_req <= ~stop_req;
diff --git a/rtl/manadora_cep.sv b/rtl/manadora_cep.sv
index 3e1f6f3..3a5dd77 100644
--- a/rtl/manadora_cep.sv
+++ b/rtl/manadora_cep.sv
@@ -309,6 +309,13 @@ module manadora_cep #(
     logic [8:0] mb_stop_node;
     logic [5:0] mb_stop_hops;
 
+    // relay mailbox
+    logic       relay_req;
+    logic       relay_ack;
+    logic       relay_stop;
+    logic [8:0] relay_stop_node;
+    logic [5:0] relay_stop_hops;
+
     // TX FIFOs
     logic        coin_wr_valid;
     logic [31:0] coin_wr_word;
@@ -344,7 +351,8 @@ module manadora_cep #(
     logic            stop_ack;
     logic            stop_flag;
     logic [8:0]      stop_node;
-    logic [5:0]      stop_hops;
+    logic            core_alive;
+    logic            tx_ring_stop;
     logic            txd_held;
     logic            txu_held;
     logic [100:0]    tx_cnt_gray;
@@ -837,6 +845,7 @@ module manadora_cep #(
         .arst_n         (arst_core_n),
         .core_time      (core_time),
         .core_tick      (),
+        .core_alive     (core_alive),
         .tx_time_gray   (tx_time_gray),
         .tx_time        (tx_time),
         .mb_req         (mb_req),
@@ -854,8 +863,8 @@ module manadora_cep #(
         .stop_req       (stop_req),
         .stop_flag      (stop_flag),
         .stop_node      (stop_node),
-        .stop_hops      (stop_hops),
         .stop_ack       (stop_ack),
+        .tx_ring_stop   (tx_ring_stop),
         .local_stop     (local_stop),
         .ring_stop      (ring_stop),
         .ring_stop_node (ring_stop_node),
@@ -996,8 +1005,15 @@ module manadora_cep #(
         .mb_stop_node (mb_stop_node),
         .mb_stop_hops (mb_stop_hops),
         .mb_ack       (mb_ack),
+        .relay_req    (relay_req),
+        .relay_stop   (relay_stop),
+        .relay_stop_node (relay_stop_node),
+        .relay_stop_hops (relay_stop_hops),
+        .relay_ack    (relay_ack),
         .cnt_gray     (rxu_cnt_gray),
-        .cfg_hold_lapse (cfg_hold_lapse)
+        .tx_reset_n   (rst_tx_n),
+        .cfg_hold_lapse (cfg_hold_lapse),
+        .cfg_node     (cfg_node)
     );
 
     ring_rx #(
@@ -1019,8 +1035,15 @@ module manadora_cep #(
         .mb_stop_node (),
         .mb_stop_hops (),
         .mb_ack       (1'b0),
+        .relay_req    (),
+        .relay_stop   (),
+        .relay_stop_node (),
+        .relay_stop_hops (),
+        .relay_ack    (1'b0),
         .cnt_gray     (rxd_cnt_gray),
-        .cfg_hold_lapse (cfg_hold_lapse)
+        .tx_reset_n   (1'b1),
+        .cfg_hold_lapse (cfg_hold_lapse),
+        .cfg_node     (9'd0)
     );
 
     rx_fifo_read #(
@@ -1157,8 +1180,15 @@ module manadora_cep #(
         .stop_req        (stop_req),
         .stop_flag       (stop_flag),
         .stop_node       (stop_node),
-        .stop_hops       (stop_hops),
         .stop_ack        (stop_ack),
+        .core_alive      (core_alive),
+        .core_arst_n     (arst_core_n),
+        .relay_req       (relay_req),
+        .relay_stop      (relay_stop),
+        .relay_stop_node (relay_stop_node),
+        .relay_stop_hops (relay_stop_hops),
+        .relay_ack       (relay_ack),
+        .ring_stop       (tx_ring_stop),
         .coin_high       (coin_high),
         .coin_low        (coin_low),
         .pair_high       (pair_high),
diff --git a/rtl/ring_rx.sv b/rtl/ring_rx.sv
index 5444bf0..e42aee3 100644
--- a/rtl/ring_rx.sv
+++ b/rtl/ring_rx.sv
@@ -17,8 +17,15 @@ module ring_rx #(
     output logic [8:0]       mb_stop_node,
     output logic [5:0]       mb_stop_hops,
     input  logic             mb_ack,
+    output logic             relay_req,
+    output logic             relay_stop,
+    output logic [8:0]       relay_stop_node,
+    output logic [5:0]       relay_stop_hops,
+    input  logic             relay_ack,
     output logic [3:0][12:0] cnt_gray,
-    input  logic [7:0]       cfg_hold_lapse
+    input  logic             tx_reset_n,
+    input  logic [7:0]       cfg_hold_lapse,
+    input  logic [8:0]       cfg_node
 );
 
     localparam logic [7:0] COMMA = 8'hBC;
@@ -358,9 +365,14 @@ module ring_rx #(
         end
     end
 
-    // status mailbox
+    // status mailbox to the core and relay mailbox to the lanes, both fed from
+    // one register that the newest status replaces. Only a status that sets,
+    // refreshes or clears a stop enters it, so that one the rule ignores never
+    // replaces a waiting clear.
     generate
         if (STOP_INFO) begin : g_mailbox
+            logic       status_counts;
+            logic       tx_reset_sync_n;
             logic       ack_sync;
             logic       waiting;
             logic       waiting_stop;
@@ -368,6 +380,10 @@ module ring_rx #(
             logic [5:0] waiting_hops;
             logic       loading;
             logic       transfer;
+            logic       relay_ack_sync;
+            logic       relay_waiting;
+            logic       relay_loading;
+            logic       relay_transfer;
 
             sync_bit #(
                 .WIDTH (1)
@@ -378,20 +394,59 @@ module ring_rx #(
                 .q     (ack_sync)
             );
 
-            assign transfer = waiting && !loading && (ack_sync == mb_req);
+            sync_bit #(
+                .WIDTH (1)
+            ) u_relay_ack_sync (
+                .clk   (clk),
+                .rst_n (por_n),
+                .d     (relay_ack),
+                .q     (relay_ack_sync)
+            );
 
-            always_ff @(posedge clk) begin
-                if (!srst_n) begin
-                    waiting <= 1'b0;
-                end else if (status_good) begin
-                    waiting <= 1'b1;
-                end else if (transfer) begin
+            // the lanes' reset pin, so that no status received while they are
+            // in reset is relayed
+            sync_bit #(
+                .WIDTH (1)
+            ) u_tx_reset_sync (
+                .clk   (clk),
+                .rst_n (por_n),
+                .d     (tx_reset_n),
+                .q     (tx_reset_sync_n)
+            );
+
+            assign status_counts = status_good && (!status_stop || ((word[31:26] != 6'd0) && (status_node != cfg_node)));
+            assign transfer = srst_n && waiting && !loading && (ack_sync == mb_req);
+            assign relay_transfer = srst_n && tx_reset_sync_n && relay_waiting && !relay_loading && (relay_ack_sync == relay_req);
+
+            // a waiting or loading status is dropped at once when the lane loses
+            // lock, so that the relock never delivers a status from before it
+            always_ff @(posedge clk or negedge arst_n) begin
+                if (!arst_n) begin
                     waiting <= 1'b0;
+                    loading <= 1'b0;
+                    relay_waiting <= 1'b0;
+                    relay_loading <= 1'b0;
+                end else begin
+                    if (status_counts) begin
+                        waiting <= 1'b1;
+                    end else if (transfer) begin
+                        waiting <= 1'b0;
+                    end
+                    // a status that arrives in the lanes' reset is cleared at the
+                    // next edge rather than refused, so that one just after the
+                    // release, which the synchronizer shows late, is kept
+                    if (status_counts) begin
+                        relay_waiting <= 1'b1;
+                    end else if (relay_transfer || !tx_reset_sync_n) begin
+                        relay_waiting <= 1'b0;
+                    end
+                    loading <= transfer;
+                    relay_loading <= relay_transfer;
                 end
             end
 
             always_ff @(posedge clk) begin
-                if (status_good) begin
+                if (status_counts) begin
                     waiting_stop <= status_stop;
                     waiting_node <= status_node;
                     waiting_hops <= word[31:26];
@@ -401,13 +456,11 @@ module ring_rx #(
             // fields settle one cycle ahead of the toggle
             always_ff @(posedge clk or negedge por_n) begin
                 if (!por_n) begin
-                    loading <= 1'b0;
                     mb_req <= 1'b0;
                     mb_stop <= 1'b0;
                     mb_stop_node <= '0;
                     mb_stop_hops <= '0;
                 end else begin
-                    loading <= transfer;
                     if (loading) begin
                         mb_req <= !mb_req;
                     end
@@ -418,11 +471,33 @@ module ring_rx #(
                     end
                 end
             end
+
+            always_ff @(posedge clk or negedge por_n) begin
+                if (!por_n) begin
+                    relay_req <= 1'b0;
+                    relay_stop <= 1'b0;
+                    relay_stop_node <= '0;
+                    relay_stop_hops <= '0;
+                end else begin
+                    if (relay_loading) begin
+                        relay_req <= !relay_req;
+                    end
+                    if (relay_transfer) begin
+                        relay_stop <= waiting_stop;
+                        relay_stop_node <= waiting_node;
+                        relay_stop_hops <= waiting_hops;
+                    end
+                end
+            end
         end else begin : g_no_mailbox
             assign mb_req = 1'b0;
             assign mb_stop = 1'b0;
             assign mb_stop_node = '0;
             assign mb_stop_hops = '0;
+            assign relay_req = 1'b0;
+            assign relay_stop = 1'b0;
+            assign relay_stop_node = '0;
+            assign relay_stop_hops = '0;
         end
     endgenerate
 
diff --git a/rtl/ring_tx.sv b/rtl/ring_tx.sv
index 8ea1b8b..0a83abe 100644
--- a/rtl/ring_tx.sv
+++ b/rtl/ring_tx.sv
@@ -22,8 +22,15 @@ module ring_tx (
     input  logic            stop_req,
     input  logic            stop_flag,
     input  logic [8:0]      stop_node,
-    input  logic [5:0]      stop_hops,
     output logic            stop_ack,
+    input  logic            core_alive,
+    input  logic            core_arst_n,
+    input  logic            relay_req,
+    input  logic            relay_stop,
+    input  logic [8:0]      relay_stop_node,
+    input  logic [5:0]      relay_stop_hops,
+    output logic            relay_ack,
+    output logic            ring_stop,
     input  logic            coin_high,
     input  logic            coin_low,
     input  logic            pair_high,
@@ -250,13 +257,45 @@ module ring_tx (
 
     assign level_change = (level != level_last);
 
-    // stop mailbox
+    // the core is down while in reset, or after 8 cycles in which its square
+    // wave did not change
+    logic       alive_sync;
+    logic       core_arst_sync_n;
+    logic       alive_last;
+    logic [3:0] alive_quiet;
+    logic       core_down;
+
+    sync_bit #(
+        .WIDTH (2)
+    ) u_core_sync (
+        .clk   (clk),
+        .rst_n (por_n),
+        .d     ({core_alive, core_arst_n}),
+        .q     ({alive_sync, core_arst_sync_n})
+    );
+
+    always_ff @(posedge clk or negedge por_n) begin
+        if (!por_n) begin
+            alive_last <= 1'b0;
+            alive_quiet <= '0;
+        end else begin
+            alive_last <= alive_sync;
+            if (alive_sync != alive_last) begin
+                alive_quiet <= '0;
+            end else if (!alive_quiet[3]) begin
+                alive_quiet <= alive_quiet + 1'b1;
+            end
+        end
+    end
+
+    assign core_down = alive_quiet[3] || !core_arst_sync_n;
+
+    // local stop and node number from the core. A core that is down writes
+    // nothing and holds nothing, so its stop ends when both FIFOs drain.
     logic       stop_req_sync;
     logic       stop_capture;
-    logic       stop_busy;
-    logic       sent_stop;
-    logic [8:0] sent_stop_node;
-    logic [5:0] sent_stop_hops;
+    logic       local_stop;
+    logic [8:0] local_node;
 
     sync_bit #(
         .WIDTH (1)
@@ -267,20 +306,19 @@ module ring_tx (
         .q     (stop_req_sync)
     );
 
-    // the stop fields change only between status packets
-    assign stop_capture = (stop_req_sync != stop_ack) && !stop_busy;
+    assign stop_capture = (stop_req_sync != stop_ack);
 
     always_ff @(posedge clk or negedge por_n) begin
         if (!por_n) begin
             stop_ack <= 1'b0;
-            sent_stop <= 1'b0;
-            sent_stop_node <= '0;
-            sent_stop_hops <= '0;
+            local_stop <= 1'b0;
+            local_node <= '0;
         end else if (stop_capture) begin
             stop_ack <= stop_req_sync;
-            sent_stop <= stop_flag;
-            sent_stop_node <= stop_node;
-            sent_stop_hops <= stop_hops;
+            local_stop <= stop_flag;
+            local_node <= stop_node;
+        end else if (core_down && coin_lane_low && pair_lane_low) begin
+            local_stop <= 1'b0;
         end
     end
 
@@ -291,6 +329,113 @@ module ring_tx (
         was_reset <= !srst_n;
     end
 
+    // relayed stop from the rxu status packets, lapsing at the 205th tick
+    // without a refresh. An item still pending when a reset ends may have waited
+    // through a clock stop, so it is acknowledged and not applied, and arst_n
+    // clears relay_open because the reset can fall after the clock has stopped.
+    logic       relay_req_sync;
+    logic       relay_new;
+    logic       relay_open;
+    logic       relay_take;
+    logic [8:0] ring_stop_node;
+    logic [5:0] ring_stop_hops;
+    logic [7:0] ring_stop_lapse;
+
+    sync_bit #(
+        .WIDTH (1)
+    ) u_relay_sync (
+        .clk   (clk),
+        .rst_n (por_n),
+        .d     (relay_req),
+        .q     (relay_req_sync)
+    );
+
+    always_ff @(posedge clk or negedge arst_n) begin
+        if (!arst_n) begin
+            relay_open <= 1'b0;
+        end else begin
+            relay_open <= 1'b1;
+        end
+    end
+
+    assign relay_new = (relay_req_sync != relay_ack);
+    assign relay_take = relay_new && relay_open;
+
+    always_ff @(posedge clk or negedge por_n) begin
+        if (!por_n) begin
+            relay_ack <= 1'b0;
+        end else if (relay_new) begin
+            relay_ack <= relay_req_sync;
+        end
+    end
+
+    // A reset loses the refreshes, so a stop in force is kept with 1 hop, which
+    // is sent as 0 and neither sets, refreshes nor clears a stop downstream.
+    always_ff @(posedge clk or negedge por_n) begin
+        if (!por_n) begin
+            ring_stop <= 1'b0;
+            ring_stop_node <= '0;
+            ring_stop_hops <= '0;
+            ring_stop_lapse <= '0;
+        end else begin
+            if (relay_take && relay_stop) begin
+                ring_stop <= 1'b1;
+                ring_stop_node <= relay_stop_node;
+                ring_stop_hops <= relay_stop_hops;
+                ring_stop_lapse <= '0;
+            end else if (relay_take) begin
+                ring_stop <= 1'b0;
+            end else if (ring_stop && tick) begin
+                if (ring_stop_lapse == 8'd204) begin
+                    ring_stop <= 1'b0;
+                end
+                ring_stop_lapse <= ring_stop_lapse + 1'b1;
+            end
+            if (!srst_n) begin
+                ring_stop_hops <= 6'd1;
+            end
+        end
+    end
+
+    // stop fields sent, changed only between status packets
+    logic       stop_busy;
+    logic       want_stop;
+    logic [8:0] want_node;
+    logic [5:0] want_hops;
+    logic       stop_update;
+    logic       sent_stop;
+    logic [8:0] sent_stop_node;
+    logic [5:0] sent_stop_hops;
+
+    always_comb begin
+        want_stop = 1'b0;
+        want_node = '0;
+        want_hops = '0;
+        if (local_stop) begin
+            want_stop = 1'b1;
+            want_node = local_node;
+            want_hops = 6'd63;
+        end else if (ring_stop) begin
+            want_stop = 1'b1;
+            want_node = ring_stop_node;
+            want_hops = ring_stop_hops - 1'b1;
+        end
+    end
+
+    assign stop_update = !stop_busy && ({want_stop, want_node, want_hops} != {sent_stop, sent_stop_node, sent_stop_hops});
+
+    always_ff @(posedge clk or negedge por_n) begin
+        if (!por_n) begin
+            sent_stop <= 1'b0;
+            sent_stop_node <= '0;
+            sent_stop_hops <= '0;
+        end else if (stop_update) begin
+            sent_stop <= want_stop;
+            sent_stop_node <= want_node;
+            sent_stop_hops <= want_hops;
+        end
+    end
+
     // coincidence lane, txd
     logic [9:0]       coin_read_pointer;
     logic             coin_issued;
@@ -436,7 +581,7 @@ module ring_tx (
             txd_status_second <= txd_status_start;
             if (txd_status_start) begin
                 txd_status_due <= 1'b0;
-            end else if (stop_capture || level_change) begin
+            end else if (stop_update || level_change) begin
                 txd_status_due <= 1'b1;
             end
             if (txd_status_start) begin
@@ -737,7 +882,7 @@ module ring_tx (
             txu_status_second <= txu_status_start;
             if (txu_status_start) begin
                 txu_status_due <= 1'b0;
-            end else if (stop_capture || level_change) begin
+            end else if (stop_update || level_change) begin
                 txu_status_due <= 1'b1;
             end
             if (txu_status_start) begin
@@ -859,6 +1004,15 @@ module ring_tx (
         end
     end
 
+    // a status counts as sent three edges after its start, as a true pair does above
+    logic [1:0] txd_status_out;
+    logic [1:0] txu_status_out;
+
+    always_ff @(posedge clk) begin
+        txd_status_out <= {txd_status_out[0], txd_status_second};
+        txu_status_out <= {txu_status_out[0], txu_status_second};
+    end
+
     // status packets hold the stop fields still
     assign stop_busy = txd_status_start || txd_status_second || txu_status_start || txu_status_second;
 
@@ -874,8 +1028,8 @@ module ring_tx (
     assign count_event[1] = srst_n && pair_event2[0];
     assign count_event[2] = srst_n && coin_event2[1];
     assign count_event[3] = srst_n && pair_event2[1];
-    assign count_event[4] = txd_status_start;
-    assign count_event[5] = txu_status_start;
+    assign count_event[4] = srst_n && txd_status_out[1];
+    assign count_event[5] = srst_n && txu_status_out[1];
     assign count_event[6] = tick && txd_held;
     assign count_event[7] = tick && txu_held;
     assign count_event[8] = 1'b0;
diff --git a/rtl/tx_fifo_write.sv b/rtl/tx_fifo_write.sv
index 61d0afb..07a9408 100644
--- a/rtl/tx_fifo_write.sv
+++ b/rtl/tx_fifo_write.sv
@@ -88,13 +88,20 @@ module tx_fifo_write #(
 
     assign a_we = 1'b1;
 
-    // room and fill
+    // room and fill. The fill survives a core reset, which keeps the local stop
+    // by it.
     always_ff @(posedge clk) begin
         if (!srst_n) begin
             room <= '0;
-            fill <= '0;
         end else begin
             room <= DEPTH - (work_next - read_pointer);
+        end
+    end
+
+    always_ff @(posedge clk or negedge por_n) begin
+        if (!por_n) begin
+            fill <= '0;
+        end else begin
             fill <= commit_pointer - read_pointer;
         end
     end
