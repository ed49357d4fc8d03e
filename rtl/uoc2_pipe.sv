module uoc2_pipe
  import uoc2_pkg::*;
#(
  parameter bit BANK = 1'b0
) (
  input  logic clk,
  input  logic rst,
  input  logic rst_n,
  input  logic cfg_enable,

  // A: lookup issue
  output logic a_ready,
  input  logic a_valid,
  input  logic a_stream,
  input  logic [ADDR_W-1:0] a_addr,
  input  logic [LTAG_W-1:0] a_ltag,
  input  logic [SEQ_W-1:0] a_seq,
  input  logic a_drop,
  input  logic [1:0] miss_wait,

  // T: response and discard
  output logic t_resp_valid,
  output logic t_resp_stream,
  output logic [1:0] t_resp_kind,
  output logic [LTAG_W-1:0] t_resp_ltag,
  output logic t_discard,
  output logic t_discard_stream,
  output logic [SEQ_W-1:0] t_discard_seq,

  // D: row reservation
  output logic res_req,
  output logic res_stream,
  output logic [SEQ_W-1:0] res_seq,
  output logic [1:0] res_lines,
  input  logic res_grant,
  input  logic [ROW_W-1:0] res_row,

  // W: line to unpack and the write switch
  output logic w_valid,
  output logic w_stream,
  output logic [ROW_W-1:0] w_row,
  output logic [LINE_W-1:0] w_slots,
  output logic [KIND_W-1:0] w_kinds,

  // branch records
  output logic bpu_valid,
  output logic bpu_stream,
  output logic [LTAG_W-1:0] bpu_tag,
  output logic [1:0] bpu_pos,
  output logic bpu_last,
  output logic [BR_W-1:0] bpu_rec,

  // line state
  output logic [SET_W-1:0] ls_t_set,
  input  logic [WAYS-1:0] ls_t_valid,
  output logic ls_touch,
  output logic [SET_W-1:0] ls_touch_set,
  output logic [WAY_W-1:0] ls_touch_way,

  // fill access
  input  logic fm_tag_rd_req,
  input  logic fm_tag_wr_req,
  input  logic fm_data_wr_req,
  input  logic fm_force,
  input  logic [SET_W-1:0] fm_set,
  input  logic [WAY_W-1:0] fm_way,
  input  logic [2*256-1:0] fm_tag_wdata,
  input  logic [1:0] fm_tag_wmask,
  input  logic [LINE_W-1:0] fm_line,
  input  logic [BR_W-1:0] fm_br,
  output logic fm_tag_rd_gnt,
  output logic fm_tag_wr_gnt,
  output logic fm_data_wr_gnt,

  // snoop access
  input  logic sn_tag_rd_req,
  input  logic sn_force,
  input  logic [SET_W-1:0] sn_set,
  output logic sn_tag_rd_gnt,

  // tag row for fill and snoop, the cycle after their read
  output logic [2*256-1:0] tag_row,
  output logic tag_row_fill,
  output logic tag_row_snp,

  // ways held in the T and D registers
  output logic [1:0] hold_valid,
  output logic [1:0][SET_W-1:0] hold_set,
  output logic [1:0][WAYS-1:0] hold_ways,

  // fill buffer
  input  logic fb_valid,
  input  logic [ADDR_W-1:0] fb_addr,
  input  logic [1:0] fb_lines,
  input  logic [MAX_LINES-1:0][KIND_W-1:0] fb_kinds,
  input  logic [MAX_LINES-1:0][LINE_W-1:0] fb_slots,
  input  logic [MAX_LINES-1:0][BR_W-1:0] fb_br,
  output logic fb_busy
);

  typedef struct packed {
    logic stream;
    logic [SEQ_W-1:0] seq;
    logic [LTAG_W-1:0] ltag;
    logic [SET_W-1:0] set;
    logic fb;
    logic [1:0] lines;
    logic [MAX_LINES-1:0][WAY_W-1:0] way;
    logic [MAX_LINES-1:0][KIND_W-1:0] kinds;
  } block_t;

  // A/T register
  logic at_valid;
  logic at_stream;
  logic [LTAG_W-1:0] at_ltag;
  logic [SEQ_W-1:0] at_seq;
  logic at_drop;
  logic [SET_W-1:0] at_set;
  logic [TAG_W-1:0] at_tag;
  logic at_fb;

  // T hold and D registers
  logic th_valid;
  block_t th_block;
  logic d_valid;
  block_t d_block;
  logic d_granted;
  logic [1:0] d_line;
  logic d_last;
  logic [ROW_W-1:0] d_row;

  // R register
  logic r_valid;
  logic r_stream;
  logic [LTAG_W-1:0] r_ltag;
  logic [1:0] r_pos;
  logic r_last;
  logic [ROW_W-1:0] r_row;
  logic [KIND_W-1:0] r_kinds;
  logic r_group;
  logic r_fb;

  // tag port
  logic snoop_forced;
  logic capacity;
  logic lookup_go;
  logic fill_wr_go;
  logic fill_rd_go;
  logic snoop_go;
  logic [SET_W-1:0] tag_addr;
  logic [1:0] tag_ce;
  logic [1:0][255:0] tag_rdata;
  logic a_fb;

  // T results
  logic cmp_hit;
  logic [1:0] cmp_lines;
  logic [MAX_LINES-1:0][WAY_W-1:0] cmp_ways;
  logic [MAX_LINES-1:0][KIND_W-1:0] cmp_kinds;
  logic t_drop;
  logic t_hit;
  block_t t_block;

  // D stage
  logic d_go;
  logic d_leave;
  logic d_free;
  logic d_read;
  logic [WAY_W-1:0] d_way;
  logic [ROW_W-1:0] d_line_row;
  logic [ROW_W-1:0] d_next_row;
  logic [7:0] data_addr;
  logic [1:0] data_ce;
  logic data_we;

  // R stage
  logic [1:0][3*128-1:0] data_rdata;
  logic [1:0][BR_W-1:0] branch_rdata;
  logic [LINE_W-1:0] r_slots;
  logic [KIND_W-1:0] r_line_kinds;
  logic [BR_W-1:0] r_rec;

  // A: capacity and tag port
  assign snoop_forced = sn_tag_rd_req & sn_force;
  assign capacity = (!at_valid & !th_valid) | (!at_valid & !d_valid) | (!th_valid & !d_valid) | (!(at_valid & th_valid) & d_leave);
  assign a_ready = capacity & !snoop_forced & !fm_force;
  assign lookup_go = a_valid & a_ready;
  assign fill_wr_go = fm_tag_wr_req & !snoop_forced & !lookup_go;
  assign fill_rd_go = fm_tag_rd_req & !fm_tag_wr_req & !snoop_forced & !lookup_go;
  assign snoop_go = sn_tag_rd_req & (sn_force | (!lookup_go & !fm_tag_wr_req & !fm_tag_rd_req));

  assign fm_tag_wr_gnt = fill_wr_go;
  assign fm_tag_rd_gnt = fill_rd_go;
  assign sn_tag_rd_gnt = snoop_go;

  assign tag_addr = ({SET_W{lookup_go}} & addr_set(a_addr)) | ({SET_W{fill_wr_go | fill_rd_go}} & fm_set) | ({SET_W{snoop_go}} & sn_set);
  assign tag_ce = {2{lookup_go | fill_rd_go | snoop_go}} | ({2{fill_wr_go}} & fm_tag_wmask);

  sram_tag u_tag0 (
    .clk(clk),
    .ce(tag_ce[0]),
    .we(fill_wr_go),
    .addr(tag_addr),
    .wdata(fm_tag_wdata[255:0]),
    .rdata(tag_rdata[0])
  );

  sram_tag u_tag1 (
    .clk(clk),
    .ce(tag_ce[1]),
    .we(fill_wr_go),
    .addr(tag_addr),
    .wdata(fm_tag_wdata[511:256]),
    .rdata(tag_rdata[1])
  );

  assign tag_row = tag_rdata;

  always_ff @(posedge clk) begin
    if (rst) begin
      tag_row_fill <= 1'b0;
      tag_row_snp <= 1'b0;
    end else begin
      tag_row_fill <= fill_rd_go;
      tag_row_snp <= snoop_go;
    end
  end

  // A: fill buffer compare
  assign a_fb = fb_valid & (a_addr == fb_addr);

  always_ff @(posedge clk) begin
    if (rst) begin
      at_valid <= 1'b0;
    end else begin
      at_valid <= lookup_go;
    end
  end

  always_ff @(posedge clk) begin
    if (lookup_go) begin
      at_stream <= a_stream;
      at_ltag <= a_ltag;
      at_seq <= a_seq;
      at_drop <= a_drop;
      at_set <= addr_set(a_addr);
      at_tag <= addr_tag(a_addr);
      at_fb <= a_fb;
    end
  end

  // T: compare and chain
  assign ls_t_set = at_set;

  uoc2_tag_compare u_compare (
    .row(tag_rdata),
    .valid(ls_t_valid),
    .tag(at_tag),
    .hit(cmp_hit),
    .lines(cmp_lines),
    .ways(cmp_ways),
    .kinds(cmp_kinds)
  );

  assign t_drop = at_drop | miss_wait[at_stream];
  assign t_hit = at_valid & !t_drop & cfg_enable & (at_fb | cmp_hit);

  always_comb begin
    t_block.stream = at_stream;
    t_block.seq = at_seq;
    t_block.ltag = at_ltag;
    t_block.set = at_set;
    t_block.fb = at_fb;
    t_block.lines = at_fb ? fb_lines : cmp_lines;
    t_block.way = cmp_ways;
    t_block.kinds = cmp_kinds;
  end

  always_comb begin
    t_resp_valid = at_valid;
    t_resp_stream = at_stream;
    t_resp_ltag = at_ltag;
    if (t_drop) begin
      t_resp_kind = RESP_DROPPED;
    end else if (t_hit) begin
      t_resp_kind = RESP_HIT;
    end else begin
      t_resp_kind = RESP_MISS;
    end
  end

  // Discards reach the order scoreboard a cycle late, to keep the tag compare
  // off it. A younger lookup of the stream reaches D two cycles after this T
  // at the earliest, so it still finds its place in age order.
  always_ff @(posedge clk) begin
    if (rst) begin
      t_discard <= 1'b0;
    end else begin
      t_discard <= at_valid & !t_hit;
    end
  end

  always_ff @(posedge clk) begin
    t_discard_stream <= at_stream;
    t_discard_seq <= at_seq;
  end

  // T hold and D registers
  assign d_go = d_valid & (d_granted | res_grant);
  assign d_leave = d_go & d_last;
  assign d_free = !d_valid | d_leave;

  always_ff @(posedge clk) begin
    if (rst) begin
      th_valid <= 1'b0;
      d_valid <= 1'b0;
    end else begin
      th_valid <= d_free ? (th_valid & t_hit) : (th_valid | t_hit);
      d_valid <= d_free ? (th_valid | t_hit) : 1'b1;
    end
  end

  // Data enables use at_valid rather than the compare result, to keep the
  // tag match off the enable of the wide registers. Only the valid bits
  // wait for t_hit.
  always_ff @(posedge clk) begin
    if (at_valid & !d_free) begin
      th_block <= t_block;
    end
  end

  always_ff @(posedge clk) begin
    if (d_free & (th_valid | at_valid)) begin
      d_block <= th_valid ? th_block : t_block;
      d_granted <= 1'b0;
      d_line <= '0;
      d_last <= th_valid ? (th_block.lines == 2'd1) : (t_block.lines == 2'd1);
    end else if (d_go) begin
      d_granted <= 1'b1;
      d_line <= d_line + 1'b1;
      d_last <= (d_line + 2'd2) == d_block.lines;
    end
  end

  always_ff @(posedge clk) begin
    if (d_go) begin
      d_row <= d_next_row;
    end
  end

  assert property (@(posedge clk) disable iff (rst) !(at_valid & th_valid));
  assert property (@(posedge clk) disable iff (rst) !th_valid | d_valid);
  assert property (@(posedge clk) disable iff (rst) !a_valid | (addr_bank(a_addr) == BANK));

  // D: row reservation
  assign res_req = d_valid & !d_granted;
  assign res_stream = d_block.stream;
  assign res_seq = d_block.seq;
  assign res_lines = d_block.lines;

  assign d_line_row = d_granted ? d_row : res_row;
  assign d_next_row = (d_line_row == ROW_W'(QUEUE_ROWS - 1)) ? '0 : d_line_row + 1'b1;

  // D: data and branch read, one line per cycle
  assign d_way = d_block.way[d_line];
  assign d_read = d_go & !d_block.fb;
  assign fm_data_wr_gnt = fm_data_wr_req & !d_read;
  assign data_we = !d_read;
  assign data_addr = d_read ? {d_block.set, d_way[1:0]} : {fm_set, fm_way[1:0]};
  assign data_ce[0] = (d_read & !d_way[2]) | (fm_data_wr_gnt & !fm_way[2]);
  assign data_ce[1] = (d_read & d_way[2]) | (fm_data_wr_gnt & fm_way[2]);

  sram_data u_data0 (
    .clk(clk),
    .ce(data_ce[0]),
    .we(data_we),
    .addr(data_addr),
    .wdata(fm_line[127:0]),
    .rdata(data_rdata[0][127:0])
  );

  sram_data u_data1 (
    .clk(clk),
    .ce(data_ce[0]),
    .we(data_we),
    .addr(data_addr),
    .wdata(fm_line[255:128]),
    .rdata(data_rdata[0][255:128])
  );

  sram_data u_data2 (
    .clk(clk),
    .ce(data_ce[0]),
    .we(data_we),
    .addr(data_addr),
    .wdata(fm_line[383:256]),
    .rdata(data_rdata[0][383:256])
  );

  sram_data u_data3 (
    .clk(clk),
    .ce(data_ce[1]),
    .we(data_we),
    .addr(data_addr),
    .wdata(fm_line[127:0]),
    .rdata(data_rdata[1][127:0])
  );

  sram_data u_data4 (
    .clk(clk),
    .ce(data_ce[1]),
    .we(data_we),
    .addr(data_addr),
    .wdata(fm_line[255:128]),
    .rdata(data_rdata[1][255:128])
  );

  sram_data u_data5 (
    .clk(clk),
    .ce(data_ce[1]),
    .we(data_we),
    .addr(data_addr),
    .wdata(fm_line[383:256]),
    .rdata(data_rdata[1][383:256])
  );

  sram_branch u_branch0 (
    .clk(clk),
    .ce(data_ce[0]),
    .we(data_we),
    .addr(data_addr),
    .wdata(fm_br),
    .rdata(branch_rdata[0])
  );

  sram_branch u_branch1 (
    .clk(clk),
    .ce(data_ce[1]),
    .we(data_we),
    .addr(data_addr),
    .wdata(fm_br),
    .rdata(branch_rdata[1])
  );

  // D: replacement update
  assign ls_touch = d_read;
  assign ls_touch_set = d_block.set;
  assign ls_touch_way = d_way;

  // R register
  always_ff @(posedge clk) begin
    if (rst) begin
      r_valid <= 1'b0;
    end else begin
      r_valid <= d_go;
    end
  end

  always_ff @(posedge clk) begin
    if (d_go) begin
      r_stream <= d_block.stream;
      r_ltag <= d_block.ltag;
      r_pos <= d_line;
      r_last <= d_last;
      r_row <= d_line_row;
      r_kinds <= d_block.kinds[d_line];
      r_group <= d_way[2];
      r_fb <= d_block.fb;
    end
  end

  // R: group select and fill-buffer bypass
  always_comb begin
    if (r_fb) begin
      r_slots = fb_slots[r_pos];
      r_line_kinds = fb_kinds[r_pos];
      r_rec = fb_br[r_pos];
    end else begin
      r_slots = data_rdata[r_group];
      r_line_kinds = r_kinds;
      r_rec = branch_rdata[r_group];
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      w_valid <= 1'b0;
    end else begin
      w_valid <= r_valid;
    end
  end

  // cleared from the first edge that samples rst_n low
  always_ff @(posedge clk) begin
    if (rst || !rst_n) begin
      bpu_valid <= 1'b0;
    end else begin
      bpu_valid <= r_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (r_valid) begin
      w_stream <= r_stream;
      w_row <= r_row;
      w_slots <= r_slots;
      w_kinds <= r_line_kinds;
      bpu_stream <= r_stream;
      bpu_tag <= r_ltag;
      bpu_pos <= r_pos;
      bpu_last <= r_last;
      bpu_rec <= r_rec;
    end
  end

  // ways held for the fill
  always_comb begin
    hold_valid[0] = th_valid & !th_block.fb;
    hold_valid[1] = d_valid & !d_block.fb;
    hold_set[0] = th_block.set;
    hold_set[1] = d_block.set;
    hold_ways = '0;
    for (int k = 0; k < MAX_LINES; k++) begin
      if (k < th_block.lines) begin
        hold_ways[0][th_block.way[k]] = 1'b1;
      end
      if (k < d_block.lines) begin
        hold_ways[1][d_block.way[k]] = 1'b1;
      end
    end
  end

  assign fb_busy = (at_valid & at_fb) | (th_valid & th_block.fb) | (d_valid & d_block.fb) | (r_valid & r_fb);

endmodule
