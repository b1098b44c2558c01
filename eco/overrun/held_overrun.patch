The overrun flag of dmm_meco and dmm_eco holds until a configuration packet clears it.

--- a/model/cases.py
+++ b/model/cases.py
@@ -343,6 +343,8 @@
     start = case.now
     expected = []
     for name, trace in zip(names, (trace_e1, trace_e2, trace_p1, trace_p2, trace_p3, trace_p4, trace_p5)):
+        # A packet that changes nothing clears the overrun flag left set before the trace
+        case.config(0, 0, 2048)
         expected += trace(case, words[name], old, fill)
         case.idle(4)
     case.check(lambda m: [(s, lost) for s, lost in m.overruns if s >= start] == expected,
@@ -973,6 +975,102 @@
     return case
 
 
+# The overrun flag: held until a configuration packet, set wins, cleared by reset
+def case_overrun_hold():
+    case = Case("overrun_hold", 113)
+    rng = case.rng
+    configure(case, {0: (0, 2048)})
+
+    # Strobes in consecutive clocks lose the first one's write, reported five clocks after
+    # the second
+    def overrun():
+        case.write(0, rng.randrange(2048), data_word(rng), boundary=True)
+        return case.clock(boundary=True)
+
+    def packet():
+        return case.config(rng.randrange(1, 16), rng.randrange(2048), rng.randrange(4096))
+
+    def flags(m, first, last):
+        return [status(m, t, "stat_overrun") for t in range(first, last + 1)]
+
+    # A packet with nothing held
+    quiet = packet()
+    case.idle(8)
+
+    # Held through reads, data writes, strobes that keep the drain rule, and the config bit
+    # without a valid
+    first = overrun()
+    addresses = rng.sample(range(2048), 64)
+    for clock in range(300):
+        rd0 = (0, rng.choice(addresses))
+        rd1 = (0, rng.choice([a for a in addresses if a % BANKS != rd0[1] % BANKS]))
+        wr = ("data", 0, rng.choice(addresses), data_word(rng)) if clock % 3 else None
+        x = case.clock(rd0, rd1, wr, boundary=clock % 50 == 49)
+        if wr is None:
+            case.inputs[x].wr_config = 1
+    case.idle(60)
+    clear = packet()
+    case.idle(8)
+
+    # Set wins in the clearing clock, with the flag held and with it clear
+    held = overrun()
+    case.idle(8)
+    again = overrun()
+    case.idle(2)
+    both = packet()
+    case.idle(8)
+    packet()
+    case.idle(8)
+    fresh = overrun()
+    case.idle(2)
+    set_alone = packet()
+    case.idle(8)
+    packet()
+    case.idle(8)
+
+    # A packet one clock too early and one clock too late to meet the set
+    early = overrun()
+    case.idle(1)
+    packet()
+    case.idle(8)
+    packet()
+    case.idle(8)
+    late = overrun()
+    case.idle(3)
+    packet()
+    case.idle(8)
+
+    # Reset while held, then no packet for 60 clocks
+    held_at_reset = overrun()
+    case.idle(20)
+    fall = case.now
+    rise = case.reset(fall, length=4)
+    case.idle(rise + 60 - case.now)
+    configure(case, {0: (0, 2048)})
+    after_reset = overrun()
+    case.idle(20)
+    last = packet()
+    case.idle(8)
+
+    strobes = [first, held, again, fresh, early, late, held_at_reset, after_reset]
+    case.check(lambda m: [s for s, _ in m.overruns] == strobes, "overruns only at the second strobes")
+    case.check(lambda m: flags(m, quiet, quiet + 8) == [0] * 9, "a packet with nothing held")
+    case.check(lambda m: flags(m, first + 4, clear + 1) == [0] + [1] * (clear - first - 3), "set in s+5, held")
+    case.check(lambda m: flags(m, clear + 2, clear + 8) == [0] * 7, "cleared two clocks after the packet")
+    case.check(lambda m: both == again + 3 and flags(m, held + 4, both + 8) == [0] + [1] * (both - held + 4),
+               "set wins while held")
+    case.check(lambda m: set_alone == fresh + 3 and flags(m, fresh + 4, set_alone + 8) == [0] + [1] * 7,
+               "set wins with the flag clear")
+    case.check(lambda m: flags(m, early + 4, early + 12) == [0] + [1] * 8, "a packet one clock early is lost")
+    case.check(lambda m: flags(m, late + 4, late + 12) == [0, 1] + [0] * 7,
+               "a packet one clock late leaves a one-clock flag")
+    case.check(lambda m: flags(m, held_at_reset + 5, fall - 2) == [1] * (fall - held_at_reset - 6)
+               and flags(m, fall + 4, rise + 60) == [0] * (rise - fall + 57), "cleared by reset")
+    case.check(lambda m: flags(m, after_reset + 4, last + 8) == [0] + [1] * (last - after_reset - 3) + [0] * 7,
+               "set and cleared after reset")
+    return case
+
+
 # Reset with pending entries in both epochs
 def case_reset_pending():
     case = Case("reset_pending", 109)
@@ -1067,7 +1165,8 @@
 
 
 CASES_LIST = [case_workload, case_coalesce, case_boundary, case_config, case_range, case_conflict,
-              case_drain_bound, case_short_cycle, case_drain_sweep, case_reset_pending, case_reset_traffic, case_random]
+              case_drain_bound, case_short_cycle, case_drain_sweep, case_reset_pending, case_reset_traffic, case_random,
+              case_overrun_hold]
 
 
 def render(case, model):
--- a/model/dmm_model.py
+++ b/model/dmm_model.py
@@ -137,6 +137,8 @@
         self.overruns = []
         self.drain_times = []
         self.reads = {}
+        self.packets = set()
+        self.overrun_held = 0
         self.clear()
 
     # Internal reset
@@ -258,6 +260,7 @@
 
         # Write channel
         if x.wr_valid and x.wr_config:
+            self.packets.add(t)
             self.base[x.wr_mem] = x.wr_data & 0x7FF
             self.size[x.wr_mem] = (x.wr_data >> 16) & 0xFFF
         elif x.wr_valid:
@@ -280,6 +283,14 @@
 
     def finish(self, t):
         outputs = self.pending.pop(t + 1, Cycle())
+        # stat_overrun holds from its pulse on. A packet presented in cycle t-1 clears it in
+        # cycle t+1, unless a new overrun is reported in that cycle.
+        if self.reset_active(t):
+            self.overrun_held = 0
+        else:
+            cleared = t - 1 in self.packets
+            self.overrun_held = outputs.value["stat_overrun"] or (self.overrun_held and not cleared)
+        outputs.value["stat_overrun"] = int(self.overrun_held)
         if t + 1 in self.unjudged:
             outputs.free_all()
         self.cycles.append(outputs)
--- a/rtl/dmm.sv
+++ b/rtl/dmm.sv
@@ -232,6 +232,7 @@
     .scan_en        (scan_en),
     .reset          (reset),
     .fill_epoch     (fill_epoch),
+    .config_valid_s0 (config_valid_s0),
     .read0_valid_s1 (read0_valid_s1),
     .read0_ok_s1    (read0_ok_s1),
     .read1_valid_s1 (read1_valid_s1),
--- a/rtl/dmm_hit_check.sv
+++ b/rtl/dmm_hit_check.sv
@@ -11,6 +11,7 @@
   input  logic                       scan_en,
   input  logic                       reset,
   input  logic                       fill_epoch,
+  input  logic                       config_valid_s0,
 
   input  logic                       read0_valid_s1,
   input  logic                       read0_ok_s1,
@@ -198,7 +199,9 @@
     stat_conflict    <= conflict_s3 & ~reset;
     stat_wr_range    <= write_range_s3 & ~reset;
     stat_overflow    <= overflow_s3 & ~reset;
-    stat_overrun     <= overrun_s3 & ~reset;
+    // The overrun flag holds until the S0 valid of a configuration packet clears it.
+    // A new overrun in the clearing clock keeps it set.
+    stat_overrun     <= ~reset & (overrun_s3 | (stat_overrun & ~config_valid_s0));
   end
 
   // The data registers load once more after a response to return to zero, and the
--- a/tb/dmm_tb.sv
+++ b/tb/dmm_tb.sv
@@ -75,7 +75,10 @@
 
   real    period_ns = 1.176;
   string  test_name = "";
+  string  case_dir = "tests/cases";
+  string  case_names[$];
   int     cycles = 0;
+  int     total_cycles = 0;
   int     mismatches = 0;
   bit     workload = 1'b0;
 
@@ -131,12 +134,13 @@
     return stim_word(cycle, 0) == 64'd1 && (stim_word(cycle, 4) != 0 || stim_word(cycle, 7) != 0);
   endfunction
 
-  // Load the case
-  task automatic load();
+  // Load a case
+  task automatic load(string name);
     for (int i = 0; i < MAX_CYCLES; i++)
       stim[i * STIM_WORDS] = '1;
-    $readmemh({"tests/cases/", test_name, ".stim"}, stim);
-    $readmemh({"tests/cases/", test_name, ".exp"}, expected);
+    $readmemh({case_dir, "/", name, ".stim"}, stim);
+    $readmemh({case_dir, "/", name, ".exp"}, expected);
+    cycles = 0;
     while (cycles < MAX_CYCLES && stim[cycles * STIM_WORDS] <= 64'd1)
       cycles++;
   endtask
@@ -177,7 +181,7 @@
   endtask
 
   // Outputs of cycle c are compared in the middle of the cycle
-  task automatic compare(int cycle);
+  task automatic compare(string name, int cycle);
     logic [63:0] got;
     logic [63:0] want;
     logic [63:0] free;
@@ -188,7 +192,7 @@
       if (((got ^ want) & ~free) !== 64'd0) begin
         mismatches++;
         if (mismatches <= REPORT_LIMIT)
-          $display("MISMATCH cycle %0d %s expected %h got %h free %h", cycle, output_name(i), want, got, free);
+          $display("MISMATCH %s cycle %0d %s expected %h got %h free %h", name, cycle, output_name(i), want, got, free);
       end
     end
   endtask
@@ -224,28 +228,46 @@
   end
 
   initial begin
-    bit ready;
+    int start;
     if (!$value$plusargs("period_ns=%f", period_ns))
       period_ns = 1.176;
-    ready = $value$plusargs("test=%s", test_name);
+    if (!$value$plusargs("cases=%s", case_dir))
+      case_dir = "tests/cases";
+    if ($value$plusargs("test=%s", test_name)) begin
+      start = 0;
+      for (int i = 0; i <= test_name.len(); i++)
+        if (i == test_name.len() || test_name[i] == ",") begin
+          case_names.push_back(test_name.substr(start, i - 1));
+          start = i + 1;
+        end
+    end
     for (int i = 0; i + 8 <= test_name.len(); i++)
       if (test_name.substr(i, i + 7) == "workload")
         workload = 1'b1;
-    if (ready)
-      load();
-    $display("case %s, %0d clocks, period %0.3f ns", test_name, cycles, period_ns);
-
-    for (int cycle = 0; cycle < cycles; cycle++) begin
-      @(posedge clk);
-      fork
-        drive(cycle);
-        begin
-          #(period_ns * 0.5);
-          compare(cycle);
-          if (workload)
-            measure(cycle);
-        end
-      join
+    foreach (case_names[k]) begin
+      load(case_names[k]);
+      total_cycles += cycles;
+    end
+
+    // Cases of one run follow each other, each from its own power-up reset. The next
+    // case's rst_n falls half a period before its first edge, away from that edge.
+    foreach (case_names[k]) begin
+      load(case_names[k]);
+      $display("case %s, %0d clocks, period %0.3f ns", case_names[k], cycles, period_ns);
+      if (k > 0)
+        rst_n = stim_word(0, 0)[0];
+      for (int cycle = 0; cycle < cycles; cycle++) begin
+        @(posedge clk);
+        fork
+          drive(cycle);
+          begin
+            #(period_ns * 0.5);
+            compare(case_names[k], cycle);
+            if (workload)
+              measure(cycle);
+          end
+        join
+      end
     end
 
     if (workload && first_read >= 0) begin
@@ -256,8 +278,8 @@
       $display("FIGURE writes_per_clock %0.3f", real'(data_writes - dropped_writes) / real'(last_read - first_read + 1));
       $display("FIGURE drain_clocks %0d", drain_clocks);
     end
-    $display("%0d clocks, %0d mismatches", cycles, mismatches);
-    if (cycles > 0 && mismatches == 0)
+    $display("%0d clocks, %0d mismatches", total_cycles, mismatches);
+    if (total_cycles > 0 && mismatches == 0)
       $display("BENCH PASS");
     else
       $display("BENCH FAIL");
@@ -267,7 +289,7 @@
   // Watchdog
   initial begin
     #1.0;
-    #(period_ns * real'(cycles + 100));
+    #(period_ns * real'(total_cycles + 100 * case_names.size()));
     $display("watchdog expired");
     $display("BENCH FAIL");
     $finish;
