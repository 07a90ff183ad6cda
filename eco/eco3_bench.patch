diff --git a/tb/borneo_djr_tb.sv b/tb/borneo_djr_tb.sv
--- a/tb/borneo_djr_tb.sv
+++ b/tb/borneo_djr_tb.sv
@@ -853,6 +853,10 @@
       end
     end
     if (have_last[s] && seq != ((last_seq[s] + 1) & 16'hFFFF)) begin
+      int key = key_of(s, seq);
+      if (!jump_ok[s] && rec.exists(key) && rec[key].outcome != 0 && !rec[key].optional) begin
+        fail($sformatf("stream %0d: seq %0d left m_pkt twice, the second time after seq %0d", s, seq, last_seq[s]));
+      end
       if (!jump_ok[s]) begin
         fail($sformatf("stream %0d: %s of seq %0d follows seq %0d, expected seq %0d",
                        s, loss ? "loss beat" : "packet", seq, last_seq[s], (last_seq[s] + 1) & 16'hFFFF));
@@ -2563,6 +2567,111 @@
       end
     end
     check_stream_counters();
+
+    // Path A 100 packets behind B at line rate, then B failing after 70
+    // packets of a slower run with A 8 us behind
+    lagging_path(150, 150, wire_ns(64), 4300.0);
+    lagging_path(150, 70, 2.0 * wire_ns(64), 8000.0);
+
+    // Sender restart 600 or more behind the head of the drained stream. Its
+    // headers are further back than a lagging path can be, so they count
+    // towards the relock and the stream relocks among them.
+    restart_seq = (last_seq[0] - rnd_range(600, 2000)) & 16'hFFFF;
+    restart_sender(0, restart_seq);
+    jump_ok[0] = 1'b1;
+    at = $realtime + 50.0;
+    for (int i = 0; i < 40; i++) begin
+      int key = new_packet(0, 16);
+      rec[key].optional = 1'b1;
+      send_both(key, at, at + 10.0, F_NONE, F_NONE, 1'b0, 1'b0);
+      at = at + 32.0;
+    end
+    // Every packet here may be dropped, so the check waits out the delay
+    // instead of a drain.
+    wait_links_idle();
+    #(UNIT_NS * real'(delay_of[0]) + 400.0);
+    if (last_seq[0] != ((restart_seq + 39) & 16'hFFFF)) begin
+      fail($sformatf("stream 0 did not relock after a sender restart at seq %0d, behind its head (last seq %0d)",
+                     restart_seq, last_seq[0]));
+    end
+    check_stream_counters();
+
+    // A late copy once a restart's headers have filled the relock count. The
+    // late header is dropped and leaves the count full, so the next header of
+    // the restart relocks the stream. All on path B, one header a packet.
+    begin
+      int head_seq = last_seq[0];
+      int late_key;
+      restart_seq = (head_seq - rnd_range(700, 2000)) & 16'hFFFF;
+      restart_sender(0, restart_seq);
+      jump_ok[0] = 1'b1;
+      at = $realtime + 50.0;
+      for (int i = 0; i < 63; i++) begin
+        int key = new_packet(0, 16);
+        rec[key].optional = 1'b1;
+        send_both(key, -1.0, at, F_NONE, F_NONE, 1'b0, 1'b0);
+        at = at + 32.0;
+      end
+      restart_sender(0, head_seq - rnd_range(1, 500));
+      late_key = new_packet(0, 16);
+      rec[late_key].optional = 1'b1;
+      send_both(late_key, -1.0, at, F_NONE, F_NONE, 1'b0, 1'b0);
+      at = at + 32.0;
+      restart_sender(0, restart_seq + 63);
+      for (int i = 0; i < 8; i++) begin
+        int key = new_packet(0, 16);
+        rec[key].optional = 1'b1;
+        send_both(key, -1.0, at, F_NONE, F_NONE, 1'b0, 1'b0);
+        at = at + 32.0;
+      end
+      wait_links_idle();
+      #(UNIT_NS * real'(delay_of[0]) + 400.0);
+      if (rec[late_key].outcome != 0) begin
+        fail($sformatf("stream 0: late copy seq %0d with the relock count full left m_pkt", late_key & 16'hFFFF));
+      end
+      if (last_seq[0] != ((restart_seq + 70) & 16'hFFFF)) begin
+        fail($sformatf("stream 0 did not relock on the restart header after a late copy (restart at seq %0d, last seq %0d)",
+                       restart_seq, last_seq[0]));
+      end
+    end
+    check_stream_counters();
+  endtask
+
+  // Stream 0 disabled and enabled again with a new delay, so that it locks
+  // afresh on its next header
+  task automatic fresh_stream_zero(int delay_units);
+    disable_stream(0);
+    wait_stream_state(0, 1'b0);
+    start_sender(0, rnd_range(0, 65535), 8);
+    configure_stream(0, delay_units, 1'b1);
+    wait_stream_state(0, 1'b1);
+    lenient_until[0] = 0.0;
+    have_last[0]     = 1'b0;
+    jump_ok[0]       = 1'b0;
+  endtask
+
+  // B sends the first b_packets of a run of 64-byte packets, A sends the
+  // whole run lag_ns behind. With a delay of 100 units, A's copies of what B
+  // delivered come after their release, so each is late and dropped, also
+  // once the stream has drained and A's late headers exceed the relock
+  // count. A's copies past B's last are kept.
+  task automatic lagging_path(int packets, int b_packets, real spacing_ns, real lag_ns);
+    logic [31:0] late_before;
+    logic [31:0] value;
+    real         at;
+    fresh_stream_zero(100);
+    counter_value(R_CORE, ST_LATE, late_before);
+    at = $realtime + 50.0;
+    for (int i = 0; i < packets; i++) begin
+      int key = new_packet(0, 64);
+      send_both(key, at + lag_ns, (i < b_packets) ? at : -1.0, F_NONE, F_NONE, 1'b0, 1'b0);
+      at = at + spacing_ns;
+    end
+    drain(20000.0);
+    counter_value(R_CORE, ST_LATE, value);
+    if (value - late_before != b_packets) begin
+      fail($sformatf("stream 0: %0d of %0d copies on A behind B counted late", value - late_before, b_packets));
+    end
   endtask
 
   task automatic run_exhaust();
@@ -2626,6 +2735,35 @@
     counter_value(R_CORE, 6 * num_streams + 2, value);
     if (value != pages) fail($sformatf("%0d copies found no page during early release", value - pages));
     early_ok = 1'b0;
+
+    // Long stall. The decoder holds tready low for 20 us, so the 12 complete
+    // packets, with a delay of 60 units, are over 2,048 units past due when
+    // it rises. All of them must still leave at once.
+    begin
+      int  held_keys [$];
+      real rise;
+      fresh_stream_zero(60);
+      tready_hold = 0;
+      at = $realtime + 50.0;
+      rise = at + 20000.0;
+      for (int i = 0; i < 12; i++) begin
+        int key = new_packet(0, 64);
+        held_keys.push_back(key);
+        send_both(key, at, at + 20.0, F_NONE, F_NONE, 1'b0, 1'b0);
+        at = at + 60.0;
+      end
+      #(rise - $realtime);
+      tready_hold = 1;
+      #400;
+      foreach (held_keys[i]) begin
+        if (rec[held_keys[i]].outcome != 1) begin
+          fail($sformatf("stream 0 seq %0d still held 400 ns after m_pkt_tready rose from a 20 us stall",
+                         held_keys[i] & 16'hFFFF));
+        end
+      end
+      tready_hold = -1;
+      drain(20000.0);
+    end
     check_stream_counters();
     capacity_after = 1'b1;
   endtask
@@ -3090,6 +3228,56 @@
       end
     end
     check_stream_counters();
+
+    // Counter reads cut by a reset of their domain. Every reset clears the
+    // counters, so each round first counts 4 packets of stream 0 on both
+    // paths again. Then stream 0 released, MAC A forwarded and MAC B
+    // forwarded are read, each with its domain's reset starting 30 to 80 ns
+    // after the setup phase.
+    disable_stream(0);
+    wait_stream_state(0, 1'b0);
+    configure_stream(0, 1, 1'b1);
+    wait_stream_state(0, 1'b1);
+    rx_counter_baseline();
+    rx_exact[0] = 1'b1;
+    rx_exact[1] = 1'b1;
+    for (int k = 0; k < 40; k++) begin
+      real offset = 30.0 + 50.0 * real'(k) / 39.0;
+
+      // Round traffic, behind a copy for the parsers to drop after their reset
+      at = $realtime + 50.0;
+      send_foreign(0, at, 16);
+      send_foreign(1, at, 16);
+      for (int i = 0; i < 4; i++) begin
+        int key = new_packet(0, 16);
+        send_both(key, at + 40.0, at + 50.0, F_NONE, F_NONE, 1'b0, 1'b0);
+      end
+      wait_links_idle();
+      for (int i = 0; i < 200 && first_missing() >= 0; i++) #10;
+      if (first_missing() >= 0) fail($sformatf("stream 0 seq %0d never left m_pkt", first_missing() & 16'hFFFF));
+      #30;
+
+      for (int which = R_CORE; which <= R_RXB; which++) begin
+        int          index  = (which == R_CORE) ? ST_RELEASED : RX_FWD;
+        logic [31:0] copied = (which == R_CORE) ? base_released[0] + 32'(out_released[0])
+                                                : 32'(exp_rx[which - R_RXA][RX_FWD]);
+        fork
+          read_counter(which, index, value, error);
+          begin
+            @(posedge apb_psel);
+            #(offset);
+            at = $realtime;
+            assert_reset(which);
+            release_reset(which, at);
+          end
+        join
+        if (!error && value !== copied) begin
+          fail($sformatf("counter read of %h returned %0d without pslverr, the count was %0d (reset %0.2f ns after the setup phase)",
+                         counter_addr(which, index), value, copied, offset));
+        end
+      end
+    end
+    check_stream_counters();
   endtask
 
   task automatic run_conceal();
