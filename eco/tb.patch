diff -ruN a/tb/tunja_sc_tb.sv b/tb/tunja_sc_tb.sv
--- a/tb/tunja_sc_tb.sv	2026-12-25 23:23:48.491414181 +0000
+++ b/tb/tunja_sc_tb.sv	2026-12-26 00:59:08.555226196 +0000
@@ -179,6 +179,19 @@
   longint unsigned reset_arm = 0;
   int reset_length = 8;
   bit first_access_armed = 0;
+  logic [11:0] first_access_addr = R_ID;
+  logic [31:0] first_access_want = 32'h5C5C_0001;
+
+  // Notices as they left the bench, while a run asks for them
+  typedef struct {
+    logic [31:0]     loc;
+    int              slot;
+    longint unsigned at;
+    bit              close;
+  } sent_notice_t;
+
+  bit notice_logging = 0;
+  sent_notice_t notice_log [$];
 
   bit rising = 0;
   bit quiet = 0;
@@ -205,7 +218,7 @@
       resets_done++;
       observations_clear();
       if (first_access_armed) begin
-        s_axil_araddr = R_ID;
+        s_axil_araddr = first_access_addr;
         s_axil_arvalid = 1'b1;
         s_axil_rready = 1'b1;
         axi_read_open = 1;
@@ -234,6 +247,9 @@
       if (trace > 1)
         $display("notice %0d: line %h location %h slot %0d", cycle, ntc_now.line, ntc_now.loc,
                  ntc_now.slot);
+      if (notice_logging)
+        notice_log.push_back('{loc: ntc_now.loc, slot: ntc_now.slot, at: cycle,
+                               close: cycle == last_ntc + 1});
       if (cycle == last_ntc + 1) begin
         n_dropped++;
       end else begin
@@ -1340,6 +1356,8 @@
       "random":   test_random();
       "protocol": test_protocol();
       "slots":    test_slots();
+      "notice_capture": test_notice_capture();
+      "add":      test_add();
       default:    fail($sformatf("unknown test %s", test));
     endcase
     finish_run();
diff -ruN a/tb/tunja_sc_tb_pkg.sv b/tb/tunja_sc_tb_pkg.sv
--- a/tb/tunja_sc_tb_pkg.sv	2026-12-25 23:23:48.491414181 +0000
+++ b/tb/tunja_sc_tb_pkg.sv	2026-12-26 00:59:08.557268966 +0000
@@ -28,6 +28,8 @@
   localparam logic [11:0] R_CNT_DISCARDED  = 12'h078;
   localparam logic [11:0] R_CNT_CLOSED     = 12'h07C;
   localparam logic [11:0] R_HIST0          = 12'h080;
+  localparam logic [11:0] R_NOTICE_LOCATION = 12'h0C0;
+  localparam logic [11:0] R_NOTICE_INFO    = 12'h0C4;
 
   // COMMANDS AND STATES
   localparam int OP_INIT   = 1;
@@ -36,6 +38,7 @@
   localparam int OP_READ   = 4;
   localparam int OP_WRITE  = 5;
   localparam int OP_EPOCH  = 6;
+  localparam int OP_ADD    = 7;
 
   localparam int ST_FREE   = 0;
   localparam int ST_OPEN   = 1;
diff -ruN a/tb/tunja_sc_tb_tests.svh b/tb/tunja_sc_tb_tests.svh
--- a/tb/tunja_sc_tb_tests.svh	2026-12-25 23:23:48.491414181 +0000
+++ b/tb/tunja_sc_tb_tests.svh	2026-12-26 01:00:56.173389487 +0000
@@ -188,9 +188,9 @@
       if (s_axil_rvalid === 1'b1) begin
         if (taken == 0)
           fail("AXI read data before its address was taken");
-        if (s_axil_rdata !== 32'h5C5C_0001 || s_axil_rresp !== 2'b00)
-          fail($sformatf("first read after reset gives %h, response %0d", s_axil_rdata,
-                         s_axil_rresp));
+        if (s_axil_rdata !== first_access_want || s_axil_rresp !== 2'b00)
+          fail($sformatf("first read of %h after reset gives %h, response %0d",
+                         first_access_addr, s_axil_rdata, s_axil_rresp));
         done = 1;
       end
       axi_wait_phase(1'b1);
@@ -362,7 +362,7 @@
   task automatic check_registers();
     int resp;
     logic [31:0] data;
-    logic [11:0] unlisted [5] = '{12'h02C, 12'h048, 12'h05C, 12'h0C0, 12'hFFC};
+    logic [11:0] unlisted [5] = '{12'h02C, 12'h048, 12'h05C, 12'h0C8, 12'hFFC};
     expect_reg(R_ID, 32'h5C5C_0001, "ID");
     expect_reg(R_CTRL, 32'h0000_0080, "CTRL reset");
     expect_reg(R_IRQ_ENABLE, 32'h0, "IRQ_ENABLE reset");
@@ -582,10 +582,10 @@
     scan_end_histogram();
   endtask
 
-  // Notices during INIT, in each bank: one to a row already cleared is applied, two distinct
-  // rows ahead of the bank's counter wait in the holding buffer, and a third row ahead loses
-  // its count update. The rows sit far from the counter, so the outcome does not hang on
-  // exact cycles.
+  // Notices during INIT, in each bank: one to a row already cleared is applied while the
+  // buffer is empty, two distinct rows ahead of the bank's counter wait in the holding buffer,
+  // and a third row ahead finds it full and loses its count update. The rows sit far from
+  // the counter, so the outcome does not hang on exact cycles.
   task automatic init_with_notices();
     int dropped_before;
     dropped_before = n_dropped;
@@ -1268,3 +1268,939 @@
       fail("a notice for the other victim stopped a line of the victim being drained");
     final_checks(0, 0);
   endtask
+
+  // DROPPED-NOTICE CAPTURE
+  // The bench drives a notice one cycle ahead of its port register. A too-close drop's event
+  // is judged two cycles after the port register and an INIT drop's three, one event a cycle,
+  // so a too-close drop decided with an INIT drop follows it a cycle later. The event reaches
+  // NOTICE_ERROR at the clk_axi edge that ends that cycle, or at the next one when the cycle
+  // begins a clk_axi period.
+  localparam int CLOSE_EVENT_CYCLES = 3;
+  localparam int INIT_EVENT_CYCLES = 4;
+  localparam int SWEEP_CLOSE = 0;
+  localparam int SWEEP_BOTH = 1;
+
+  typedef struct {
+    bit          valid;
+    logic [31:0] loc;
+    logic [13:0] slot;
+    bit          cause;
+  } capture_t;
+
+  typedef struct {
+    logic [31:0]     loc;
+    logic [13:0]     slot;
+    bit              cause;
+    longint unsigned at;
+    longint unsigned reach;
+  } drop_t;
+
+  typedef struct {
+    longint unsigned at;
+    bit              value;
+  } irq_change_t;
+
+  typedef struct {
+    string           what;
+    capture_t        prior;
+    int              drop_first;
+    int              drop_count;
+    longint unsigned first;
+    longint unsigned last;
+    longint unsigned taken;  // clk_axi edge that took the case's W1C, 0 for none
+    logic [31:0]     info;
+    logic [31:0]     loc;
+    logic [31:0]     status;
+    bit              answered;       // both capture reads OKAY
+    bit              status_answered;
+  } capture_case_t;
+
+  capture_case_t capture_cases [$];
+  capture_case_t open_case;
+  int open_notice = 0;
+  logic [31:0] case_counted = 32'h0;
+  int case_dropped = 0;
+  drop_t case_drops [$];
+  irq_change_t irq_changes [$];
+  irq_change_t flag_changes [$];
+  bit axi_edge [longint unsigned];
+  capture_t capture_expect = '{valid: 0, loc: '0, slot: '0, cause: 0};
+  bit capture_logging = 0;
+  logic irq_seen = 1'b0;
+  longint unsigned phase_seen_at = 0;
+  logic phase_seen = 1'b0;
+  int event_shift = 0;
+  int clear_edges = -1;
+  int irq_cycles = -1;
+  longint unsigned init_began = 0;
+
+  // HOLDING BUFFER FILLED FOR DROPS
+  int held_bank = -1;  // -1 while no INIT holds a full buffer
+  int held_rows [2] = '{-1, -1};
+  longint unsigned held_from = 0;
+  longint unsigned held_until = 0;
+
+  always @(negedge clk) begin
+    phase_seen_at = cycle;
+    phase_seen = clk_axi_phase;
+    if (capture_logging) begin
+      axi_edge[cycle] = (clk_axi_phase === 1'b1);
+      if (irq !== irq_seen)
+        irq_changes.push_back('{at: cycle, value: irq === 1'b1});
+      irq_seen = irq;
+    end
+  end
+
+  // Whether a coming clk cycle begins a clk_axi period, while no reset intervenes
+  function automatic bit period_begins(longint unsigned at);
+    return phase_seen ^ 1'((at - phase_seen_at) & 1);
+  endfunction
+
+  function automatic longint unsigned next_period(longint unsigned at);
+    return period_begins(at) ? at : at + 1;
+  endfunction
+
+  function automatic void queue_notice(logic [31:0] loc, int slot, int gap, longint unsigned at);
+    ntc_q.push_back('{line: 32'h7E00_0000 + ntc_sent + ntc_q.size(), loc: loc, slot: slot,
+                      gap: gap, at: at});
+  endfunction
+
+  // A taken notice, and in the next cycle one too close to it
+  function automatic void close_pair(int seg, logic [31:0] loc, int slot, longint unsigned at);
+    queue_notice(make_loc(seg, 5, 1), 3, 2, at - 1);
+    queue_notice(loc, slot, 1, at);
+  endfunction
+
+  // A notice to a third distinct row ahead of the counter, in the bank of init_for_drops
+  function automatic logic [31:0] init_drop(int bank, int offset, int size, int slot,
+                                            longint unsigned at);
+    logic [31:0] loc;
+    loc = make_loc(4 * 2046 + bank, offset, size);
+    queue_notice(loc, slot, 2, at);
+    return loc;
+  endfunction
+
+  // INIT with two rows ahead of its counter held in the bank, so that a notice to any other
+  // row there, ahead or already written, loses its count update. The held rows are written
+  // about 2,040 cycles in, and the counter cannot reach them in under 2,000.
+  task automatic init_for_drops(input int bank);
+    held_bank = -1;
+    reg_write(R_IRQ_STATUS, 32'h8);
+    table_cmd(OP_INIT, 0, '0);
+    init_began = cycle;
+    repeat (60) @(negedge clk);
+    notice_raw(4 * 2040 + bank, 1, 1, 2);
+    notice_raw(4 * 2041 + bank, 2, 1, 2);
+    wait_notices();
+    held_bank = bank;
+    held_rows = '{2040, 2041};
+    held_from = cycle;
+    held_until = init_began + 2000;
+  endtask
+
+  // INIT has ended and its buffers are empty
+  task automatic init_drops_done();
+    wait_cmd_done();
+    held_bank = -1;
+  endtask
+
+  // During INIT, a notice that finds its bank's buffer full with two other rows ahead loses
+  // its count update, whether its own row is ahead or already written. A notice to a held
+  // row merges with it.
+  function automatic bit init_drops(logic [31:0] loc, longint unsigned at);
+    int seg;
+    seg = loc_seg(loc);
+    if (held_bank != seg % 4 || at < held_from || seg / 4 == held_rows[0] ||
+        seg / 4 == held_rows[1])
+      return 0;
+    if (at >= held_until)
+      fail($sformatf("notice to bank %0d in cycle %0d, too late in INIT to judge", held_bank,
+                     at));
+    return 1;
+  endfunction
+
+  function automatic longint unsigned event_cycle(drop_t drop);
+    return drop.at + longint'(drop.cause ? INIT_EVENT_CYCLES : CLOSE_EVENT_CYCLES) +
+           longint'(event_shift);
+  endfunction
+
+  function automatic longint unsigned edge_after(longint unsigned event_at);
+    longint unsigned axi_at;
+    axi_at = event_at + 1;
+    while (axi_edge.exists(axi_at) && !axi_edge[axi_at])
+      axi_at++;
+    return axi_at;
+  endfunction
+
+  // Sets the edge at which each drop of the case reaches the flag
+  function automatic void place_events(capture_case_t c);
+    longint unsigned event_at;
+    longint unsigned last;
+    last = 0;
+    for (int i = c.drop_first; i < c.drop_first + c.drop_count; i++) begin
+      event_at = event_cycle(case_drops[i]);
+      if (last != 0 && event_at <= last)
+        event_at = last + 1;
+      last = event_at;
+      case_drops[i].reach = edge_after(event_at);
+    end
+  endfunction
+
+  // The capture rule over the clk_axi edges of one case, with its W1C acting at clear_edge
+  function automatic capture_t capture_rule(capture_case_t c, longint unsigned clear_edge);
+    capture_t state;
+    drop_t oldest;
+    bit hit;
+    state = c.prior;
+    flag_changes.delete();
+    place_events(c);
+    for (longint unsigned axi_at = c.first; axi_at <= c.last; axi_at++) begin
+      if (!axi_edge.exists(axi_at) || !axi_edge[axi_at])
+        continue;
+      hit = 0;
+      for (int i = c.drop_first; i < c.drop_first + c.drop_count && !hit; i++)
+        if (case_drops[i].reach == axi_at) begin
+          oldest = case_drops[i];
+          hit = 1;
+        end
+      if (hit) begin
+        if (!state.valid || axi_at == clear_edge) begin
+          state.loc = oldest.loc;
+          state.slot = oldest.slot;
+          state.cause = oldest.cause;
+        end
+        if (!state.valid)
+          flag_changes.push_back('{at: axi_at, value: 1'b1});
+        state.valid = 1;
+      end else if (axi_at == clear_edge && state.valid) begin
+        state.valid = 0;
+        flag_changes.push_back('{at: axi_at, value: 1'b0});
+      end
+    end
+    return state;
+  endfunction
+
+  function automatic logic [31:0] info_of(capture_t c);
+    return {c.valid, 14'h0, c.cause, 2'h0, c.slot};
+  endfunction
+
+  // Compares a case with the rule for a W1C acting `edges` clk_axi edges after it was taken:
+  // NOTICE_ERROR, the capture unless `flag_only`, and irq `lag` clk cycles behind the flag
+  // unless `lag` is negative.
+  function automatic bit case_agrees(capture_case_t c, int edges, int lag, bit flag_only,
+                                     bit report);
+    capture_t want;
+    int k;
+    bit same;
+    want = capture_rule(c, (c.taken == 0) ? 0 : c.taken + 2 * longint'(edges));
+    same = c.status_answered && c.status[2] === want.valid;
+    if (!flag_only)
+      same &= c.answered && c.info === info_of(want) && c.loc === want.loc;
+    if (!same && report)
+      fail($sformatf("%s: INFO %h LOCATION %h IRQ_STATUS %h, expected INFO %h LOCATION %h%s",
+                     c.what, c.info, c.loc, c.status, info_of(want), want.loc, refused_note(c)));
+    if (!same || lag < 0)
+      return same;
+    k = 0;
+    foreach (irq_changes[i])
+      if (irq_changes[i].at >= c.first && irq_changes[i].at <= c.last) begin
+        if (k >= flag_changes.size() || irq_changes[i].at != flag_changes[k].at + longint'(lag) ||
+            irq_changes[i].value != flag_changes[k].value)
+          same = 0;
+        k++;
+      end
+    if (k != flag_changes.size())
+      same = 0;
+    if (!same && report)
+      fail($sformatf("%s: irq does not follow NOTICE_ERROR %0d cycles later", c.what, lag));
+    return same;
+  endfunction
+
+  function automatic string refused_note(capture_case_t c);
+    if (c.answered)
+      return "";
+    return " (a read was refused)";
+  endfunction
+
+  task automatic case_begin(input string what);
+    open_case.what = what;
+    open_case.prior = capture_expect;
+    open_case.first = cycle;
+    open_case.taken = 0;
+    open_notice = notice_log.size();
+    reg_read(R_CNT_DROPPED, case_counted);
+    case_dropped = n_dropped;
+  endtask
+
+  // Ends the case once its notices are out and settled, and reads the capture back. A case
+  // judged now has no timed W1C; the others wait for the sweep's latencies.
+  task automatic case_end(input longint unsigned taken, input bit judge);
+    int resp [3];
+    logic [31:0] loc;
+    logic [31:0] counted;
+    wait_notices();
+    repeat (40) @(negedge clk);
+    open_case.last = cycle;
+    open_case.taken = taken;
+    open_case.drop_first = case_drops.size();
+    for (int i = open_notice; i < notice_log.size(); i++) begin
+      loc = notice_log[i].loc;
+      if (notice_log[i].close) begin
+        case_drops.push_back('{loc: loc, slot: 14'(notice_log[i].slot), cause: 0,
+                               at: notice_log[i].at, reach: 0});
+      end else if (init_drops(loc, notice_log[i].at)) begin
+        case_drops.push_back('{loc: loc, slot: 14'(notice_log[i].slot), cause: 1,
+                               at: notice_log[i].at, reach: 0});
+        n_dropped++;
+        sh_lines[loc_seg(loc)] = sh_lines[loc_seg(loc)] + 15'd1;
+        sh_gran[loc_seg(loc)] = sh_gran[loc_seg(loc)] + 17'(loc_size(loc));
+      end
+    end
+    open_case.drop_count = case_drops.size() - open_case.drop_first;
+    axi_read(R_NOTICE_INFO, open_case.info, resp[0]);
+    axi_read(R_NOTICE_LOCATION, open_case.loc, resp[1]);
+    axi_read(R_IRQ_STATUS, open_case.status, resp[2]);
+    reg_read(R_CNT_DROPPED, counted);
+    if (counted - case_counted != 32'(n_dropped - case_dropped))
+      fail($sformatf("%s: CNT_NOTICES_DROPPED went up by %0d, %0d notices dropped", open_case.what,
+                     counted - case_counted, n_dropped - case_dropped));
+    open_case.answered = resp[0] == RESP_OK && resp[1] == RESP_OK;
+    open_case.status_answered = resp[2] == RESP_OK;
+    capture_cases.push_back(open_case);
+    if (judge) begin
+      void'(case_agrees(open_case, 0, -1, 0, 1));
+      capture_expect = capture_rule(open_case, 0);
+    end
+  endtask
+
+  task automatic flag_clear();
+    reg_write(R_IRQ_STATUS, 32'h4);
+    capture_expect.valid = 0;
+    repeat (20) @(negedge clk);
+  endtask
+
+  // One AXI write driven in clk cycle `start`, which must begin a clk_axi period. Returns the
+  // clk_axi edge at which its address and data were both taken.
+  task automatic timed_write(input logic [11:0] addr, input logic [31:0] data,
+                             input longint unsigned start, output int resp,
+                             output longint unsigned taken);
+    bit aw_hs;
+    bit w_hs;
+    bit b_hs;
+    bit aw_done;
+    bit w_done;
+    int waited;
+    axi_lock();
+    resp = -1;
+    taken = 0;
+    while (cycle < start)
+      @(negedge clk);
+    if (cycle != start || clk_axi_phase !== 1'b1)
+      fail($sformatf("AXI write planned for cycle %0d went out in cycle %0d", start, cycle));
+    s_axil_awaddr = addr;
+    s_axil_awvalid = 1'b1;
+    s_axil_wdata = data;
+    s_axil_wstrb = 4'hF;
+    s_axil_wvalid = 1'b1;
+    s_axil_bready = 1'b1;
+    axi_write_open = 1;
+    aw_done = 0;
+    w_done = 0;
+    waited = 0;
+    forever begin
+      axi_wait_phase(1'b0);
+      aw_hs = s_axil_awvalid && s_axil_awready === 1'b1;
+      w_hs = s_axil_wvalid && s_axil_wready === 1'b1;
+      b_hs = s_axil_bvalid === 1'b1;
+      if (b_hs && taken == 0)
+        fail("AXI write response before the write was taken");
+      if (b_hs)
+        resp = int'(s_axil_bresp);
+      if ((aw_hs || aw_done) && (w_hs || w_done) && taken == 0)
+        taken = cycle + 1;
+      axi_wait_phase(1'b1);
+      if (aw_hs) begin
+        s_axil_awvalid = 1'b0;
+        aw_done = 1;
+      end
+      if (w_hs) begin
+        s_axil_wvalid = 1'b0;
+        w_done = 1;
+      end
+      if (b_hs)
+        break;
+      waited++;
+      if (waited > 500) begin
+        fail($sformatf("AXI write to %h not answered", addr));
+        break;
+      end
+    end
+    s_axil_awvalid = 1'b0;
+    s_axil_wvalid = 1'b0;
+    s_axil_bready = 1'b0;
+    axi_write_open = 0;
+    axi_busy = 0;
+  endtask
+
+  // Sweep case: drop Z sets the flag from clear, then drops meet a W1C driven at `start`.
+  // SWEEP_CLOSE sends one too-close drop `offset` cycles after `start`; SWEEP_BOTH sends an
+  // INIT drop there and a too-close drop in the next cycle.
+  task automatic sweep_case(input int kind, input int offset, input int index);
+    longint unsigned start;
+    longint unsigned taken;
+    longint unsigned last;
+    logic [31:0] loc;
+    int resp;
+    flag_clear();
+    if (kind == SWEEP_CLOSE)
+      case_begin($sformatf("W1C and a too-close drop %0d cycles from it", offset));
+    else
+      case_begin($sformatf("W1C and an INIT drop %0d cycles from it, then a too-close drop",
+                           offset));
+    start = next_period(cycle + 64);
+    close_pair(kind == SWEEP_CLOSE ? 16 : 5 + 4 * (index % 2),
+               make_loc(600 + index, 4 * index, 1 + index % 4), 14'h1000 + 14'(index),
+               start - 39);
+    if (kind == SWEEP_CLOSE) begin
+      close_pair(17, make_loc(1200 + index, 16'hFFF0 - 16'(index), 4 - index % 4),
+                 14'h3F00 + 14'(index), start + longint'(offset));
+    end else begin
+      loc = init_drop(3, 2 * index, 1 + (index + 1) % 4, 14'h2A00 + 14'(index),
+                      start + longint'(offset));
+      queue_notice(make_loc(1800 + index, index, 2), 14'h0500 + 14'(index), 1,
+                   start + longint'(offset) + 1);
+    end
+    timed_write(R_IRQ_STATUS, 32'h4, start, resp, taken);
+    if (resp != RESP_OK)
+      fail($sformatf("W1C of IRQ_STATUS answered %0d", resp));
+    case_end(taken, 0);
+    last = case_drops[case_drops.size() - 1].at;
+    if (last != start + longint'(offset) + longint'(kind == SWEEP_BOTH))
+      fail($sformatf("%s: the last drop left in cycle %0d, planned for %0d", open_case.what,
+                     last, start + longint'(offset) + longint'(kind == SWEEP_BOTH)));
+  endtask
+
+  // Finds the one W1C latency, in clk_axi edges, and the one lag of irq behind NOTICE_ERROR
+  // for which the flag follows the rule in every case of the sweep. The capture is judged
+  // afterwards with them.
+  task automatic fit_latencies(input int first, input int last);
+    int fits [$];
+    bit ok;
+    for (int shift = 0; shift <= 2; shift++) begin
+      event_shift = (shift == 2) ? -1 : shift;
+      for (int edges = 0; edges <= 8; edges++)
+        for (int lag = 0; lag <= 6; lag++) begin
+          ok = 1;
+          for (int i = first; i < last && ok; i++)
+            ok = case_agrees(capture_cases[i], edges, lag, 1, 0);
+          if (ok && shift == 0)
+            fits.push_back(8 * edges + lag);
+          if (ok && shift != 0)
+            $display("NOTICE_ERROR fits drop events %0d cycle late, W1C %0d edges, irq %0d cycles",
+                     event_shift, edges, lag);
+        end
+    end
+    event_shift = 0;
+    if (fits.size() != 1) begin
+      fail($sformatf("%0d W1C latencies explain NOTICE_ERROR in the sweep", fits.size()));
+      for (int i = first; i < last; i++)
+        $display("%s: taken at %0d, last drop at %0d (%s), INFO %h LOCATION %h IRQ_STATUS %h",
+                 capture_cases[i].what, capture_cases[i].taken,
+                 case_drops[capture_cases[i].drop_first + capture_cases[i].drop_count - 1].at,
+                 period_note(case_drops[capture_cases[i].drop_first +
+                                        capture_cases[i].drop_count - 1]),
+                 capture_cases[i].info, capture_cases[i].loc, capture_cases[i].status);
+      return;
+    end
+    clear_edges = fits[0] / 8;
+    irq_cycles = fits[0] % 8;
+    $display("W1C of NOTICE_ERROR acts %0d clk_axi edges after it is taken, irq %0d cycles later",
+             clear_edges, irq_cycles);
+  endtask
+
+  function automatic string period_note(drop_t drop);
+    return axi_edge.exists(event_cycle(drop)) && axi_edge[event_cycle(drop)] ? "event held" :
+                                                                               "event direct";
+  endfunction
+
+  // The W1C from three clk_axi edges before to one after the drop's event, for events that
+  // reach the flag at once and events held to the next edge
+  function automatic void check_close_sweep(int first, int last);
+    bit seen [5][2];
+    capture_case_t c;
+    drop_t late;
+    longint edge_gap;
+    int held;
+    for (int i = 0; i < 5; i++)
+      for (int j = 0; j < 2; j++)
+        seen[i][j] = 0;
+    for (int i = first; i < last; i++) begin
+      c = capture_cases[i];
+      place_events(c);
+      late = case_drops[c.drop_first + c.drop_count - 1];
+      edge_gap = (longint'(c.taken) + 2 * longint'(clear_edges) - longint'(late.reach)) / 2;
+      held = int'(axi_edge[event_cycle(late)]);
+      if (edge_gap >= -3 && edge_gap <= 1)
+        seen[int'(edge_gap) + 3][held] = 1;
+    end
+    for (int i = 0; i < 5; i++)
+      for (int j = 0; j < 2; j++)
+        if (!seen[i][j])
+          fail($sformatf("no W1C %0d clk_axi edges from a %s drop event in the sweep", i - 3,
+                         j ? "held" : "direct"));
+  endfunction
+
+  // Both drops of one cycle: the W1C at the INIT drop's edge, and at the too-close drop's
+  // edge when that comes later
+  function automatic void check_both_sweep(int first, int last);
+    bit at_init_edge;
+    bit at_close_edge;
+    bit shared_edge;
+    capture_case_t c;
+    longint unsigned init_edge;
+    longint unsigned close_edge;
+    longint unsigned clear_edge;
+    at_init_edge = 0;
+    at_close_edge = 0;
+    shared_edge = 0;
+    for (int i = first; i < last; i++) begin
+      c = capture_cases[i];
+      place_events(c);
+      init_edge = case_drops[c.drop_first + c.drop_count - 2].reach;
+      close_edge = case_drops[c.drop_first + c.drop_count - 1].reach;
+      clear_edge = c.taken + 2 * longint'(clear_edges);
+      if (init_edge == close_edge && clear_edge == init_edge)
+        shared_edge = 1;
+      if (init_edge < close_edge && clear_edge == init_edge)
+        at_init_edge = 1;
+      if (init_edge < close_edge && clear_edge == close_edge)
+        at_close_edge = 1;
+    end
+    if (!at_init_edge || !at_close_edge || !shared_edge)
+      fail($sformatf("the sweep of two drops in one cycle missed a W1C edge (%0d %0d %0d)",
+                     at_init_edge, at_close_edge, shared_edge));
+  endfunction
+
+  // Judges the cases of a sweep, the flag alone first
+  task automatic judge_sweep(input int first, input int last);
+    int flag_agrees;
+    flag_agrees = 0;
+    for (int i = first; i < last; i++)
+      flag_agrees += int'(case_agrees(capture_cases[i], clear_edges, irq_cycles, 1, 0));
+    $display("NOTICE_ERROR and irq follow the rule in %0d of %0d cases", flag_agrees,
+             last - first);
+    for (int i = first; i < last; i++)
+      void'(case_agrees(capture_cases[i], clear_edges, irq_cycles, 0, 1));
+  endtask
+
+  task automatic expect_capture_regs(input string what);
+    logic [31:0] data;
+    int resp;
+    axi_read(R_NOTICE_LOCATION, data, resp);
+    if (resp != RESP_OK || data !== capture_expect.loc)
+      fail($sformatf("%s: NOTICE_ERROR_LOCATION reads %h, response %0d, expected %h", what, data,
+                     resp, capture_expect.loc));
+    axi_read(R_NOTICE_INFO, data, resp);
+    if (resp != RESP_OK || data !== info_of(capture_expect))
+      fail($sformatf("%s: NOTICE_ERROR_INFO reads %h, response %0d, expected %h", what, data,
+                     resp, info_of(capture_expect)));
+  endtask
+
+  task automatic check_capture_offsets();
+    logic [31:0] data;
+    int resp;
+    for (int offset = 12'h0C8; offset <= 12'h0FC; offset += 4) begin
+      axi_read(12'(offset), data, resp);
+      if (resp != RESP_SLVERR || data != 0)
+        fail($sformatf("read of unlisted %h gives %h, response %0d", offset, data, resp));
+    end
+    axi_write(12'h0C8, 32'hFFFF_FFFF, 4'hF, resp);
+    if (resp != RESP_SLVERR)
+      fail($sformatf("write of unlisted 0c8 answered %0d", resp));
+    axi_write(R_NOTICE_LOCATION, 32'hFFFF_FFFF, 4'hF, resp);
+    axi_write(R_NOTICE_INFO, 32'hFFFF_FFFF, 4'hF, resp);
+    expect_capture_regs("after writes to the read-only capture");
+  endtask
+
+  task automatic test_notice_capture();
+    int init_rows [4] = '{7, 4 * 2040 + 2, 4 * 2041 + 2, 4 * 2046 + 2};
+    logic [38:0] entry;
+    logic [31:0] loc;
+    logic [31:0] status;
+    longint unsigned at;
+    int first;
+    wait_reset_done();
+    expect_capture_regs("after reset");
+    setup(8);
+    reg_write(R_IRQ_ENABLE, 32'h4);
+    notice_logging = 1;
+    capture_logging = 1;
+    repeat (4) @(negedge clk);
+
+    // READ with no drop: the capture offsets do not show TABLE_DATA
+    table_cmd(OP_WRITE, 9, {2'(ST_CLOSED), 5'h15, 15'h5555, 17'h1AAAA});
+    table_read(9, entry);
+    expect_reg(R_TABLE_HI, {1'b1, 24'h0, entry[38:32]}, "TABLE_DATA_HI after READ");
+    expect_capture_regs("after a READ with no drop");
+    check_capture_offsets();
+
+    // Too-close drop alone, with the dropped notice in either divider phase
+    for (int phase = 0; phase < 2; phase++) begin
+      flag_clear();
+      case_begin($sformatf("too-close drop alone, phase %0d", phase));
+      at = cycle + 20;
+      if (period_begins(at) != phase)
+        at++;
+      close_pair(30, make_loc(13'h1ABC - 13'(phase), 16'hC35A ^ 16'(phase), 3 + phase),
+                 14'h3FFF - 14'(phase), at);
+      case_end(0, 1);
+    end
+
+    // Later drops leave the capture alone while VALID is set
+    case_begin("too-close drop while VALID is set");
+    close_pair(31, make_loc(50, 777, 2), 14'h1234, cycle + 20);
+    case_end(0, 1);
+
+    // A W1C clears VALID and keeps the data; a READ does not show through
+    flag_clear();
+    case_begin("W1C with no drop");
+    case_end(0, 1);
+    table_read(9, entry);
+    expect_capture_regs("after a READ with a capture");
+
+    // INIT drop alone, then later drops of either cause
+    init_for_drops(2);
+    case_begin("INIT drop alone");
+    void'(init_drop(2, 16'hA5A5, 2, 14'h2AAA, cycle + 20));
+    case_end(0, 1);
+    case_begin("INIT drop while VALID is set");
+    void'(init_drop(2, 16'h0F0F, 4, 14'h1555, cycle + 20));
+    case_end(0, 1);
+    case_begin("too-close drop during INIT while VALID is set");
+    close_pair(7, make_loc(70, 11, 1), 14'h0777, cycle + 20);
+    case_end(0, 1);
+    init_drops_done();
+    foreach (init_rows[i]) begin
+      table_read(init_rows[i], entry);
+      if (entry !== shadow_entry(init_rows[i]))
+        fail($sformatf("segment %0d after INIT with notices: entry %h, expected %h", init_rows[i],
+                       entry, shadow_entry(init_rows[i])));
+    end
+
+    // An INIT drop and a too-close drop in one cycle, in either divider phase
+    init_for_drops(3);
+    for (int phase = 0; phase < 2; phase++) begin
+      flag_clear();
+      case_begin($sformatf("INIT and too-close drops in one cycle, phase %0d", phase));
+      at = cycle + 20;
+      if (period_begins(at) != phase)
+        at++;
+      void'(init_drop(3, 300 + phase, 1 + 2 * phase, 14'h0F0F + 14'(phase), at));
+      queue_notice(make_loc(90 + phase, 12, 2), 14'h30F0 + 14'(phase), 1, at + 1);
+      case_end(0, 1);
+    end
+    init_drops_done();
+
+    // W1C swept across a too-close drop's event
+    first = capture_cases.size();
+    for (int offset = -14; offset <= 12; offset++)
+      sweep_case(SWEEP_CLOSE, offset, offset + 14);
+    fit_latencies(first, capture_cases.size());
+    if (clear_edges >= 0) begin
+      judge_sweep(first, capture_cases.size());
+      check_close_sweep(first, capture_cases.size());
+    end
+
+    // W1C swept across an INIT drop and a too-close drop in one cycle
+    first = capture_cases.size();
+    init_began = 0;
+    for (int offset = -14; offset <= 12; offset++) begin
+      if (cycle > init_began + 1500) begin
+        if (init_began != 0)
+          init_drops_done();
+        init_for_drops(3);
+      end
+      sweep_case(SWEEP_BOTH, offset, offset + 14);
+    end
+    init_drops_done();
+    if (clear_edges >= 0) begin
+      judge_sweep(first, capture_cases.size());
+      check_both_sweep(first, capture_cases.size());
+      capture_expect = capture_rule(capture_cases[capture_cases.size() - 1],
+                                    capture_cases[capture_cases.size() - 1].taken +
+                                    2 * longint'(clear_edges));
+    end
+    expect_reg(R_CNT_NOTICES, n_notices, "CNT_NOTICES");
+    expect_reg(R_CNT_DROPPED, n_dropped, "CNT_NOTICES_DROPPED");
+
+    // A row INIT has written loses its count update too while two rows ahead fill the buffer
+    init_for_drops(2);
+    flag_clear();
+    case_begin("notice to a written row while two rows ahead are held");
+    loc = make_loc(6, 11, 1);
+    queue_notice(loc, 14'h0666, 2, cycle + 20);
+    case_end(0, 1);
+    if (n_dropped != case_dropped + 1 || !capture_expect.valid || !capture_expect.cause ||
+        capture_expect.loc !== loc)
+      fail("bench model: the notice to a written row is not an INIT drop");
+    init_drops_done();
+    table_read(6, entry);
+    if (entry !== shadow_entry(6))
+      fail($sformatf("segment 6 after its dropped notice during INIT: entry %h, expected %h",
+                     entry, shadow_entry(6)));
+
+    // Resets between a drop and its event, with the flag already set, each followed by a
+    // read in the first cycle after it: INFO after the first, LOCATION after the second
+    for (int round = 0; round < 2; round++) begin
+      flag_clear();
+      case_begin($sformatf("capture before reset %0d", round));
+      close_pair(32, make_loc(4000 + round, 4321, 4), 14'h2468 + 14'(round), cycle + 20);
+      case_end(0, 1);
+      at = cycle + 20;
+      if (period_begins(at + longint'(CLOSE_EVENT_CYCLES)) != (round == 0))
+        at++;
+      close_pair(33, make_loc(4010 + round, 1, 1), 14'h1357, at);
+      reset_length = 8;
+      reset_arm = at + 1;
+      first_access_addr = (round == 0) ? R_NOTICE_INFO : R_NOTICE_LOCATION;
+      first_access_want = 32'h0;
+      first_access_armed = 1;
+      while (rst_n)
+        @(negedge clk);
+      if (cycle > at + 2)
+        fail($sformatf("reset began in cycle %0d, the drop left in %0d", cycle, at));
+      while (!rst_n)
+        @(negedge clk);
+      axi_busy = 1;
+      first_access_check();
+      capture_expect = '{valid: 0, loc: '0, slot: '0, cause: 0};
+      expect_capture_regs($sformatf("after reset %0d in mid-capture", round));
+      expect_reg(R_CNT_DROPPED, 32'h0, "CNT_NOTICES_DROPPED after reset");
+      reg_read(R_IRQ_STATUS, status);
+      if (status[2])
+        fail($sformatf("NOTICE_ERROR set after reset %0d in mid-capture", round));
+      wait_reset_done();
+    end
+
+    // The first drop after reset sets the flag from clear and is captured
+    case_begin("too-close drop after reset");
+    close_pair(34, make_loc(4002, 99, 3), 14'h0ACE, cycle + 20);
+    case_end(0, 1);
+    expect_reg(R_CNT_DROPPED, n_dropped, "CNT_NOTICES_DROPPED after reset");
+  endtask
+
+  // ADD
+  // One ADD, refused or not; CMD_ARG_HI gets bits that ADD must not use
+  task automatic table_add(input int seg, input logic [31:0] arg);
+    int resp;
+    reg_write(R_ARG_LO, arg);
+    reg_write(R_ARG_HI, 32'h7F);
+    axi_write(R_CMD, {3'b000, 13'(seg), 13'h0, 3'(OP_ADD)}, 4'hF, resp);
+    if (resp != RESP_OK) begin
+      fail($sformatf("ADD on segment %0d answered %0d", seg, resp));
+      return;
+    end
+    sh_lines[seg] = sh_lines[seg] + arg[31:17];
+    sh_gran[seg] = sh_gran[seg] + arg[16:0];
+  endtask
+
+  // Firmware's mend: read INFO, then LOCATION while VALID is set, take one line and its
+  // granules off the segment with ADD, then clear the flag.
+  task automatic mend_capture(input capture_t want);
+    logic [31:0] info;
+    logic [31:0] loc;
+    int size;
+    reg_read(R_NOTICE_INFO, info);
+    if (info !== info_of(want)) begin
+      fail($sformatf("capture to mend reads INFO %h, expected %h", info, info_of(want)));
+      return;
+    end
+    reg_read(R_NOTICE_LOCATION, loc);
+    if (loc !== want.loc) begin
+      fail($sformatf("capture to mend reads LOCATION %h, expected %h", loc, want.loc));
+      return;
+    end
+    size = int'(loc[2:1]) + 1;
+    table_add(int'(loc[31:19]), {15'h7FFF, 17'(-size)});
+    reg_write(R_IRQ_STATUS, 32'h4);
+  endtask
+
+  task automatic expect_table(input int seg, input logic [38:0] want, input string what);
+    logic [38:0] entry;
+    table_read(seg, entry);
+    if (entry !== want)
+      fail($sformatf("%s: segment %0d entry %h, expected %h", what, seg, entry, want));
+    else if (want !== shadow_entry(seg))
+      fail($sformatf("%s: bench shadow of segment %0d is %h, expected %h", what, seg,
+                     shadow_entry(seg), want));
+  endtask
+
+  task automatic test_add();
+    logic [38:0] entry;
+    logic [38:0] kept;
+    logic [31:0] data;
+    logic [31:0] arg;
+    logic [31:0] loc;
+    longint unsigned start;
+    longint unsigned taken;
+    int resp;
+    int accepted;
+    int refused;
+    int seg;
+    setup(8);
+    notice_logging = 1;
+
+    // Counts added, epoch and state kept, CMD_ARG_HI unused, no interrupt, TABLE_DATA kept
+    table_cmd(OP_WRITE, 300, {2'(ST_CLOSED), 5'd13, 15'd100, 17'd250});
+    table_cmd(OP_WRITE, 301, {2'(ST_OPEN), 5'd7, 15'h1234, 17'h0ABCD});
+    table_read(301, kept);
+    reg_write(R_IRQ_STATUS, 32'h8);
+    table_add(300, {15'd5, 17'd7});
+    repeat (100) @(negedge clk);
+    reg_read(R_IRQ_STATUS, data);
+    if (data[3])
+      fail("ADD set IRQ_STATUS.CMD_DONE");
+    expect_reg(R_TABLE_LO, kept[31:0], "TABLE_DATA_LO after ADD");
+    expect_reg(R_TABLE_HI, {1'b1, 24'h0, kept[38:32]}, "TABLE_DATA_HI after ADD");
+    expect_table(300, {2'(ST_CLOSED), 5'd13, 15'd105, 17'd257}, "ADD");
+
+    // Each count wraps in its own width
+    table_cmd(OP_WRITE, 302, {2'(ST_OPEN), 5'd31, 15'h7FF0, 17'h1FFF0});
+    table_add(302, {15'h0025, 17'h00030});
+    expect_table(302, {2'(ST_OPEN), 5'd31, 15'h0015, 17'h00020}, "ADD past both widths");
+    table_cmd(OP_WRITE, 303, {2'(ST_CLOSED), 5'd0, 15'h7FFF, 17'h1FFFF});
+    table_add(303, {15'h0001, 17'h00001});
+    expect_table(303, {2'(ST_CLOSED), 5'd0, 15'h0000, 17'h00000},
+                 "ADD carrying out of both counts");
+    table_cmd(OP_WRITE, 304, {2'(ST_FREE), 5'd21, 15'h0000, 17'h00002});
+    table_add(304, {15'h7FFF, 17'h1FFFD});
+    expect_table(304, {2'(ST_FREE), 5'd21, 15'h7FFF, 17'h1FFFF},
+                 "ADD of minus one and minus three");
+    table_cmd(OP_WRITE, 305, {2'(ST_CLOSED), 5'd3, 15'h4000, 17'h10000});
+    table_add(305, {15'h0000, 17'h10000});
+    expect_table(305, {2'(ST_CLOSED), 5'd3, 15'h4000, 17'h00000}, "ADD of granules alone");
+
+    // Three ADDs to one entry back to back in the queue
+    table_cmd(OP_WRITE, 306, {2'(ST_CLOSED), 5'd9, 15'd10, 17'd20});
+    reg_write(R_ARG_LO, {15'd2, 17'd5});
+    for (int i = 0; i < 3; i++) begin
+      axi_write(R_CMD, {3'b000, 13'd306, 13'h0, 3'(OP_ADD)}, 4'hF, resp);
+      if (resp != RESP_OK)
+        fail($sformatf("ADD answered %0d", resp));
+      else begin
+        sh_lines[306] = sh_lines[306] + 15'd2;
+        sh_gran[306] = sh_gran[306] + 17'd5;
+      end
+    end
+    expect_table(306, {2'(ST_CLOSED), 5'd9, 15'd16, 17'd35}, "three ADDs back to back");
+
+    // A notice to the same segment in each cycle around the ADD, and another two cycles later
+    seg = 320;
+    reg_write(R_ARG_HI, 32'h0);
+    for (int offset = -8; offset <= 60; offset++) begin
+      table_cmd(OP_WRITE, seg, {2'(ST_CLOSED), 5'd4, 15'd500, 17'd1500});
+      arg = {15'(1 + (offset & 3)), 17'(40 + offset)};
+      reg_write(R_ARG_LO, arg);
+      start = next_period(cycle + 40);
+      queue_notice(make_loc(seg, 64 + offset, 1 + (offset & 3)), 100 + offset, 2,
+                   start + longint'(offset));
+      queue_notice(make_loc(seg, 200 + offset, 4 - (offset & 3)), 300 + offset, 2,
+                   start + longint'(offset) + 2);
+      timed_write(R_CMD, {3'b000, 13'(seg), 13'h0, 3'(OP_ADD)}, start, resp, taken);
+      if (resp != RESP_OK)
+        fail($sformatf("ADD answered %0d", resp));
+      else begin
+        sh_lines[seg] = sh_lines[seg] + arg[31:17];
+        sh_gran[seg] = sh_gran[seg] + arg[16:0];
+      end
+      wait_notices();
+      table_read(seg, entry);
+      if (entry !== shadow_entry(seg))
+        fail($sformatf("ADD with notices %0d cycles after it: segment %0d entry %h, expected %h",
+                       offset, seg, entry, shadow_entry(seg)));
+    end
+
+    // Full-rate notices to the segment through the ADD, then to other segments of its bank
+    table_cmd(OP_WRITE, 321, {2'(ST_CLOSED), 5'd4, 15'd3000, 17'd9000});
+    reg_write(R_ARG_LO, {15'd7, 17'd70});
+    start = next_period(cycle + 40);
+    for (int k = 0; k < 50; k++)
+      queue_notice(make_loc(321, k, 1 + k % 4), k, 2, start - 20 + 2 * k);
+    timed_write(R_CMD, {3'b000, 13'd321, 13'h0, 3'(OP_ADD)}, start, resp, taken);
+    if (resp == RESP_OK) begin
+      sh_lines[321] = sh_lines[321] + 15'd7;
+      sh_gran[321] = sh_gran[321] + 17'd70;
+    end else
+      fail($sformatf("ADD answered %0d", resp));
+    wait_notices();
+    expect_table(321, shadow_entry(321), "ADD through a notice burst to its segment");
+    table_cmd(OP_WRITE, 322, {2'(ST_CLOSED), 5'd4, 15'd3000, 17'd9000});
+    reg_write(R_ARG_LO, {15'd7, 17'd70});
+    start = next_period(cycle + 40);
+    for (int k = 0; k < 300; k++)
+      queue_notice(make_loc(326 + 4 * (k % 16), k, 2), k, 2, start - 20 + 2 * k);
+    timed_write(R_CMD, {3'b000, 13'd322, 13'h0, 3'(OP_ADD)}, start, resp, taken);
+    if (resp == RESP_OK) begin
+      sh_lines[322] = sh_lines[322] + 15'd7;
+      sh_gran[322] = sh_gran[322] + 17'd70;
+    end else
+      fail($sformatf("ADD answered %0d", resp));
+    if (ntc_q.size() == 0)
+      fail("the bank burst ended before the ADD was queued");
+    wait_notices();
+    expect_table(322, shadow_entry(322), "ADD behind a burst to its bank");
+    for (int k = 0; k < 16; k++)
+      expect_table(326 + 4 * k, shadow_entry(326 + 4 * k), "bank burst beside an ADD");
+
+    // Firmware mends a too-close drop
+    table_cmd(OP_WRITE, 350, {2'(ST_CLOSED), 5'd9, 15'd200, 17'd600});
+    reg_write(R_IRQ_STATUS, 32'h4);
+    loc = make_loc(350, 1234, 3);
+    close_pair(351, loc, 77, cycle + 20);
+    wait_notices();
+    repeat (20) @(negedge clk);
+    mend_capture('{valid: 1, loc: loc, slot: 14'd77, cause: 0});
+    expect_table(350, {2'(ST_CLOSED), 5'd9, 15'd199, 17'd597}, "mend of a too-close drop");
+    expect_reg(R_NOTICE_INFO, {1'b0, 14'h0, 1'b0, 2'h0, 14'd77}, "INFO after the mend");
+
+    // ADD refused with the queue full behind INIT, accepted ones applied after it
+    table_cmd(OP_INIT, 0, '0);
+    accepted = 0;
+    refused = 0;
+    for (int i = 0; i < 8 && refused < 2; i++) begin
+      reg_write(R_ARG_LO, {15'(1 << i), 17'(1 << i)});
+      axi_write(R_CMD, {3'b000, 13'd340, 13'h0, 3'(OP_ADD)}, 4'hF, resp);
+      if (resp == RESP_OK) begin
+        accepted++;
+        sh_lines[340] = sh_lines[340] + 15'(1 << i);
+        sh_gran[340] = sh_gran[340] + 17'(1 << i);
+      end else if (resp == RESP_SLVERR) begin
+        refused++;
+        reg_read(R_STATUS, data);
+        if (!data[1] || !data[0])
+          fail($sformatf("ADD refused with STATUS %h, expected CMD_FULL and INIT_BUSY", data));
+      end else
+        fail($sformatf("ADD answered %0d", resp));
+    end
+    $display("%0d ADDs queued behind INIT before the queue was full", accepted);
+    if (refused == 0)
+      fail("no ADD refused with the command queue full");
+    wait_cmd_done();
+    expect_table(340, {2'(ST_FREE), 5'd0, 15'((1 << accepted) - 1), 17'((1 << accepted) - 1)},
+                 "ADDs queued behind INIT");
+    reg_read(R_STATUS, data);
+    if (data[1])
+      fail("STATUS.CMD_FULL still set with the queue drained");
+
+    // Firmware mends an INIT drop
+    reg_write(R_IRQ_STATUS, 32'h4);
+    init_for_drops(1);
+    case_begin("INIT drop to mend");
+    loc = init_drop(1, 40, 4, 14'h2BCD, cycle + 20);
+    case_end(0, 0);
+    mend_capture('{valid: 1, loc: loc, slot: 14'h2BCD, cause: 1});
+    init_drops_done();
+    expect_table(4 * 2046 + 1, {2'(ST_FREE), 5'd0, 15'h7FFF, 17'h1FFFC}, "mend of an INIT drop");
+    expect_table(4 * 2040 + 1, {2'(ST_FREE), 5'd0, 15'h7FFF, 17'h1FFFF}, "notice held by INIT");
+    final_checks(0, 0);
+  endtask
