# ----------------------------------------------------------------------
# bench.patch
# grant_rate run and the ID revision 0x02 in the bench
# ----------------------------------------------------------------------

diff --git a/design.json b/design.json
index 7d22ab8..2b29876 100644
--- a/design.json
+++ b/design.json
@@ -171,7 +171,8 @@
       "+test=reset_eq",
       "+test=reset_adc",
       "+test=reset_mac",
-      "+test=reset_ahb"
+      "+test=reset_ahb",
+      "+test=grant_rate"
     ]
   },
   "spec": "doc/interface.rst",
diff --git a/tb/eq_bench_pkg.sv b/tb/eq_bench_pkg.sv
index 086618c..7e1f97e 100644
--- a/tb/eq_bench_pkg.sv
+++ b/tb/eq_bench_pkg.sv
@@ -25,7 +25,11 @@ package eq_bench_pkg;
   // words of the early-closed burst of the taps run, all of them preamble
   localparam int TAPS_LAST_WORDS = 50;
 
-  localparam logic [31:0] ID_VALUE   = 32'h4C45_0100;
+  // grant_rate windows on every port, each of the shortest length
+  localparam int RATE_WINDOWS       = 64;
+  localparam int RATE_WINDOW_CYCLES = 32;
+
+  localparam logic [31:0] ID_VALUE   = 32'h4C45_0200;
   localparam logic [31:0] CTRL_RESET = 32'h0028_0731;
 
   typedef struct {
@@ -35,6 +39,15 @@ package eq_bench_pkg;
     int          waits;
   } ahb_result_t;
 
+  typedef struct {
+    int          port;
+    bit          close_message;
+    int          onu;
+    int          rate;
+    int          pre;
+    longint      burst_cycle;
+  } grant_request_t;
+
   class LantanaBench;
 
     // ----------------------------------------------------------------------
@@ -339,10 +352,12 @@ package eq_bench_pkg;
     endtask
 
     // Presents one message after the current mac_clk edge and returns at the
-    // edge of its handshake, with the eq_clk edges counted up to it.
+    // edge of its handshake, with the eq_clk edges counted up to it. With hold
+    // set it returns at that edge with the message still presented, so that
+    // the next call replaces it before the following edge.
     task grant_present(int port, bit close_message, int onu, int rate, int pre,
                        output longint handshake_cycle, output longint handshake_mac,
-                       output bit accepted);
+                       output bit accepted, input bit hold = 0);
       int waited;
       waited   = 0;
       accepted = 0;
@@ -374,14 +389,20 @@ package eq_bench_pkg;
         else
           lanes[port].model.open(onu, rate, pre);
       end
-      #(GRANT_DELAY);
+      if (!hold) begin
+        #(GRANT_DELAY);
+        grant_idle();
+      end
+    endtask
+
+    function void grant_idle();
       pins.grant_valid = 1'b0;
       pins.grant_end   = 1'(source.next());
       pins.grant_port  = 3'(source.next());
       pins.grant_onu   = 8'(source.next());
       pins.grant_rate  = 1'(source.next());
       pins.grant_pre   = 6'(source.next());
-    endtask
+    endfunction
 
     task grant_message(int port, bit close_message, int onu, int rate = 0, int pre = 0);
       longint cycle;
@@ -2196,6 +2217,152 @@ package eq_bench_pkg;
       end
     endtask
 
+    // ----------------------------------------------------------------------
+    // grant_rate: shortest windows on every port at the full message rate
+    // ----------------------------------------------------------------------
+
+    grant_request_t grant_queue[$];
+    bit             stream_on        = 0;
+    bit             stream_done      = 0;
+    int             stream_count     = 0;
+    int             stream_backlog   = 0;
+    longint         open_lead        = RATE_WINDOW_CYCLES;
+
+    // Four ONUs take turns, so that every open fetches a record that was
+    // written back two windows earlier.
+    function int rate_onu(int window_index);
+      return 160 + window_index % 4;
+    endfunction
+
+    // The MAC sends its queue in order, each message held until accepted and
+    // the next one presented for the following edge.
+    task grant_stream();
+      grant_request_t request;
+      longint         cycle;
+      longint         mac_edge;
+      bit             accepted;
+
+      grant_acquire();
+      while (stream_on || grant_queue.size() != 0) begin
+        @(posedge pins.mac_clk);
+        while (grant_queue.size() != 0) begin
+          if (grant_queue.size() > stream_backlog)
+            stream_backlog = grant_queue.size();
+          request = grant_queue.pop_front();
+          grant_present(request.port, request.close_message, request.onu, request.rate, request.pre,
+                        cycle, mac_edge, accepted, 1'b1);
+          if (!accepted)
+            continue;
+          stream_count++;
+          if (!request.close_message && request.burst_cycle - cycle < open_lead)
+            open_lead = request.burst_cycle - cycle;
+        end
+        #(GRANT_DELAY);
+        grant_idle();
+      end
+      grant_release();
+      stream_done = 1;
+    endtask
+
+    // Window k of a port starts at origin + 32 (k + 1) plus 4 cycles a port,
+    // so the ports' messages come evenly. At each start the burst is queued,
+    // the previous window is closed and the next one opened, which is the
+    // earliest that an open may lead its burst.
+    task grant_rate_port(int port, longint origin, Burst plan[$]);
+      for (int k = -1; k <= RATE_WINDOWS; k++) begin
+        longint boundary;
+        boundary = origin + RATE_WINDOW_CYCLES * (k + 1) + (RATE_WINDOW_CYCLES / PORTS) * port;
+        while (pins.eq_cycle < boundary)
+          @(posedge pins.eq_clk);
+        if (k >= 0 && k < RATE_WINDOWS)
+          queue_burst(port, plan[k]);
+        if (k >= 1)
+          grant_queue.push_back(grant_request_t'{port, 1'b1, rate_onu(k - 1), FULL_RATE, 0, 0});
+        if (k + 1 < RATE_WINDOWS)
+          grant_queue.push_back(grant_request_t'{port, 1'b0, rate_onu(k + 1), FULL_RATE, 2,
+                                                 boundary + RATE_WINDOW_CYCLES});
+      end
+    endtask
+
+    task test_grant_rate();
+      Burst   plan [PORTS][$];
+      longint values [COUNTERS];
+      longint origin;
+      longint span_mac;
+      int     span_count;
+      real    rate;
+      string  no_record;
+      string  stored;
+
+      // 16-word bursts leave 16 idle cycles a window, so that each window's
+      // snapshot is taken before the next burst starts
+      for (int p = 0; p < PORTS; p++) begin
+        Channel channel;
+        channel = mild_channel(6.3 + 0.1 * p, 0.3);
+        for (int k = 0; k < RATE_WINDOWS; k++)
+          plan[p].push_back(Burst::make($sformatf("window %0d", k), source, channel, FULL_RATE, 2, 16,
+                                        (16 * p + 3 * k) % 128));
+        for (int i = 0; i < 4; i++)
+          record_write(p, rate_onu(i), plain_record(60 + i, i, 8 * p + i + 1));
+      end
+
+      stream_on = 1;
+      fork
+        grant_stream();
+      join_none
+      origin       = pins.eq_cycle + 8;
+      threads_done = 0;
+      for (int p = 0; p < PORTS; p++) begin
+        automatic int port = p;
+        fork
+          begin
+            grant_rate_port(port, origin, plan[port]);
+            threads_done++;
+          end
+        join_none
+      end
+
+      // Messages are counted from the start of port 0's second window to the
+      // start of its last, while every port sends two messages a window.
+      while (pins.eq_cycle < origin + 2 * RATE_WINDOW_CYCLES)
+        @(posedge pins.eq_clk);
+      span_mac   = pins.mac_cycle;
+      span_count = stream_count;
+      while (pins.eq_cycle < origin + RATE_WINDOWS * RATE_WINDOW_CYCLES)
+        @(posedge pins.eq_clk);
+      span_mac   = pins.mac_cycle - span_mac;
+      span_count = stream_count - span_count;
+      rate       = real'(span_count) / real'(span_mac);
+      $display("FIGURE grant_msgs_per_mac_cycle %0.3f", rate);
+
+      while (threads_done < PORTS)
+        @(posedge pins.eq_clk);
+      stream_on = 0;
+      while (!stream_done)
+        @(posedge pins.eq_clk);
+      drain();
+
+      check("grant_stream", stream_count == 2 * PORTS * RATE_WINDOWS,
+            $sformatf("%0d of %0d messages accepted", stream_count, 2 * PORTS * RATE_WINDOWS));
+      info("grant_stream", $sformatf("%0d messages in %0d mac_clk cycles of steady traffic, at most %0d waiting",
+                                     span_count, span_mac, stream_backlog));
+
+      for (int p = 0; p < PORTS; p++) begin
+        compare_counters(p, "counters", values);
+        check("grant_no_record", values[CNT_NO_RECORD] == 0,
+              $sformatf("port %0d: %0d bursts started with no staged record", p, values[CNT_NO_RECORD]));
+        check("grant_write_back", values[CNT_STORE] == RATE_WINDOWS,
+              $sformatf("port %0d: %0d of %0d windows stored", p, values[CNT_STORE], RATE_WINDOWS));
+        no_record = {no_record, $sformatf(" %0d", values[CNT_NO_RECORD])};
+        stored    = {stored, $sformatf(" %0d", values[CNT_STORE])};
+        for (int i = 0; i < 4; i++)
+          compare_record(p, rate_onu(i), "records");
+      end
+      info("grant_no_record", $sformatf("ports 0 to 7:%s; opens handshaken %0d or more cycles ahead",
+                                        no_record, open_lead));
+      info("grant_write_back", $sformatf("ports 0 to 7:%s of %0d", stored, RATE_WINDOWS));
+    endtask
+
     // ----------------------------------------------------------------------
     // Run
     // ----------------------------------------------------------------------
@@ -2216,6 +2383,7 @@ package eq_bench_pkg;
         "reset_adc":   test_reset_adc();
         "reset_mac":   test_reset_mac();
         "reset_ahb":   test_reset_ahb();
+        "grant_rate":  test_grant_rate();
         default:       check("test_name", 0, {"unknown test ", test_name});
       endcase
 
