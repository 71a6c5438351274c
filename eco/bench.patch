--- a/tb/fold_engine_tb.sv
+++ b/tb/fold_engine_tb.sv
@@ -295,10 +295,14 @@
     return isolated_codeword(blocks);
   endfunction
 
-  function automatic int queue_config(int limit, int first, int later, int pages, int ratio, bit junk = 1);
+  // Junk fills the ignored bits of the body, never bits 27:20: release 1.3 reads the fold
+  // spacing there, which is 0 unless a run asks for another value, so that the runs of
+  // release 1.2 keep their east streams.
+  function automatic int queue_config(int limit, int first, int later, int pages, int ratio, bit junk = 1,
+                                      int spacing = 0);
     bit [127:0] beats [$];
     bit lasts [$];
-    bit [19:0] fields;
+    bit [27:0] fields;
     bit [99:0] body;
     int p;
     int ident;
@@ -309,12 +313,14 @@
     fields[10:8] = later;
     fields[12] = (pages == 4);
     fields[19:16] = ratio;
+    fields[27:20] = spacing;
     body = junk ? {$urandom(), $urandom(), $urandom(), 4'($urandom())} : '0;
     body[3:0] = fields[3:0];
     body[6:4] = fields[6:4];
     body[10:8] = fields[10:8];
     body[12] = fields[12];
     body[19:16] = fields[19:16];
+    body[27:20] = fields[27:20];
     beats.push_back({4'd3, 8'd0, 16'(ident), body});
     lasts.push_back(1'b1);
     p = add_packet(3, 1'b0, beats, lasts);
@@ -521,9 +527,9 @@
     u_east.checking = on;
   endfunction
 
-  task automatic configure(int limit, int first, int later, int pages, int ratio);
+  task automatic configure(int limit, int first, int later, int pages, int ratio, int spacing = 0);
     int p;
-    p = queue_config(limit, first, later, pages, ratio);
+    p = queue_config(limit, first, later, pages, ratio, 1'b1, spacing);
     wait_resolved(p, 20000.0);
   endtask
 
@@ -1226,6 +1232,166 @@
     close_run(60000.0);
   endtask
 
+  // Release 1.3: the fold spacing in mid-traffic. The east receiver checks every fold unit's
+  // first beat against the field of the last configuration reply it has seen, and, with
+  // check_waiting, that no reply, host unit or released fold unit waits while the port is
+  // idle with a credit in hand. The run steps the field through 0, 255, 16, 9, 5, 255 and 0,
+  // each change landing while an interval runs, then resets the core in a 255 interval and
+  // in a 16 one.
+  localparam int SPACING_RATIO = 2;
+
+  function automatic void spacing_jobs(int count);
+    for (int job = 0; job < count; job++) begin
+      for (int n = 0; n < 12; n++)
+        codeword_spec.push_back($urandom_range(3) == 0 ? -2 : -1);
+      void'(queue_job());
+    end
+  endfunction
+
+  function automatic int spacing_config(int spacing);
+    return queue_config(DEFAULT_LIMIT, DEFAULT_FIRST, DEFAULT_LATER, 3, SPACING_RATIO, 1'b1, spacing);
+  endfunction
+
+  // cycles from a configuration reply to the next fold unit's first beat
+  task automatic released_after(int p, int spacing_before, string what);
+    int cycles;
+    @(u_east.fold_unit_start);
+    cycles = int'(($realtime - packet_resolve_time[p]) / core_period);
+    note($sformatf("%s: fold unit %0d starts %0d cycles after the reply, %0d after the previous fold unit", what,
+                   fold_seen, cycles, u_east.last_fold_interval));
+    if (cycles > u_east.WAIT_LIMIT)
+      fail($sformatf("%s: fold unit %0d started %0d cycles after the reply, not at the next boundary", what, fold_seen,
+                     cycles));
+    if (u_east.last_fold_interval >= 0 && u_east.last_fold_interval >= 16 * spacing_before)
+      fail($sformatf("%s: fold unit %0d was not held before the change (%0d cycles)", what, fold_seen,
+                     u_east.last_fold_interval));
+  endtask
+
+  task automatic run_spacing();
+    int p;
+    int writes [$];
+    int cycles;
+    int first;
+    read_path_fast();
+    u_read_path.random_order_percent = 0;
+    u_east.check_waiting = 1;
+    // a held fold unit lets a host unit go in its place, which that check of the host run
+    // does not allow for
+    u_east.check_fold_ready = 0;
+    u_east.drain_percent = 100;
+    u_host.idle_percent = 0;
+    configure(DEFAULT_LIMIT, DEFAULT_FIRST, DEFAULT_LATER, 3, SPACING_RATIO, 0);
+    spacing_jobs(3);
+    void'(queue_write($urandom_range(64, 1)));
+    void'(queue_write($urandom_range(64, 1)));
+
+    // 0 to 255 while an interval runs: the next fold unit waits until 4,080 cycles after the
+    // previous one started, and the host units behind the change leave while it waits
+    wait (fold_seen >= 3);
+    @(u_east.fold_unit_start);
+    p = spacing_config(255);
+    writes.push_back(queue_write(64));
+    writes.push_back(queue_write($urandom_range(63, 1)));
+    writes.push_back(queue_write(1));
+    wait_resolved(p, 20000.0);
+    spacing_jobs(2);
+    @(u_east.fold_unit_start);
+    note($sformatf("spacing 255: fold unit %0d starts %0d cycles after the previous one", fold_seen, u_east.last_fold_interval));
+    if (u_east.last_fold_spacing != 255 || u_east.last_fold_interval != 16 * 255)
+      fail($sformatf("spacing 255: fold unit %0d started %0d cycles after the previous one at spacing %0d, expected 4080",
+                     fold_seen, u_east.last_fold_interval, u_east.last_fold_spacing));
+    foreach (writes[n])
+      if (!packet_resolved[writes[n]])
+        fail($sformatf("host unit %0d did not leave while the fold units were held", packet_ident[writes[n]]));
+    writes.delete();
+
+    // 255 to 16 in mid-interval releases the held unit at the next boundary; the codewords
+    // that piled up then leave 256 cycles apart, with host units and a credit hold between
+    settle_ns(1500 * core_period);
+    p = spacing_config(16);
+    wait_resolved(p, 20000.0);
+    released_after(p, 255, "255 to 16");
+    for (int n = 0; n < 12; n++) begin
+      @(u_east.fold_unit_start);
+      if (n == 2 || n == 6 || n == 7)
+        void'(queue_write($urandom_range(64, 1)));
+      if (n == 4)
+        u_east.credit_hold_until = $realtime + 400.0;
+      if (n == 5)
+        spacing_jobs(2);
+    end
+
+    // 9 holds a unit to 144 cycles, just above an unspaced one; 5 never holds
+    p = spacing_config(9);
+    wait_resolved(p, 20000.0);
+    repeat (5)
+      @(u_east.fold_unit_start);
+    p = spacing_config(5);
+    wait_resolved(p, 20000.0);
+    repeat (5)
+      @(u_east.fold_unit_start);
+
+    // 255 then 0 in mid-interval: the change releases the held unit at the next boundary
+    p = spacing_config(255);
+    wait_resolved(p, 20000.0);
+    settle_ns(800 * core_period);
+    p = spacing_config(0);
+    wait_resolved(p, 20000.0);
+    released_after(p, 255, "255 to 0");
+    wait_quiet(60000.0, "the spacing traffic");
+
+    // a core reset while a 4,080-cycle interval runs ends the interval: the first fold unit
+    // after it is not held though 255 is configured again at once
+    spacing_jobs(2);
+    p = spacing_config(255);
+    wait_resolved(p, 20000.0);
+    @(u_east.fold_unit_start);
+    settle_ns(400.37 * core_period);
+    pulse_reset(1, 0, 0);
+    configure(DEFAULT_LIMIT, DEFAULT_FIRST, DEFAULT_LATER, 3, SPACING_RATIO, 255);
+    spacing_jobs(1);
+    @(u_east.fold_unit_start);
+    cycles = int'(($realtime - core_reset_rise[$]) / core_period);
+    note($sformatf("after the core reset: fold unit %0d starts %0d cycles after the release", fold_seen, cycles));
+    // and sets the spacing to 0: after a reset in mid-interval at 16, with no configuration,
+    // the fold units are not spaced
+    p = spacing_config(16);
+    wait_resolved(p, 20000.0);
+    @(u_east.fold_unit_start);
+    settle_ns(100.37 * core_period);
+    pulse_reset(1, 0, 0);
+    first = fold_start_time.size();
+    spacing_jobs(1);
+    wait_quiet(40000.0, "the traffic after the core resets");
+    // the return port brings a codeword every 226 cycles, so spacing 16 would show
+    cycles = 1 << 30;
+    for (int unit = first + 1; unit < fold_start_time.size(); unit++)
+      if ((fold_start_time[unit] - fold_start_time[unit - 1]) / core_period < cycles)
+        cycles = int'((fold_start_time[unit] - fold_start_time[unit - 1]) / core_period);
+    note($sformatf("after the second core reset: %0d fold units, the smallest interval %0d cycles", fold_start_time.size() - first,
+                   cycles));
+    if (fold_start_time.size() - first < 12 || cycles >= 256)
+      fail($sformatf("fold units still spaced after a core reset: %0d units, the smallest interval %0d cycles",
+                     fold_start_time.size() - first, cycles));
+
+    foreach (u_east.spacing_min_interval[s])
+      note($sformatf("spacing %0d: %0d intervals, the smallest %0d cycles", s, u_east.spacing_interval_count[s],
+                     u_east.spacing_min_interval[s]));
+    if (!u_east.spacing_min_interval.exists(16))
+      fail("no fold unit interval at spacing 16");
+    else begin
+      $display("FIGURE fold_spacing_cycles %0d", u_east.spacing_min_interval[16]);
+      if (u_east.spacing_min_interval[16] != 256)
+        fail($sformatf("smallest interval at spacing 16 is %0d cycles, not 256", u_east.spacing_min_interval[16]));
+    end
+    // with codewords waiting, 9 holds units to exactly 144 cycles and 5 holds none
+    if (!u_east.spacing_min_interval.exists(9) || u_east.spacing_min_interval[9] != 144)
+      fail("smallest interval at spacing 9 is not 144 cycles");
+    if (!u_east.spacing_min_interval.exists(5) || u_east.spacing_min_interval[5] >= 144)
+      fail("fold units at spacing 5 were held to 144 cycles or more");
+    close_run(20000.0);
+  endtask
+
   // main
 
   string period_text;
@@ -1264,7 +1430,9 @@
     host_start_ps = $urandom_range(1000);
     clocks_on = !test_mode;
 
-    limit_us = test_name == "errors" ? 200 : test_name inside {"host", "reset_core", "test_mode"} ? 120 : 80;
+    limit_us = test_name == "errors" ? 200 : test_name inside {"host", "reset_core", "test_mode", "spacing"} ? 120 : 80;
+    if ($test$plusargs("spacing") && test_name != "spacing")
+      limit_us += 60;
     fork
       begin
         #(limit_us * 1us);
@@ -1303,8 +1471,12 @@
       "window": run_window();
       "host": run_host();
       "test_mode": run_test_mode();
+      "spacing": run_spacing();
       default: fail($sformatf("unknown run %s", test_name));
     endcase
+    // +spacing appends the spacing run to another one, for a list of at most twelve runs
+    if ($test$plusargs("spacing") && test_name != "spacing")
+      run_spacing();
 
     finish_run();
   end
--- a/tb/fold_tb_east.sv
+++ b/tb/fold_tb_east.sv
@@ -20,6 +20,9 @@
   bit check_fold_ready = 0;
   bit checking = 0;
   event host_unit_start;
+  // release 1.3: no unit that may go waits while the port is idle with a credit in hand
+  bit check_waiting = 0;
+  event fold_unit_start;
 
   int credits;
   int held_beats;
@@ -47,6 +50,22 @@
   int reported [3];
   int units_seen = 0;
 
+  // fold spacing (release 1.3): the field in force is the one of the last configuration
+  // reply seen on this port, and the interval runs from the previous fold unit's first beat
+  localparam int WAIT_LIMIT = 16;
+  // A codeword is surely decoded and wholly in the reorder buffer this long after both its
+  // return and the end of the fold unit ahead of it, when returns come oldest first and it
+  // converges in two iterations: the unit ahead frees its reorder slot and pair, and the
+  // codeword may still have to load into a lane (128), decode (two iterations) and drain (128).
+  localparam int DECODE_LIMIT = 1000;
+  int spacing;
+  real last_fold_first;
+  int last_fold_spacing;
+  int last_fold_interval;
+  int spacing_min_interval [int];
+  int spacing_interval_count [int];
+  real quiet_since = 0.0;
+
   initial begin
     program_credit = 1'b0;
     core_reset();
@@ -61,6 +80,106 @@
     ratio = DEFAULT_RATIO;
     for (int n = 0; n < 3; n++)
       reported[n] = 0;
+    // core_rst_n sets the spacing to 0 and ends the interval
+    spacing = 0;
+    last_fold_first = -1.0;
+    last_fold_interval = -1;
+    quiet_since = $realtime;
+  endfunction
+
+  function automatic real fold_ready_time(int k);
+    real ready;
+    ready = return_done_time[k];
+    if (k > 0 && k - 1 < fold_done_time.size() && fold_done_time[k - 1] > ready)
+      ready = fold_done_time[k - 1];
+    return ready + DECODE_LIMIT * core_period;
+  endfunction
+
+  // core cycles from the previous fold unit's first beat, -1 when no interval runs
+  function automatic int fold_cycles_since();
+    if (last_fold_first < 0.0)
+      return -1;
+    return int'(($realtime - last_fold_first) / core_period);
+  endfunction
+
+  // time from which the spacing in force lets the next fold unit start
+  function automatic real spacing_open_time();
+    if (last_fold_first < 0.0 || spacing == 0)
+      return 0.0;
+    return last_fold_first + 16 * spacing * core_period;
+  endfunction
+
+  // the first configuration packet whose reply is due, and the time from which it has surely
+  // been parsed: its last beat and the clearing of every packet ahead of it, with the margin of next_write
+  function automatic int next_config(output real ready_time);
+    int found;
+    found = -1;
+    ready_time = 1.0e12;
+    for (int p = config_cursor; p < packet_count && found < 0; p++)
+      if (packet_type[p] == 3 && !packet_bad[p] && packet_fate[p] != FATE_DROPPED && packet_epoch[p] == epoch &&
+          packet_accepted[p] == packet_beat_count[p] && !packet_resolved[p])
+        found = p;
+    if (found < 0 || packet_fate[found] != FATE_DEFINITE)
+      return -1;
+    ready_time = packet_last_time[found];
+    for (int q = 0; q < found; q++) begin
+      if (packet_epoch[q] != epoch || packet_fate[q] == FATE_DROPPED || packet_bad[q] ||
+          packet_accepted[q] != packet_beat_count[q])
+        continue;
+      if (!packet_resolved[q]) begin
+        ready_time = 1.0e12;
+        return -1;
+      end
+      if (packet_clear_time[q] > ready_time)
+        ready_time = packet_clear_time[q];
+    end
+    ready_time += 80 * core_period + 4 * host_period;
+    return found;
+  endfunction
+
+  // Between units, with a credit in hand, the egress may wait only while nothing may go: no
+  // reply waits, no host unit is ready, and the next fold unit is not decoded or the spacing
+  // holds it. Status replies and host units are never held by the spacing.
+  function automatic void check_nothing_waits();
+    real since;
+    real ready_time;
+    int p;
+    since = quiet_since;
+    if ($realtime - since <= WAIT_LIMIT * core_period)
+      return;
+    if (pending_status_job >= 0) begin
+      fail($sformatf("wordline-complete reply for job %0d held %0d cycles after its last codeword", job_ident[pending_status_job],
+                     int'(($realtime - since) / core_period)));
+      quiet_since = $realtime;
+      return;
+    end
+    p = next_config(ready_time);
+    if (p >= 0 && $realtime - (ready_time > since ? ready_time : since) > WAIT_LIMIT * core_period) begin
+      fail($sformatf("configuration reply %0d held with the port idle (spacing %0d, %0d cycles since the last fold unit)",
+                     packet_ident[p], spacing, fold_cycles_since()));
+      quiet_since = $realtime;
+      return;
+    end
+    p = next_write(ready_time);
+    if (p >= 0 && packet_fate[p] == FATE_DEFINITE && $realtime - (ready_time > since ? ready_time : since) > WAIT_LIMIT * core_period) begin
+      fail($sformatf("host unit %0d held with the port idle (spacing %0d, %0d cycles since the last fold unit)",
+                     packet_ident[p], spacing, fold_cycles_since()));
+      quiet_since = $realtime;
+      return;
+    end
+    if (fold_seen < fold_expect.size() && fold_seen < 4096 && return_done_time[fold_seen] > 0.0) begin
+      real open_time;
+      open_time = fold_ready_time(fold_seen);
+      if (spacing_open_time() > open_time)
+        open_time = spacing_open_time();
+      if (since > open_time)
+        open_time = since;
+      if ($realtime - open_time > WAIT_LIMIT * core_period) begin
+        fail($sformatf("codeword %0d held %0d cycles past its spacing bound (spacing %0d, %0d cycles since the last fold unit)",
+                       fold_seen, int'(($realtime - open_time) / core_period), spacing, fold_cycles_since()));
+        quiet_since = $realtime;
+      end
+    end
   endfunction
 
   function automatic real decision_low();
@@ -113,6 +232,23 @@
     fold_start_time.push_back($realtime);
     if (fold_seen == job_base[unit_job] + 4 * job_pages[unit_job] - 1)
       job_last_started[unit_job] = 1;
+
+    // fold spacing: no sooner than 16 S core cycles after the previous fold unit's first beat
+    last_fold_interval = fold_cycles_since();
+    last_fold_spacing = spacing;
+    if (last_fold_interval >= 0) begin
+      if (last_fold_interval < 16 * spacing)
+        fail($sformatf("fold unit %0d started %0d cycles after the previous one, spacing %0d needs %0d", fold_seen,
+                       last_fold_interval, spacing, 16 * spacing));
+      if (!spacing_min_interval.exists(spacing) || last_fold_interval < spacing_min_interval[spacing])
+        spacing_min_interval[spacing] = last_fold_interval;
+      spacing_interval_count[spacing] = spacing_interval_count.exists(spacing) ? spacing_interval_count[spacing] + 1 : 1;
+    end
+    if (trace)
+      note($sformatf("fold unit %0d starts %0d cycles after the previous one, spacing %0d", fold_seen, last_fold_interval,
+                     spacing));
+    last_fold_first = $realtime;
+    -> fold_unit_start;
   endfunction
 
   function automatic void start_host(bit [255:0] data);
@@ -214,9 +350,9 @@
     if (found < 0)
       return;
     config_cursor = found + 1;
-    if (data[19:0] != packet_fields[found])
-      fail($sformatf("configuration reply %0d fields %h, expected %h", packet_ident[found], data[19:0], packet_fields[found]));
-    if (data[235:20] != '0)
+    if (data[27:0] != packet_fields[found])
+      fail($sformatf("configuration reply %0d fields %h, expected %h", packet_ident[found], data[27:0], packet_fields[found]));
+    if (data[235:28] != '0)
       fail($sformatf("configuration reply %0d has nonzero reserved bits", packet_ident[found]));
     for (int q = write_cursor; q < found; q++)
       if (packet_type[q] == 1 && !packet_bad[q] && packet_fate[q] != FATE_DROPPED && packet_epoch[q] == epoch &&
@@ -224,6 +360,7 @@
         fail($sformatf("configuration reply %0d ahead of host unit %0d", packet_ident[found], packet_ident[q]));
     resolve_packet(found);
     ratio = packet_fields[found][19:16];
+    spacing = packet_fields[found][27:20];
   endfunction
 
   function automatic void take_beat(bit [255:0] data, int kind, bit last);
@@ -309,6 +446,10 @@
     end
     if (core_rst_n && program_credit)
       credits++;
+    if (!core_rst_n || program_valid || in_unit || credits <= 0)
+      quiet_since = $realtime;
+    else if (checking && check_waiting)
+      check_nothing_waits();
 
     // the receiver frees its buffer at its own pace and returns one credit a cycle
     if (core_rst_n && held_beats > 0 && $realtime >= credit_hold_until && $urandom_range(99) < drain_percent) begin
--- a/tb/fold_tb_pkg.sv
+++ b/tb/fold_tb_pkg.sv
@@ -420,7 +420,7 @@
   real packet_clear_time [MAX_PACKETS];
   int packet_job [MAX_PACKETS];
   int packet_epoch [MAX_PACKETS];
-  bit [19:0] packet_fields [MAX_PACKETS];
+  bit [27:0] packet_fields [MAX_PACKETS];
   int packet_ident [MAX_PACKETS];
   int packet_length [MAX_PACKETS];
   int packet_beat_start [MAX_PACKETS];
--- a/tests/control/README.rst
+++ b/tests/control/README.rst
@@ -24,7 +24,14 @@
    * - ``tb_egress``
      - interleave at ratios 1, 15 and 4, wordline and configuration replies, counts that
        saturate and clear, credit starvation, the read-to-beat bound and a core reset in
-       mid-unit
+       mid-unit; from release 1.3 a monitor judges the unit chosen at every boundary (while
+       credits and reads are free) against the interface's order and the fold spacing, and
+       the fold spacing is tested at spacing 0, 1, 7 and 8 (the same stream cycle for cycle),
+       9, 10, 16, 100 and 255 (fold units exactly ``max(16 S, 131)`` cycles apart), held
+       fold units with host units waiting at ratios 1, 2 and 15, replies while a fold unit
+       is held, changes of the spacing in mid-interval (255 to 16, 16 to 255, 255 to 0), a
+       core reset in mid-interval, credits withheld at a fold unit's start, and the reply's
+       bits 27:0
    * - ``tb_control``
      - the three units together with models of the read path, dispatcher, lanes and
        host buffer, including errored returns and a channel reset
--- a/tests/control/tb_control.sv
+++ b/tests/control/tb_control.sv
@@ -59,9 +59,10 @@
   logic                  program_last;
   logic                  program_credit;
   logic [3:0]            config_ratio;
+  logic [7:0]            config_spacing;
   logic                  config_reply_valid;
   logic [15:0]           config_reply_id;
-  logic [19:0]           config_reply_fields;
+  logic [27:0]           config_reply_fields;
   logic                  config_reply_taken;
   logic                  host_unit_ready;
   logic [6:0]            host_unit_beats;
@@ -88,7 +89,7 @@
     .head_ready, .head_wordline_last,
     .head_read_valid, .head_read_beat, .head_read_ready, .head_read_data, .head_done,
     .status_valid, .status_id, .status_failed, .status_taken,
-    .config_ratio, .config_reply_valid, .config_reply_id, .config_reply_fields, .config_reply_taken,
+    .config_ratio, .config_spacing, .config_reply_valid, .config_reply_id, .config_reply_fields, .config_reply_taken,
     .host_unit_ready, .host_unit_beats, .host_read_valid, .host_read_data, .host_unit_done,
     .return_dropped, .return_errored, .host_bad_packet);
 
@@ -534,6 +535,8 @@
     chan_reset_previous = 1'b0;
     last_unit_kind = KIND_FOLD;
     config_ratio = 4'd3;
+    // release 1.3: no fold spacing here, so the stream is that of release 1.2
+    config_spacing = 8'd0;
     chan_reset_seen = 1'b0;
     job_valid = 1'b0;
     config_reply_id = '0;
--- a/tests/control/tb_egress.sv
+++ b/tests/control/tb_egress.sv
@@ -22,9 +22,10 @@
   logic [15:0]  status_failed;
   logic         status_taken;
   logic [3:0]   config_ratio;
+  logic [7:0]   config_spacing;
   logic         config_reply_valid;
   logic [15:0]  config_reply_id;
-  logic [19:0]  config_reply_fields;
+  logic [27:0]  config_reply_fields;
   logic         config_reply_taken;
   logic         host_unit_ready;
   logic [6:0]   host_unit_beats;
@@ -80,6 +81,8 @@
   // knobs
   int  read_stall_percent = 0;
   int  credit_percent = 100;
+  int  credit_budget = -1;
+  int  status_wait = -1;
   bit  wordlines = 0;
   int  fold_total = 0;
   int  host_total = 0;
@@ -101,6 +104,8 @@
   int  status_delay;
   int  status_k;
   int  config_sent;
+  logic [15:0] config_expect_id [$];
+  logic [27:0] config_expect_fields [$];
 
   // east receiver and stream checks
   int  occupancy;
@@ -108,6 +113,7 @@
   int  issues;
   int  read_cycle [$];
   int  worst_latency;
+  int  release_edge;
   bit  unit_open;
   logic [1:0] unit_kind;
   int  unit_beats;
@@ -230,9 +236,11 @@
               logic [255:0] expected;
               expected = '0;
               expected[255:252] = 4'd2;
-              expected[251:236] = 16'hC000 + 16'(east_config);
-              expected[19:0] = 20'h4_1348 + 20'(east_config);
-              if (program_data != expected) fail($sformatf("configuration reply %h", program_data));
+              if (east_config < config_expect_id.size()) begin
+                expected[251:236] = config_expect_id[east_config];
+                expected[27:0] = config_expect_fields[east_config];
+              end
+              if (program_data != expected) fail($sformatf("configuration reply %h, expected %h", program_data, expected));
               east_config++;
             end
           end
@@ -248,10 +256,11 @@
         end
       end
       program_credit <= 1'b0;
-      if (occupancy > 0 && $urandom_range(99) < credit_percent) begin
+      if (occupancy > 0 && credit_budget != 0 && $urandom_range(99) < credit_percent) begin
         occupancy--;
         credits_returned++;
         program_credit <= 1'b1;
+        if (credit_budget > 0) credit_budget--;
       end
 
       // reorder head
@@ -274,7 +283,7 @@
       if (head_done) begin
         if (fold_reads != 128) fail($sformatf("head_done after %0d reads", fold_reads));
         if (wordlines && wordline_end(fold_next)) begin
-          status_delay = 2 + $urandom_range(6);
+          status_delay = status_wait >= 0 ? status_wait : 2 + $urandom_range(6);
           status_k = fold_next;
         end
         fold_next++;
@@ -349,6 +358,182 @@
     end
   end
 
+  // ---------------------------------------------------------------------------------------
+  // Release 1.3: the unit choice at every boundary, judged from the interface rules.
+  //
+  // Every beat leaves three cycles after its read, so a unit whose first beat is on the port
+  // at edge E was read first at E - 3 and chosen at E - 4. After a unit's last read at L the
+  // egress chooses from edge L + 3 on (two gap cycles, as in release 1.2), which is the edge
+  // of that unit's last beat on the port. From there, at each edge, the egress must choose
+  // the first unit that may go, in the order of the interface: a wordline-complete reply
+  // (and nothing else while one is owed after a wordline's last codeword), a configuration
+  // reply, a fold unit if fewer than ratio fold units have left since the last host unit, a
+  // host unit, a fold unit. A fold unit may go at edge c only if its first read, at c + 1,
+  // comes at least 16 S cycles after the previous fold unit's first read, with S the field at
+  // edge c; core_reset ends the interval. The monitor keeps the inputs of every edge and
+  // judges each unit when its first beat shows: no edge between the boundary and the choice
+  // may have had a unit that could go, and the choice must be the first that may go. Units
+  // are judged only while credits and buffer reads are free, where the choice edge is seen.
+  // The spacing rule itself (first read to first read at least 16 S) is judged always.
+  localparam int HIST = 8192;
+  bit         check_choice = 1;
+  bit         h_status [HIST];
+  bit         h_config [HIST];
+  bit         h_head [HIST];
+  bit         h_head_last [HIST];
+  bit         h_host [HIST];
+  bit         h_judge [HIST];
+  logic [7:0] h_spacing [HIST];
+  logic [3:0] h_ratio [HIST];
+  bit         m_in_unit;
+  int         m_boundary;
+  int         m_fold_read = -1;
+  int         m_since;
+  bit         m_owed;
+  bit         m_host_for_held;
+  int         m_fold_count = 0;
+  int         m_fold_reads [$];
+  int         m_unit_edges [$];  // first reads, from the release of core_reset
+  string      m_units;
+  int         m_judged = 0;
+  // cases reached
+  int         cov_host_for_held = 0;
+  int         cov_fold_after_restart = 0;
+  int         cov_fold_at_bound = 0;
+  int         cov_wordline_while_held = 0;
+  int         cov_config_while_held = 0;
+  int         cov_not_judged = 0;
+
+  function automatic bit fold_allowed(int c);
+    return m_fold_read < 0 || c + 1 - m_fold_read >= 16 * int'(h_spacing[c % HIST]);
+  endfunction
+
+  function automatic string may_go(int c);
+    int i;
+    bit fold_ok;
+    i = c % HIST;
+    if (m_owed) return h_status[i] ? "W" : "";
+    if (h_status[i]) return "W";
+    if (h_config[i]) return "C";
+    fold_ok = h_head[i] && fold_allowed(c);
+    if (fold_ok && (m_since < int'(h_ratio[i]) || !h_host[i])) return "F";
+    if (h_host[i]) return "H";
+    return "";
+  endfunction
+
+  always @(posedge clk) begin
+    int c;
+    int i;
+    c = cycle;
+    i = c % HIST;
+    h_status[i] = status_valid;
+    h_config[i] = config_reply_valid;
+    h_head[i] = head_ready;
+    h_head_last[i] = head_wordline_last;
+    h_host[i] = host_unit_ready;
+    h_spacing[i] = config_spacing;
+    h_ratio[i] = config_ratio;
+    h_judge[i] = check_choice && credit_percent == 100 && read_stall_percent == 0 && credit_budget < 0;
+    if (core_reset) begin
+      m_in_unit = 0;
+      m_boundary = c + 1;
+      m_fold_read = -1;
+      m_since = 0;
+      m_owed = 0;
+      m_host_for_held = 0;
+    end else if (program_valid) begin
+      if (!m_in_unit) begin
+        string kind;
+        int choice;
+        bit judged;
+        kind = program_kind == KIND_FOLD ? "F" : program_kind == KIND_HOST ? "H" : program_data[255:252] == 4'd1 ? "W" : "C";
+        choice = c - 4;
+        judged = c - m_boundary < HIST - 8;
+        for (int e = m_boundary; e <= c && judged; e++) if (!h_judge[e % HIST]) judged = 0;
+        if (!judged) begin
+          cov_not_judged++;
+        end else if (choice < m_boundary) begin
+          fail($sformatf("%s unit chosen at edge %0d, before the boundary at %0d", kind, choice, m_boundary));
+        end else begin
+          string expected;
+          m_judged++;
+          for (int e = m_boundary; e < choice; e++) begin
+            string could;
+            could = may_go(e);
+            if (could != "") begin
+              fail($sformatf("egress waited at edge %0d while a %s unit could go (spacing %0d, %0d cycles after the last fold read, %0d folds since host); it chose %s at %0d",
+                             e, could, h_spacing[e % HIST], m_fold_read < 0 ? -1 : e + 1 - m_fold_read, m_since, kind, choice));
+              break;
+            end
+          end
+          expected = may_go(choice);
+          if (expected != kind) begin
+            fail($sformatf("egress chose %s at edge %0d where %s was due (spacing %0d, %0d cycles after the last fold read, %0d folds since host, ratio %0d, fold %0d host %0d status %0d config %0d)",
+                           kind, choice, expected == "" ? "nothing" : expected, h_spacing[choice % HIST],
+                           m_fold_read < 0 ? -1 : choice + 1 - m_fold_read, m_since, h_ratio[choice % HIST],
+                           h_head[choice % HIST], h_host[choice % HIST], h_status[choice % HIST], h_config[choice % HIST]));
+          end
+          // cases reached
+          if (kind == "H" && h_head[choice % HIST] && !fold_allowed(choice) && m_since < int'(h_ratio[choice % HIST]))
+            cov_host_for_held++;
+          if (kind == "F" && m_host_for_held && h_host[choice % HIST] && m_since < int'(h_ratio[choice % HIST]))
+            cov_fold_after_restart++;
+          if (kind == "F" && choice > m_boundary && m_fold_read >= 0 && choice + 1 - m_fold_read == 16 * int'(h_spacing[choice % HIST])
+              && !h_host[choice % HIST])
+            cov_fold_at_bound++;
+          if (kind == "W" && h_head[choice % HIST] && !fold_allowed(choice))
+            cov_wordline_while_held++;
+          if (kind == "C" && h_head[choice % HIST] && !fold_allowed(choice))
+            cov_config_while_held++;
+        end
+        // the spacing rule, judged always: first read to first read
+        if (kind == "F") begin
+          if (m_fold_read >= 0 && c - 3 - m_fold_read < 16 * int'(h_spacing[choice % HIST]))
+            fail($sformatf("fold unit read first at edge %0d, %0d cycles after the previous one, spacing %0d", c - 3,
+                           c - 3 - m_fold_read, h_spacing[choice % HIST]));
+          if (judged) m_host_for_held = 0;
+          m_fold_read = c - 3;
+          m_fold_count++;
+          m_fold_reads.push_back(c - 3);
+          if (m_since < 15) m_since++;
+          m_owed = h_head_last[choice % HIST];
+        end else if (kind == "H") begin
+          m_host_for_held = judged && h_head[choice % HIST] && !fold_allowed(choice) && m_since < int'(h_ratio[choice % HIST]);
+          m_since = 0;
+        end else if (kind == "W") begin
+          m_owed = 0;
+        end
+        m_units = {m_units, kind};
+        m_unit_edges.push_back(c - 3 - release_edge);
+        m_in_unit = 1;
+      end
+      if (program_last) begin
+        m_in_unit = 0;
+        m_boundary = c;
+      end
+    end
+  end
+
+  // a configuration reply with the fields as the parser applies them: the spacing in 27:20
+  task automatic raise_config(input int spacing);
+    logic [27:0] fields;
+    fields = {8'(spacing), 20'h4_1348 + 20'(config_expect_id.size())};
+    config_spacing = 8'(spacing);
+    config_reply_valid = 1'b1;
+    config_reply_id = 16'hC000 + 16'(config_expect_id.size());
+    config_reply_fields = fields;
+    config_expect_id.push_back(config_reply_id);
+    config_expect_fields.push_back(fields);
+  endtask
+
+  task automatic wait_folds(input int count, input int limit);
+    while (m_fold_count < count && limit > 0) begin
+      @(negedge clk);
+      limit--;
+    end
+    if (limit == 0) fail($sformatf("fold unit %0d never started", count));
+  endtask
+
   task automatic reset_all();
     core_reset = 1'b1;
     repeat (4) @(negedge clk);
@@ -361,14 +546,37 @@
     east_wordline = 0;
     east_config = 0;
     config_sent = 0;
+    config_expect_id.delete();
+    config_expect_fields.delete();
     order = "";
     beat_gaps = 0;
     worst_latency = 0;
     report_cut = cycle;
+    m_fold_count = 0;
+    m_fold_reads.delete();
+    m_unit_edges.delete();
+    m_units = "";
     core_reset = 1'b0;
+    release_edge = cycle;
     @(negedge clk);
   endtask
 
+  localparam int SMALL_SPACING[4] = '{0, 1, 7, 8};
+  localparam int EXACT_SPACING[5] = '{9, 10, 16, 100, 255};
+
+  // one stream from a core reset: the spacing's reply first, then the traffic
+  task automatic spacing_phase(input int spacing, input int ratio, input int folds, input int hosts, input bit with_wordlines);
+    reset_all();
+    config_ratio = 4'(ratio);
+    raise_config(spacing);
+    wordlines = with_wordlines;
+    fold_total = folds;
+    host_total = hosts;
+    run_until_idle(200_000);
+    if (east_fold != folds || east_host != hosts || east_config != 1)
+      fail($sformatf("spacing %0d: %0d folds, %0d hosts and %0d replies left", spacing, east_fold, east_host, east_config));
+  endtask
+
   task automatic run_until_idle(input int limit);
     int quiet;
     quiet = 0;
@@ -423,6 +631,7 @@
   initial begin
     core_reset = 1'b1;
     config_ratio = 4'd4;
+    config_spacing = 8'd0;
     config_reply_id = '0;
     config_reply_fields = '0;
     return_dropped = 1'b0;
@@ -442,9 +651,7 @@
     wordlines = 1'b1;
     fold_total = 24;
     host_total = 4;
-    config_reply_valid = 1'b1;
-    config_reply_id = 16'hC000;
-    config_reply_fields = 20'h4_1348;
+    raise_config(0);
     begin
       int injected;
       int units_then;
@@ -454,9 +661,7 @@
         if (injected == 0 && east_fold == 11 && unit_open && unit_kind == KIND_FOLD && unit_beats == 60) begin
           injected = 1;
           units_then = order.len();
-          config_reply_valid = 1'b1;
-          config_reply_id = 16'hC001;
-          config_reply_fields = 20'h4_1349;
+          raise_config(0);
         end
         if (!program_valid && !head_ready && !host_unit_ready && !status_valid && !config_reply_valid && !unit_open && fold_next == fold_total) break;
       end
@@ -528,6 +733,158 @@
     if (order != "F") fail($sformatf("after reset: %s", order));
     $display("done: core reset drops the unit in flight");
 
+    // ---------------------------------------------------------------------------------------
+    // release 1.3: the fold spacing at each unit-boundary case
+
+    // the same traffic at spacing 0 and at 1, 7 and 8: 8 or less never holds a fold unit,
+    // so the units and their first reads are those of spacing 0, cycle for cycle
+    begin
+      string base_units;
+      int base_edges [$];
+      int unspaced;
+      status_wait = 5;
+      foreach (SMALL_SPACING[n]) begin
+        spacing_phase(SMALL_SPACING[n], 2, 14, 6, 1'b1);
+        if (n == 0) begin
+          base_units = m_units;
+          base_edges = m_unit_edges;
+        end else if (m_units != base_units || m_unit_edges != base_edges) begin
+          fail($sformatf("spacing %0d changed the stream: %s, at spacing 0 %s", SMALL_SPACING[n], m_units, base_units));
+        end
+      end
+      status_wait = -1;
+      $display("done: spacing 0, 1, 7 and 8 give the same stream, %s", base_units);
+
+      // fold units alone: first read to first read is max(16 S, the unspaced interval)
+      spacing_phase(0, 4, 5, 0, 1'b0);
+      unspaced = m_fold_reads[1] - m_fold_reads[0];
+      foreach (EXACT_SPACING[n]) begin
+        int folds;
+        folds = EXACT_SPACING[n] > 100 ? 3 : 5;
+        spacing_phase(EXACT_SPACING[n], 4, folds, 0, 1'b0);
+        if (m_fold_reads.size() != folds) fail($sformatf("spacing %0d: %0d fold units", EXACT_SPACING[n], m_fold_reads.size()));
+        for (int k = 1; k < m_fold_reads.size(); k++) begin
+          int want;
+          want = 16 * EXACT_SPACING[n] > unspaced ? 16 * EXACT_SPACING[n] : unspaced;
+          if (m_fold_reads[k] - m_fold_reads[k - 1] != want)
+            fail($sformatf("spacing %0d: fold unit %0d read first %0d cycles after the previous one, expected %0d",
+                           EXACT_SPACING[n], k, m_fold_reads[k] - m_fold_reads[k - 1], want));
+        end
+      end
+      $display("done: fold units alone at spacing 9, 10, 16, 100 and 255 are max(16 S, %0d) cycles apart", unspaced);
+    end
+
+    // fold units held while host units wait: the host unit goes in place of the held fold unit
+    // and restarts the ratio count; wordline replies are not held
+    spacing_phase(16, 2, 14, 10, 1'b1);
+    $display("done: spacing 16 at ratio 2 with host units waiting, %s", m_units);
+    spacing_phase(12, 1, 10, 8, 1'b1);
+    $display("done: spacing 12 at ratio 1 with host units waiting, %s", m_units);
+    spacing_phase(20, 15, 8, 5, 1'b0);
+    $display("done: spacing 20 at ratio 15 with host units waiting, %s", m_units);
+
+    // a change of S in mid-interval, and a configuration reply while a fold unit is held
+    begin
+      int first;
+      int start;
+      reset_all();
+      config_ratio = 4'd4;
+      raise_config(255);
+      fold_total = 5;
+      wait_folds(1, 1000);
+      first = m_fold_reads[0];
+      while (cycle < first + 600) @(negedge clk);
+      raise_config(255);
+      while (cycle < first + 1200) @(negedge clk);
+      // shorter: 255 to 16 releases the held unit at the boundary after the reply
+      start = cycle;
+      raise_config(16);
+      wait_folds(2, 5000);
+      if (m_fold_reads[1] - start > 12)
+        fail($sformatf("255 to 16: the held fold unit was read %0d cycles after the change", m_fold_reads[1] - start));
+      wait_folds(3, 5000);
+      if (m_fold_reads[2] - m_fold_reads[1] != 256)
+        fail($sformatf("after 255 to 16: %0d cycles between fold units", m_fold_reads[2] - m_fold_reads[1]));
+      // longer: 16 to 255 in mid-unit holds the next unit to 4,080 cycles after this one
+      while (cycle < m_fold_reads[2] + 40) @(negedge clk);
+      raise_config(255);
+      wait_folds(4, 6000);
+      if (m_fold_reads[3] - m_fold_reads[2] != 4080)
+        fail($sformatf("16 to 255: %0d cycles between fold units, expected 4080", m_fold_reads[3] - m_fold_reads[2]));
+      // and 255 to 0 releases the next one at once
+      while (cycle < m_fold_reads[3] + 1000) @(negedge clk);
+      start = cycle;
+      raise_config(0);
+      wait_folds(5, 5000);
+      if (m_fold_reads[4] - start > 12)
+        fail($sformatf("255 to 0: the held fold unit was read %0d cycles after the change", m_fold_reads[4] - start));
+      run_until_idle(20_000);
+      if (m_units != "CFCCFFCFCF") fail($sformatf("changes of the spacing: units %s", m_units));
+      $display("done: spacing changed in mid-interval, units %s", m_units);
+    end
+
+    // a core reset in mid-interval ends it: the first fold unit after it is not held, though
+    // 255 is configured at once
+    begin
+      int first;
+      reset_all();
+      raise_config(255);
+      fold_total = 3;
+      wait_folds(1, 1000);
+      first = m_fold_reads[0];
+      while (cycle < first + 500) @(negedge clk);
+      reset_all();
+      raise_config(255);
+      fold_total = 2;
+      wait_folds(1, 1000);
+      if (m_fold_reads[0] - release_edge > 12)
+        fail($sformatf("first fold unit after the core reset read %0d cycles after the release", m_fold_reads[0] - release_edge));
+      wait_folds(2, 6000);
+      if (m_fold_reads[1] - m_fold_reads[0] != 4080)
+        fail($sformatf("after the core reset: %0d cycles between fold units, expected 4080", m_fold_reads[1] - m_fold_reads[0]));
+      run_until_idle(20_000);
+      $display("done: a core reset ends the interval, units %s", m_units);
+    end
+
+    // credits withheld: the interval runs from the first read, not from the choice. Fold unit
+    // 0 runs dry of credits in mid-unit and gets back only the credits it still needs, so fold
+    // unit 1 is chosen with none in hand and read first 40 cycles late; unit 2 must then wait
+    // 256 cycles from that late read.
+    begin
+      int dry_edge;
+      reset_all();
+      config_ratio = 4'd4;
+      raise_config(16);
+      fold_total = 3;
+      wait_folds(1, 1000);
+      while (fold_reads < 64) @(negedge clk);
+      credit_budget = 0;
+      while (!(occupancy == CREDIT_POOL && cycle > m_fold_reads[0] + 300)) @(negedge clk);
+      credit_budget = 128 - fold_reads;
+      while (fold_next < 1) @(negedge clk);
+      dry_edge = cycle;
+      repeat (40) @(negedge clk);
+      if (m_fold_count != 1) fail("fold unit 1 was read with no credit in hand");
+      credit_budget = -1;
+      wait_folds(3, 2000);
+      if (m_fold_reads[1] - dry_edge < 40)
+        fail($sformatf("fold unit 1 read %0d cycles after fold unit 0 ended, with no credits for 40", m_fold_reads[1] - dry_edge));
+      if (m_fold_reads[2] - m_fold_reads[1] != 256)
+        fail($sformatf("credits withheld: %0d cycles from the late first read to the next, expected 256",
+                       m_fold_reads[2] - m_fold_reads[1]));
+      run_until_idle(20_000);
+      $display("done: spacing with credits withheld, intervals %0d and %0d", m_fold_reads[1] - m_fold_reads[0],
+               m_fold_reads[2] - m_fold_reads[1]);
+    end
+
+    // every case of the boundary was reached and judged
+    $display("done: %0d units judged at their boundary, %0d not (credits or reads not free); %0d host units for held fold units, %0d fold units after the restart, %0d fold units at the bound, %0d wordline and %0d configuration replies while a fold unit was held",
+             m_judged, cov_not_judged, cov_host_for_held, cov_fold_after_restart, cov_fold_at_bound, cov_wordline_while_held,
+             cov_config_while_held);
+    if (cov_host_for_held == 0 || cov_fold_after_restart == 0 || cov_fold_at_bound == 0 || cov_wordline_while_held == 0 ||
+        cov_config_while_held == 0)
+      fail("a case of the spacing was never reached");
+
     if (worst_latency > 5) fail("five-cycle bound");
     if (errors == 0) begin
       $display("PASS tb_egress");
