module uoc2
  import uoc2_pkg::*;
(
  // clock, resets and test
  input  logic clk,
  input  logic rst_n,
  input  logic aclk_en,
  input  logic scan_en,
  input  logic [31:0] scan_in,
  output logic [31:0] scan_out,

  // eviction link
  input  logic evict_valid,
  output logic evict_ready,
  input  logic [ADDR_W-1:0] evict_addr,
  input  logic [LINE_W-1:0] evict_slot,
  input  logic [KIND_W-1:0] evict_kind,
  input  logic [BR_W-1:0] evict_br,
  input  logic [1:0] evict_pos,
  input  logic evict_last,
  input  logic evict_cross,

  // lookup stream 0
  input  logic lkp0_valid,
  output logic lkp0_ready,
  input  logic [ADDR_W-1:0] lkp0_addr,
  input  logic [LTAG_W-1:0] lkp0_tag,
  output logic lkp0_resp_valid,
  output logic [1:0] lkp0_resp_kind,
  output logic [LTAG_W-1:0] lkp0_resp_tag,

  // lookup stream 1
  input  logic lkp1_valid,
  output logic lkp1_ready,
  input  logic [ADDR_W-1:0] lkp1_addr,
  input  logic [LTAG_W-1:0] lkp1_tag,
  output logic lkp1_resp_valid,
  output logic [1:0] lkp1_resp_kind,
  output logic [LTAG_W-1:0] lkp1_resp_tag,

  // code-write snoop
  input  logic snp_valid,
  output logic snp_ready,
  input  logic [PAGE_W-1:0] snp_page,

  // branch records, pipe 0
  output logic bpu0_valid,
  output logic bpu0_stream,
  output logic [LTAG_W-1:0] bpu0_tag,
  output logic [1:0] bpu0_pos,
  output logic bpu0_last,
  output logic [BR_W-1:0] bpu0_rec,

  // branch records, pipe 1
  output logic bpu1_valid,
  output logic bpu1_stream,
  output logic [LTAG_W-1:0] bpu1_tag,
  output logic [1:0] bpu1_pos,
  output logic bpu1_last,
  output logic [BR_W-1:0] bpu1_rec,

  // legacy decoders
  input  logic dec_valid,
  output logic dec_ready,
  input  logic dec_stream,
  input  logic dec_last,
  input  logic [ROW_DATA_W-1:0] dec_uop,
  input  logic [SLOTS-1:0] dec_uop_valid,

  // rename
  output logic [REN_UOPS-1:0] ren_valid,
  output logic [REN_UOPS*UOP_W-1:0] ren_uop,
  output logic [REN_UOPS-1:0] ren_stream,
  input  logic ren_ready,

  // pass-through bus
  input  logic [543:0] icb_in,
  output logic [543:0] icb_out,

  // AXI4-Lite slave
  input  logic s_axi_aresetn,
  input  logic s_axi_awvalid,
  output logic s_axi_awready,
  input  logic [11:0] s_axi_awaddr,
  input  logic s_axi_wvalid,
  output logic s_axi_wready,
  input  logic [31:0] s_axi_wdata,
  input  logic [3:0] s_axi_wstrb,
  output logic s_axi_bvalid,
  input  logic s_axi_bready,
  output logic [1:0] s_axi_bresp,
  input  logic s_axi_arvalid,
  output logic s_axi_arready,
  input  logic [11:0] s_axi_araddr,
  output logic s_axi_rvalid,
  input  logic s_axi_rready,
  output logic [31:0] s_axi_rdata,
  output logic [1:0] s_axi_rresp
);

  // clocks and reset
  logic aclk;
  logic rst;
  logic ports_open;

  // lookup issue, per bank
  logic [1:0] a_ready;
  logic [1:0] a_valid;
  logic [1:0] a_stream;
  logic [1:0][ADDR_W-1:0] a_addr;
  logic [1:0][LTAG_W-1:0] a_ltag;
  logic [1:0][SEQ_W-1:0] a_seq;
  logic [1:0] a_drop;

  // lookup order, per stream
  logic [1:0] sb_issue;
  logic [1:0][SEQ_W-1:0] sb_issue_seq;
  logic [1:0][1:0] sb_ahead_busy;
  logic [1:0] miss_wait;
  logic [1:0] dec_last_acc;

  // tag results, per bank
  logic [1:0] t_resp_valid;
  logic [1:0] t_resp_stream;
  logic [1:0][1:0] t_resp_kind;
  logic [1:0][LTAG_W-1:0] t_resp_ltag;
  logic [1:0] t_discard;
  logic [1:0] t_discard_stream;
  logic [1:0][SEQ_W-1:0] t_discard_seq;

  // row reservation, per bank
  logic [1:0] res_req;
  logic [1:0] res_stream;
  logic [1:0][SEQ_W-1:0] res_seq;
  logic [1:0][1:0] res_lines;
  logic [1:0] res_grant;
  logic [1:0][ROW_W-1:0] res_row;

  // lines into the queue, per bank
  logic [1:0] w_valid;
  logic [1:0] w_stream;
  logic [1:0][ROW_W-1:0] w_row;
  logic [1:0][LINE_W-1:0] w_slots;
  logic [1:0][KIND_W-1:0] w_kinds;

  // line state, per bank
  logic [1:0][SET_W-1:0] ls_t_set;
  logic [1:0][WAYS-1:0] ls_t_valid;
  logic [1:0] ls_touch;
  logic [1:0][SET_W-1:0] ls_touch_set;
  logic [1:0][WAY_W-1:0] ls_touch_way;
  logic [1:0][SET_W-1:0] ls_f_set;
  logic [1:0][WAYS-1:0] ls_f_valid_next;
  logic [1:0][WAYS-2:0] ls_f_plru;
  logic [1:0][SETS-1:0] ls_f_sel;
  logic [1:0][WAYS-1:0] ls_f_clr_mask;
  logic [1:0][3:0][WAYS-1:0] ls_f_set_mask;
  logic [1:0] ls_f_set_keep;
  logic [1:0][SET_W-1:0] ls_s_set;
  logic [1:0][WAYS-1:0] ls_s_valid_next;
  logic [1:0][SETS-1:0] ls_s_sel;
  logic [1:0][3:0][WAYS-1:0] ls_s_clr_mask;

  // fill access to the banks
  logic [1:0] fm_tag_rd_req;
  logic [1:0] fm_tag_wr_req;
  logic [1:0] fm_data_wr_req;
  logic [1:0] fm_force;
  logic [1:0][SET_W-1:0] fm_set;
  logic [1:0][WAY_W-1:0] fm_way;
  logic [1:0][2*256-1:0] fm_tag_wdata;
  logic [1:0][1:0] fm_tag_wmask;
  logic [1:0][LINE_W-1:0] fm_line;
  logic [1:0][BR_W-1:0] fm_br;
  logic [1:0] fm_tag_rd_gnt;
  logic [1:0] fm_tag_wr_gnt;
  logic [1:0] fm_data_wr_gnt;

  // snoop access to the banks
  logic [1:0] sn_tag_rd_req;
  logic [1:0] sn_force;
  logic [1:0][SET_W-1:0] sn_set;
  logic [1:0] sn_tag_rd_gnt;
  logic sn_active;
  logic [PAGE_W-1:0] sn_page;

  // tag rows returned to fill and snoop
  logic [1:0][2*256-1:0] tag_row;
  logic [1:0] tag_row_fill;
  logic [1:0] tag_row_snp;

  // ways held by lookups
  logic [1:0][1:0] hold_valid;
  logic [1:0][1:0][SET_W-1:0] hold_set;
  logic [1:0][1:0][WAYS-1:0] hold_ways;

  // fill buffer
  logic fb_valid;
  logic [ADDR_W-1:0] fb_addr;
  logic [1:0] fb_lines;
  logic [MAX_LINES-1:0][KIND_W-1:0] fb_kinds;
  logic [MAX_LINES-1:0][LINE_W-1:0] fb_slots;
  logic [MAX_LINES-1:0][BR_W-1:0] fb_br;
  logic [1:0] fb_busy;

  // configuration and events
  logic cfg_enable;
  logic [1:0][WAYS-1:0] cfg_mask;
  logic [1:0] cfg_clear;
  logic [1:0] ev_hit;
  logic [1:0] ev_miss;
  logic ev_fill;

  // branch record outputs, per bank
  logic [1:0] bpu_valid;
  logic [1:0] bpu_stream;
  logic [1:0][LTAG_W-1:0] bpu_tag;
  logic [1:0][1:0] bpu_pos;
  logic [1:0] bpu_last;
  logic [1:0][BR_W-1:0] bpu_rec;

  // scan chains are stitched in the layout
  assign scan_out = '0;

  clock_gate u_aclk_gate (
    .clk(clk),
    .en(aclk_en),
    .test_en(scan_en),
    .gclk(aclk)
  );

  uoc2_reset u_reset (
    .clk(clk),
    .rst_n(rst_n),
    .rst(rst),
    .ports_open(ports_open)
  );

  uoc2_lookup_in u_lookup_in (
    .clk(clk),
    .rst(rst),
    .rst_n(rst_n),
    .ports_open(ports_open),
    .lkp_valid({lkp1_valid, lkp0_valid}),
    .lkp_ready({lkp1_ready, lkp0_ready}),
    .lkp_addr({lkp1_addr, lkp0_addr}),
    .lkp_tag({lkp1_tag, lkp0_tag}),
    .lkp_resp_valid({lkp1_resp_valid, lkp0_resp_valid}),
    .lkp_resp_kind({lkp1_resp_kind, lkp0_resp_kind}),
    .lkp_resp_tag({lkp1_resp_tag, lkp0_resp_tag}),
    .a_ready(a_ready),
    .a_valid(a_valid),
    .a_stream(a_stream),
    .a_addr(a_addr),
    .a_ltag(a_ltag),
    .a_seq(a_seq),
    .a_drop(a_drop),
    .sb_issue(sb_issue),
    .sb_issue_seq(sb_issue_seq),
    .sb_ahead_busy(sb_ahead_busy),
    .t_resp_valid(t_resp_valid),
    .t_resp_stream(t_resp_stream),
    .t_resp_kind(t_resp_kind),
    .t_resp_ltag(t_resp_ltag),
    .miss_wait(miss_wait),
    .dec_last_acc(dec_last_acc),
    .ev_hit(ev_hit),
    .ev_miss(ev_miss)
  );

  for (genvar b = 0; b < BANKS; b++) begin : g_bank

    uoc2_pipe #(.BANK(b)) u_pipe (
      .clk(clk),
      .rst(rst),
      .rst_n(rst_n),
      .cfg_enable(cfg_enable),
      .a_ready(a_ready[b]),
      .a_valid(a_valid[b]),
      .a_stream(a_stream[b]),
      .a_addr(a_addr[b]),
      .a_ltag(a_ltag[b]),
      .a_seq(a_seq[b]),
      .a_drop(a_drop[b]),
      .miss_wait(miss_wait),
      .t_resp_valid(t_resp_valid[b]),
      .t_resp_stream(t_resp_stream[b]),
      .t_resp_kind(t_resp_kind[b]),
      .t_resp_ltag(t_resp_ltag[b]),
      .t_discard(t_discard[b]),
      .t_discard_stream(t_discard_stream[b]),
      .t_discard_seq(t_discard_seq[b]),
      .res_req(res_req[b]),
      .res_stream(res_stream[b]),
      .res_seq(res_seq[b]),
      .res_lines(res_lines[b]),
      .res_grant(res_grant[b]),
      .res_row(res_row[b]),
      .w_valid(w_valid[b]),
      .w_stream(w_stream[b]),
      .w_row(w_row[b]),
      .w_slots(w_slots[b]),
      .w_kinds(w_kinds[b]),
      .bpu_valid(bpu_valid[b]),
      .bpu_stream(bpu_stream[b]),
      .bpu_tag(bpu_tag[b]),
      .bpu_pos(bpu_pos[b]),
      .bpu_last(bpu_last[b]),
      .bpu_rec(bpu_rec[b]),
      .ls_t_set(ls_t_set[b]),
      .ls_t_valid(ls_t_valid[b]),
      .ls_touch(ls_touch[b]),
      .ls_touch_set(ls_touch_set[b]),
      .ls_touch_way(ls_touch_way[b]),
      .fm_tag_rd_req(fm_tag_rd_req[b]),
      .fm_tag_wr_req(fm_tag_wr_req[b]),
      .fm_data_wr_req(fm_data_wr_req[b]),
      .fm_force(fm_force[b]),
      .fm_set(fm_set[b]),
      .fm_way(fm_way[b]),
      .fm_tag_wdata(fm_tag_wdata[b]),
      .fm_tag_wmask(fm_tag_wmask[b]),
      .fm_line(fm_line[b]),
      .fm_br(fm_br[b]),
      .fm_tag_rd_gnt(fm_tag_rd_gnt[b]),
      .fm_tag_wr_gnt(fm_tag_wr_gnt[b]),
      .fm_data_wr_gnt(fm_data_wr_gnt[b]),
      .sn_tag_rd_req(sn_tag_rd_req[b]),
      .sn_force(sn_force[b]),
      .sn_set(sn_set[b]),
      .sn_tag_rd_gnt(sn_tag_rd_gnt[b]),
      .tag_row(tag_row[b]),
      .tag_row_fill(tag_row_fill[b]),
      .tag_row_snp(tag_row_snp[b]),
      .hold_valid(hold_valid[b]),
      .hold_set(hold_set[b]),
      .hold_ways(hold_ways[b]),
      .fb_valid(fb_valid),
      .fb_addr(fb_addr),
      .fb_lines(fb_lines),
      .fb_kinds(fb_kinds),
      .fb_slots(fb_slots),
      .fb_br(fb_br),
      .fb_busy(fb_busy[b])
    );

    uoc2_line_state u_line_state (
      .clk(clk),
      .rst(rst),
      .clear_all(cfg_clear[b]),
      .t_set(ls_t_set[b]),
      .t_valid(ls_t_valid[b]),
      .touch(ls_touch[b]),
      .touch_set(ls_touch_set[b]),
      .touch_way(ls_touch_way[b]),
      .f_set(ls_f_set[b]),
      .f_valid_next(ls_f_valid_next[b]),
      .f_plru(ls_f_plru[b]),
      .f_sel(ls_f_sel[b]),
      .f_clr_mask(ls_f_clr_mask[b]),
      .f_set_mask(ls_f_set_mask[b]),
      .f_set_keep(ls_f_set_keep[b]),
      .s_set(ls_s_set[b]),
      .s_valid_next(ls_s_valid_next[b]),
      .s_sel(ls_s_sel[b]),
      .s_clr_mask(ls_s_clr_mask[b])
    );

  end

  assign bpu0_valid = bpu_valid[0];
  assign bpu0_stream = bpu_stream[0];
  assign bpu0_tag = bpu_tag[0];
  assign bpu0_pos = bpu_pos[0];
  assign bpu0_last = bpu_last[0];
  assign bpu0_rec = bpu_rec[0];
  assign bpu1_valid = bpu_valid[1];
  assign bpu1_stream = bpu_stream[1];
  assign bpu1_tag = bpu_tag[1];
  assign bpu1_pos = bpu_pos[1];
  assign bpu1_last = bpu_last[1];
  assign bpu1_rec = bpu_rec[1];

  uoc2_queue u_queue (
    .clk(clk),
    .rst(rst),
    .rst_n(rst_n),
    .ports_open(ports_open),
    .sb_issue(sb_issue),
    .sb_issue_seq(sb_issue_seq),
    .sb_ahead_busy(sb_ahead_busy),
    .t_discard(t_discard),
    .t_discard_stream(t_discard_stream),
    .t_discard_seq(t_discard_seq),
    .res_req(res_req),
    .res_stream(res_stream),
    .res_seq(res_seq),
    .res_lines(res_lines),
    .res_grant(res_grant),
    .res_row(res_row),
    .w_valid(w_valid),
    .w_stream(w_stream),
    .w_row(w_row),
    .w_slots(w_slots),
    .w_kinds(w_kinds),
    .dec_valid(dec_valid),
    .dec_ready(dec_ready),
    .dec_stream(dec_stream),
    .dec_last(dec_last),
    .dec_uop(dec_uop),
    .dec_uop_valid(dec_uop_valid),
    .dec_last_acc(dec_last_acc),
    .ren_valid(ren_valid),
    .ren_uop(ren_uop),
    .ren_stream(ren_stream),
    .ren_ready(ren_ready)
  );

  uoc2_fill u_fill (
    .clk(clk),
    .rst(rst),
    .ports_open(ports_open),
    .evict_valid(evict_valid),
    .evict_ready(evict_ready),
    .evict_addr(evict_addr),
    .evict_slot(evict_slot),
    .evict_kind(evict_kind),
    .evict_br(evict_br),
    .evict_pos(evict_pos),
    .evict_last(evict_last),
    .evict_cross(evict_cross),
    .cfg_enable(cfg_enable),
    .cfg_mask(cfg_mask),
    .cfg_clear(cfg_clear),
    .fm_tag_rd_req(fm_tag_rd_req),
    .fm_tag_wr_req(fm_tag_wr_req),
    .fm_data_wr_req(fm_data_wr_req),
    .fm_force(fm_force),
    .fm_set(fm_set),
    .fm_way(fm_way),
    .fm_tag_wdata(fm_tag_wdata),
    .fm_tag_wmask(fm_tag_wmask),
    .fm_line(fm_line),
    .fm_br(fm_br),
    .fm_tag_rd_gnt(fm_tag_rd_gnt),
    .fm_tag_wr_gnt(fm_tag_wr_gnt),
    .fm_data_wr_gnt(fm_data_wr_gnt),
    .tag_row(tag_row),
    .tag_row_fill(tag_row_fill),
    .hold_valid(hold_valid),
    .hold_set(hold_set),
    .hold_ways(hold_ways),
    .ls_f_set(ls_f_set),
    .ls_f_valid_next(ls_f_valid_next),
    .ls_f_plru(ls_f_plru),
    .ls_f_sel(ls_f_sel),
    .ls_f_clr_mask(ls_f_clr_mask),
    .ls_f_set_mask(ls_f_set_mask),
    .ls_f_set_keep(ls_f_set_keep),
    .fb_valid(fb_valid),
    .fb_addr(fb_addr),
    .fb_lines(fb_lines),
    .fb_kinds(fb_kinds),
    .fb_slots(fb_slots),
    .fb_br(fb_br),
    .fb_busy(fb_busy),
    .sn_active(sn_active),
    .sn_page(sn_page),
    .ev_fill(ev_fill)
  );

  uoc2_snoop u_snoop (
    .clk(clk),
    .rst(rst),
    .ports_open(ports_open),
    .snp_valid(snp_valid),
    .snp_ready(snp_ready),
    .snp_page(snp_page),
    .sn_tag_rd_req(sn_tag_rd_req),
    .sn_force(sn_force),
    .sn_set(sn_set),
    .sn_tag_rd_gnt(sn_tag_rd_gnt),
    .tag_row(tag_row),
    .tag_row_snp(tag_row_snp),
    .ls_s_set(ls_s_set),
    .ls_s_valid_next(ls_s_valid_next),
    .ls_s_sel(ls_s_sel),
    .ls_s_clr_mask(ls_s_clr_mask),
    .sn_active(sn_active),
    .sn_page(sn_page)
  );

  uoc2_regs u_regs (
    .clk(clk),
    .aclk(aclk),
    .rst(rst),
    .rst_n(rst_n),
    .s_axi_aresetn(s_axi_aresetn),
    .s_axi_awvalid(s_axi_awvalid),
    .s_axi_awready(s_axi_awready),
    .s_axi_awaddr(s_axi_awaddr),
    .s_axi_wvalid(s_axi_wvalid),
    .s_axi_wready(s_axi_wready),
    .s_axi_wdata(s_axi_wdata),
    .s_axi_wstrb(s_axi_wstrb),
    .s_axi_bvalid(s_axi_bvalid),
    .s_axi_bready(s_axi_bready),
    .s_axi_bresp(s_axi_bresp),
    .s_axi_arvalid(s_axi_arvalid),
    .s_axi_arready(s_axi_arready),
    .s_axi_araddr(s_axi_araddr),
    .s_axi_rvalid(s_axi_rvalid),
    .s_axi_rready(s_axi_rready),
    .s_axi_rdata(s_axi_rdata),
    .s_axi_rresp(s_axi_rresp),
    .ev_hit(ev_hit),
    .ev_miss(ev_miss),
    .ev_fill(ev_fill),
    .cfg_enable(cfg_enable),
    .cfg_mask(cfg_mask),
    .cfg_clear(cfg_clear)
  );

  uoc2_icb u_icb (
    .clk(clk),
    .icb_in(icb_in),
    .icb_out(icb_out)
  );

endmodule
