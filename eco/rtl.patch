diff -ruN a/rtl/sc_liveness.sv b/rtl/sc_liveness.sv
--- a/rtl/sc_liveness.sv	2026-12-25 23:39:03.549035663 +0000
+++ b/rtl/sc_liveness.sv	2026-12-26 00:25:46.727660593 +0000
@@ -18,6 +18,7 @@
   input  logic                             cmd_valid,
   output logic                             cmd_ready,
   input  logic [2:0]                       cmd_op,
+  input  logic                             cmd_add,
   input  logic [SEG_W-1:0]                 cmd_seg,
   input  logic [ENTRY_W-1:0]               cmd_data,
   output logic                             tbl_rd_valid,
@@ -85,7 +86,14 @@
   output logic                             vict_busy,
   output logic                             ev_notice,
   output logic                             ev_notice_drop,
-  output logic                             ev_victim_rel
+  output logic                             ev_victim_rel,
+
+  // DROPPED NOTICES
+  output logic                             drop_valid,
+  output logic                             drop_cause,
+  output logic                             drop_late,
+  output logic [LOC_W-1:0]                 drop_loc,
+  output logic [SLOT_W-1:0]                drop_slot
 );
 
   localparam int BANKS   = 4;
@@ -183,6 +191,7 @@
 
   logic [BANKS-1:0]    overflow;
   logic                drop_carry;
+  logic                close_q;
 
   // The port register has no reset, so that a notice in the first cycle after reset is
   // taken. Everything behind it is reset and gated with its valid.
@@ -227,6 +236,23 @@
     end
   end
 
+  // DROPPED NOTICE RECORD
+  // A too-close notice reaches n1 one cycle after its port register, and an INIT drop is
+  // decided while n1 holds its notice, so the register file takes both from n1. drop_late
+  // marks a record whose flag event comes two cycles later rather than one.
+  always_ff @(posedge clk_core) begin
+    if (rst)
+      close_q <= 1'b0;
+    else
+      close_q <= port_close;
+  end
+
+  assign drop_valid = close_q || (overflow != '0);
+  assign drop_cause = overflow != '0;
+  assign drop_late = (overflow != '0) || drop_carry;
+  assign drop_loc = n1_loc;
+  assign drop_slot = n1_slot;
+
   // Deltas are held negated, so every count update is an addition.
   assign n1_row = n1_seg[SEG_W-1:2];
   assign n1_gran_delta = {{(GCOUNT_W-2){1'b1}}, ~n1_size_m1};
@@ -462,6 +488,14 @@
       end
     endcase
 
+    // An ADD comes as a WRITE that keeps the entry's fields and adds the operand's counts;
+    // its epoch and state bits are not used.
+    if (cmd_add) begin
+      src_op[SRC_CMD].keep_counts = 1'b1;
+      src_op[SRC_CMD].keep_epoch = 1'b1;
+      src_op[SRC_CMD].keep_state = 1'b1;
+    end
+
     // Ranker
     src_op[SRC_RANK] = '0;
     src_op[SRC_RANK].keep_counts = 1'b1;
@@ -1088,6 +1122,11 @@
   a_hold_overflow: assert property (@(posedge clk_core) disable iff (rst)
     $past(reset_seen) && !init_busy |-> overflow == '0);
 
+  // A too-close record and an INIT drop never share a cycle, since n1 holds a taken
+  // notice at most every other cycle.
+  a_drop_one: assert property (@(posedge clk_core) disable iff (rst)
+    $past(reset_seen) |-> !(close_q && overflow != '0));
+
   // One access a cycle on every bitmap, so an extractor read is never in cycle 2 or 3
   // of a notice on its slot: a read before cycle 2 answers before the clear pulse and
   // one after cycle 3 sees the written word.
diff -ruN a/rtl/sc_pkg.sv b/rtl/sc_pkg.sv
--- a/rtl/sc_pkg.sv	2026-12-25 23:39:03.549261967 +0000
+++ b/rtl/sc_pkg.sv	2026-12-25 23:39:03.767766819 +0000
@@ -39,6 +39,7 @@
   localparam logic [2:0] OP_READ   = 3'd4;
   localparam logic [2:0] OP_WRITE  = 3'd5;
   localparam logic [2:0] OP_EPOCH  = 3'd6;
+  localparam logic [2:0] OP_ADD    = 3'd7;
 
   // RANKER OPERATIONS
   localparam logic RANK_SCAN     = 1'b0;  // read, score and clamp the epoch
diff -ruN a/rtl/sc_regfile.sv b/rtl/sc_regfile.sv
--- a/rtl/sc_regfile.sv	2026-12-25 23:39:03.549340855 +0000
+++ b/rtl/sc_regfile.sv	2026-12-26 00:38:33.456595264 +0000
@@ -40,6 +40,7 @@
   output logic                      cmd_valid,
   input  logic                      cmd_ready,
   output logic [2:0]                cmd_op,
+  output logic                      cmd_add,
   output logic [SEG_W-1:0]          cmd_seg,
   output logic [ENTRY_W-1:0]        cmd_data,
   input  logic                      tbl_rd_valid,
@@ -69,7 +70,13 @@
   input  logic                      ev_line_dead,
   input  logic                      ev_victim_rel,
   input  logic [1:0]                ev_rsp_discard,
-  input  logic [1:0]                ev_dest_closed
+  input  logic [1:0]                ev_dest_closed,
+
+  input  logic                      drop_valid,
+  input  logic                      drop_cause,
+  input  logic                      drop_late,
+  input  logic [LOC_W-1:0]          drop_loc,
+  input  logic [SLOT_W-1:0]         drop_slot
 );
 
   // REGISTER MAP (word offsets)
@@ -93,6 +100,8 @@
   localparam logic [9:0] A_RELEASED_POP   = 10'h015;
   localparam logic [9:0] A_COUNTER        = 10'h018;
   localparam logic [9:0] A_HIST           = 10'h020;
+  localparam logic [9:0] A_NOTICE_LOC     = 10'h030;
+  localparam logic [9:0] A_NOTICE_INFO    = 10'h031;
   localparam logic [9:0] A_UNMAPPED       = 10'h3FF;
 
   localparam logic [31:0] ID_VALUE = 32'h5C5C_0001;
@@ -126,6 +135,7 @@
   logic                 ar_counter;
   logic                 ar_hist;
   logic                 ar_released;
+  logic                 ar_notice;
   logic                 ar_error;
   logic [31:0]          w_data;
   logic [3:0]           w_strb;
@@ -177,10 +187,13 @@
   logic                 go_error;
   logic [HIST_W-1:0]    hist_count [BUCKETS];
   logic [31:0]          read_word;
+  logic [31:0]          notice_word;
+  logic [31:0]          rd_notice;
 
   // COMMAND QUEUE
   logic [CMD_DEPTH-1:0] cmd_full;
   logic [2:0]           cmd_q_op   [CMD_DEPTH];
+  logic [CMD_DEPTH-1:0] cmd_q_add;
   logic [SEG_W-1:0]     cmd_q_seg  [CMD_DEPTH];
   logic [ENTRY_W-1:0]   cmd_q_data [CMD_DEPTH];
   logic [CMD_DEPTH-1:0] cmd_kept;
@@ -223,6 +236,20 @@
   logic [3:0]           irq_event;
   logic [3:0]           irq_clear;
 
+  // NOTICE ERROR CAPTURE
+  localparam int RECORD_W = 1 + SLOT_W + LOC_W;
+
+  logic [RECORD_W-1:0]  drop_record;
+  logic [1:0]           due;           // cycles to the last record's flag event, plus one
+  logic                 edge_at_event;
+  logic                 drop_keep;
+  logic [1:0]           hold_full;     // entry 0 is the older
+  logic [RECORD_W-1:0]  hold_record [2];
+  logic                 hold_pop;
+  logic [1:0]           hold_left;
+  logic                 capture_take;
+  logic [RECORD_W-1:0]  capture;
+
   assign in_reset = rst || rst_axi;
 
   for (genvar i = 0; i < BUCKETS; i++) begin : g_hist
@@ -244,11 +271,13 @@
   function automatic logic is_readable(input logic [9:0] word);
     return word <= A_FREE_LOW || word == A_CMD_ARG_LO || word == A_CMD_ARG_HI
         || word == A_TABLE_DATA_LO || word == A_TABLE_DATA_HI || word == A_RELEASED_POP
-        || (word >= A_COUNTER && word < A_HIST + 10'(BUCKETS));
+        || (word >= A_COUNTER && word < A_HIST + 10'(BUCKETS))
+        || word == A_NOTICE_LOC || word == A_NOTICE_INFO;
   endfunction
 
   function automatic logic op_is_queued(input logic [2:0] op);
-    return op == OP_INIT || op == OP_OPEN || op == OP_CLOSE || op == OP_READ || op == OP_WRITE;
+    return op == OP_INIT || op == OP_OPEN || op == OP_CLOSE || op == OP_READ || op == OP_WRITE
+        || op == OP_ADD;
   endfunction
 
   // AXI PORTS
@@ -352,7 +381,7 @@
       if (rd_pending && rd_acted) begin
         rvalid <= 1'b1;
         rresp <= rd_error ? SLVERR : OKAY;
-        rdata <= rd_data;
+        rdata <= ar_notice ? rd_notice : rd_data;
       end
 
       if (rvalid && s_axil_rready) begin
@@ -368,6 +397,7 @@
       ar_counter <= ar_in_word >= A_COUNTER && ar_in_word < A_HIST;
       ar_hist <= ar_in_word >= A_HIST && ar_in_word < A_HIST + 10'(BUCKETS);
       ar_released <= ar_in_word == A_RELEASED_POP;
+      ar_notice <= ar_in_word == A_NOTICE_LOC || ar_in_word == A_NOTICE_INFO;
       ar_error <= !is_readable(ar_in_word);
     end
   end
@@ -552,6 +582,17 @@
     end
   end
 
+  always_comb begin
+    notice_word = '0;
+    if (ar_index[0]) begin
+      notice_word[SLOT_W-1:0] = capture[LOC_W +: SLOT_W];
+      notice_word[16] = capture[RECORD_W-1];
+      notice_word[31] = irq_status[2];
+    end else begin
+      notice_word = capture[LOC_W-1:0];
+    end
+  end
+
   always_ff @(posedge clk) begin
     if (rst) begin
       rd_data <= '0;
@@ -562,6 +603,15 @@
     end
   end
 
+  // The notice words have a read data register of their own, which the AXI side selects
+  // by the read class, so the read mux of the other registers stays as it is. It takes
+  // the words at every clk_axi edge, so a read returns them as they stood at the edge at
+  // which it acted, and needs no reset.
+  always_ff @(posedge clk) begin
+    if (axi_edge)
+      rd_notice <= notice_word;
+  end
+
   // COMMAND QUEUE
   // Entry 0 is the head, so the command port comes straight from registers.
   assign cmd_pop = cmd_full[0] && cmd_ready;
@@ -587,15 +637,20 @@
         cmd_full[i] <= cmd_kept[i] || load;
     end
 
+    // An ADD is queued as a WRITE with its add bit set, so the table unit takes it as one
+    // and only the kept fields of the entry differ.
     always_ff @(posedge clk) begin
       if (rst) begin
         cmd_q_op[i] <= '0;
+        cmd_q_add[i] <= 1'b0;
         cmd_q_seg[i] <= '0;
       end else if (load) begin
-        cmd_q_op[i] <= w_op;
+        cmd_q_op[i] <= w_op == OP_ADD ? OP_WRITE : w_op;
+        cmd_q_add[i] <= w_op == OP_ADD;
         cmd_q_seg[i] <= w_data[28:16];
       end else if (cmd_pop && i < CMD_DEPTH - 1) begin
         cmd_q_op[i] <= cmd_q_op[(i + 1) % CMD_DEPTH];
+        cmd_q_add[i] <= cmd_q_add[(i + 1) % CMD_DEPTH];
         cmd_q_seg[i] <= cmd_q_seg[(i + 1) % CMD_DEPTH];
       end
     end
@@ -610,6 +665,7 @@
 
   assign cmd_valid = cmd_full[0] && !rst;
   assign cmd_op    = cmd_q_op[0];
+  assign cmd_add   = cmd_q_add[0];
   assign cmd_seg   = cmd_q_seg[0];
   assign cmd_data  = cmd_q_data[0];
 
@@ -768,4 +824,70 @@
     end
   end
 
+  // NOTICE ERROR CAPTURE
+  // Each dropped notice leaves a record that waits until its flag event reaches
+  // IRQ_STATUS. At that edge the oldest record is taken if the flag is clear or is being
+  // cleared, so VALID, which is the flag itself, always describes the capture. A record
+  // whose event reaches the flag at the same edge as the previous record's is never taken
+  // and is not kept, so two entries suffice. clk_axi edges alternate with the other
+  // cycles, so the edge of a record's event is known when the record arrives.
+  assign drop_record = {drop_cause, drop_slot, drop_loc};
+  assign edge_at_event = drop_late ? axi_edge : !axi_edge;
+  assign drop_keep = drop_valid && !(due == (drop_late ? 2'd2 : 2'd1) && edge_at_event);
+
+  always_ff @(posedge clk) begin
+    if (rst)
+      due <= '0;
+    else if (drop_valid)
+      due <= drop_late ? 2'd2 : 2'd1;
+    else if (due != '0)
+      due <= due - 2'd1;
+  end
+
+  // An entry that is free after this cycle's pop loads the record bus every cycle, so only
+  // the full bits wait for the drop decision.
+  assign hold_pop = axi_edge && (irq_held[2] || irq_event[2]);
+  assign hold_left = hold_pop ? {1'b0, hold_full[1]} : hold_full;
+
+  always_ff @(posedge clk) begin
+    if (rst)
+      hold_full <= '0;
+    else
+      hold_full <= hold_left | {drop_keep && hold_left[0], drop_keep};
+  end
+
+  always_ff @(posedge clk) begin
+    if (!hold_left[0])
+      hold_record[0] <= drop_record;
+    else if (hold_pop)
+      hold_record[0] <= hold_record[1];
+    if (!hold_left[1])
+      hold_record[1] <= drop_record;
+  end
+
+  assign capture_take = hold_pop && (!irq_status[2] || irq_clear[2]);
+
+  always_ff @(posedge clk) begin
+    if (rst)
+      capture <= '0;
+    else if (capture_take)
+      capture <= hold_record[0];
+  end
+
+  // ASSERTIONS
+  // Checks wait for the first reset, as in the other units.
+  logic reset_seen;
+
+  always_ff @(posedge clk) begin
+    if (rst)
+      reset_seen <= 1'b1;
+  end
+
+  // Every flag event that reaches IRQ_STATUS finds its record, and a third record never
+  // arrives while two wait.
+  a_hold_pop: assert property (@(posedge clk) disable iff (rst)
+    $past(reset_seen) && hold_pop |-> hold_full[0]);
+  a_hold_room: assert property (@(posedge clk) disable iff (rst)
+    $past(reset_seen) && drop_keep |-> !hold_left[1]);
+
 endmodule
diff -ruN a/rtl/tunja_sc.sv b/rtl/tunja_sc.sv
--- a/rtl/tunja_sc.sv	2026-12-25 23:39:03.549512036 +0000
+++ b/rtl/tunja_sc.sv	2026-12-26 00:25:46.729650745 +0000
@@ -102,6 +102,7 @@
   logic                cmd_valid;
   logic                cmd_ready;
   logic [2:0]          cmd_op;
+  logic                cmd_add;
   logic [SEG_W-1:0]    cmd_seg;
   logic [ENTRY_W-1:0]  cmd_data;
   logic                tbl_rd_valid;
@@ -242,6 +243,11 @@
   logic                vict_busy;
   logic                ev_notice;
   logic                ev_notice_drop;
+  logic                drop_valid;
+  logic                drop_cause;
+  logic                drop_late;
+  logic [LOC_W-1:0]    drop_loc;
+  logic [SLOT_W-1:0]   drop_slot;
   logic                ev_line_moved;
   logic                ev_cas_fail;
   logic                ev_line_dead;
@@ -334,6 +340,7 @@
     .cmd_valid      (cmd_valid),
     .cmd_ready      (cmd_ready),
     .cmd_op         (cmd_op),
+    .cmd_add        (cmd_add),
     .cmd_seg        (cmd_seg),
     .cmd_data       (cmd_data),
     .tbl_rd_valid   (tbl_rd_valid),
@@ -360,7 +367,12 @@
     .ev_line_dead   (ev_line_dead),
     .ev_victim_rel  (ev_victim_rel),
     .ev_rsp_discard (ev_rsp_discard),
-    .ev_dest_closed ({ev_closed_cold, ev_closed_hot})
+    .ev_dest_closed ({ev_closed_cold, ev_closed_hot}),
+    .drop_valid     (drop_valid),
+    .drop_cause     (drop_cause),
+    .drop_late      (drop_late),
+    .drop_loc       (drop_loc),
+    .drop_slot      (drop_slot)
   );
 
   sc_liveness u_live (
@@ -376,6 +388,7 @@
     .cmd_valid          (cmd_valid),
     .cmd_ready          (cmd_ready),
     .cmd_op             (cmd_op),
+    .cmd_add            (cmd_add),
     .cmd_seg            (cmd_seg),
     .cmd_data           (cmd_data),
     .tbl_rd_valid       (tbl_rd_valid),
@@ -431,7 +444,12 @@
     .vict_busy          (vict_busy),
     .ev_notice          (ev_notice),
     .ev_notice_drop     (ev_notice_drop),
-    .ev_victim_rel      (ev_victim_rel)
+    .ev_victim_rel      (ev_victim_rel),
+    .drop_valid         (drop_valid),
+    .drop_cause         (drop_cause),
+    .drop_late          (drop_late),
+    .drop_loc           (drop_loc),
+    .drop_slot          (drop_slot)
   );
 
   sc_ranker u_rank (
