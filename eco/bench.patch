diff -ruN a/model/atrium_model.py b/model/atrium_model.py
--- a/model/atrium_model.py
+++ b/model/atrium_model.py
@@ -289,9 +289,20 @@
         self.drop_count = 0
         self.refused_writes = 0
         self.overflow = False
-        self.pending = False
+        self.shaper_pending = False
+        self.engine_pending = False
         self.pending_tag = 0
 
+    # STATUS bit 0 stays set until both the shaper set and the engine set have switched
+    @property
+    def pending(self):
+        return self.shaper_pending or self.engine_pending
+
+    @pending.setter
+    def pending(self, value):
+        self.shaper_pending = value
+        self.engine_pending = value
+
     # configuration
 
     def _refuse(self):
@@ -371,8 +382,9 @@
             window = s >> 7
             self.window_saturated[window] = False
             self.window_saturated.pop(window - 32, None)
-            if self.pending and window_reached(window, self.pending_tag):
+            if self.shaper_pending and window_reached(window, self.pending_tag):
                 self.shaper_active = {name: self.staged[name] for name in SHAPER_FIELDS}
+                self.shaper_pending = False
 
         shaper = self.shaper_active
         if s == 0:
@@ -425,13 +437,13 @@
                 continue
             if self.hold:
                 return
-            switching = self.pending and window_reached(e, self.pending_tag)
+            switching = self.engine_pending and window_reached(e, self.pending_tag)
             engine = self._engine_set(self.staged) if switching else self.engine_active
             if self.credit_check and self.in_flight + effective_pass_limit(engine['pass_limit']) > CREDIT_LIMIT:
                 return
             if switching:
                 self.engine_active = engine
-                self.pending = False
+                self.engine_pending = False
             self._run_window(e)
             self.e = e + 1
 
@@ -860,6 +872,34 @@
     return failures
 
 
+def check_late_commit():
+    # the writer is already in the tagged window: the held engine switches on release, the shaper
+    # at the writer's next window, and the pending bit clears only then
+    failures = []
+    channel = ChannelModel(0)
+    channel.configure(template=gaussian_template(2.0, 8), template_offset=8, **IDENTITY_SHAPER)
+    samples = [0] * (128 * 8)
+    for n, x in enumerate(samples):
+        if n == 128 * 3 + 2:
+            channel.hold = True
+        if n == 128 * 4 + 20:
+            channel.write(REGISTER_ADDRESS['peak_threshold'], 3000)
+            channel.write(REGISTER_ADDRESS['s1_pole_k'], 3)
+            channel.commit(3)
+        if n == 128 * 4 + 40:
+            channel.release()
+            if channel.engine_active['peak_threshold'] != 3000:
+                failures.append('engine did not switch on release')
+            if not channel.read(ADDR_STATUS) & 1:
+                failures.append('pending cleared before the shaper switched')
+        channel.push_sample(x, 1 if n < 8 else 0)
+        if n == 128 * 5 - 2 and not channel.read(ADDR_STATUS) & 1:
+            failures.append('pending cleared before the writer reached window 5')
+        if n == 128 * 5 and (channel.read(ADDR_STATUS) & 1 or channel.shaper_active['s1_pole_k'] != 3):
+            failures.append('shaper did not switch at window 5')
+    return failures
+
+
 def check_registers_and_packets():
     failures = []
     chip = ChipModel()
@@ -939,6 +979,7 @@
         ('limit stop carries the last peak', check_limit_carry),
         ('overlapping tails saturate', check_carry_saturation),
         ('dropped tagged window', check_dropped_tag),
+        ('commit behind the writer', check_late_commit),
         ('registers and packets', check_registers_and_packets),
         ('timestamps from flash rises', check_timestamp),
     ]
diff -ruN a/tb/atrium_tb.sv b/tb/atrium_tb.sv
--- a/tb/atrium_tb.sv
+++ b/tb/atrium_tb.sv
@@ -6,7 +6,7 @@
   localparam int MAX_OPS = 8192;
   localparam int MAX_RECORDS = 8192;
   localparam int MAX_ALT = 32768;
-  localparam int MAX_SEGMENTS = 64;
+  localparam int MAX_SEGMENTS = 256;
   localparam int MAX_STARTS = 256;
   localparam int MAX_SAMPLES = 65536;
   localparam int CORE_EDGES = 16384;
@@ -34,8 +34,12 @@
   localparam logic [7:0] OP_WAIT_BEAT = 8'h3B;
   localparam logic [7:0] OP_TAKE = 8'h3C;
   localparam logic [7:0] OP_TIMED = 8'h3D;
+  localparam logic [7:0] OP_MBIST_AGAIN = 8'h3E;
+  localparam logic [7:0] OP_MBIST_AT = 8'h3F;
   localparam logic [7:0] OP_MARK = 8'h40;
   localparam logic [7:0] OP_RATE_WINDOWS = 8'h41;
+  localparam logic [7:0] OP_MBIST_ON_READ = 8'h42;
+  localparam logic [7:0] OP_ANSWERED = 8'h43;
   localparam logic [7:0] OP_MASK = 8'h60;
 
   // read check kinds (op code 8'h10 + kind)
@@ -47,6 +51,13 @@
   localparam logic [63:0] DROPPED = 64'h800;
   localparam int LINK_FIFO_RECORDS = 8;
 
+  // The readback of a read enters a link fifo with room READ_PUSH_EDGES core edges after the first core
+  // edge that follows the decode of its last byte, two link edges after the one that takes it. The MBIST
+  // hold reaches the link transmitter HOLD_EDGES core edges after the first one that follows the rise of
+  // mbist_start.
+  localparam int READ_PUSH_EDGES = 5;
+  localparam int HOLD_EDGES = 3;
+
   // pins
   logic core_clk = 1'b0;
   logic adc_clk = 1'b0;
@@ -204,6 +215,8 @@
   real mbist_length = 0.0;
   bit mbist_expect_fail = 1'b0;
   bit mbist_result_wrong = 1'b0;
+  real done_rise = -1.0;
+  real start_fall = -1.0;
 
   // link input and ready drivers; bit 8 marks a cycle without a byte
   logic [8:0] byte_queue [$];
@@ -213,6 +226,7 @@
   int hold_beat = 0;
   bit hold_engaged = 1'b0;
   longint bytes_sent = 0;
+  real byte_taken = 0.0;
 
   // figures
   real rate_start_cycles = 0.0;
@@ -471,6 +485,7 @@
         link_in_valid = 1'b1;
         link_in_data = byte_queue.pop_front();
         bytes_sent++;
+        byte_taken = link_edge + LINK_NS;
         // the edge that takes the last byte of a SOFT_RESET packet whose reset end a window waits for
         for (int c = 0; c < 4; c++)
           if (bytes_sent == soft_byte[c])
@@ -704,6 +719,11 @@
     chosen_segment[c] = s;
     chosen[c] = k;
     first = start_of(c, s, k);
+    // lists for the set in use after a reset near a switch have no first samples
+    if (first < 0 && take_segment[c] != s) begin
+      $display("%0t ns: ch%0d segment %0d runs with set %0d", $realtime, c, s, k);
+      return;
+    end
     if (take_segment[c] != s || !reset_end(c, early, late)) begin
       fail($sformatf("ch%0d segment %0d: no window for its first sample", c, s));
       return;
@@ -1048,6 +1068,64 @@
     if (mbist_done !== 1'b0)
       fail("mbist_done still high after mbist_start");
     mbist_start = 1'b0;
+    start_fall = $realtime;
+  endtask
+
+  // arg: delay in ns after the rise of mbist_done (15:0), flags of start_mbist (17:16). The new test
+  // may wait for the end of the previous one, so mbist_done may stay high for up to 40 core cycles.
+  task automatic restart_mbist(logic [31:0] arg);
+    real due;
+    real rise;
+    wait (mbist_done === 1'b1 && mbist_state == 2);
+    due = done_rise + real'(arg[15:0]);
+    if (start_fall + 100.0 > due || $realtime > due)
+      fail($sformatf("mbist_start cannot rise %0d ns after mbist_done", arg[15:0]));
+    else
+      #(due - $realtime);
+    mbist_window = 1'b1;
+    for (int c = 0; c < 4; c++)
+      allowed_segment[c]++;
+    if (!arg[17])
+      discard_slack += LINK_FIFO_RECORDS;
+    mbist_expect_fail = fault_mask != '0;
+    mbist_result_wrong = 1'b0;
+    hold_edge = -1;
+    mbist_start = 1'b1;
+    mbist_state = 3;
+    rise = $realtime;
+    mbist_started = rise;
+    #(100.0);
+    mbist_start = 1'b0;
+    start_fall = $realtime;
+    while (mbist_done !== 1'b0 && $realtime < rise + 40.0 * core_period)
+      @(posedge core_clk);
+    if (mbist_done !== 1'b0) begin
+      fail($sformatf("mbist_done still high %0.1f ns after mbist_start rose %0d ns after it", $realtime - rise,
+                     arg[15:0]));
+      // a second rise starts the test, so the next delay of a sweep is still timed from a new mbist_done
+      mbist_start = 1'b1;
+      #(100.0);
+      mbist_start = 1'b0;
+      start_fall = $realtime;
+      while (mbist_done !== 1'b0 && $realtime < start_fall + 40.0 * core_period)
+        @(posedge core_clk);
+      mbist_state = mbist_done === 1'b0 ? 1 : 2;
+    end else begin
+      $display("%0t ns: MBIST restarted %0d ns after mbist_done, mbist_done low by %0.1f ns after the rise",
+               $realtime, arg[15:0], $realtime - rise);
+      mbist_state = 1;
+    end
+  endtask
+
+  // arg: delay in ps (31:8) after the adc_clk edge that drives sample n - 1, flags of start_mbist (1:0)
+  task automatic start_mbist_at(longint n, logic [31:0] arg);
+    real due;
+    due = adc_rise[n - 1] + real'(arg[31:8]) / 1000.0;
+    if ($realtime > due)
+      fail($sformatf("mbist_start due at %0.3f ns, already past", due));
+    else
+      #(due - $realtime);
+    start_mbist(arg);
   endtask
 
   // arg: low time in ns (15:0), delay after the link edge in quarter ns (23:16), mbist_start raised
@@ -1133,6 +1211,44 @@
       $display("%0t ns: %0d bytes timed against the end of MBIST at %0.1f ns", $realtime, arg[7:0], due);
   endtask
 
+  // arg: flags of start_mbist (1:0), offset in core cycles (15:8). The hold of the test reaches the link
+  // transmitter that many cycles after the core cycle in which the readback of the read just sent enters
+  // the link fifo. Up to offset 0, the first cycle of the transmitter's reset included, the readback must
+  // stay in the holding register and follow after the test. Later, the reset discards it with the fifo.
+  task automatic start_mbist_on_read(logic [31:0] arg);
+    real decoded;
+    real next_edge;
+    real gap;
+    real due;
+    wait (byte_queue.size() == 0);
+    // core edges ahead, from the last one and the period
+    decoded = byte_taken + 2.0 * LINK_NS;
+    next_edge = core_edge(core_cycles - 1);
+    while (next_edge <= decoded)
+      next_edge += core_period;
+    gap = next_edge - decoded;
+    due = next_edge + real'(READ_PUSH_EDGES - HOLD_EDGES + int'($signed(arg[15:8]))) * core_period - core_period / 2.0;
+    if ($realtime > due) begin
+      fail("mbist_start due before the read was decoded");
+      return;
+    end
+    #(due - $realtime);
+    $display("%0t ns: mbist_start rises for the hold to reach the link transmitter %0d cycles after the readback, %0.2f ns from the decode to a core edge",
+             $realtime, $signed(arg[15:8]), gap);
+    if ($signed(arg[15:8]) > 0) begin
+      void'(readback_queue.pop_back());
+      link_discards++;
+    end
+    start_mbist(arg);
+  endtask
+
+  task automatic check_answered(real age);
+    while (readback_queue.size() > 0 && readback_queue[0].sent < $realtime - age) begin
+      fail($sformatf("read of %s not answered", describe(readback_queue[0].record)));
+      void'(readback_queue.pop_front());
+    end
+  endtask
+
   task automatic finish_run(int wait_us);
     real deadline;
     deadline = $realtime + real'(wait_us) * 1000.0;
@@ -1268,6 +1384,8 @@
                 allowed_segment[c]++;
           end
           OP_MBIST_START: start_mbist(arg);
+          OP_MBIST_AGAIN: restart_mbist(arg);
+          OP_MBIST_AT: start_mbist_at(longint'(op[63:40]), arg);
           OP_MBIST_WAIT: begin
             wait (mbist_done === 1'b1 || adc_n >= int'(arg));
             if (mbist_done !== 1'b1)
@@ -1324,6 +1442,8 @@
             ppw_armed = 1'b1;
           end
           OP_MASK: next_mask = arg[15:0];
+          OP_MBIST_ON_READ: start_mbist_on_read(arg);
+          OP_ANSWERED: check_answered(real'(arg));
           OP_TAKE: take_window(arg);
           OP_TIMED: timed_bytes(arg);
           OP_ADC_SHIFT: adc_shift_ns = real'(arg) / 1000.0;
@@ -1361,6 +1481,9 @@
     end
   end
 
+  always @(posedge mbist_done)
+    done_rise = $realtime;
+
   // mbist pins: low from reset until a start, high from the end until the next start or reset, with
   // mbist_fail set by a test that found a fault
   always @(posedge core_clk) begin
diff -ruN a/tests/gen_cases.py b/tests/gen_cases.py
--- a/tests/gen_cases.py
+++ b/tests/gen_cases.py
@@ -40,8 +40,12 @@
 OP_WAIT_BEAT = 0x3B
 OP_TAKE = 0x3C
 OP_TIMED = 0x3D
+OP_MBIST_AGAIN = 0x3E
+OP_MBIST_AT = 0x3F
 OP_MARK = 0x40
 OP_RATE_WINDOWS = 0x41
+OP_MBIST_ON_READ = 0x42
+OP_ANSWERED = 0x43
 OP_MASK = 0x60
 
 CHECK_EXACT = 0
@@ -183,6 +187,8 @@
         if self.clock[0] < self.take_from:
             return
         super().push_sample(x, flash)
+        if self.log and self.log[-1][1] is None and not self.pending:
+            self.log[-1][1] = self.clock[0]
 
     def soft_reset(self):
         if getattr(self, 'pending', False):
@@ -271,6 +277,8 @@
         self.take_choice = 0
         self.reset_op = None
         self.out_candidates = [[] for _ in range(4)]
+        self.engine_sets = []
+        self.set_choice = 0
 
     # stimulus
 
@@ -358,17 +366,23 @@
         op['action'] = lambda chip: chip.apply_op(packet)
         return op
 
-    def commit(self, n, target, tag):
+    def commit(self, n, target, tag, behind=False):
+        """behind: the writer has already started the tagged window, and is clearly inside a later one"""
         op = self._send(n, am.packet_commit(target, tag))
         packet = {'op': am.OP_COMMIT, 'target': target, 'tag': tag & 0xFFFF}
         self.writes.append({'op': op, 'numbers': self._targets(target)})
 
         def action(chip):
-            # the writer must still be clearly short of the tagged window
+            # the writer must still be clearly short of the tagged window, or clearly past its start
             for c in self._targets(target):
                 ch = chip.channels[c]
-                if ch.streaming and not ch.pending and not getattr(ch, 'restarting', False) and \
-                        am.signed16(tag - ((ch.s + EXEC_SPREAD + 8) >> 7)) <= 0:
+                if ch.pending or getattr(ch, 'restarting', False):
+                    continue
+                if behind:
+                    inside = (ch.s - EXEC_SPREAD - 8) % WINDOW < WINDOW - 2 * EXEC_SPREAD - 16
+                    if not ch.streaming or am.signed16((ch.s >> 7) - tag) <= 0 or not inside:
+                        raise SystemExit(f'{self.name}: commit for window {tag} reaches ch{c} at stream sample {ch.s}')
+                elif ch.streaming and am.signed16(tag - ((ch.s + EXEC_SPREAD + 8) >> 7)) <= 0:
                     raise SystemExit(f'{self.name}: commit for window {tag} reaches ch{c} at stream sample {ch.s}')
             chip.apply_op(packet)
         op['action'] = action
@@ -416,7 +430,7 @@
         if commit:
             self.commit(n, target, tag)
 
-    def _soft_reset_events(self, n, t, data, cut):
+    def _soft_reset_events(self, n, t, data, cut, forced=False):
         channels = [c for c in range(4) if data >> c & 1]
 
         def registers(chip):
@@ -425,6 +439,8 @@
                 if ch.pending:
                     ch.log[-1][1] = self.clock[0]
                     ch.log[-1][3] = True
+                if forced:
+                    self._force_set(ch)
                 ch.pending = False
                 ch.pending_tag = 0
                 ch.refused_writes = 0
@@ -436,24 +452,32 @@
         def stream(chip):
             for c in channels:
                 ch = chip.channels[c]
-                kept = (ch.pending, ch.pending_tag, ch.refused_writes)
+                kept = (ch.shaper_pending, ch.engine_pending, ch.pending_tag, ch.refused_writes)
                 ch.pending = False
                 ch.soft_reset()
-                ch.pending, ch.pending_tag, ch.refused_writes = kept
+                ch.shaper_pending, ch.engine_pending, ch.pending_tag, ch.refused_writes = kept
                 ch.segment += 1
                 ch.restarting = False
         self._event(cut, stream)
         if channels:
             self.notes.append(('quiet', n, t + 60, channels))
 
-    def soft_reset(self, n, mask, cut_after=None):
+    def soft_reset(self, n, mask, cut_after=None, forced=False):
         """cut_after: samples from the estimated execution to the end of the old stream in the model, later
-        than the chip's by default, so that the model's records are a superset of the chip's"""
+        than the chip's by default, so that the model's records are a superset of the chip's;
+        forced: the reset lands near an engine switch, and the channels go on with one of engine_sets"""
         op = self.write(n, am.TARGET_GLOBAL, am.GLOBAL_SOFT_RESET, mask)
         if cut_after is not None:
             op['cut_after'] = cut_after
+        op['forced'] = forced
         return op
 
+    def _force_set(self, ch):
+        engine = dict(ch.engine_active)
+        engine['template'] = list(engine['template'])
+        engine.update(self.engine_sets[self.set_choice])
+        ch.engine_active = engine
+
     def schedule(self):
         """execution time of every packet, with the bench sending the queued bytes back to back"""
         link_free = 0
@@ -477,7 +501,7 @@
                 self._event(op['t'], op['action'])
             if 'soft_reset' in op:
                 op['cut'] = op['t'] + op.get('cut_after', EXEC_SPREAD + 16)
-                self._soft_reset_events(op['n'], op['t'], op['soft_reset'], op['cut'])
+                self._soft_reset_events(op['n'], op['t'], op['soft_reset'], op['cut'], op.get('forced', False))
 
     # bench controls
 
@@ -507,24 +531,40 @@
             self._mbist_events(release, release + 1, 0, True)
         return release
 
-    def mbist(self, n, stalled=False, counted=False, faults=0, stuck=0, wait=True, wait_at=None):
+    def mbist(self, n, stalled=False, counted=False, faults=0, stuck=0, wait=True, wait_at=None, delay_ps=None):
         """stalled: link_out_ready has been low long enough for the link fifo to be full;
         counted: the link fifo was emptied by an earlier test and link_out_ready stayed low;
         faults: the SRAMs (MBIST_STATUS bits) whose read data bit the bench holds at stuck during the test;
         wait: for the end of the test, else a pin reset must cut it short;
-        wait_at: where the bench starts waiting for the end, so that the ops before it go out during the test"""
+        wait_at: where the bench starts waiting for the end, so that the ops before it go out during the test;
+        delay_ps: mbist_start rises this long after the adc_clk edge that drives sample n - 1, near an engine
+        switch, and the channels go on with one of engine_sets"""
         if faults:
             self.control(n, OP_FAULT, (stuck << 16) | faults)
-        self.control(n, OP_MBIST_START, (1 if stalled else 0) | (2 if counted else 0))
-        done = self._mbist_events(n, n + 1 if wait_at is None else wait_at, faults, wait)
+        flags = (1 if stalled else 0) | (2 if counted else 0)
+        if delay_ps is None:
+            self.control(n, OP_MBIST_START, flags)
+        else:
+            self.control(n, OP_MBIST_AT, (delay_ps << 8) | flags)
+        done = self._mbist_events(n, n + 1 if wait_at is None else wait_at, faults, wait, delay_ps is not None)
         if faults:
             self.control(n + 2, OP_FAULT, 0)
         return done
 
-    def _mbist_events(self, n, wait_at, faults, wait):
+    def mbist_again(self, n, done, delay_ns, counted=True, wait=True, wait_at=None):
+        """a new test from a rise of mbist_start delay_ns after the rise of mbist_done of the test that ends
+        at done; the op goes to the bench at n, while that test runs"""
+        self.control(n, OP_MBIST_AGAIN, (2 << 16 if counted else 0) | delay_ns)
+        start = done + int(math.ceil(delay_ns / SAMPLE_NS)) - MBIST_SAMPLES + MBIST_HOLD_SAMPLES
+        self._mbist_events(start, start + 1 if wait_at is None else wait_at, 0, wait)
+        return start + MBIST_SAMPLES
+
+    def _mbist_events(self, n, wait_at, faults, wait, forced=False):
         def start(chip):
             for channel in chip.channels:
                 channel.soft_reset()
+                if forced:
+                    self._force_set(channel)
                 channel.segment += 1
         self._event(n + 8, start)
         if not wait:
@@ -750,6 +790,11 @@
         self._take_events()
         if self.takes and self.restarts:
             raise SystemExit(f'{self.name}: first samples left open and drop restarts in one case')
+        if self.engine_sets:
+            if self.takes or self.restarts:
+                raise SystemExit(f'{self.name}: engine set choices with open first samples or drop restarts')
+            self._build_sets()
+            return
         width = max([t['width'] for t in self.takes], default=1)
         runs = {}
         # the first choice runs last, so that the chip, the pending log and the readbacks are its own
@@ -764,6 +809,41 @@
         self.check_certainty()
         self.write_files()
 
+    def _build_sets(self):
+        """one record list per engine set in each segment that a reset near a switch leaves open"""
+        runs = {}
+        for choice in list(range(1, len(self.engine_sets))) + [0]:
+            self.set_choice = choice
+            self.out = [[] for _ in range(4)]
+            self.pending_log = [[] for _ in range(4)]
+            self.run_model()
+            runs[choice] = (self.out, [op['arg'] for op in self.ops])
+        for choice, (other, args) in runs.items():
+            if args != runs[0][1]:
+                raise SystemExit(f'{self.name}: readbacks depend on the engine set')
+        for c in range(4):
+            segments = sorted({r[0] for out, _ in runs.values() for r in out[c]})
+            merged = []
+            candidates = []
+            for seg in segments:
+                lists = [[r for r in runs[k][0][c] if r[0] == seg] for k in range(len(self.engine_sets))]
+                if all(records == lists[0] for records in lists):
+                    merged += lists[0]
+                    candidates += [0] * len(lists[0])
+                    continue
+                firsts = set()
+                for k, records in enumerate(lists):
+                    if not records or records[0][2] in firsts:
+                        raise SystemExit(f'{self.name}: ch{c} segment {seg} with set {k} has no first record of its own')
+                    firsts.add(records[0][2])
+                    merged += records
+                    candidates += [k + 1] * len(records)
+            self.out[c] = merged
+            self.out_candidates[c] = candidates
+        self.check_timing()
+        self.check_certainty()
+        self.write_files()
+
     def _merge_takes(self, runs):
         """one record list per first sample in each segment that starts with the flash in progress"""
         out, args, segments = runs[0]
@@ -966,7 +1046,7 @@
 
 
 def test_config():
-    case = Case('config', 6000, 103)
+    case = Case('config', 700 + 52 * WINDOW, 103)
     case.lag_override[(0, 10)] = 14 * WINDOW
     preamble(case, pass_limits=(8, 4, 4, 4))
     rise = 700
@@ -1029,7 +1109,19 @@
         case.read(t + 8, c, am.ADDR_STATUS)
         t += 16
     final_reads(case, t)
-    case.end(w(41))
+
+    # ch3: a commit for window 46 while the writer is in window 47 and the engine still runs the six
+    # passes of window 45. The engine switches when it starts window 46, about half a window before the
+    # writer starts window 48, and the pending bit stays set until then.
+    case.write(w(41), 3, am.REGISTER_ADDRESS['pass_limit'], 6)
+    case.commit(w(41), 3, 43)
+    dense_window(case, 3, w(45), 9, 2500, 6000)
+    case.commit(w(47) + 18, 3, 46, behind=True)
+    case.lag_override[(3, 46)] = 16
+    for k in range(18):
+        case.read(w(47) + 34 + 12 * k, 3, am.ADDR_STATUS)
+    case.read(w(49), 3, am.ADDR_REFUSED_WRITES)
+    case.end(w(51))
     case.build()
     return case
 
@@ -1182,8 +1274,11 @@
     return case
 
 
+READ_RESET_TRIALS = 12
+
+
 def test_linkreset():
-    case = Case('linkreset', 6000, 106)
+    case = Case('linkreset', 700 + 90 * WINDOW + 3 * 4900 + 700, 106)
     preamble(case)
     rise = 700
     w = lambda k: window_start(rise, k)
@@ -1212,7 +1307,48 @@
     case.control(n, OP_SKIP_OFF)
     case.ready(n, READY_HIGH)
     final_reads(case, w(41))
-    case.end(w(44))
+
+    # A read right ahead of a link transmitter reset, with the link streaming from a backlog, so that
+    # the readback waits for a slot in the link fifo. The packets start in each beat of a record and one
+    # and two link cycles later. A readback that entered the link fifo before the reset is discarded.
+    for k in range(45, 79):
+        for c in range(4):
+            dense_window(case, c, w(k), 7, 2000, 5000)
+    case.ready(w(44), READY_LOW)
+    case.ready(w(56), READY_HIGH)
+    n = w(57)
+    for trial in range(READ_RESET_TRIALS):
+        case.control(n, OP_SKIP_ON)
+        case.control(n, OP_WAIT_BEAT, trial % 4)
+        if trial // 4:
+            case.idle(n, trial // 4)
+        case.read(n, am.TARGET_GLOBAL, am.GLOBAL_ID)
+        case.soft_reset(n, 0x10)
+        case.read(n, trial % 4, am.REGISTER_ADDRESS['peak_threshold'])
+        case.control(n, OP_WAIT_LINK, 100)
+        case.control(n, OP_SKIP_OFF)
+        n += 100
+    final_reads(case, w(81))
+    t = w(90)
+
+    # The MBIST hold reaches the link transmitter a cycle before, in and a cycle after the cycle in which a
+    # readback enters the empty link fifo. The readback stays in the holding register in the first two
+    # tests and follows after the test, and the third discards it with the fifo.
+    for offset in (-1, 0, 1):
+        case.control(t, OP_WAIT_IDLE, 20)
+        case.read(t, am.TARGET_GLOBAL, am.GLOBAL_ID)
+        case.control(t, OP_MBIST_ON_READ, ((offset & 0xFF) << 8) | 2)
+        done = case._mbist_events(t, t + 1, 0, True)
+        case.control(done + 40, OP_ANSWERED, 2000)
+        case.read(done + 40, am.TARGET_GLOBAL, am.GLOBAL_LINK_DISCARDS, CHECK_LINK_DISCARDS)
+        t = done + 100
+    rise = done + 700
+    case.flash_at(rise)
+    for k in range(1, 3):
+        for c in range(4):
+            case.pulse(c, window_start(rise, k) + case.rng.uniform(5, 120), case.rng.uniform(3000, 9000))
+    t = final_reads(case, window_start(rise, 4))
+    case.end(t + 200)
     case.build()
     return case
 
@@ -1286,7 +1422,7 @@
 
 
 def test_resetsweep():
-    case = Case('resetsweep', 17600, 113)
+    case = Case('resetsweep', 17600 + 12 * 1300 + 5 * 6700 + 1500, 113)
     case.random_start = True
     case.ready(0, READY_HIGH)
     peak_threshold = am.REGISTER_ADDRESS['peak_threshold']
@@ -1363,13 +1499,94 @@
     case.flash_at(rise)
     pulses(rise, (0, 1, 2))
     t = final_reads(case, window_start(rise, 5))
+
+    # engine switches against channel soft resets and MBIST starts
+    t = switch_sweep(case, t + 40, SWEEP_SOFT_ROUNDS, SWEEP_MBIST_ROUNDS, SWEEP_RESET_LEAD, SWEEP_MBIST_LEAD_PS)
+    t = final_reads(case, t)
     case.end(t + 100)
     case.build()
     return case
 
 
+# Engine sets of the switch sweep. The first set records the small pulse of the check and subtracts with
+# the template offset 2 samples off, and the second does neither. The first record tells the sets apart,
+# and the second set's threshold with the first set's offset leaves residual peaks that neither records.
+SWEEP_SETS = ({'peak_threshold': 200, 'template_offset': 6}, {'peak_threshold': 1200, 'template_offset': 4})
+SWEEP_TAG = 8
+SWEEP_SWITCH = WINDOW * (SWEEP_TAG + 1) + LOOKAHEAD
+SWEEP_STAGGER = WINDOW + 2
+SWEEP_SOFT_ROUNDS = 12
+SWEEP_MBIST_ROUNDS = 5
+SWEEP_RESET_LEAD = 2
+SWEEP_MBIST_LEAD_PS = 376000
+
+
+def switch_round(case, rise, trial):
+    """Every channel waits for a flash. Channel c starts its stream SWEEP_STAGGER * c samples after rise,
+    so the engines switch 2 samples apart. Once all have started, each checks the set it runs with in two
+    windows, is set back to the first set and commits the second for the window that starts near
+    rise + SWEEP_SWITCH - WINDOW - LOOKAHEAD. trial(n) then resets the channels near
+    n = rise + SWEEP_SWITCH and returns the next rise."""
+    first, second = SWEEP_SETS
+    check = check_pulses(case, rise)
+    for c in range(4):
+        tag = (check - rise) // WINDOW + 2 - c
+        case.configure(check + 36, c, dict(first), tag=tag)
+        case.lag_override[(c, tag)] = 24
+        case.lag_override[(c, SWEEP_TAG - c)] = 24
+    for c in range(4):
+        case.configure(check + 3 * WINDOW + 40, c, dict(second), tag=SWEEP_TAG - c)
+    return trial(rise + SWEEP_SWITCH)
+
+
+def check_pulses(case, rise):
+    """Staggered streams from rise, and once all have started, a small pulse in one window and two large
+    ones in the next on every channel. The records are built before any later flash, since a record
+    counts from one newer flash at most. Returns the start of the window of the small pulses."""
+    check = rise + SWEEP_STAGGER * 3
+    for c in range(4):
+        begin = rise + SWEEP_STAGGER * c
+        case.flash_at(begin, 8)
+        if c < 3:
+            case.soft_reset(begin + 16, 0xE << c & 0xF)
+        start = begin + WINDOW * (3 - c)
+        gain = shaped_gain(case.shape, standard_shaper(c))
+        case.pulse(c, start + 40 + case.rng.uniform(0, 1), 600 * gain)
+        case.pulse(c, start + WINDOW + 30 + case.rng.uniform(0, 1), case.rng.uniform(3000, 5000) * gain)
+        case.pulse(c, start + WINDOW + 62 + case.rng.uniform(0, 1), case.rng.uniform(3000, 5000) * gain)
+    return check
+
+
+def switch_sweep(case, n, soft_rounds, mbist_rounds, reset_lead, mbist_lead_ps):
+    """engine switches against a channel soft reset, with adc_clk moved on by 5 ns each round so that the
+    reset steps over a link cycle and a half, and against an MBIST start, 8 ns later each round"""
+    case.engine_sets = list(SWEEP_SETS)
+    case.soft_reset(n, 0xF)
+    preamble(case, n=n + 20, thresholds=(SWEEP_SETS[0]['peak_threshold'],) * 4)
+    rise = n + 520
+    case.flash_at(rise, 8)
+    rise += 3 * WINDOW
+    case.soft_reset(rise - 100, 0xF)
+
+    def soft_trial(at):
+        case.soft_reset(at - reset_lead, 0xF, forced=True)
+        return at - reset_lead + 100
+
+    for k in range(soft_rounds):
+        case.adc_shift(rise - 40, 5000)
+        rise = switch_round(case, rise, soft_trial)
+    for k in range(mbist_rounds):
+        def mbist_trial(at, k=k):
+            done = case.mbist(at - 8, counted=True, delay_ps=mbist_lead_ps + 8000 * k)
+            return done + 620
+        rise = switch_round(case, rise, mbist_trial)
+
+    # the last outcome
+    return check_pulses(case, rise) + 3 * WINDOW
+
+
 def test_mbist():
-    case = Case('mbist', 19600, 108)
+    case = Case('mbist', 19600 + 16 * 4500 + 1500, 108)
     preamble(case)
     rise = 700
     case.flash_at(rise)
@@ -1428,7 +1645,31 @@
     for k in range(1, 4):
         for c in range(4):
             case.pulse(c, window_start(rise3, k) + case.rng.uniform(5, 120), case.rng.uniform(3000, 9000))
-    t = final_reads(case, window_start(rise3, 5))
+
+    # Back to back tests, with mbist_start rising from 20 to 300 ns after mbist_done in steps of 20 ns.
+    # A SOFT_RESET 0x10 lands in the last 10 cycles of the hold in each of the last three, timed from the
+    # test before, so that the link transmitter stays in reset after the hold.
+    start = window_start(rise3, 5)
+    case.mbist(start, counted=True, wait=False)
+    done = start + MBIST_SAMPLES
+    delays = list(range(20, 320, 20))
+    for k, delay in enumerate(delays):
+        last = k == len(delays) - 1
+        n = start + 100
+        start = done + int(math.ceil(delay / SAMPLE_NS)) - MBIST_SAMPLES + MBIST_HOLD_SAMPLES
+        done = case.mbist_again(n, done, delay, wait=last, wait_at=start + 2)
+        if k >= len(delays) - 3:
+            case.timed(n, 4, -79 + 40 * (k - len(delays) + 3))
+            case.soft_reset(n, 0x10)
+    t = done + 700
+    case.read(t, am.TARGET_GLOBAL, am.GLOBAL_MBIST_STATUS)
+    case.read(t + 8, am.TARGET_GLOBAL, am.GLOBAL_LINK_DISCARDS, CHECK_LINK_DISCARDS)
+    rise4 = t + 100
+    case.flash_at(rise4)
+    for k in range(1, 4):
+        for c in range(4):
+            case.pulse(c, window_start(rise4, k) + case.rng.uniform(5, 120), case.rng.uniform(3000, 9000))
+    t = final_reads(case, window_start(rise4, 5))
     release = case.pin_reset(t + 40, 200)
     case.read(release + 20, am.TARGET_GLOBAL, am.GLOBAL_MBIST_STATUS)
     case.end(release + 100)
