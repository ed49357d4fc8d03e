--- a/rtl/uoc2.sv
+++ b/rtl/uoc2.sv
@@ -183,6 +183,7 @@
   logic [1:0] sn_tag_rd_gnt;
   logic sn_active;
   logic [PAGE_W-1:0] sn_page;
+  logic sn_in_use;
 
   // tag rows returned to fill and snoop
   logic [1:0][2*256-1:0] tag_row;
@@ -193,6 +194,7 @@
   logic [1:0][1:0] hold_valid;
   logic [1:0][1:0][SET_W-1:0] hold_set;
   logic [1:0][1:0][WAYS-1:0] hold_ways;
+  logic [1:0][1:0][WAY_W-1:0] hold_head;
 
   // fill buffer
   logic fb_valid;
@@ -335,6 +337,7 @@
       .hold_valid(hold_valid[b]),
       .hold_set(hold_set[b]),
       .hold_ways(hold_ways[b]),
+      .hold_head(hold_head[b]),
       .fb_valid(fb_valid),
       .fb_addr(fb_addr),
       .fb_lines(fb_lines),
@@ -486,6 +489,10 @@
     .ls_s_valid_next(ls_s_valid_next),
     .ls_s_sel(ls_s_sel),
     .ls_s_clr_mask(ls_s_clr_mask),
+    .hold_valid(hold_valid),
+    .hold_set(hold_set),
+    .hold_head(hold_head),
+    .sn_in_use(sn_in_use),
     .sn_active(sn_active),
     .sn_page(sn_page)
   );
@@ -516,6 +523,7 @@
     .ev_hit(ev_hit),
     .ev_miss(ev_miss),
     .ev_fill(ev_fill),
+    .ev_snoop_in_use(sn_in_use),
     .cfg_enable(cfg_enable),
     .cfg_mask(cfg_mask),
     .cfg_clear(cfg_clear)
--- a/rtl/uoc2_lookup_in.sv
+++ b/rtl/uoc2_lookup_in.sv
@@ -74,6 +74,16 @@
   // arbitration, [stream][bank]
   logic [1:0][1:0] want;
   logic [1:0] head_bank;
+  logic [1:0] take0;
+  logic conflict;
+  logic taken;
+  logic yield0;
+  logic turn;
+  logic turn_next;
+  logic turn1_held;
+  logic [1:0] bank_next;
+  logic same_bank;
+  logic same_bank_next;
 
   // responses, [stream][bank]
   logic [1:0][1:0] resp_sel;
@@ -88,23 +98,63 @@
   assign miss_wait = miss_wait_q | resp_miss;
   assign lkp_ready = ready_q & ~resp_miss & {2{ports_open}};
 
-  // bank arbitration, stream 0 first
+  // bank arbitration, the stream of turn wins a conflict
   always_comb begin
     for (int s = 0; s < 2; s++) begin
       head_bank[s] = addr_bank(head_addr[s]);
       want[s][0] = head_go[s] & !head_bank[s];
       want[s][1] = head_go[s] & head_bank[s];
     end
+    conflict = head_go[0] & head_go[1] & same_bank;
+    // turn1_held is turn while stream 1 has a head that may go, so the
+    // registered bank compare alone decides whether stream 0 yields
+    yield0 = turn1_held & same_bank;
     for (int b = 0; b < 2; b++) begin
-      a_valid[b] = want[0][b] | want[1][b];
-      a_stream[b] = !want[0][b];
-      a_addr[b] = want[0][b] ? head_addr[0] : head_addr[1];
-      a_ltag[b] = want[0][b] ? head_ltag[0] : head_ltag[1];
-      a_seq[b] = want[0][b] ? seq[0] : seq[1];
-      a_drop[b] = want[0][b] ? (head_drop[0] | miss_wait[0]) : (head_drop[1] | miss_wait[1]);
+      take0[b] = want[0][b] & !yield0;
+      // take0 in place of want[0] changes nothing, since stream 0 yields only
+      // to a head of stream 1 in that bank, and keeps a_valid to what the
+      // arbitration's A0 gates give
+      a_valid[b] = take0[b] | want[1][b];
+      a_stream[b] = !take0[b];
+      a_addr[b] = take0[b] ? head_addr[0] : head_addr[1];
+      a_ltag[b] = take0[b] ? head_ltag[0] : head_ltag[1];
+      a_seq[b] = take0[b] ? seq[0] : seq[1];
+      a_drop[b] = take0[b] ? (head_drop[0] | miss_wait[0]) : (head_drop[1] | miss_wait[1]);
+    end
+    pop[0] = head_go[0] & a_ready[head_bank[0]] & !yield0;
+    pop[1] = head_go[1] & a_ready[head_bank[1]] & !take0[head_bank[1]];
+    // The offered head's register loads exactly when the bank takes it,
+    // and the spare gates of the change read that load enable.
+    taken = conflict & (turn1_held ? head_load[1] : head_load[0]);
+    turn_next = turn ^ taken;
+  end
+
+  // The heads' bank compare is registered from their next banks, because the
+  // bank bit of stream 1's head lies far from the arbitration.
+  always_comb begin
+    for (int s = 0; s < 2; s++) begin
+      bank_next[s] = head_load[s] ? addr_bank(tail_valid[s] ? tail_addr[s] : lkp_addr[s]) : head_bank[s];
+    end
+    same_bank_next = bank_next[0] == bank_next[1];
+  end
+
+  always_ff @(posedge clk) begin
+    same_bank <= same_bank_next;
+  end
+
+  // The turn passes on each conflict that the bank takes. A conflict that the
+  // bank does not take leaves it, so that a stall pattern cannot pick the
+  // winner. turn1_held is loaded from the next states rather than decoded
+  // from turn and head_go[1], because the yield has no time for the
+  // register's late output.
+  always_ff @(posedge clk) begin
+    if (rst) begin
+      turn <= 1'b0;
+      turn1_held <= 1'b0;
+    end else begin
+      turn <= turn_next;
+      turn1_held <= turn_next & head_go_next[1];
     end
-    pop[0] = head_go[0] & a_ready[head_bank[0]];
-    pop[1] = head_go[1] & a_ready[head_bank[1]] & !want[0][head_bank[1]];
   end
 
   assign sb_issue = pop;
@@ -213,4 +263,8 @@
   // a head that may go is a head
   assert property (@(posedge clk) disable iff (rst) (head_go & ~head_valid) == '0);
 
+  // the yield's registers against their decodes
+  assert property (@(posedge clk) disable iff (rst) turn1_held == (turn & head_go[1]));
+  assert property (@(posedge clk) disable iff (rst || !ports_open) same_bank == (head_bank[0] == head_bank[1]));
+
 endmodule
--- a/rtl/uoc2_pipe.sv
+++ b/rtl/uoc2_pipe.sv
@@ -87,6 +87,7 @@
   output logic [1:0] hold_valid,
   output logic [1:0][SET_W-1:0] hold_set,
   output logic [1:0][WAYS-1:0] hold_ways,
+  output logic [1:0][WAY_W-1:0] hold_head,
 
   // fill buffer
   input  logic fb_valid,
@@ -519,6 +520,8 @@
     hold_valid[1] = d_valid & !d_block.fb;
     hold_set[0] = th_block.set;
     hold_set[1] = d_block.set;
+    hold_head[0] = th_block.way[0];
+    hold_head[1] = d_block.way[0];
     hold_ways = '0;
     for (int k = 0; k < MAX_LINES; k++) begin
       if (k < th_block.lines) begin
--- a/rtl/uoc2_regs.sv
+++ b/rtl/uoc2_regs.sv
@@ -30,6 +30,7 @@
   input  logic [1:0] ev_hit,
   input  logic [1:0] ev_miss,
   input  logic ev_fill,
+  input  logic ev_snoop_in_use,
   output logic cfg_enable,
   output logic [1:0][WAYS-1:0] cfg_mask,
   output logic [1:0] cfg_clear
@@ -39,6 +40,7 @@
   localparam logic [9:0] ADDR_CTRL = 10'h000;
   localparam logic [9:0] ADDR_WAYDIS0 = 10'h001;
   localparam logic [9:0] ADDR_WAYDIS1 = 10'h002;
+  localparam logic [9:0] ADDR_STATUS = 10'h003;
   localparam logic [9:0] ADDR_HIT0 = 10'h004;
   localparam logic [9:0] ADDR_MISS0 = 10'h005;
   localparam logic [9:0] ADDR_HIT1 = 10'h006;
@@ -83,6 +85,12 @@
   logic [31:0] miss1_count;
   logic [31:0] fill_count;
 
+  // status
+  logic status_clear_hit;
+  logic status_clear_seen;
+  logic status_clear;
+  logic snoop_in_use;
+
   assign axi_rst = !s_axi_aresetn;
 
   // write handshakes
@@ -171,6 +179,7 @@
       ADDR_CTRL: read_value = {31'd0, enable_q};
       ADDR_WAYDIS0: read_value = {24'd0, mask_q[0]};
       ADDR_WAYDIS1: read_value = {24'd0, mask_q[1]};
+      ADDR_STATUS: read_value = {31'd0, snoop_in_use};
       ADDR_HIT0: read_value = hit0_count;
       ADDR_MISS0: read_value = miss0_count;
       ADDR_HIT1: read_value = hit1_count;
@@ -231,6 +240,26 @@
     end
   end
 
+  // The write clears the status bit in the first core cycle of the aclk cycle
+  // in which it takes effect. A set in the same core cycle wins.
+  assign status_clear_hit = write_fire && w_strb_q && aw_addr_q == ADDR_STATUS && w_data_q[0];
+
+  always_ff @(posedge clk) begin
+    status_clear_seen <= status_clear_hit;
+  end
+
+  assign status_clear = status_clear_hit && !status_clear_seen;
+
+  always_ff @(posedge clk) begin
+    if (counter_clear) begin
+      snoop_in_use <= 1'b0;
+    end else if (ev_snoop_in_use) begin
+      snoop_in_use <= 1'b1;
+    end else if (status_clear) begin
+      snoop_in_use <= 1'b0;
+    end
+  end
+
   // checks
   a_one_write: assert property (@(posedge aclk) disable iff (axi_rst) !s_axi_bvalid || (!s_axi_awready && !s_axi_wready));
   a_one_read: assert property (@(posedge aclk) disable iff (axi_rst) !(ar_full || s_axi_rvalid) || !s_axi_arready);
--- a/rtl/uoc2_snoop.sv
+++ b/rtl/uoc2_snoop.sv
@@ -23,6 +23,12 @@
   output logic [1:0][SETS-1:0] ls_s_sel,
   output logic [1:0][3:0][WAYS-1:0] ls_s_clr_mask,
 
+  // blocks held by the pipes, [bank][0 = T hold, 1 = D]
+  input  logic [1:0][1:0] hold_valid,
+  input  logic [1:0][1:0][SET_W-1:0] hold_set,
+  input  logic [1:0][1:0][WAY_W-1:0] hold_head,
+  output logic sn_in_use,
+
   // walk in progress, for the fill unit
   output logic sn_active,
   output logic [PAGE_W-1:0] sn_page
@@ -48,6 +54,11 @@
   logic [1:0][WAYS-1:0] row_last;
   logic [1:0][WAYS-1:0] clear_mask;
 
+  // clear stage, index = bank
+  logic [1:0][SET_W-1:0] clear_set;
+  logic [1:0] in_use;
+  logic cleared;
+
   assign snp_ready = ports_open && !walking;
   assign accept = snp_valid && snp_ready;
   assign sn_active = walking;
@@ -150,6 +161,30 @@
       end
     end
 
+    // held blocks against the clear
+    always_ff @(posedge clk) begin
+      clear_set[b] <= row_set[b];
+    end
+
+    // The held blocks are compared in the clear cycle on the registered mask,
+    // and the result is registered once more, so that the status set starts
+    // from flip-flops only. A walk clears whole blocks, so a held block loses
+    // a line exactly when its first line is cleared.
+    always_comb begin
+      in_use[b] = 1'b0;
+      for (int k = 0; k < 2; k++) begin
+        if (hold_valid[b][k] && hold_set[b][k] == clear_set[b] && ls_s_clr_mask[b][0][hold_head[b][k]]) begin
+          in_use[b] = 1'b1;
+        end
+      end
+    end
+
+  end
+
+  assign cleared = in_use[0] | in_use[1];
+
+  always_ff @(posedge clk) begin
+    sn_in_use <= cleared;
   end
 
   function automatic logic row_hit(
