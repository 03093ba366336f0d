--- a/design.json
+++ b/design.json
@@ -44,6 +44,7 @@
       "+test=config",
       "+test=ahb",
       "+test=resets",
+      "+test=table_full",
       "+test=random +seed=1",
       "+test=random +seed=2"
     ]
--- a/model/csl_model_pkg.sv
+++ b/model/csl_model_pkg.sv
@@ -312,12 +312,13 @@
     return word;
   endfunction
 
-  function automatic logic [63:0] make_marker(int wn, int tracks, int reason);
+  function automatic logic [63:0] make_marker(int wn, int tracks, int reason, bit table_full = 0);
     logic [63:0] word;
     word = '0;
     word[63:56] = wn[7:0];
     word[55:46] = tracks[9:0];
     word[45:44] = reason[1:0];
+    word[43] = table_full;
     return word;
   endfunction
 
@@ -346,6 +347,10 @@
       tracks = 0;
     endfunction
 
+    function bit table_filled();
+      return next_cand >= TABLE_SIZE;
+    endfunction
+
     function bit live(int x, int y);
       int key;
       if (y < 0 || y >= MAP_HEIGHT) return 0;
@@ -442,7 +447,7 @@
         tracks++;
         if (is_singular) singular++;
       end
-      words.push_back(make_marker(wn, tracks, REASON_NONE));
+      words.push_back(make_marker(wn, tracks, REASON_NONE, table_filled()));
     endfunction
   endclass
 
--- a/tb/csl_tb.sv
+++ b/tb/csl_tb.sv
@@ -24,6 +24,7 @@
   localparam logic [11:0] ADDR_DET_MIN = 12'h010;
   localparam logic [11:0] ADDR_STATUS = 12'h014;
   localparam logic [11:0] ADDR_COUNTERS = 12'h020;
+  localparam logic [31:0] ID_VALUE = 32'h4353_4C32;
 
   localparam int CNT_SEGMENTS = 0;
   localparam int CNT_BAD = 1;
@@ -182,6 +183,8 @@
     realtime first_time;
     int ncand;
     longint drained_by;
+    int expect_reason;
+    int expect_full;
   endclass
 
   tb_window sent[$];
@@ -198,6 +201,9 @@
   int resync_windows = 0;
   int checked_windows = 0;
   int alt_config_windows = 0;
+  int full_windows = 0;
+  int directed_expected = 0;
+  int directed_checked = 0;
 
   // Counter expectations since the last core reset
   longint expect_min[8];
@@ -307,6 +313,8 @@
       w.bad = 0;
       w.ncand = 0;
       w.drained_by = 0;
+      w.expect_reason = -1;
+      w.expect_full = -1;
       config_candidates(w.first_time, w.configs);
       if (w.configs.size() == 0) w.maybe_resync = 1;
       sent.push_back(w);
@@ -348,7 +356,7 @@
 
   function automatic string describe(logic [63:0] word);
     if (word[8:0] == 0)
-      return $sformatf("marker wn=%0d tracks=%0d reason=%0d", word[63:56], word[55:46], word[45:44]);
+      return $sformatf("marker wn=%0d tracks=%0d reason=%0d full=%0b", word[63:56], word[55:46], word[45:44], word[43]);
     return $sformatf("track cx=%0d cy=%0d radius=%0d mask=%03h count=%0d", $signed(word[63:48]),
                      $signed(word[47:32]), word[31:18], word[17:9], word[8:0]);
   endfunction
@@ -379,7 +387,17 @@
     w = pending.pop_front();
     checked_windows++;
     expect_add(CNT_WINDOWS, 1, 1);
-    if (marker[43:9] != 0) fail($sformatf("marker %h has nonzero reserved bits", marker));
+    if (marker[42:9] != 0) fail($sformatf("marker %h has nonzero reserved bits", marker));
+    if (marker[43] === 1'b1) full_windows++;
+
+    // Outcome stated by a directed case
+    if (w.expect_reason >= 0) begin
+      directed_checked++;
+      if (reason != w.expect_reason)
+        fail($sformatf("window %0d: %s, expected reason %0d", w.wn, describe(marker), w.expect_reason));
+      if (marker[43] !== 1'(w.expect_full))
+        fail($sformatf("window %0d: %s, expected table-full flag %0d", w.wn, describe(marker), w.expect_full));
+    end
     if (int'(marker[63:56]) != (w.wn & 255))
       fail($sformatf("%s, expected window %0d", describe(marker), w.wn));
     if (int'(marker[55:46]) != window_words.size())
@@ -391,6 +409,7 @@
       if (reason != REASON_RESYNC) fail($sformatf("window %0d after core reset: %s, expected resync", w.wn, describe(marker)));
       else if (!w.discard && !w.maybe_resync) fail($sformatf("window %0d unexpectedly dropped for resync", w.wn));
       if (window_words.size() != 0) fail($sformatf("resync window %0d sent tracks", w.wn));
+      if (marker[43] !== 1'b0) fail($sformatf("resync window %0d has the table-full flag set", w.wn));
       expect_add(CNT_DISCARDED, (w.certain > 0) ? w.certain - 1 : 0, w.certain + w.uncertain);
       expect_add(CNT_BAD, 0, w.bad);
       expect_add(CNT_DROPPED, 0, 1);
@@ -415,6 +434,7 @@
       busy_drops++;
       $display("[%0t] window %0d dropped busy (%0d segments)", $realtime, w.wn, w.segments.size());
       if (window_words.size() != 0) fail($sformatf("busy-dropped window %0d sent tracks", w.wn));
+      if (marker[43] !== 1'b0) fail($sformatf("busy-dropped window %0d has the table-full flag set", w.wn));
       if (!drop_allowed(w))
         fail($sformatf("window %0d dropped busy with trk_ready high and time enough to drain", w.wn));
       expect_add(CNT_DROPPED, 1, 1);
@@ -428,6 +448,10 @@
       return;
     end
 
+    // The candidate count does not depend on the configuration, so the first model gives the flag.
+    if (marker[43] !== (w.ncand >= TABLE_SIZE))
+      fail($sformatf("window %0d with %0d candidates: %s", w.wn, w.ncand, describe(marker)));
+
     // Bound window: tracks must equal one configuration exactly
     matched = -1;
     foreach (w.configs[k]) begin
@@ -1420,7 +1444,7 @@
     start_up(2);
 
     // Identity and reset values
-    reg_expect(ADDR_ID, 32'h4353_4C31);
+    reg_expect(ADDR_ID, ID_VALUE);
     reg_expect(ADDR_WEIGHT_LO, 32'h1111_1111);
     reg_expect(ADDR_WEIGHT_HI, 32'h0000_0001);
     reg_expect(ADDR_MIN_COUNT, 32'h0000_0002);
@@ -1446,7 +1470,7 @@
     reg_write(ADDR_ID, 32'h0, 1);
     reg_write(ADDR_STATUS, 32'hFFFF_FFFF, 1);
     for (int k = 0; k < 8; k++) reg_write(ADDR_COUNTERS + 12'(4 * k), 32'h1234_5678, 1);
-    reg_expect(ADDR_ID, 32'h4353_4C31);
+    reg_expect(ADDR_ID, ID_VALUE);
 
     // Unmapped addresses
     unmapped = '{12'h018, 12'h01C, 12'h040, 12'h100, 12'h800, 12'hFFC};
@@ -1760,6 +1784,146 @@
     check_counters("after test-mode reset");
   endtask
 
+  // Outcome of the window just sent, checked when its marker arrives
+  function automatic void expect_marker(int reason, bit table_full);
+    tb_window w;
+    w = sent[sent.size() - 1];
+    w.expect_reason = reason;
+    w.expect_full = table_full;
+    directed_expected++;
+  endfunction
+
+  task automatic read_counter(input int k, output longint value);
+    logic [31:0] data;
+    bit error;
+    reg_read(ADDR_COUNTERS + 12'(4 * k), data, error);
+    if (error) fail($sformatf("counter %0d read ERROR", k));
+    value = longint'(data);
+  endtask
+
+  task automatic run_table_full();
+    logic [39:0] segments[$];
+    longint full_before;
+    longint full_after;
+    int alternating[5];
+    int queued[8];
+    tb_window waiting;
+    start_up(1);
+    reg_expect(ADDR_ID, ID_VALUE);
+
+    // Table fills, then drops the segments that need a new candidate
+    read_counter(CNT_TABLE_FULL, full_before);
+    build_singleton_window(segments, 530);
+    for (int i = 0; i < 6; i++) segments.push_back(segments[i]);
+    send_window(segments);
+    expect_marker(REASON_NONE, 1);
+    idle_core(1500);
+    read_counter(CNT_TABLE_FULL, full_after);
+    if (full_after - full_before != 18)
+      fail($sformatf("filled window dropped %0d segments, expected 18", full_after - full_before));
+
+    // Exactly 512 candidates, then segments that join them
+    read_counter(CNT_TABLE_FULL, full_before);
+    build_singleton_window(segments, 512);
+    for (int i = 0; i < 8; i++) segments.push_back(segments[3 * i]);
+    send_window(segments);
+    expect_marker(REASON_NONE, 1);
+    idle_core(1500);
+    read_counter(CNT_TABLE_FULL, full_after);
+    if (full_after != full_before)
+      fail($sformatf("window of exactly 512 candidates dropped %0d segments", full_after - full_before));
+
+    // Same table as the first window, one candidate short
+    build_singleton_window(segments, 511);
+    for (int i = 0; i < 4; i++) segments.push_back(segments[i]);
+    send_window(segments);
+    expect_marker(REASON_NONE, 0);
+    idle_core(1500);
+
+    // The last segment opens candidate 511 from outside the map
+    build_singleton_window(segments, 500);
+    for (int i = 0; i < 12; i++) segments.push_back(make_segment(0, i % 9, 700 * i, 0, 300 + 50 * i));
+    send_window(segments);
+    expect_marker(REASON_NONE, 1);
+    idle_core(1500);
+
+    // Back-to-back windows on alternating tables
+    alternating = '{520, 511, 511, 512, 8};
+    foreach (alternating[i]) begin
+      build_singleton_window(segments, alternating[i]);
+      send_window(segments);
+      expect_marker(REASON_NONE, alternating[i] >= 512);
+    end
+    wait_drained();
+
+    // Two full windows held in the drain by a stopped stream, then busy drops
+    ready_force_low = 1;
+    build_singleton_window(segments, 530);
+    send_window(segments);
+    expect_marker(REASON_NONE, 1);
+    build_singleton_window(segments, 512);
+    send_window(segments);
+    expect_marker(REASON_NONE, 1);
+    build_singleton_window(segments, 530);
+    send_window(segments);
+    expect_marker(REASON_BUSY, 0);
+    build_singleton_window(segments, 20);
+    send_window(segments);
+    expect_marker(REASON_BUSY, 0);
+    idle_core(300);
+    if (trk_valid !== 1'b1) fail("no word waits on the track stream while trk_ready is low");
+    ready_force_low = 0;
+    wait_drained();
+
+    // Markers queued in the track stream. With a minimum count of 2 these windows send no tracks, so
+    // each marker leaves the drain as soon as its table has been read.
+    reg_write(ADDR_MIN_COUNT, 32'd2);
+    settle_config();
+    ready_force_low = 1;
+    queued = '{6, 6, 530, 512, 6, 6, 6, 520};
+    foreach (queued[i]) begin
+      build_singleton_window(segments, queued[i]);
+      send_window(segments);
+      expect_marker(REASON_NONE, queued[i] >= 512);
+      if (i == 0) waiting = sent[sent.size() - 1];
+      idle_core(600);
+    end
+    if (trk_valid !== 1'b1 || trk_data[8:0] != 0 || trk_data[43] !== 1'b0 || int'(trk_data[63:56]) != waiting.wn)
+      fail($sformatf("%s waits on the track stream, expected the marker of window %0d", describe(trk_data), waiting.wn));
+    ready_force_low = 0;
+    wait_drained();
+
+    // Core reset while a full window's marker waits at the pins
+    ready_force_low = 1;
+    build_singleton_window(segments, 530);
+    send_window(segments);
+    waiting = sent[sent.size() - 1];
+    idle_core(800);
+    if (trk_valid !== 1'b1 || trk_data[8:0] != 0 || trk_data[43] !== 1'b1 || int'(trk_data[63:56]) != waiting.wn)
+      fail($sformatf("%s waits on the track stream, expected window %0d with the table-full flag", describe(trk_data),
+                     waiting.wn));
+    apply_reset(1, 0, RESET_LENGTH);
+    ready_force_low = 0;
+    idle_core(20);
+
+    // Resync window that would fill its table, then a clean window and a full one
+    build_singleton_window(segments, 530);
+    send_window(segments);
+    expect_marker(REASON_RESYNC, 0);
+    #(CONFIG_SETTLE);
+    build_singleton_window(segments, 40);
+    send_window(segments);
+    expect_marker(REASON_NONE, 0);
+    idle_core(300);
+    build_singleton_window(segments, 512);
+    send_window(segments);
+    expect_marker(REASON_NONE, 1);
+    wait_drained();
+    check_counters("table full");
+    if (directed_checked != directed_expected)
+      fail($sformatf("%0d of %0d directed windows reached the track stream", directed_checked, directed_expected));
+  endtask
+
   task automatic run_random();
     logic [39:0] segments[$];
     logic [31:0] rdata;
@@ -1864,11 +2028,12 @@
       "config": run_config();
       "ahb": run_ahb();
       "resets": run_resets();
+      "table_full": run_table_full();
       "random": run_random();
       default: fail($sformatf("unknown test %s", test_name));
     endcase
-    $display("test %s: %0d windows checked, %0d resync, %0d busy drops, %0d on the newer configuration, %0d cycles",
-             test_name, checked_windows, resync_windows, busy_drops, alt_config_windows, core_cycle);
+    $display("test %s: %0d windows checked, %0d resync, %0d busy drops, %0d with a full table, %0d on the newer configuration, %0d cycles",
+             test_name, checked_windows, resync_windows, busy_drops, full_windows, alt_config_windows, core_cycle);
     if (error_count == 0) begin
       $display("BENCH PASS");
     end else begin
