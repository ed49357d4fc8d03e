--- a/tb/uoc2_tb.sv
+++ b/tb/uoc2_tb.sv
@@ -67,6 +67,20 @@
   localparam int EXP_MISS = 1;
   localparam int EXP_EITHER = 2;
 
+  // lookup whose response must come within its bound after its acceptance
+  localparam int MEAS_WAIT = 6;
+
+  // STATUS read mode, against the order of a snoop's set and the clear
+  localparam int MODE_STATUS = 5;
+
+  // conflict cases that a case can require, by the code of its control check
+  localparam int TURN_ARM = 0;
+  localparam int TURN_PARTED = 1;
+  localparam int TURN_AFTER_HELD = 2;
+  localparam int TURN_AFTER_RESET = 3;
+  localparam int TURN_FIRST_CYCLE = 4;
+  localparam int TURN_CASES = 5;
+
   // clock and design ports
   logic clk;
   logic rst_n;
@@ -430,6 +444,23 @@
   logic [543:0] icb_hist [3];
   int icb_seen;
 
+  // B0 conflict priority, rebuilt from the responses
+  logic turn;
+  int turns [2];
+  int held_total;
+  int held_run;
+  logic alone1;
+  logic reset_turn1;
+  int open_edge [2];
+  int turn_cases [TURN_CASES];
+
+  // B0 status clear against a snoop set, in edges of the bench's count
+  logic clear_armed;
+  int held_set;
+  int set_edge;
+  int clear_edge;
+  logic collided;
+
   function automatic void fail(input string msg);
     $display("BENCH FAIL cycle %0d phase %0d: %s", cycle, phase, msg);
     errors++;
@@ -863,6 +894,10 @@
       fail($sformatf("lkp%0d: response to block %0d %0d cycles after its acceptance, expected %0d", s,
                      if_blk[s][h], cycle - if_acc[s][h], RESP_CYCLES));
     end
+    if (if_meas[s][h] == MEAS_WAIT && cycle - if_acc[s][h] > if_bound[s][h]) begin
+      fail($sformatf("lkp%0d: response to block %0d %0d cycles after its acceptance, at most %0d", s,
+                     if_blk[s][h], cycle - if_acc[s][h], if_bound[s][h]));
+    end
     if (tag !== if_tag[s][h]) begin
       fail($sformatf("lkp%0d: response tag %0d, expected %0d (block %0d)", s, tag, if_tag[s][h], if_blk[s][h]));
     end
@@ -920,6 +955,91 @@
     endcase
   endfunction
 
+  // A response comes two cycles after its lookup left A. Each stream's oldest
+  // open lookup accepted before that cycle was its head then.
+  function automatic void check_turn();
+    logic [1:0] head;
+    logic [1:0] bank;
+    logic [1:0] issued;
+    logic first_cycle;
+    string after;
+    for (int s = 0; s < 2; s++) begin
+      head[s] = if_count[s] > 0 && if_acc[s][if_head[s]] < cycle - 2;
+      bank[s] = blk_addr[if_blk[s][if_head[s]]][5];
+    end
+    issued = {lkp1_resp_valid === 1'b1, lkp0_resp_valid === 1'b1};
+    if (!(head[0] && head[1] && bank[0] == bank[1])) begin
+      if (issued[1] && turn) alone1 = 1'b1;
+      return;
+    end
+
+    // held by a full pipe, a forced fill or a forced snoop read
+    if (issued == 2'b00) begin
+      held_run++;
+      held_total++;
+      return;
+    end
+
+    first_cycle = cycle - 3 == (open_edge[0] > open_edge[1] ? open_edge[0] : open_edge[1]);
+    for (int s = 0; s < 2; s++) first_cycle &= if_acc[s][if_head[s]] == open_edge[s];
+    after = "";
+    if (turn && alone1) after = {after, ", after stream 1 issued alone"};
+    if (held_run > 0) after = {after, $sformatf(", after %0d conflicts the bank did not take", held_run)};
+    if (reset_turn1) after = {after, ", first conflict after a core reset that found the bit at 1"};
+    if (first_cycle) after = {after, ", in the first cycle after the ports opened"};
+    if (issued == 2'b11) begin
+      fail($sformatf("bank %0d conflict issued both streams%s", bank[0], after));
+    end else if (issued[!turn]) begin
+      fail($sformatf("bank %0d conflict went to stream %0d, stream %0d was due%s", bank[0], !turn, turn, after));
+    end
+    turns[issued[1]]++;
+
+    if (turn && alone1) turn_cases[TURN_PARTED]++;
+    if (held_run % 2 == 1) turn_cases[TURN_AFTER_HELD]++;
+    if (reset_turn1) turn_cases[TURN_AFTER_RESET]++;
+    if (first_cycle) turn_cases[TURN_FIRST_CYCLE]++;
+    turn = !turn;
+    held_run = 0;
+    alone1 = 1'b0;
+    reset_turn1 = 1'b0;
+  endfunction
+
+  // A conflict case that a phase was built for must have arisen since the last arm.
+  function automatic void require_turn_case(input int code);
+    string what;
+    if (code == TURN_ARM) begin
+      for (int k = 0; k < TURN_CASES; k++) turn_cases[k] = 0;
+      return;
+    end
+    case (code)
+      TURN_PARTED: what = "conflict due to stream 1 after stream 1 issued alone";
+      TURN_AFTER_HELD: what = "conflict taken after an odd number of conflicts the bank did not take";
+      TURN_AFTER_RESET: what = "conflict after a core reset in mid-traffic that found the bit at 1";
+      TURN_FIRST_CYCLE: what = "conflict in the first cycle after the ports opened";
+      default: begin
+        fail($sformatf("conflict check %0d is not defined", code));
+        return;
+      end
+    endcase
+    $display("INFO %s: %0d since the check was armed", what, turn_cases[code]);
+    if (turn_cases[code] == 0) fail($sformatf("no %s, the case did not arise", what));
+    turn_cases[code] = 0;
+  endfunction
+
+  // With both tag ports free the walk compares the row of set s at edge 2 + s
+  // after its handshake, and the status bit is set at edge 4 + s. The clear
+  // acts at the edge after the aclk edge that completes the write. A set at
+  // that edge or later leaves the bit 1.
+  function automatic logic status_expected();
+    if (set_edge < 0 || clear_edge < 0) begin
+      fail("STATUS read against a clear and a set that did not both happen");
+      return 1'b0;
+    end
+    $display("INFO snoop set at cycle %0d, STATUS clear at cycle %0d", set_edge, clear_edge);
+    if (set_edge == clear_edge) collided = 1'b1;
+    return set_edge >= clear_edge;
+  endfunction
+
   function automatic void take_accept(input int s);
     int t;
     if (if_count[s] >= IFQ) begin
@@ -959,6 +1079,15 @@
 
   // reset of the bench's own view
   function automatic void flush_all();
+    // The reset discards the responses of the last cycles before it, so the
+    // bit is known only when one stream has no lookup open.
+    reset_turn1 = turn && (if_count[0] == 0 || if_count[1] == 0)
+                  && if_count[0] + if_count[1] + rq_count[0] + rq_count[1] > 0;
+    turn = 1'b0;
+    held_run = 0;
+    alone1 = 1'b0;
+    open_edge[0] = -1;
+    open_edge[1] = -1;
     held_valid = 1'b0;
     for (int s = 0; s < 2; s++) begin
       if_count[s] = 0;
@@ -1200,6 +1329,20 @@
         pc[CH_SN]++;
         continue;
       end
+      if (cmd_op[CH_SN][pc[CH_SN]] == OP_CHK && cmd_arg[CH_SN][pc[CH_SN]][0] == 5) begin
+        clear_armed = 1'b1;
+        held_set = int'(cmd_arg[CH_SN][pc[CH_SN]][1]);
+        set_edge = -1;
+        clear_edge = -1;
+        pc[CH_SN]++;
+        continue;
+      end
+      if (cmd_op[CH_SN][pc[CH_SN]] == OP_CHK && cmd_arg[CH_SN][pc[CH_SN]][0] == 4) begin
+        if (!collided) fail("no STATUS clear met a snoop's set in one core cycle, the case did not arise");
+        collided = 1'b0;
+        pc[CH_SN]++;
+        continue;
+      end
       if (cmd_op[CH_SN][pc[CH_SN]] == OP_CHK) begin
         // back-to-back snoops: the walk takes 64 to 140 cycles, plus the registered ready
         delta = snp_acc_last - snp_acc_prev;
@@ -1263,6 +1406,11 @@
     while (pc[CH_CT] < cmd_count[CH_CT] && guard < 4) begin
       guard++;
       if (cmd_op[CH_CT][pc[CH_CT]] == OP_SYNC) break;
+      if (cmd_op[CH_CT][pc[CH_CT]] == OP_CHK) begin
+        require_turn_case(int'(cmd_arg[CH_CT][pc[CH_CT]][0]));
+        pc[CH_CT]++;
+        continue;
+      end
       if (cmd_op[CH_CT][pc[CH_CT]] == OP_RST) begin
         if (!rst_seen) begin
           // E falls on an aclk edge for align 1 and between two for align 2,
@@ -1306,6 +1454,7 @@
       2: return own_misses[0];
       3: return own_hits[1];
       4: return own_misses[1];
+      MODE_STATUS: return status_expected();
       default: return 0;
     endcase
   endfunction
@@ -1344,6 +1493,9 @@
           ax_w_done = 1'b1;
         end
         if (ax_aw_done && ax_w_done) begin
+          if (clear_armed && clear_edge < 0 && d_awaddr[11:2] == 10'h003 && d_wdata[0] && d_wstrb[0]) begin
+            clear_edge = cycle + 1;
+          end
           ax_state = 2;
           ax_left = int'(cmd_arg[CH_AX][pc[CH_AX]][3]);
           ax_resp_seen = 1'b0;
@@ -1546,6 +1698,8 @@
     $display("INFO responses stream 0: %0d hit %0d miss %0d dropped; stream 1: %0d hit %0d miss %0d dropped",
              n_hit[0], n_miss[0], n_drop[0], n_hit[1], n_miss[1], n_drop[1]);
     $display("INFO lookups whose outcome was open: %0d hit, %0d missed", n_either_hit, n_either_miss);
+    $display("INFO conflicts served: %0d to stream 0, %0d to stream 1; %0d not taken", turns[0], turns[1],
+             held_total);
     if (burst_first >= 0 && test_name != "workload") begin
       $display("INFO lines per cycle in the measured burst: %0d lines over %0d cycles", burst_lines,
                burst_last - burst_first + 1);
@@ -1708,6 +1862,21 @@
     icb_hist[0] = '0;
     icb_hist[1] = '0;
     icb_hist[2] = '0;
+    turn = 1'b0;
+    turns[0] = 0;
+    turns[1] = 0;
+    held_total = 0;
+    held_run = 0;
+    alone1 = 1'b0;
+    reset_turn1 = 1'b0;
+    open_edge[0] = -1;
+    open_edge[1] = -1;
+    for (int k = 0; k < TURN_CASES; k++) turn_cases[k] = 0;
+    clear_armed = 1'b0;
+    held_set = 0;
+    set_edge = -1;
+    clear_edge = -1;
+    collided = 1'b0;
 
     d_rst_n = 1'b0;
     d_aclk_en = 1'b0;
@@ -1869,6 +2038,9 @@
 
     // handshakes and outputs of the cycle
     if (rcnt == 0 && reset_done) begin
+      if (open_edge[0] < 0 && lkp0_ready === 1'b1) open_edge[0] = cycle;
+      if (open_edge[1] < 0 && lkp1_ready === 1'b1) open_edge[1] = cycle;
+      check_turn();
       if (lkp0_valid && lkp0_ready === 1'b1) take_accept(0);
       if (lkp1_valid && lkp1_ready === 1'b1) take_accept(1);
       if (lkp0_resp_valid === 1'b1) take_response(0, lkp0_resp_kind, lkp0_resp_tag);
@@ -1911,6 +2083,7 @@
         snp_acc_prev = snp_acc_last;
         snp_acc_last = cycle;
         snp_rise = -1;
+        if (clear_armed && set_edge < 0) set_edge = cycle + 4 + held_set;
         snp_late = 1'b0;
       end
     end else if (in_window) begin
--- a/tb/run_bench.sh
+++ b/tb/run_bench.sh
@@ -8,7 +8,7 @@
 period=0.95238
 
 mkdir -p "$out"
-python3 tests/cases/gen_cases.py > "$out/gen.log" || exit 1
+python3 tests/cases/gen_cases.py --stepping B0 > "$out/gen.log" || exit 1
 
 files="rtl/uoc2_pkg.sv $(ls rtl/*.sv | grep -v uoc2_pkg.sv) rtl/macros/*.sv tb/cells/icg_model.sv tb/uoc2_tb.sv tb/uoc2_bounds.sv"
 verilator --binary --timing -j 4 ${VERILATOR_EXTRA:-} -Wno-fatal -Wno-lint -Wno-style --top-module uoc2_tb \
--- a/model/uoc2_ref.py
+++ b/model/uoc2_ref.py
@@ -26,6 +26,11 @@
 # counter read modes: 0 plain range, 1..4 the bench's own response count
 COUNTER_MODE = {REG_HIT0: 1, REG_MISS0: 2, REG_HIT1: 3, REG_MISS1: 4}
 
+# STATUS read against the order of a snoop's set and the clear, which the bench finds
+STATUS_MODE = 5
+
+STEPPINGS = ("A0", "B0")
+
 
 def addr_bank(addr):
     return (addr >> 5) & 1
@@ -148,8 +153,56 @@
     absent: bool
 
 
+class Arbiter:
+    """Choice at A between the heads of the two streams. A0 always serves
+    stream 0. B0 serves the stream that turn names and toggles turn after
+    every conflict that the bank takes."""
+
+    def __init__(self, stepping="A0", turn=0):
+        self.stepping = stepping
+        self.turn = turn
+
+    def step(self, banks, ready):
+        """banks holds the bank of each stream's head, None for none. Returns
+        the streams that issue."""
+        if banks[0] is None or banks[0] != banks[1]:
+            return [s for s in (0, 1) if banks[s] is not None and ready[banks[s]]]
+        if not ready[banks[0]]:
+            return []
+        if self.stepping == "A0":
+            return [0]
+        winner = self.turn
+        self.turn ^= 1
+        return [winner]
+
+
+def longest_wait(stepping, banks0, banks1):
+    """Most cycles that a head waits at A when both banks take a lookup in
+    every cycle and each stream presents its next lookup at once. A B0 phase
+    may start with turn at either value."""
+    worst = 0
+    for turn in ((0, 1) if stepping == "B0" else (0,)):
+        arbiter = Arbiter(stepping, turn)
+        queues = [list(banks0), list(banks1)]
+        waited = [0, 0]
+        while queues[0] or queues[1]:
+            heads = [q[0] if q else None for q in queues]
+            issued = arbiter.step(heads, (True, True))
+            for s in (0, 1):
+                if s in issued:
+                    queues[s].pop(0)
+                    waited[s] = 0
+                elif queues[s]:
+                    waited[s] += 1
+                    worst = max(worst, waited[s])
+    return worst
+
+
 class Store:
-    def __init__(self, blocks):
+    def __init__(self, blocks, stepping="A0"):
+        if stepping not in STEPPINGS:
+            raise ValueError("stepping %s, expected one of %s" % (stepping, ", ".join(STEPPINGS)))
+        self.stepping = stepping
         self.blocks = blocks
         self.state = {b: State(set(), True) for b in blocks}
         self.enable = 1
@@ -157,6 +210,7 @@
         self.hits = [[0, 0], [0, 0]]
         self.misses = [[0, 0], [0, 0]]
         self.fills = [0, 0]
+        self.status = {0}
 
     def enabled_ways(self, bank):
         return WAYS - bin(self.mask[bank]).count("1")
@@ -169,6 +223,20 @@
         self.misses = [[0, 0], [0, 0]]
         self.fills = [0, 0]
 
+    def snoop_sets_status(self, phase, pages):
+        """1 when a snoop clears a block that the case holds in a pipe through
+        the walk (phase.held), None when a lookup of a snooped block may be
+        held, else 0."""
+        if self.stepping == "A0" or not pages:
+            return 0
+        held = getattr(phase, "held", None)
+        if held is not None:
+            return int(any(self.snoop_matches(self.blocks[x], p) for x in held for p in pages))
+        looked = {c.args[0] for ch in ("l0", "l1") for c in phase.cmds[ch] if c.op == "lk"}
+        if any(self.snoop_matches(self.blocks[x], p) for x in looked for p in pages):
+            return None
+        return 0
+
     def run_phase(self, phase):
         cmds = phase.cmds
         blocks = self.blocks
@@ -374,9 +442,24 @@
         # unless nothing else runs in the phase
         quiet = not any(cmds[ch] for ch in ("l0", "l1", "ev", "sn", "ct")) and not reset
         read_config = [self.enable, list(self.mask)]
+        snoop_set = self.snoop_sets_status(phase, snoops)
+        during = set() if snoop_set == 0 else {1}
+        status = set(self.status)
+        cleared = False
+        core_reset = any(c.op == "rst" for c in cmds["ct"])
         for c in cmds["ax"]:
+            if self.stepping == "B0" and c.op == "waitrst":
+                status = {0}
+            if self.stepping == "B0" and c.op == "rd" and c.args[0] == REG_STATUS:
+                c.status = status | during | ({0} if core_reset else set())
+            if self.stepping == "B0" and c.op == "rstrd":
+                c.status = status | during | {0}
+                status = {0}
             if c.op == "wr" and c.args[2] & 1:
                 address, data = c.args[0], c.args[1]
+                if self.stepping == "B0" and address == REG_STATUS and data & 1:
+                    status = {0} | during
+                    cleared = True
                 if address == REG_CTRL:
                     read_config[0] = data & 1
                 elif address in (REG_WAYDIS0, REG_WAYDIS1):
@@ -390,6 +473,13 @@
 
         self.enable, self.mask = enable, mask
         self.state = end
+        if reset:
+            status = {0} | during
+        elif snoop_set == 1:
+            status = {0, 1} if cleared else {1}
+        elif snoop_set is None:
+            status = status | {1}
+        self.status = status
 
     def annotate_read(self, c, config, quiet, before=None):
         """A read at the reset edge may be taken before or after the reset."""
@@ -405,6 +495,12 @@
             c.lo = c.hi = config[1][0]
         elif address == REG_WAYDIS1:
             c.lo = c.hi = config[1][1]
+        elif address == REG_STATUS and self.stepping == "B0":
+            if getattr(c, "own", False):
+                c.mode = STATUS_MODE
+            c.lo, c.hi = min(c.status), max(c.status)
+            if c.mode == STATUS_MODE:
+                c.lo, c.hi = 0, 1
         elif address == REG_STATUS:
             c.lo = c.hi = 0
         elif address in COUNTER_MODE:
@@ -632,10 +728,10 @@
     return mask
 
 
-def annotate(blocks, phases, tracked=()):
+def annotate(blocks, phases, tracked=(), stepping="A0"):
     """Fill in every lookup's expected outcome and every read's expected value.
     tracked holds (set key, first phase) of the sets whose outcomes are exact."""
-    store = Store(blocks)
+    store = Store(blocks, stepping)
     exact = ExactSets(blocks, tracked)
     for phase in phases:
         store.run_phase(phase)
--- a/tests/cases/gen_cases.py
+++ b/tests/cases/gen_cases.py
@@ -1,6 +1,7 @@
 #!/usr/bin/env python3
 """Writes the stimulus and expected results that tb/uoc2_tb.sv reads."""
 
+import argparse
 import os
 import random
 import sys
@@ -29,9 +30,13 @@
 QUEUE_ROWS = queue_rows()
 MEAS_BOUND = 4
 MEAS_RESP = 5
+MEAS_WAIT = 6
+RESP_CYCLES = 3
+TURN_ARM, TURN_PARTED, TURN_AFTER_HELD, TURN_AFTER_RESET, TURN_FIRST_CYCLE = range(5)
 ROW_WAIT_BOUND = 64
 FOLLOW_BOUND = 7
 COUNTERS = (REG_HIT0, REG_MISS0, REG_HIT1, REG_MISS1, REG_FILL)
+STEPPING = "A0"
 
 
 class Case:
@@ -118,7 +123,7 @@
         return blk
 
     def write(self):
-        store = ref.annotate(self.blocks, self.phases, self.tracked)
+        store = ref.annotate(self.blocks, self.phases, self.tracked, STEPPING)
         path = os.path.join(HERE, self.name + ".txt")
         out = ["# generated by tests/cases/gen_cases.py, do not edit",
                "# numbers are hexadecimal"]
@@ -433,6 +438,131 @@
                 lookups(p, channel, older + [missed] + younger)
 
 
+def waited_lookups(phase, channel, blocks, bound):
+    for blk in blocks:
+        phase.add(channel, "lk", blk.ident, MEAS_WAIT, bound)
+
+
+def conflict_turns(case):
+    """Both streams on one bank, in every cycle and in every other cycle. Each
+    response must come within a bound set by the longest wait at A."""
+    bank0 = [case.block(0, 60 + k // 2, [6], plain=True) for k in range(8)]
+    bank1 = [case.block(1, 60 + k // 2, [6], plain=True) for k in range(8)]
+    p = case.phase("fill for the alternating conflicts")
+    fill_all(p, bank0 + bank1)
+
+    plans = (("conflicts in every cycle, bank 0", bank0 * 2, bank0[::-1] * 2, None),
+             ("conflicts in every cycle, bank 1", bank1 * 2, bank1[::-1] * 2, None),
+             ("conflicts in every other cycle", alternate(bank0, bank1, 16), bank0 * 2, None),
+             ("conflicts in every cycle under rename stalls", bank0 * 3, bank0[::-1] * 3, ("pat", 0b0110, 4, 200)),
+             ("conflicts in every other cycle under rename stalls", alternate(bank1, bank0, 24), bank1 * 3,
+              ("pat", 0b1000, 4, 200)))
+    for note, first, second, stall in plans:
+        wait = ref.longest_wait(STEPPING, [b.bank for b in first], [b.bank for b in second])
+        p = case.phase(note)
+        if stall:
+            p.add("rn", *stall)
+            lookups(p, "l0", first)
+            lookups(p, "l1", second)
+        else:
+            bound = RESP_CYCLES + 4 * (wait + 1)
+            waited_lookups(p, "l0", first, bound)
+            waited_lookups(p, "l1", second, bound)
+
+
+def turn_check(case, note, *codes):
+    p = case.phase(note)
+    for code in codes:
+        p.add("ct", "chk", code)
+    return p
+
+
+def conflicts_parted(case):
+    """Stream 0 alternates between the banks and stream 1 stays on bank 0, so
+    each conflict that stream 0 wins is followed by stream 1 issuing alone,
+    and the next conflict is due to stream 1."""
+    bank0 = [case.block(0, 44 + k // 2, [6], plain=True) for k in range(4)]
+    bank1 = [case.block(1, 44 + k // 2, [6], plain=True) for k in range(4)]
+    p = case.phase("fill for the conflicts after a lone issue")
+    fill_all(p, bank0 + bank1)
+    p = case.phase("conflicts after stream 1 issued alone")
+    p.add("ct", "chk", TURN_ARM)
+    lookups(p, "l0", alternate(bank0, bank1, 16))
+    lookups(p, "l1", bank0 * 2)
+    turn_check(case, "a conflict went to stream 1 after it issued alone", TURN_PARTED)
+
+
+def conflicts_held(case):
+    """Conflicts in every cycle on bank 0 while the bank takes nothing: its
+    pipe held full by rename, forced snoop reads and forced fills. Only a run
+    of odd length shows a bit that toggled in the held cycles, so rename stops
+    for consecutive lengths."""
+    bank0 = [case.block(0, 46 + k // 4, [6], plain=True) for k in range(8)]
+    commits = [case.block(0, 54, [6]), case.block(0, 55, [5, 4]), case.block(0, 54, [4, 6, 5])]
+    p = case.phase("fill for the held conflicts")
+    fill_all(p, bank0)
+
+    stalls = ((("rdy", 0, 40), "rename stopped for 40 cycles"), (("rdy", 0, 41), "rename stopped for 41 cycles"),
+              (("pat", 0b0011, 4, 120), "rename ready in two cycles of four"))
+    for k, (stall, note) in enumerate(stalls):
+        p = case.phase("conflicts held by a full pipe, %s" % note)
+        if k == 0:
+            p.add("ct", "chk", TURN_ARM)
+        p.add("rn", *stall)
+        lookups(p, "l0", bank0 * 2)
+        lookups(p, "l1", bank0[::-1] * 2)
+    turn_check(case, "a conflict was taken after an odd run held by the pipe", TURN_AFTER_HELD)
+
+    p = case.phase("conflicts held by forced snoop reads")
+    p.add("ct", "chk", TURN_ARM)
+    p.add("sn", "gap", 6)
+    p.add("sn", "snp", case.page())
+    lookups(p, "l0", bank0 * 8)
+    lookups(p, "l1", bank0[::-1] * 8)
+    turn_check(case, "a conflict was taken after an odd run held by the walk", TURN_AFTER_HELD)
+
+    # stream 1 returns after gaps of one to four cycles, so that its heads meet
+    # each hold at another offset and some runs are odd
+    p = case.phase("conflicts held by forced fills")
+    p.add("ct", "chk", TURN_ARM)
+    fill_all(p, commits)
+    lookups(p, "l0", bank0 * 12)
+    for k in range(32):
+        p.add("l1", "lk", bank0[k % 8].ident)
+        p.add("l1", "gap", 1 + k % 4)
+    turn_check(case, "a conflict was taken after an odd run held by a fill", TURN_AFTER_HELD)
+
+
+def conflict_resets(case):
+    """Conflicts from the first cycle the ports open after a core reset, and a
+    core reset while the bit is 1. One lookup of stream 0 against three of
+    stream 1 leaves the bit at 1 from either value, and the streams then keep
+    to their own banks until the reset."""
+    bank0 = [case.block(0, 20 + k // 2, [6], plain=True) for k in range(6)]
+    bank1 = [case.block(1, 20 + k // 2, [6], plain=True) for k in range(2)]
+    p = case.phase("core reset, then conflicts from the first cycle the ports open")
+    p.add("ct", "chk", TURN_ARM)
+    p.add("ct", "rst", 6)
+    for channel, first in (("l0", 0), ("l1", 1)):
+        p.add(channel, "waitrst")
+        lookups(p, channel, bank0[first::2])
+    turn_check(case, "a conflict came in the first cycle after the ports opened", TURN_FIRST_CYCLE)
+
+    p = case.phase("refill for the core reset with the bit at 1")
+    fill_all(p, bank0 + bank1)
+    p = case.phase("core reset while the bit is 1 and hits wait for rename")
+    p.add("ct", "chk", TURN_ARM)
+    p.add("rn", "rdy", 0, 60)
+    lookups(p, "l0", bank0[:1] + bank1)
+    lookups(p, "l1", bank0[1:4])
+    p.add("ct", "gap", 30)
+    p.add("ct", "rst", 6)
+    for channel, first in (("l0", 0), ("l1", 1)):
+        p.add(channel, "waitrst")
+        lookups(p, channel, bank0[first::2])
+    turn_check(case, "the first conflicts after the core reset", TURN_AFTER_RESET, TURN_FIRST_CYCLE)
+
+
 def case_miss():
     case = Case("miss", 3)
     present = spread(case, 24, ([6], [4], [5, 5], [6, 4, 3]), sets=range(0, 32))
@@ -1028,6 +1158,33 @@
     return case
 
 
+def status_resets(case):
+    queue = [case.block(1, 56 + k // 2, [6], plain=True) for k in range(16)]
+    pairs = [[case.block(0, 52 + 2 * k + j, [5], page=case.page()) for j in (0, 1)] for k in range(2)]
+    first = [case.block(0, 60, [4]), case.block(0, 61, [5])]
+    p = case.phase("fill for the status resets")
+    fill_all(p, queue + pairs[0] + pairs[1])
+
+    hold_for_snoop(case, "status set before the AXI reset", pairs[0], queue, pairs[0][0].page, 0)
+    p = case.phase("AXI reset alone with the status bit set")
+    p.add("ax", "arst", 4)
+    p.add("ax", "rd", REG_STATUS)
+    p.add("ax", "rd", REG_CTRL)
+
+    p = case.phase("core reset alone with the status bit set")
+    p.add("ax", "rstrd", REG_STATUS, 6)
+    p.add("ax", "rd", REG_STATUS)
+    for channel in ("l0", "l1"):
+        p.add(channel, "waitrst")
+    p.add("l0", "lk", first[0].ident)
+    p.add("l1", "lk", first[1].ident)
+
+    p = case.phase("refill after the core reset")
+    fill_all(p, queue + pairs[1])
+    hold_for_snoop(case, "status set after the core reset", pairs[1], queue, pairs[1][1].page, 0)
+    read_and_clear(case, "status set again and cleared")
+
+
 def case_regs():
     case = Case("regs", 9)
     p = case.phase("reset values")
@@ -1086,6 +1243,85 @@
     return case
 
 
+def hold_for_snoop(case, note, held, queue, page, stream):
+    """Rename stops and the other stream fills the queue from the other bank,
+    so that the two blocks of held wait in D and T hold, in that order, while a
+    snoop of page walks the store."""
+    p = case.phase(note)
+    p.add("rn", "rdy", 0, 300)
+    lookups(p, "l%d" % (1 - stream), queue)
+    p.add("l%d" % stream, "gap", 24)
+    lookups(p, "l%d" % stream, held)
+    p.add("sn", "gap", 60)
+    p.add("sn", "snp", page)
+    p.held = [blk.ident for blk in held]
+    return p
+
+
+def read_and_clear(case, note):
+    p = case.phase(note)
+    p.add("ax", "rd", REG_STATUS)
+    p.add("ax", "wr", REG_STATUS, 1, 1)
+    p.add("ax", "rd", REG_STATUS)
+    return p
+
+
+# aclk cycles from the snoop handshake to the clearing write, and the sets
+# whose status set comes from four core cycles before the clear to one after it
+CLEAR_GAP = 10
+CLEAR_SETS = range(2 * CLEAR_GAP - 4, 2 * CLEAR_GAP + 2)
+
+
+def status_tests(case):
+    queues = [[case.block(bank, 40 + k // 2, [6], plain=True) for k in range(16)] for bank in (0, 1)]
+    places = ((0, 0), (0, 1), (1, 0), (1, 1))
+    pairs = [[case.block(bank, 48 + 2 * k + j, [5], page=case.page()) for j in (0, 1)]
+             for k, (bank, _) in enumerate(places)]
+    unheld = [case.block(0, 60, [4], page=case.page()), case.block(0, 61, [5])]
+    idle = [case.block(0, 62, [5]), case.block(0, 63, [4])]
+    spare = [case.block(1, 60, [5], page=case.page()), case.block(1, 61, [6])]
+    targets = [case.block(0, s, [5], page=case.page()) for s in CLEAR_SETS]
+    partners = [case.block(0, 30 + k, [4]) for k in range(len(targets))]
+    passed = case.block(0, 58, [5], page=case.page())
+    p = case.phase("fill for the status tests")
+    fill_all(p, queues[0] + queues[1] + sum(pairs, []) + unheld + idle + spare + targets + partners + [passed])
+
+    for k, (bank, which) in enumerate(places):
+        where = ("D", "T hold")[which]
+        hold_for_snoop(case, "snoop clears the block in %s of pipe %d" % (where, bank), pairs[k],
+                       queues[1 - bank], pairs[k][which].page, bank)
+        read_and_clear(case, "status set by the block in %s of pipe %d" % (where, bank))
+    hold_for_snoop(case, "snoop clears a block that no pipe holds", idle, queues[1], unheld[0].page, 0)
+    read_and_clear(case, "status still clear")
+
+    # D keeps the last block after it is delivered, with its valid bit low
+    p = case.phase("lookup that leaves its block in D of pipe 0")
+    lookups(p, "l0", [passed])
+    p = case.phase("snoop clears the block that D last held")
+    p.add("sn", "snp", passed.page)
+    read_and_clear(case, "status clear after the snoop of a delivered block")
+
+    hold_for_snoop(case, "status set for the write tests", spare, queues[0], spare[0].page, 1)
+    p = case.phase("writes that leave the status bit set, then clear it")
+    for data, strobe in ((0, 1), (1, 0), (0xFFFFFFFE, 0xF), (0xFFFFFFFF, 0xF), (1, 1)):
+        p.add("ax", "wr", REG_STATUS, data, strobe)
+        p.add("ax", "rd", REG_STATUS)
+
+    # the clearing write lands before, on and after the set of the target's row
+    for target, partner in zip(targets, partners):
+        p = hold_for_snoop(case, "clear against the set of set %d" % (target.set_key[1]), [target, partner],
+                           queues[1], target.page, 0)
+        p.cmds["sn"].insert(0, ref.Cmd("chk", [5, target.set_key[1]]))
+        p.add("ax", "waitsnp")
+        p.add("ax", "gap", CLEAR_GAP)
+        p.add("ax", "wr", REG_STATUS, 1, 1)
+        p = case.phase("status after the clear against set %d" % target.set_key[1])
+        p.add("ax", "rd", REG_STATUS).own = True
+        p.add("ax", "wr", REG_STATUS, 1, 1)
+    p = case.phase("a clear met a set in one core cycle")
+    p.add("sn", "chk", 4)
+
+
 def case_stall():
     case = Case("stall", 10)
     blocks = spread(case, 24, ([6], [6, 6], [5, 4, 6], [4]), sets=range(0, 24))
@@ -1262,10 +1498,22 @@
 
 
 def main():
+    global STEPPING
+    parser = argparse.ArgumentParser()
+    parser.add_argument("--stepping", choices=ref.STEPPINGS, default="A0")
+    STEPPING = parser.parse_args().stepping
     cases = [case_workload(), case_mixed(), case_miss(), case_fillbuf(), case_evict(),
              case_snoop(), case_waydis(), case_reset(), case_regs(), case_stall(),
              case_random(1), case_random(2), case_stall_order(), case_reset_edge(), case_chain_ways()]
     decoder_between(next(case for case in cases if case.name == "miss"))
+    if STEPPING == "B0":
+        named = {case.name: case for case in cases}
+        conflict_turns(named["mixed"])
+        status_resets(named["reset"])
+        status_tests(named["regs"])
+        conflicts_parted(named["mixed"])
+        conflicts_held(named["mixed"])
+        conflict_resets(named["reset"])
     for case in cases:
         case.write()
         print("wrote tests/cases/%s.txt" % case.name)
