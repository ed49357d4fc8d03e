`timescale 1ns/1ps

module uoc2_tb;
  import uoc2_pkg::*;

  // limits of the case tables
  localparam int MAXB = 4096;
  localparam int MAXV = 3;
  localparam int MAXC = 8192;
  localparam int NCH = 7;
  localparam int RQ = 64;
  localparam int BQ = 64;
  localparam int IFQ = 16;
  localparam int JQ = 16;
  localparam int MAX_CYCLES = 400000;
  localparam int PHASE_CYCLES = 20000;
  localparam int QUIET_CYCLES = 16;
  localparam int MAX_ERRORS = 5;

  // channels
  localparam int CH_L0 = 0;
  localparam int CH_L1 = 1;
  localparam int CH_EV = 2;
  localparam int CH_SN = 3;
  localparam int CH_AX = 4;
  localparam int CH_RN = 5;
  localparam int CH_CT = 6;

  // commands
  localparam int OP_END = 0;
  localparam int OP_LK = 1;
  localparam int OP_GAP = 2;
  localparam int OP_SYNC = 3;
  localparam int OP_WAITRST = 4;
  localparam int OP_WAITSNP = 5;
  localparam int OP_FILL = 6;
  localparam int OP_SNP = 7;
  localparam int OP_WR = 8;
  localparam int OP_RD = 9;
  localparam int OP_ARST = 10;
  localparam int OP_RSTRD = 11;
  localparam int OP_RDY = 12;
  localparam int OP_PAT = 13;
  localparam int OP_RND = 14;
  localparam int OP_RST = 15;
  localparam int OP_CHK = 16;
  localparam int OP_WAITFILL = 17;
  localparam int OP_LINE = 18;
  localparam int OP_WAITLINE = 19;
  localparam int OP_WAITAX = 20;

  // lookup whose block must reach rename within a bound
  localparam int MEAS_BOUND = 4;

  // lookup whose response must come exactly RESP_CYCLES after its acceptance
  localparam int MEAS_RESP = 5;
  localparam int RESP_CYCLES = 3;

  // lines per cycle of the mixed burst, both pipes reading every cycle
  localparam real MIXED_LINES = 2.0;

  // snp_ready high again at the latest this many cycles after the handshake
  localparam int WALK_CYCLES = 140;

  // expected lookup outcomes
  localparam int EXP_HIT = 0;
  localparam int EXP_MISS = 1;
  localparam int EXP_EITHER = 2;

  // clock and design ports
  logic clk;
  logic rst_n;
  logic aclk_en;
  logic scan_en;
  logic [31:0] scan_in;
  wire [31:0] scan_out;
  logic evict_valid;
  wire evict_ready;
  logic [ADDR_W-1:0] evict_addr;
  logic [LINE_W-1:0] evict_slot;
  logic [KIND_W-1:0] evict_kind;
  logic [BR_W-1:0] evict_br;
  logic [1:0] evict_pos;
  logic evict_last;
  logic evict_cross;
  logic lkp0_valid;
  wire lkp0_ready;
  logic [ADDR_W-1:0] lkp0_addr;
  logic [LTAG_W-1:0] lkp0_tag;
  wire lkp0_resp_valid;
  wire [1:0] lkp0_resp_kind;
  wire [LTAG_W-1:0] lkp0_resp_tag;
  logic lkp1_valid;
  wire lkp1_ready;
  logic [ADDR_W-1:0] lkp1_addr;
  logic [LTAG_W-1:0] lkp1_tag;
  wire lkp1_resp_valid;
  wire [1:0] lkp1_resp_kind;
  wire [LTAG_W-1:0] lkp1_resp_tag;
  logic snp_valid;
  wire snp_ready;
  logic [PAGE_W-1:0] snp_page;
  wire bpu0_valid;
  wire bpu0_stream;
  wire [LTAG_W-1:0] bpu0_tag;
  wire [1:0] bpu0_pos;
  wire bpu0_last;
  wire [BR_W-1:0] bpu0_rec;
  wire bpu1_valid;
  wire bpu1_stream;
  wire [LTAG_W-1:0] bpu1_tag;
  wire [1:0] bpu1_pos;
  wire bpu1_last;
  wire [BR_W-1:0] bpu1_rec;
  logic dec_valid;
  wire dec_ready;
  logic dec_stream;
  logic dec_last;
  logic [ROW_DATA_W-1:0] dec_uop;
  logic [SLOTS-1:0] dec_uop_valid;
  wire [REN_UOPS-1:0] ren_valid;
  wire [REN_UOPS*UOP_W-1:0] ren_uop;
  wire [REN_UOPS-1:0] ren_stream;
  logic ren_ready;
  logic [543:0] icb_in;
  wire [543:0] icb_out;
  logic s_axi_aresetn;
  logic s_axi_awvalid;
  wire s_axi_awready;
  logic [11:0] s_axi_awaddr;
  logic s_axi_wvalid;
  wire s_axi_wready;
  logic [31:0] s_axi_wdata;
  logic [3:0] s_axi_wstrb;
  wire s_axi_bvalid;
  logic s_axi_bready;
  wire [1:0] s_axi_bresp;
  logic s_axi_arvalid;
  wire s_axi_arready;
  logic [11:0] s_axi_araddr;
  wire s_axi_rvalid;
  logic s_axi_rready;
  wire [31:0] s_axi_rdata;
  wire [1:0] s_axi_rresp;

  uoc2 dut (
    .clk(clk),
    .rst_n(rst_n),
    .aclk_en(aclk_en),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out),
    .evict_valid(evict_valid),
    .evict_ready(evict_ready),
    .evict_addr(evict_addr),
    .evict_slot(evict_slot),
    .evict_kind(evict_kind),
    .evict_br(evict_br),
    .evict_pos(evict_pos),
    .evict_last(evict_last),
    .evict_cross(evict_cross),
    .lkp0_valid(lkp0_valid),
    .lkp0_ready(lkp0_ready),
    .lkp0_addr(lkp0_addr),
    .lkp0_tag(lkp0_tag),
    .lkp0_resp_valid(lkp0_resp_valid),
    .lkp0_resp_kind(lkp0_resp_kind),
    .lkp0_resp_tag(lkp0_resp_tag),
    .lkp1_valid(lkp1_valid),
    .lkp1_ready(lkp1_ready),
    .lkp1_addr(lkp1_addr),
    .lkp1_tag(lkp1_tag),
    .lkp1_resp_valid(lkp1_resp_valid),
    .lkp1_resp_kind(lkp1_resp_kind),
    .lkp1_resp_tag(lkp1_resp_tag),
    .snp_valid(snp_valid),
    .snp_ready(snp_ready),
    .snp_page(snp_page),
    .bpu0_valid(bpu0_valid),
    .bpu0_stream(bpu0_stream),
    .bpu0_tag(bpu0_tag),
    .bpu0_pos(bpu0_pos),
    .bpu0_last(bpu0_last),
    .bpu0_rec(bpu0_rec),
    .bpu1_valid(bpu1_valid),
    .bpu1_stream(bpu1_stream),
    .bpu1_tag(bpu1_tag),
    .bpu1_pos(bpu1_pos),
    .bpu1_last(bpu1_last),
    .bpu1_rec(bpu1_rec),
    .dec_valid(dec_valid),
    .dec_ready(dec_ready),
    .dec_stream(dec_stream),
    .dec_last(dec_last),
    .dec_uop(dec_uop),
    .dec_uop_valid(dec_uop_valid),
    .ren_valid(ren_valid),
    .ren_uop(ren_uop),
    .ren_stream(ren_stream),
    .ren_ready(ren_ready),
    .icb_in(icb_in),
    .icb_out(icb_out),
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
    .s_axi_rresp(s_axi_rresp)
  );

  // values for the next cycle, applied at the falling edge
  logic d_rst_n;
  logic d_aclk_en;
  logic [1:0] d_lkp_valid;
  logic [1:0][ADDR_W-1:0] d_lkp_addr;
  logic [1:0][LTAG_W-1:0] d_lkp_tag;
  logic d_evict_valid;
  logic [ADDR_W-1:0] d_evict_addr;
  logic [LINE_W-1:0] d_evict_slot;
  logic [KIND_W-1:0] d_evict_kind;
  logic [BR_W-1:0] d_evict_br;
  logic [1:0] d_evict_pos;
  logic d_evict_last;
  logic d_evict_cross;
  logic d_snp_valid;
  logic [PAGE_W-1:0] d_snp_page;
  logic d_dec_valid;
  logic d_dec_stream;
  logic d_dec_last;
  logic [ROW_DATA_W-1:0] d_dec_uop;
  logic [SLOTS-1:0] d_dec_uop_valid;
  logic d_ren_ready;
  logic [543:0] d_icb_in;
  logic d_aresetn;
  logic d_awvalid;
  logic [11:0] d_awaddr;
  logic d_wvalid;
  logic [31:0] d_wdata;
  logic [3:0] d_wstrb;
  logic d_bready;
  logic d_arvalid;
  logic [11:0] d_araddr;
  logic d_rready;

  // case tables
  logic [ADDR_W-1:0] blk_addr [MAXB];
  logic blk_cross [MAXB];
  int blk_lines [MAXB];
  logic [LINE_W-1:0] ver_slot [MAXB][MAXV][MAX_LINES];
  logic [KIND_W-1:0] ver_kind [MAXB][MAXV][MAX_LINES];
  logic [BR_W-1:0] ver_br [MAXB][MAXV][MAX_LINES];
  int exp_n [MAXB][MAXV][MAX_LINES];
  logic [UOP_W-1:0] exp_uop [MAXB][MAXV][MAX_LINES][SLOTS];
  int dec_rows [MAXB];
  int dec_n [MAXB][MAX_LINES];
  logic [UOP_W-1:0] dec_uops [MAXB][MAX_LINES][SLOTS];
  int cmd_count [NCH];
  int cmd_op [NCH][MAXC];
  logic [63:0] cmd_arg [NCH][MAXC][6];

  // run state
  string test_name;
  string next_path;
  int seed;
  real period_ns;
  int cycle;
  int errors;
  logic [31:0] lfsr;
  int phase;
  int phase_start;
  int quiet_count;
  logic rst_seen;
  logic snp_seen;
  int fills_done;
  int lines_done;
  int ax_writes;
  int rst_left;
  int rst_align;
  int rcnt;
  int rcnt_last;
  logic reset_done;
  int aclk_since_fall;
  int arst_cnt;
  int arst_low;

  // channel program counters
  int pc [NCH];
  int gap_left [NCH];

  // lookup agents, per stream
  logic [1:0] off_valid;
  int off_blk [2];
  int off_exp [2];
  int off_mask [2];
  int off_meas [2];
  int off_pc [2];
  int off_bound [2];
  logic [LTAG_W-1:0] tag_next [2];
  int if_count [2];
  int if_head [2];
  int if_pc [2][IFQ];
  int if_blk [2][IFQ];
  int if_exp [2][IFQ];
  int if_mask [2][IFQ];
  int if_meas [2][IFQ];
  int if_acc [2][IFQ];
  int if_bound [2][IFQ];
  logic [LTAG_W-1:0] if_tag [2][IFQ];
  logic if_drop [2][IFQ];
  logic [1:0] miss_wait;
  int miss_cycle [2];
  logic [1:0] dec_done;
  int resend_pc [2];
  int own_hits [2];
  int own_misses [2];
  int snap_hits [2];
  int snap_misses [2];
  int n_hit [2];
  int n_miss [2];
  int n_drop [2];
  int n_either_hit;
  int n_either_miss;

  // rename expectations, per stream
  int rq_count [2];
  int rq_head [2];
  int rq_blk [2][RQ];
  logic rq_dec [2][RQ];
  int rq_cand [2][RQ];
  int rq_meas [2][RQ];
  int rq_acc [2][RQ];
  int rq_idx [2][RQ];
  int rq_total [2][RQ];
  int rq_bound [2][RQ];

  // bounded block per stream, that no later lookup of the other stream may pass
  int wait_acc [2];
  int wait_bound [2];
  logic wait_started [2];
  logic wait_late [2];
  logic wait_passed [2];

  // branch record expectations, per stream
  logic bq_valid [2][BQ];
  int bq_blk [2][BQ];
  int bq_pos [2][BQ];
  int bq_cand [2][BQ];
  int bq_meas [2][BQ];
  logic [LTAG_W-1:0] bq_tag [2][BQ];
  int bq_count [2];

  // decoder agent
  int job_count;
  int job_head;
  int job_stream [JQ];
  int job_blk [JQ];
  int dec_row;
  logic dec_busy;

  // eviction agent
  logic ev_busy;
  logic ev_single;
  int ev_blk;
  int ev_ver;
  int ev_line;
  int ev_offer;
  int ev_first_acc;
  int ev_done_offer;
  int ev_done_first_acc;

  // snoop agent
  int snp_acc_last;
  int snp_acc_prev;
  int snp_rise;
  int resp_meas_acc;
  logic snp_late;

  // AXI agent
  int ax_state;
  logic ax_aw_done;
  logic ax_w_done;
  int ax_mode;
  logic [31:0] ax_lo;
  logic [31:0] ax_hi;
  logic [31:0] ax_mask;
  logic [31:0] ax_expect;
  logic ax_first_edge;
  int ax_left;
  logic ax_resp_seen;
  logic [31:0] ax_resp_data;

  // figures
  int lat_max;
  int lat_count;
  int burst_first;
  int burst_last;
  int burst_lines;
  int sus_first;
  int sus_last;
  int ren_per_cycle [MAX_CYCLES];

  // rename offer held under a stall
  logic held_valid;
  logic [REN_UOPS-1:0] held_ren_valid;
  logic [REN_UOPS*UOP_W-1:0] held_ren_uop;
  logic [REN_UOPS-1:0] held_ren_stream;

  // last branch record per pipe
  int rec_cycle [2];
  int rec_stream [2];
  int rec_pos [2];
  logic [LTAG_W-1:0] rec_tag [2];

  // decoder row handshake that ended a miss wait
  int dec_last_cycle [2];

  // pass-through history
  logic [543:0] icb_hist [3];
  int icb_seen;

  function automatic void fail(input string msg);
    $display("BENCH FAIL cycle %0d phase %0d: %s", cycle, phase, msg);
    errors++;
    if (errors >= MAX_ERRORS) begin
      $display("BENCH FAIL %0d errors, stopping", errors);
      $error("uoc2_tb: %s", msg);
      $finish;
    end
  endfunction

  function automatic logic [31:0] rand32();
    lfsr = lfsr ^ (lfsr << 13);
    lfsr = lfsr ^ (lfsr >> 17);
    lfsr = lfsr ^ (lfsr << 5);
    return lfsr;
  endfunction

  function automatic int channel_index(input string name);
    case (name)
      "l0": return CH_L0;
      "l1": return CH_L1;
      "ev": return CH_EV;
      "sn": return CH_SN;
      "ax": return CH_AX;
      "rn": return CH_RN;
      "ct": return CH_CT;
      default: return -1;
    endcase
  endfunction

  function automatic int op_code(input string name);
    case (name)
      "lk": return OP_LK;
      "gap": return OP_GAP;
      "sync": return OP_SYNC;
      "waitrst": return OP_WAITRST;
      "waitsnp": return OP_WAITSNP;
      "waitfill": return OP_WAITFILL;
      "fill": return OP_FILL;
      "snp": return OP_SNP;
      "wr": return OP_WR;
      "rd": return OP_RD;
      "arst": return OP_ARST;
      "rstrd": return OP_RSTRD;
      "rdy": return OP_RDY;
      "pat": return OP_PAT;
      "rnd": return OP_RND;
      "rst": return OP_RST;
      "chk": return OP_CHK;
      "line": return OP_LINE;
      "waitline": return OP_WAITLINE;
      "waitax": return OP_WAITAX;
      default: return -1;
    endcase
  endfunction

  // case file
  task automatic load_case(input string path);
    int fd;
    int n;
    string text;
    string word0;
    string word1;
    logic [63:0] a [6];
    logic [95:0] u [6];
    logic [63:0] s [6];
    int id;
    int v;
    int pos;
    int count;
    int ch;
    int op;
    logic [63:0] addr;
    logic [63:0] kinds;
    logic [63:0] br;
    logic [63:0] f0;
    logic [63:0] f1;
    logic [63:0] f2;
    logic [63:0] f3;
    fd = $fopen(path, "r");
    if (fd == 0) begin
      fail($sformatf("cannot open %s", path));
      return;
    end
    while (!$feof(fd)) begin
      text = "";
      n = $fgets(text, fd);
      if (n <= 0) break;
      if (text.len() < 2 || text[0] == "#") continue;
      n = $sscanf(text, "%s", word0);
      if (word0 == "end") break;
      if (word0 == "blk") begin
        n = $sscanf(text, "blk %h %h %h %h %h", f0, addr, f1, f2, f3);
        id = int'(f0);
        blk_addr[id] = addr[ADDR_W-1:0];
        blk_cross[id] = f1[0];
        blk_lines[id] = int'(f2);
        dec_rows[id] = 0;
      end else if (word0 == "ver") begin
        n = $sscanf(text, "ver %h %h %h %h %h %h %h %h %h %h %h",
                    f0, f1, f2, kinds, br, s[0], s[1], s[2], s[3], s[4], s[5]);
        id = int'(f0);
        v = int'(f1);
        pos = int'(f2);
        ver_kind[id][v][pos] = kinds[KIND_W-1:0];
        ver_br[id][v][pos] = br;
        for (int i = 0; i < SLOTS; i++) ver_slot[id][v][pos][64*i +: 64] = s[i];
      end else if (word0 == "exp") begin
        n = $sscanf(text, "exp %h %h %h %h %h %h %h %h %h %h",
                    f0, f1, f2, f3, u[0], u[1], u[2], u[3], u[4], u[5]);
        id = int'(f0);
        v = int'(f1);
        pos = int'(f2);
        exp_n[id][v][pos] = int'(f3);
        for (int i = 0; i < SLOTS; i++) exp_uop[id][v][pos][i] = u[i];
      end else if (word0 == "dec") begin
        n = $sscanf(text, "dec %h %h %h %h %h %h %h %h %h %h",
                    f0, f1, f2, f3, u[0], u[1], u[2], u[3], u[4], u[5]);
        id = int'(f0);
        pos = int'(f1);
        dec_n[id][pos] = int'(f3);
        for (int i = 0; i < SLOTS; i++) dec_uops[id][pos][i] = u[i];
        if (pos + 1 > dec_rows[id]) dec_rows[id] = pos + 1;
      end else begin
        for (int i = 0; i < 6; i++) a[i] = '0;
        n = $sscanf(text, "%s %s %h %h %h %h %h %h", word0, word1, a[0], a[1], a[2], a[3], a[4], a[5]);
        ch = channel_index(word0);
        op = op_code(word1);
        if (ch < 0 || op < 0 || cmd_count[ch] >= MAXC - 1) begin
          fail($sformatf("bad case line: %s", text));
        end else begin
          cmd_op[ch][cmd_count[ch]] = op;
          for (int i = 0; i < 6; i++) cmd_arg[ch][cmd_count[ch]][i] = a[i];
          cmd_count[ch]++;
        end
      end
    end
    $fclose(fd);
  endtask

  // case that a run plays after its own
  function automatic string follow_case(input string name);
    case (name)
      "stall": return "stall_order";
      "reset": return "reset_edge";
      "mixed": return "chain_ways";
      default: return "";
    endcase
  endfunction

  function automatic string case_dir(input string path);
    for (int i = path.len() - 1; i >= 0; i--) begin
      if (path[i] == "/") return path.substr(0, i);
    end
    return "";
  endfunction

  // The next case starts from both resets, as the first does, because its
  // expectations begin with an empty store and the registers at reset.
  task automatic next_case();
    string path;
    path = next_path;
    next_path = "";
    for (int ch = 0; ch < NCH; ch++) begin
      pc[ch] = 0;
      gap_left[ch] = -1;
      cmd_count[ch] = 0;
    end
    phase = 0;
    quiet_count = 0;
    rst_seen = 1'b0;
    snp_seen = 1'b0;
    fills_done = 0;
    lines_done = 0;
    ax_writes = 0;
    snp_acc_last = -1;
    snp_acc_prev = -1;
    snp_rise = -1;
    rst_left = 12;
    reset_done = 1'b0;
    load_case(path);
    $display("INFO case %s from cycle %0d, %0d commands on stream 0, %0d on stream 1", path, cycle,
             cmd_count[CH_L0], cmd_count[CH_L1]);
  endtask

  function automatic int blk_total(input int blk, input int v);
    int total;
    total = 0;
    for (int l = 0; l < blk_lines[blk]; l++) total += exp_n[blk][v][l];
    return total;
  endfunction

  function automatic logic [UOP_W-1:0] hit_uop(input int blk, input int v, input int index);
    int k;
    k = index;
    for (int l = 0; l < blk_lines[blk]; l++) begin
      if (k < exp_n[blk][v][l]) return exp_uop[blk][v][l][k];
      k -= exp_n[blk][v][l];
    end
    return 'x;
  endfunction

  function automatic logic [UOP_W-1:0] miss_uop(input int blk, input int index);
    int k;
    k = index;
    for (int r = 0; r < dec_rows[blk]; r++) begin
      if (k < dec_n[blk][r]) return dec_uops[blk][r][k];
      k -= dec_n[blk][r];
    end
    return 'x;
  endfunction

  function automatic int first_version(input int mask);
    for (int v = 0; v < MAXV; v++) if (mask[v]) return v;
    return 0;
  endfunction

  // expectations
  function automatic void push_rename(input int s, input int blk, input logic from_dec,
                                      input int cand, input int meas, input int acc, input int bound);
    int slot;
    int total;
    if (rq_count[s] >= RQ) begin
      fail($sformatf("stream %0d rename expectation overflow", s));
      return;
    end
    total = 0;
    if (from_dec) begin
      for (int r = 0; r < dec_rows[blk]; r++) total += dec_n[blk][r];
    end else begin
      total = blk_total(blk, first_version(cand));
    end
    slot = (rq_head[s] + rq_count[s]) % RQ;
    rq_blk[s][slot] = blk;
    rq_dec[s][slot] = from_dec;
    rq_cand[s][slot] = cand;
    rq_meas[s][slot] = meas;
    rq_acc[s][slot] = acc;
    rq_idx[s][slot] = 0;
    rq_total[s][slot] = total;
    rq_bound[s][slot] = bound;
    rq_count[s]++;
  endfunction

  function automatic void push_records(input int s, input int blk, input logic [LTAG_W-1:0] tag,
                                       input int cand, input int meas);
    int placed;
    for (int l = 0; l < blk_lines[blk]; l++) begin
      placed = 0;
      for (int i = 0; i < BQ; i++) begin
        if (!bq_valid[s][i] && placed == 0) begin
          bq_valid[s][i] = 1'b1;
          bq_blk[s][i] = blk;
          bq_pos[s][i] = l;
          bq_cand[s][i] = cand;
          bq_meas[s][i] = meas;
          bq_tag[s][i] = tag;
          bq_count[s]++;
          placed = 1;
        end
      end
      if (placed == 0) fail($sformatf("stream %0d branch record expectation overflow", s));
    end
  endfunction

  // rename port
  function automatic void check_uop(input int lane, input logic s_bit, input logic [UOP_W-1:0] uop);
    int s;
    int slot;
    int blk;
    int cand;
    int keep;
    int other;
    logic [UOP_W-1:0] want;
    s = int'(s_bit);
    if (rq_count[s] == 0) begin
      fail($sformatf("rename lane %0d: micro-op %h of stream %0d that no lookup or decoder row asked for",
                     lane, uop, s));
      return;
    end
    slot = rq_head[s];
    blk = rq_blk[s][slot];
    if (rq_idx[s][slot] == 0 && rq_meas[s][slot] == 1) begin
      if (cycle - rq_acc[s][slot] > lat_max) lat_max = cycle - rq_acc[s][slot];
      lat_count++;
      $display("INFO latency stream %0d block %0d: %0d cycles", s, blk, cycle - rq_acc[s][slot]);
    end
    if (rq_meas[s][slot] == 3) begin
      if (sus_first < 0) sus_first = cycle;
      sus_last = cycle;
    end

    // bounded block and the other stream behind it
    if (rq_idx[s][slot] == 0 && rq_meas[s][slot] == MEAS_BOUND) begin
      wait_started[s] = 1'b1;
      $display("INFO bounded block %0d of stream %0d: first micro-op %0d cycles after its lookup, bound %0d",
               blk, s, cycle - rq_acc[s][slot], rq_bound[s][slot]);
      if (cycle - rq_acc[s][slot] > rq_bound[s][slot] && !wait_late[s]) begin
        wait_late[s] = 1'b1;
        fail($sformatf("stream %0d block %0d reached rename %0d cycles after its lookup, bound %0d", s, blk,
                       cycle - rq_acc[s][slot], rq_bound[s][slot]));
      end
    end
    other = 1 - s;
    if (wait_acc[other] >= 0 && rq_acc[s][slot] > wait_acc[other] + 1 && !wait_passed[other]) begin
      wait_passed[other] = 1'b1;
      fail($sformatf("stream %0d block %0d, looked up in cycle %0d, reached rename ahead of the waiting block of stream %0d looked up in cycle %0d",
                     s, blk, rq_acc[s][slot], other, wait_acc[other]));
    end
    if (rq_dec[s][slot]) begin
      want = miss_uop(blk, rq_idx[s][slot]);
      if (uop !== want) begin
        fail($sformatf("rename lane %0d stream %0d: decoder micro-op %0d of block %0d is %h, expected %h",
                       lane, s, rq_idx[s][slot], blk, uop, want));
      end
    end else begin
      cand = rq_cand[s][slot];
      keep = 0;
      for (int v = 0; v < MAXV; v++) begin
        if (cand[v] && hit_uop(blk, v, rq_idx[s][slot]) === uop) keep |= 1 << v;
      end
      if (keep == 0) begin
        want = hit_uop(blk, first_version(cand), rq_idx[s][slot]);
        fail($sformatf("rename lane %0d stream %0d: micro-op %0d of block %0d (addr %h) is %h, expected %h",
                       lane, s, rq_idx[s][slot], blk, blk_addr[blk], uop, want));
        keep = cand;
      end
      rq_cand[s][slot] = keep;
    end
    rq_idx[s][slot]++;
    if (rq_idx[s][slot] >= rq_total[s][slot]) begin
      if (rq_meas[s][slot] == MEAS_BOUND) wait_acc[s] = -1;
      rq_head[s] = (rq_head[s] + 1) % RQ;
      rq_count[s]--;
    end
  endfunction

  function automatic void check_rename();
    int taken;
    if (^ren_valid === 1'bx) begin
      fail("ren_valid unknown");
      return;
    end
    if (((ren_valid + 8'd1) & ren_valid) != 0) fail($sformatf("ren_valid %b is not a thermometer code", ren_valid));
    if (held_valid && (ren_valid !== held_ren_valid || ren_stream !== held_ren_stream || ren_uop !== held_ren_uop)) begin
      fail($sformatf("rename offer changed while ren_ready was low: valid %b to %b", held_ren_valid, ren_valid));
    end
    held_valid = (ren_ready !== 1'b1) && (ren_valid != '0);
    held_ren_valid = ren_valid;
    held_ren_uop = ren_uop;
    held_ren_stream = ren_stream;
    if (ren_ready !== 1'b1) return;
    taken = 0;
    for (int i = 0; i < REN_UOPS; i++) begin
      if (ren_valid[i]) begin
        check_uop(i, ren_stream[i], ren_uop[UOP_W*i +: UOP_W]);
        taken++;
      end
    end
    if (cycle < MAX_CYCLES) ren_per_cycle[cycle] = taken;
  endfunction

  function automatic void check_bound();
    for (int s = 0; s < 2; s++) begin
      if (wait_acc[s] >= 0 && !wait_started[s] && !wait_late[s] && cycle - wait_acc[s] > wait_bound[s]) begin
        wait_late[s] = 1'b1;
        fail($sformatf("stream %0d block looked up in cycle %0d has no micro-op at rename after %0d cycles, ren_valid %b",
                       s, wait_acc[s], wait_bound[s], ren_valid));
      end
    end
  endfunction

  // branch records
  function automatic void check_record(input int pipe, input logic s_bit, input logic [LTAG_W-1:0] tag,
                                       input logic [1:0] pos, input logic last, input logic [BR_W-1:0] rec);
    int s;
    int found;
    int blk;
    int cand;
    logic ok;
    s = int'(s_bit);
    found = -1;
    for (int i = 0; i < BQ; i++) begin
      if (found < 0 && bq_valid[s][i] && bq_tag[s][i] == tag && bq_pos[s][i] == int'(pos)) found = i;
    end
    if (found < 0) begin
      fail($sformatf("bpu%0d: record of stream %0d tag %0d pos %0d that no hit asked for, or a second copy",
                     pipe, s, tag, pos));
      return;
    end
    blk = bq_blk[s][found];
    cand = bq_cand[s][found];
    if (pos != 0 && !(rec_cycle[pipe] == cycle - 1 && rec_stream[pipe] == s && rec_tag[pipe] == tag
                      && rec_pos[pipe] == int'(pos) - 1)) begin
      fail($sformatf("bpu%0d: record pos %0d of block %0d not in the cycle after pos %0d", pipe, pos, blk,
                     int'(pos) - 1));
    end
    rec_cycle[pipe] = cycle;
    rec_stream[pipe] = s;
    rec_tag[pipe] = tag;
    rec_pos[pipe] = int'(pos);
    if (int'(blk_addr[blk][5]) != pipe) fail($sformatf("bpu%0d: record of block %0d left on the other pipe", pipe, blk));
    if (last !== (int'(pos) == blk_lines[blk] - 1)) fail($sformatf("bpu%0d: last flag %b wrong for block %0d pos %0d", pipe, last, blk, pos));
    ok = 1'b0;
    for (int v = 0; v < MAXV; v++) if (cand[v] && ver_br[blk][v][pos] === rec) ok = 1'b1;
    if (!ok) fail($sformatf("bpu%0d: record %h of block %0d pos %0d, expected %h", pipe, rec, blk, pos,
                            ver_br[blk][first_version(cand)][pos]));
    if (bq_meas[s][found] == 2) begin
      if (burst_first < 0) burst_first = cycle;
      burst_last = cycle;
      burst_lines++;
    end
    bq_valid[s][found] = 1'b0;
    bq_count[s]--;
  endfunction

  // lookup responses
  function automatic void take_response(input int s, input logic [1:0] kind, input logic [LTAG_W-1:0] tag);
    int h;
    if (^{kind, tag} === 1'bx) begin
      fail($sformatf("lkp%0d response fields unknown", s));
      return;
    end
    if (if_count[s] == 0) begin
      fail($sformatf("lkp%0d: response with no lookup outstanding", s));
      return;
    end
    h = if_head[s];
    if_head[s] = (h + 1) % IFQ;
    if_count[s]--;
    if (if_meas[s][h] == MEAS_RESP && cycle - if_acc[s][h] != RESP_CYCLES) begin
      fail($sformatf("lkp%0d: response to block %0d %0d cycles after its acceptance, expected %0d", s,
                     if_blk[s][h], cycle - if_acc[s][h], RESP_CYCLES));
    end
    if (tag !== if_tag[s][h]) begin
      fail($sformatf("lkp%0d: response tag %0d, expected %0d (block %0d)", s, tag, if_tag[s][h], if_blk[s][h]));
    end
    if (if_drop[s][h]) begin
      if (kind != RESP_DROPPED) begin
        fail($sformatf("lkp%0d: lookup of block %0d accepted after a miss answered %0d, expected dropped",
                       s, if_blk[s][h], kind));
      end
      n_drop[s]++;
      return;
    end
    case (kind)
      RESP_HIT: begin
        if (if_exp[s][h] == EXP_MISS) begin
          fail($sformatf("lkp%0d: block %0d (addr %h) hit, the specification requires a miss",
                         s, if_blk[s][h], blk_addr[if_blk[s][h]]));
        end
        if (if_exp[s][h] == EXP_EITHER) n_either_hit++;
        own_hits[s]++;
        n_hit[s]++;
        push_rename(s, if_blk[s][h], 1'b0, if_mask[s][h], if_meas[s][h], if_acc[s][h], if_bound[s][h]);
        push_records(s, if_blk[s][h], tag, if_mask[s][h], if_meas[s][h]);
      end
      RESP_MISS: begin
        if (if_exp[s][h] == EXP_HIT) begin
          fail($sformatf("lkp%0d: block %0d (addr %h) missed, the specification requires a hit",
                         s, if_blk[s][h], blk_addr[if_blk[s][h]]));
        end
        if (if_exp[s][h] == EXP_EITHER) n_either_miss++;
        own_misses[s]++;
        n_miss[s]++;
        miss_wait[s] = 1'b1;
        miss_cycle[s] = cycle;
        dec_done[s] = 1'b0;
        for (int i = 0; i < if_count[s]; i++) if_drop[s][(if_head[s] + i) % IFQ] = 1'b1;

        // every younger lookup will be dropped, so the front end resumes behind the miss
        resend_pc[s] = if_pc[s][h] + 1;
        if (if_meas[s][h] == MEAS_BOUND) wait_acc[s] = -1;
        push_rename(s, if_blk[s][h], 1'b1, 0, 0, if_acc[s][h], 0);
        if (job_count >= JQ) begin
          fail("decoder job overflow");
        end else begin
          job_stream[(job_head + job_count) % JQ] = s;
          job_blk[(job_head + job_count) % JQ] = if_blk[s][h];
          job_count++;
        end
      end
      RESP_DROPPED: begin
        fail($sformatf("lkp%0d: block %0d dropped with no miss before it", s, if_blk[s][h]));
      end
      default: begin
        fail($sformatf("lkp%0d: response kind %0d is not defined", s, kind));
      end
    endcase
  endfunction

  function automatic void take_accept(input int s);
    int t;
    if (if_count[s] >= IFQ) begin
      fail($sformatf("lkp%0d: more than %0d lookups outstanding", s, IFQ));
      return;
    end
    if (dec_last_cycle[s] >= 0 && cycle <= dec_last_cycle[s] + 1) begin
      fail($sformatf("lkp%0d: lookup accepted %0d cycles after the decoder row with dec_last, two at the earliest",
                     s, cycle - dec_last_cycle[s]));
    end
    if (miss_wait[s] && cycle > miss_cycle[s]) begin
      fail($sformatf("lkp%0d: lookup accepted %0d cycles after a miss, before the decoder rows ended",
                     s, cycle - miss_cycle[s]));
    end
    t = (if_head[s] + if_count[s]) % IFQ;
    if_pc[s][t] = off_pc[s];
    if_blk[s][t] = off_blk[s];
    if_exp[s][t] = off_exp[s];
    if_mask[s][t] = off_mask[s];
    if_meas[s][t] = off_meas[s];
    if_acc[s][t] = cycle;
    if_bound[s][t] = off_bound[s];
    if (off_meas[s] == MEAS_RESP) resp_meas_acc = cycle;
    if (off_meas[s] == MEAS_BOUND) begin
      wait_acc[s] = cycle;
      wait_bound[s] = off_bound[s];
      wait_started[s] = 1'b0;
      wait_late[s] = 1'b0;
      wait_passed[s] = 1'b0;
    end
    if_tag[s][t] = tag_next[s];
    if_drop[s][t] = miss_wait[s];
    if_count[s]++;
    tag_next[s] = tag_next[s] + 1'b1;
    off_valid[s] = 1'b0;
  endfunction

  // reset of the bench's own view
  function automatic void flush_all();
    held_valid = 1'b0;
    for (int s = 0; s < 2; s++) begin
      if_count[s] = 0;
      if_head[s] = 0;
      miss_wait[s] = 1'b0;
      dec_done[s] = 1'b0;
      resend_pc[s] = -1;
      rq_count[s] = 0;
      rq_head[s] = 0;
      bq_count[s] = 0;
      for (int i = 0; i < BQ; i++) bq_valid[s][i] = 1'b0;
      own_hits[s] = 0;
      own_misses[s] = 0;
      wait_acc[s] = -1;
    end
    job_count = 0;
    job_head = 0;
    dec_busy = 1'b0;
    d_dec_valid = 1'b0;
    if (ev_busy && ev_line > 0) begin
      ev_busy = 1'b0;
      d_evict_valid = 1'b0;
    end
  endfunction

  function automatic logic quiet();
    return off_valid == 2'b00 && if_count[0] == 0 && if_count[1] == 0 && miss_wait == 2'b00
        && job_count == 0 && !dec_busy && rq_count[0] == 0 && rq_count[1] == 0
        && bq_count[0] == 0 && bq_count[1] == 0 && !ev_busy && ax_state == 0
        && evict_ready === 1'b1 && snp_ready === 1'b1 && ren_valid === '0 && rst_left == 0 && rcnt == 0;
  endfunction

  function automatic logic at_sync(input int ch);
    return pc[ch] < cmd_count[ch] && cmd_op[ch][pc[ch]] == OP_SYNC && int'(cmd_arg[ch][pc[ch]][0]) == phase;
  endfunction

  function automatic string why_not_quiet();
    string text;
    text = $sformatf("outstanding lookups %0d/%0d, miss wait %b, decoder jobs %0d, rename expected %0d/%0d",
                     if_count[0], if_count[1], miss_wait, job_count, rq_count[0], rq_count[1]);
    text = {text, $sformatf(", records expected %0d/%0d, eviction busy %0d evict_ready %b, snp_ready %b",
                            bq_count[0], bq_count[1], ev_busy, evict_ready, snp_ready)};
    text = {text, $sformatf(", AXI state %0d, ren_valid %b, channel pcs %0d %0d %0d %0d %0d %0d %0d",
                            ax_state, ren_valid, pc[0], pc[1], pc[2], pc[3], pc[4], pc[5], pc[6])};
    text = {text, $sformatf(", offers %b lkp_ready %b%b, reset left %0d low %0d", off_valid, lkp1_ready,
                            lkp0_ready, rst_left, rcnt)};
    return text;
  endfunction

  // generic waits shared by the channels; return 1 while the channel must wait
  function automatic logic wait_step(input int ch);
    int op;
    op = cmd_op[ch][pc[ch]];
    if (op == OP_GAP) begin
      if (gap_left[ch] < 0) gap_left[ch] = int'(cmd_arg[ch][pc[ch]][0]);
      if (gap_left[ch] > 0) begin
        gap_left[ch]--;
        return 1'b1;
      end
      gap_left[ch] = -1;
      pc[ch]++;
      return 1'b0;
    end
    if (op == OP_WAITRST) begin
      if (rst_seen && (rcnt >= 2 || (rst_left == 0 && rcnt == 0))) begin
        pc[ch]++;
        return 1'b0;
      end
      return 1'b1;
    end
    if (op == OP_WAITSNP) begin
      if (snp_seen) begin
        pc[ch]++;
        return 1'b0;
      end
      return 1'b1;
    end
    if (op == OP_WAITFILL) begin
      if (fills_done >= int'(cmd_arg[ch][pc[ch]][0])) begin
        pc[ch]++;
        return 1'b0;
      end
      return 1'b1;
    end
    if (op == OP_WAITLINE) begin
      if (lines_done >= int'(cmd_arg[ch][pc[ch]][0])) begin
        pc[ch]++;
        return 1'b0;
      end
      return 1'b1;
    end
    if (op == OP_WAITAX) begin
      if (ax_writes >= int'(cmd_arg[ch][pc[ch]][0])) begin
        pc[ch]++;
        return 1'b0;
      end
      return 1'b1;
    end
    return 1'b1;
  endfunction

  // lookup agent
  function automatic void run_lookup(input int s);
    int guard;
    guard = 0;
    if (miss_wait[s] && dec_done[s]) miss_wait[s] = 1'b0;
    if (resend_pc[s] >= 0) begin
      pc[s] = resend_pc[s];
      gap_left[s] = -1;
      off_valid[s] = 1'b0;
      resend_pc[s] = -1;
    end
    while (!off_valid[s] && pc[s] < cmd_count[s] && guard < 4) begin
      guard++;
      if (cmd_op[s][pc[s]] == OP_SYNC) break;
      if (cmd_op[s][pc[s]] == OP_LK) begin
        off_valid[s] = 1'b1;
        off_blk[s] = int'(cmd_arg[s][pc[s]][0]);
        off_exp[s] = int'(cmd_arg[s][pc[s]][1]);
        off_mask[s] = int'(cmd_arg[s][pc[s]][2]);
        off_meas[s] = int'(cmd_arg[s][pc[s]][3]);
        off_bound[s] = int'(cmd_arg[s][pc[s]][4]);
        off_pc[s] = pc[s];
        pc[s]++;
        break;
      end
      if (wait_step(s)) break;
    end
    d_lkp_valid[s] = off_valid[s];
    if (off_valid[s]) begin
      d_lkp_addr[s] = blk_addr[off_blk[s]];
      d_lkp_tag[s] = tag_next[s];
    end
  endfunction

  // decoder agent
  function automatic void run_decoder();
    int blk;
    logic [ROW_DATA_W-1:0] row;
    if (!dec_busy && job_count > 0) begin
      dec_busy = 1'b1;
      dec_row = 0;
    end
    if (dec_busy) begin
      blk = job_blk[job_head];
      for (int i = 0; i < SLOTS; i++) begin
        row[UOP_W*i +: UOP_W] = (i < dec_n[blk][dec_row]) ? dec_uops[blk][dec_row][i]
                                                          : {32'hDEC0DE00 | 32'(i), 32'(blk), 32'(dec_row)};
      end
      d_dec_valid = 1'b1;
      d_dec_stream = job_stream[job_head][0];
      d_dec_last = (dec_row == dec_rows[blk] - 1);
      d_dec_uop = row;
      d_dec_uop_valid = SLOTS'((1 << dec_n[blk][dec_row]) - 1);
    end else begin
      d_dec_valid = 1'b0;
    end
  endfunction

  function automatic void take_dec_accept();
    int blk;
    blk = job_blk[job_head];
    if (dec_row == dec_rows[blk] - 1) begin
      dec_done[job_stream[job_head]] = 1'b1;
      dec_last_cycle[job_stream[job_head]] = cycle;
      job_head = (job_head + 1) % JQ;
      job_count--;
      dec_busy = 1'b0;
    end else begin
      dec_row++;
    end
  endfunction

  // eviction agent
  function automatic void run_evict();
    int guard;
    guard = 0;
    while (!ev_busy && pc[CH_EV] < cmd_count[CH_EV] && guard < 4) begin
      guard++;
      if (cmd_op[CH_EV][pc[CH_EV]] == OP_SYNC) break;
      if (cmd_op[CH_EV][pc[CH_EV]] == OP_FILL || cmd_op[CH_EV][pc[CH_EV]] == OP_LINE) begin
        ev_busy = 1'b1;
        ev_single = cmd_op[CH_EV][pc[CH_EV]] == OP_LINE;
        ev_blk = int'(cmd_arg[CH_EV][pc[CH_EV]][0]);
        ev_ver = int'(cmd_arg[CH_EV][pc[CH_EV]][1]);
        ev_line = ev_single ? int'(cmd_arg[CH_EV][pc[CH_EV]][2]) : 0;
        if (ev_line == 0) begin
          ev_offer = cycle + 1;
          ev_first_acc = -1;
        end
        pc[CH_EV]++;
        break;
      end
      if (wait_step(CH_EV)) break;
    end
    d_evict_valid = ev_busy;
    if (ev_busy) begin
      d_evict_addr = blk_addr[ev_blk];
      d_evict_slot = ver_slot[ev_blk][ev_ver][ev_line];
      d_evict_kind = ver_kind[ev_blk][ev_ver][ev_line];
      d_evict_br = ver_br[ev_blk][ev_ver][ev_line];
      d_evict_pos = 2'(ev_line);
      d_evict_last = (ev_line == blk_lines[ev_blk] - 1);
      d_evict_cross = blk_cross[ev_blk];
    end
  endfunction

  // snoop agent
  function automatic void run_snoop();
    int guard;
    int delta;
    guard = 0;
    while (!d_snp_valid && pc[CH_SN] < cmd_count[CH_SN] && guard < 4) begin
      guard++;
      if (cmd_op[CH_SN][pc[CH_SN]] == OP_SYNC) break;
      if (cmd_op[CH_SN][pc[CH_SN]] == OP_SNP) begin
        d_snp_valid = 1'b1;
        d_snp_page = cmd_arg[CH_SN][pc[CH_SN]][0][PAGE_W-1:0];
        pc[CH_SN]++;
        break;
      end
      if (cmd_op[CH_SN][pc[CH_SN]] == OP_CHK && cmd_arg[CH_SN][pc[CH_SN]][0] == 2) begin
        // the last block must have been offered before the snoop and taken only after the walk
        $display("INFO block offered in cycle %0d, snoop accepted in cycle %0d, snp_ready high again in cycle %0d, first line taken in cycle %0d",
                 ev_done_offer, snp_acc_last, snp_rise, ev_done_first_acc);
        if (ev_done_offer < 0 || snp_acc_last < 0 || snp_rise < 0 || ev_done_offer > snp_acc_last
            || ev_done_first_acc <= snp_rise) begin
          fail("the offered line was not held at the eviction port across the whole walk, the case did not arise");
        end
        pc[CH_SN]++;
        continue;
      end
      if (cmd_op[CH_SN][pc[CH_SN]] == OP_CHK && cmd_arg[CH_SN][pc[CH_SN]][0] == 3) begin
        // the lookup must reach A in the first cycle of the walk
        if (resp_meas_acc != snp_acc_last) begin
          fail($sformatf("lookup accepted in cycle %0d, snoop in cycle %0d, the case did not arise", resp_meas_acc,
                         snp_acc_last));
        end
        pc[CH_SN]++;
        continue;
      end
      if (cmd_op[CH_SN][pc[CH_SN]] == OP_CHK) begin
        // back-to-back snoops: the walk takes 64 to 140 cycles, plus the registered ready
        delta = snp_acc_last - snp_acc_prev;
        if (snp_acc_prev < 0 || delta < 64 || delta > 145) begin
          fail($sformatf("snoops accepted %0d cycles apart, a walk takes 64 to 140 cycles", delta));
        end
        pc[CH_SN]++;
        continue;
      end
      if (wait_step(CH_SN)) break;
    end
  endfunction

  // rename ready agent
  function automatic void run_rename_ready();
    int op;
    int guard;
    guard = 0;
    d_ren_ready = 1'b1;
    while (pc[CH_RN] < cmd_count[CH_RN] && guard < 4) begin
      guard++;
      op = cmd_op[CH_RN][pc[CH_RN]];
      if (op == OP_SYNC) break;
      if (op == OP_RDY || op == OP_PAT || op == OP_RND) begin
        if (gap_left[CH_RN] < 0) begin
          gap_left[CH_RN] = (op == OP_RDY) ? int'(cmd_arg[CH_RN][pc[CH_RN]][1]) : int'(cmd_arg[CH_RN][pc[CH_RN]][2]);
          if (op == OP_RND) gap_left[CH_RN] = int'(cmd_arg[CH_RN][pc[CH_RN]][1]);
        end
        if (gap_left[CH_RN] == 0) begin
          gap_left[CH_RN] = -1;
          pc[CH_RN]++;
          continue;
        end
        gap_left[CH_RN]--;
        case (op)
          OP_RDY: d_ren_ready = cmd_arg[CH_RN][pc[CH_RN]][0][0];
          OP_PAT: d_ren_ready = cmd_arg[CH_RN][pc[CH_RN]][0][cycle % int'(cmd_arg[CH_RN][pc[CH_RN]][1])];
          default: d_ren_ready = (rand32() % 100) < cmd_arg[CH_RN][pc[CH_RN]][0];
        endcase
        break;
      end
      if (wait_step(CH_RN)) break;
    end
  endfunction

  // control agent
  function automatic void start_reset(input int cycles, input int align);
    rst_left = cycles;
    rst_align = align;
    rst_seen = 1'b1;
    for (int s = 0; s < 2; s++) begin
      snap_hits[s] = own_hits[s];
      snap_misses[s] = own_misses[s];
    end
  endfunction

  function automatic void run_control();
    int guard;
    int align;
    guard = 0;
    while (pc[CH_CT] < cmd_count[CH_CT] && guard < 4) begin
      guard++;
      if (cmd_op[CH_CT][pc[CH_CT]] == OP_SYNC) break;
      if (cmd_op[CH_CT][pc[CH_CT]] == OP_RST) begin
        if (!rst_seen) begin
          // E falls on an aclk edge for align 1 and between two for align 2,
          // and E comes two edges after this one
          align = int'(cmd_arg[CH_CT][pc[CH_CT]][1]);
          if (align == 0 || aclk_en == (align == 1)) start_reset(int'(cmd_arg[CH_CT][pc[CH_CT]][0]), align);
          break;
        end
        if (rst_left == 0 && rcnt == 0) begin
          pc[CH_CT]++;
          continue;
        end
        break;
      end
      if (wait_step(CH_CT)) break;
    end
  endfunction

  // AXI agent, on aclk edges only
  function automatic void check_read(input logic [31:0] data, input logic [1:0] resp);
    logic [31:0] v;
    logic [31:0] own;
    if (resp !== 2'b00) fail($sformatf("AXI read response %b, expected OKAY", resp));
    v = data & ax_mask;
    if (^v === 1'bx) begin
      fail($sformatf("AXI read of %h returned unknown data", d_araddr));
      return;
    end
    if (ax_mode != 0) begin
      own = ax_expect;
      if (v !== own) fail($sformatf("AXI read of %h returned %0d, the bench counted %0d", d_araddr, v, own));
    end
    if (v < ax_lo || v > ax_hi) begin
      fail($sformatf("AXI read of %h returned %h, expected %h to %h", d_araddr, v, ax_lo, ax_hi));
    end
  endfunction

  function automatic logic [31:0] own_count(input int mode);
    case (mode)
      1: return own_hits[0];
      2: return own_misses[0];
      3: return own_hits[1];
      4: return own_misses[1];
      default: return 0;
    endcase
  endfunction

  function automatic logic [31:0] snap_count(input int mode);
    case (mode)
      1: return snap_hits[0];
      2: return snap_misses[0];
      3: return snap_hits[1];
      4: return snap_misses[1];
      default: return 0;
    endcase
  endfunction

  function automatic void run_axi();
    int guard;
    int op;
    guard = 0;

    // AXI reset
    if (arst_cnt > 0) begin
      arst_cnt--;
      d_aresetn = (arst_cnt == 0);
      return;
    end

    // handshakes of the edge
    case (ax_state)
      1: begin
        if (d_awvalid && s_axi_awready === 1'b1) begin
          d_awvalid = 1'b0;
          ax_aw_done = 1'b1;
        end
        if (d_wvalid && s_axi_wready === 1'b1) begin
          d_wvalid = 1'b0;
          ax_w_done = 1'b1;
        end
        if (ax_aw_done && ax_w_done) begin
          ax_state = 2;
          ax_left = int'(cmd_arg[CH_AX][pc[CH_AX]][3]);
          ax_resp_seen = 1'b0;
          d_bready = (ax_left == 0);
        end
      end
      2: begin
        if (ax_resp_seen && s_axi_bvalid !== 1'b1) fail("AXI bvalid fell before bready");
        if (s_axi_bvalid === 1'b1 && s_axi_bready) begin
          if (s_axi_bresp !== 2'b00) fail($sformatf("AXI write response %b, expected OKAY", s_axi_bresp));
          d_bready = 1'b0;
          ax_state = 0;
          ax_writes++;
          pc[CH_AX]++;
        end else begin
          ax_resp_seen = s_axi_bvalid === 1'b1;
          if (ax_left > 0) ax_left--;
          if (ax_left == 0) d_bready = 1'b1;
        end
      end
      3: begin
        if (s_axi_arready === 1'b1) begin
          d_arvalid = 1'b0;
          ax_left = (cmd_op[CH_AX][pc[CH_AX]] == OP_RD) ? int'(cmd_arg[CH_AX][pc[CH_AX]][5]) : 0;
          ax_resp_seen = 1'b0;
          d_rready = (ax_left == 0);
          ax_state = 4;
          if (ax_mode != 0) begin
            if (ax_first_edge && rcnt > 0 && aclk_since_fall == 1) begin
              ax_expect = snap_count(ax_mode);
              $display("INFO AXI read of %h taken at the first aclk edge after rst_n fell", d_araddr);
            end else begin
              ax_expect = own_count(ax_mode);
            end
          end
        end
      end
      4: begin
        if (ax_resp_seen && (s_axi_rvalid !== 1'b1 || s_axi_rdata !== ax_resp_data)) begin
          fail("AXI rvalid fell or rdata changed before rready");
        end
        if (s_axi_rvalid === 1'b1 && s_axi_rready) begin
          check_read(s_axi_rdata, s_axi_rresp);
          d_rready = 1'b0;
          ax_state = 0;
          pc[CH_AX]++;
        end else begin
          ax_resp_seen = s_axi_rvalid === 1'b1;
          ax_resp_data = s_axi_rdata;
          if (ax_left > 0) ax_left--;
          if (ax_left == 0) d_rready = 1'b1;
        end
      end
      default: ;
    endcase
    if (ax_state != 0) return;

    while (pc[CH_AX] < cmd_count[CH_AX] && guard < 4) begin
      guard++;
      op = cmd_op[CH_AX][pc[CH_AX]];
      if (op == OP_SYNC) break;
      if (op == OP_WR) begin
        d_awvalid = 1'b1;
        d_awaddr = cmd_arg[CH_AX][pc[CH_AX]][0][11:0];
        d_wvalid = 1'b1;
        d_wdata = cmd_arg[CH_AX][pc[CH_AX]][1][31:0];
        d_wstrb = cmd_arg[CH_AX][pc[CH_AX]][2][3:0];
        ax_aw_done = 1'b0;
        ax_w_done = 1'b0;
        ax_state = 1;
        break;
      end
      if (op == OP_RD || op == OP_RSTRD) begin
        d_arvalid = 1'b1;
        d_araddr = cmd_arg[CH_AX][pc[CH_AX]][0][11:0];
        if (op == OP_RD) begin
          ax_mode = int'(cmd_arg[CH_AX][pc[CH_AX]][1]);
          ax_lo = cmd_arg[CH_AX][pc[CH_AX]][2][31:0];
          ax_hi = cmd_arg[CH_AX][pc[CH_AX]][3][31:0];
          ax_mask = cmd_arg[CH_AX][pc[CH_AX]][4][31:0];
          ax_first_edge = 1'b0;
        end else begin
          ax_mode = int'(cmd_arg[CH_AX][pc[CH_AX]][2]);
          ax_lo = cmd_arg[CH_AX][pc[CH_AX]][3][31:0];
          ax_hi = cmd_arg[CH_AX][pc[CH_AX]][4][31:0];
          ax_mask = cmd_arg[CH_AX][pc[CH_AX]][5][31:0];
          ax_first_edge = 1'b1;
          start_reset(int'(cmd_arg[CH_AX][pc[CH_AX]][1]), 0);
        end
        ax_state = 3;
        break;
      end
      if (op == OP_ARST) begin
        arst_cnt = int'(cmd_arg[CH_AX][pc[CH_AX]][0]);
        d_aresetn = 1'b0;
        pc[CH_AX]++;
        break;
      end
      if (wait_step(CH_AX)) break;
    end
  endfunction

  // barrier
  function automatic void run_barrier();
    logic all_there;
    all_there = 1'b1;
    for (int ch = 0; ch < NCH; ch++) if (!at_sync(ch)) all_there = 1'b0;
    if (all_there && quiet()) quiet_count++;
    else quiet_count = 0;
    if (quiet_count >= QUIET_CYCLES) begin
      for (int ch = 0; ch < NCH; ch++) begin
        pc[ch]++;
        gap_left[ch] = -1;
      end
      phase++;
      phase_start = cycle;
      quiet_count = 0;
      rst_seen = 1'b0;
      snp_seen = 1'b0;
      fills_done = 0;
      lines_done = 0;
      ax_writes = 0;
      snp_acc_last = -1;
      snp_acc_prev = -1;
      snp_rise = -1;
    end else if (cycle - phase_start > PHASE_CYCLES) begin
      $display("BENCH FAIL cycle %0d phase %0d: phase did not finish in %0d cycles: %s", cycle, phase,
               PHASE_CYCLES, why_not_quiet());
      $error("uoc2_tb: phase timeout");
      $finish;
    end
  endfunction

  // outputs that reset must settle
  function automatic void check_known();
    if (^{lkp0_ready, lkp1_ready, evict_ready, dec_ready, snp_ready, lkp0_resp_valid, lkp1_resp_valid,
          bpu0_valid, bpu1_valid, ren_valid} === 1'bx) begin
      fail($sformatf("control output unknown after reset: ready %b%b%b%b%b resp %b%b bpu %b%b ren %b",
                     lkp0_ready, lkp1_ready, evict_ready, dec_ready, snp_ready, lkp0_resp_valid,
                     lkp1_resp_valid, bpu0_valid, bpu1_valid, ren_valid));
    end
  endfunction

  // outputs driven from an edge that sampled rst_n low, the first of them E
  function automatic void check_in_reset();
    if (rcnt_last > 0) begin
      if (lkp0_ready !== 1'b0 || lkp1_ready !== 1'b0 || evict_ready !== 1'b0 || dec_ready !== 1'b0
          || snp_ready !== 1'b0) begin
        fail($sformatf("ready high in the cycle driven from edge %0d of the core reset: lkp %b%b evict %b dec %b snp %b",
                       rcnt_last, lkp0_ready, lkp1_ready, evict_ready, dec_ready, snp_ready));
      end
      if (lkp0_resp_valid !== 1'b0 || lkp1_resp_valid !== 1'b0 || bpu0_valid !== 1'b0 || bpu1_valid !== 1'b0
          || ren_valid !== '0) begin
        fail($sformatf("valid in the cycle driven from edge %0d of the core reset: lkp_resp %b%b bpu %b%b ren %b, ren_ready %b",
                       rcnt_last, lkp0_resp_valid, lkp1_resp_valid, bpu0_valid, bpu1_valid, ren_valid, ren_ready));
      end
    end
  endfunction

  function automatic void check_axi_edge();
    if (rcnt > 0 && aclk_since_fall > 1 && reset_done) begin
      if ((s_axi_arvalid && s_axi_arready === 1'b1) || (s_axi_awvalid && s_axi_awready === 1'b1)
          || (s_axi_wvalid && s_axi_wready === 1'b1)) begin
        fail("AXI request accepted during the core reset, after the first aclk edge");
      end
      if (s_axi_arready !== 1'b0 || s_axi_awready !== 1'b0 || s_axi_wready !== 1'b0) begin
        fail($sformatf("AXI ready high at aclk edge %0d of the core reset: ar %b aw %b w %b", aclk_since_fall,
                       s_axi_arready, s_axi_awready, s_axi_wready));
      end
    end
    if (arst_low >= 2) begin
      if (s_axi_arready !== 1'b0 || s_axi_awready !== 1'b0 || s_axi_wready !== 1'b0) begin
        fail($sformatf("AXI ready high during the AXI reset: ar %b aw %b w %b", s_axi_arready, s_axi_awready,
                       s_axi_wready));
      end
    end
    if (s_axi_bvalid === 1'b1 && (s_axi_awready !== 1'b0 || s_axi_wready !== 1'b0)) begin
      fail($sformatf("AXI awready %b wready %b while bvalid is high", s_axi_awready, s_axi_wready));
    end
    if (s_axi_rvalid === 1'b1 && s_axi_arready !== 1'b0) fail("AXI arready high while rvalid is high");
    if (ax_state != 2 && s_axi_bvalid === 1'b1 && !(ax_state == 1)) fail("AXI write response with no write outstanding");
    if (ax_state != 4 && ax_state != 3 && s_axi_rvalid === 1'b1) fail("AXI read response with no read outstanding");
  endfunction

  // pass-through bus, two register stages
  function automatic void check_icb();
    if (icb_seen >= 2 && icb_out !== icb_hist[1]) begin
      fail("icb_out differs from icb_in two cycles before");
    end
    icb_hist[1] = icb_hist[0];
    icb_hist[0] = icb_in;
    if (icb_seen < 2) icb_seen++;
  endfunction

  function automatic void report();
    real upc;
    real lines;
    int window;
    int taken;
    $display("INFO responses stream 0: %0d hit %0d miss %0d dropped; stream 1: %0d hit %0d miss %0d dropped",
             n_hit[0], n_miss[0], n_drop[0], n_hit[1], n_miss[1], n_drop[1]);
    $display("INFO lookups whose outcome was open: %0d hit, %0d missed", n_either_hit, n_either_miss);
    if (burst_first >= 0 && test_name != "workload") begin
      $display("INFO lines per cycle in the measured burst: %0d lines over %0d cycles", burst_lines,
               burst_last - burst_first + 1);
    end
    if (test_name == "mixed") begin
      lines = (burst_first >= 0) ? real'(burst_lines) / real'(burst_last - burst_first + 1) : 0.0;
      $display("FIGURE mixed_lines_per_cycle %0.4f", lines);
      if (lines < MIXED_LINES) fail($sformatf("mixed burst gave %0.4f lines per cycle, at least %0.1f", lines, MIXED_LINES));
    end
    if (test_name != "workload") return;
    $display("FIGURE queue_rows %0d", QUEUE_ROWS);
    window = sus_last - 16 - (sus_first + 16);
    taken = 0;
    if (sus_first >= 0 && window > 0) begin
      for (int c = sus_first + 16; c < sus_last - 16; c++) taken += ren_per_cycle[c];
    end
    if (window < 200) fail($sformatf("sustained window of %0d cycles, at least 200 needed", window));
    upc = (window > 0) ? real'(taken) / real'(window) : 0.0;
    $display("INFO sustained window %0d cycles, %0d micro-ops", window, taken);
    $display("FIGURE rename_upc %0.4f", upc);
    lines = (burst_first >= 0) ? real'(burst_lines) / real'(burst_last - burst_first + 1) : 0.0;
    if (burst_lines != 2 * ((QUEUE_ROWS < 12 ? QUEUE_ROWS : 12) / 2)) begin
      fail($sformatf("burst gave %0d branch records, expected one per line", burst_lines));
    end
    $display("INFO burst %0d lines over %0d cycles", burst_lines, burst_last - burst_first + 1);
    $display("FIGURE hit_lines_per_cycle %0.4f", lines);
    if (lat_count != 6) fail($sformatf("%0d latency samples, expected 6", lat_count));
    $display("FIGURE lookup_to_rename_cycles %0d", lat_max);
  endfunction

  // clock
  initial begin
    clk = 1'b0;
    period_ns = 0.95238;
    if ($value$plusargs("period_ns=%f", period_ns)) begin
    end
    if (period_ns < 0.1) period_ns = 0.95238;
    $display("INFO clock period %0.5f ns", period_ns);
    forever #(period_ns / 2.0) clk = ~clk;
  end

  // start
  initial begin
    string path;
    test_name = "workload";
    seed = 1;
    if ($value$plusargs("test=%s", test_name)) begin
    end
    if ($value$plusargs("seed=%d", seed)) begin
    end
    cycle = 0;
    errors = 0;
    lfsr = 32'h2545F491 ^ (32'(seed) * 32'h9E3779B9);
    if (lfsr == 0) lfsr = 32'h1;
    phase = 0;
    phase_start = 0;
    quiet_count = 0;
    rst_seen = 1'b0;
    snp_seen = 1'b0;
    fills_done = 0;
    rst_left = 12;
    rst_align = 0;
    rcnt = 0;
    rcnt_last = 0;
    reset_done = 1'b0;
    aclk_since_fall = 0;
    arst_cnt = 0;
    arst_low = 0;
    for (int ch = 0; ch < NCH; ch++) begin
      pc[ch] = 0;
      gap_left[ch] = -1;
      cmd_count[ch] = 0;
    end
    off_valid = 2'b00;
    miss_wait = 2'b00;
    dec_done = 2'b00;
    for (int s = 0; s < 2; s++) begin
      tag_next[s] = '0;
      if_count[s] = 0;
      if_head[s] = 0;
      resend_pc[s] = -1;
      miss_cycle[s] = 0;
      own_hits[s] = 0;
      own_misses[s] = 0;
      snap_hits[s] = 0;
      snap_misses[s] = 0;
      n_hit[s] = 0;
      n_miss[s] = 0;
      n_drop[s] = 0;
      rq_count[s] = 0;
      rq_head[s] = 0;
      bq_count[s] = 0;
      for (int i = 0; i < BQ; i++) bq_valid[s][i] = 1'b0;
      off_blk[s] = 0;
      off_exp[s] = 0;
      off_mask[s] = 0;
      off_meas[s] = 0;
      off_pc[s] = 0;
      off_bound[s] = 0;
      wait_acc[s] = -1;
      wait_bound[s] = 0;
      wait_started[s] = 1'b0;
      wait_late[s] = 1'b0;
      wait_passed[s] = 1'b0;
    end
    n_either_hit = 0;
    n_either_miss = 0;
    job_count = 0;
    job_head = 0;
    dec_row = 0;
    dec_busy = 1'b0;
    ev_busy = 1'b0;
    ev_single = 1'b0;
    ev_blk = 0;
    ev_ver = 0;
    ev_line = 0;
    ev_offer = -1;
    ev_first_acc = -1;
    ev_done_offer = -1;
    ev_done_first_acc = -1;
    lines_done = 0;
    ax_writes = 0;
    snp_acc_last = -1;
    snp_acc_prev = -1;
    snp_rise = -1;
    ax_state = 0;
    ax_aw_done = 1'b0;
    ax_w_done = 1'b0;
    ax_mode = 0;
    ax_lo = 0;
    ax_hi = 0;
    ax_mask = 0;
    ax_expect = 0;
    ax_first_edge = 1'b0;
    ax_left = 0;
    ax_resp_seen = 1'b0;
    ax_resp_data = '0;
    resp_meas_acc = -1;
    snp_late = 1'b0;
    lat_max = 0;
    lat_count = 0;
    burst_first = -1;
    burst_last = -1;
    burst_lines = 0;
    sus_first = -1;
    sus_last = -1;
    for (int c = 0; c < MAX_CYCLES; c++) ren_per_cycle[c] = 0;
    icb_seen = 0;
    held_valid = 1'b0;
    held_ren_valid = '0;
    held_ren_uop = '0;
    held_ren_stream = '0;
    for (int p = 0; p < 2; p++) begin
      rec_cycle[p] = -10;
      rec_stream[p] = 0;
      rec_pos[p] = 0;
      rec_tag[p] = '0;
      dec_last_cycle[p] = -10;
    end
    icb_hist[0] = '0;
    icb_hist[1] = '0;
    icb_hist[2] = '0;

    d_rst_n = 1'b0;
    d_aclk_en = 1'b0;
    d_lkp_valid = '0;
    d_lkp_addr = '0;
    d_lkp_tag = '0;
    d_evict_valid = 1'b0;
    d_evict_addr = '0;
    d_evict_slot = '0;
    d_evict_kind = '0;
    d_evict_br = '0;
    d_evict_pos = '0;
    d_evict_last = 1'b0;
    d_evict_cross = 1'b0;
    d_snp_valid = 1'b0;
    d_snp_page = '0;
    d_dec_valid = 1'b0;
    d_dec_stream = 1'b0;
    d_dec_last = 1'b0;
    d_dec_uop = '0;
    d_dec_uop_valid = '0;
    d_ren_ready = 1'b1;
    d_icb_in = '0;
    d_aresetn = 1'b0;
    d_awvalid = 1'b0;
    d_awaddr = '0;
    d_wvalid = 1'b0;
    d_wdata = '0;
    d_wstrb = '0;
    d_bready = 1'b0;
    d_arvalid = 1'b0;
    d_araddr = '0;
    d_rready = 1'b0;

    rst_n = 1'b0;
    aclk_en = 1'b0;
    scan_en = 1'b0;
    scan_in = '0;
    evict_valid = 1'b0;
    evict_addr = '0;
    evict_slot = '0;
    evict_kind = '0;
    evict_br = '0;
    evict_pos = '0;
    evict_last = 1'b0;
    evict_cross = 1'b0;
    lkp0_valid = 1'b0;
    lkp0_addr = '0;
    lkp0_tag = '0;
    lkp1_valid = 1'b0;
    lkp1_addr = '0;
    lkp1_tag = '0;
    snp_valid = 1'b0;
    snp_page = '0;
    dec_valid = 1'b0;
    dec_stream = 1'b0;
    dec_last = 1'b0;
    dec_uop = '0;
    dec_uop_valid = '0;
    ren_ready = 1'b1;
    icb_in = '0;
    s_axi_aresetn = 1'b0;
    s_axi_awvalid = 1'b0;
    s_axi_awaddr = '0;
    s_axi_wvalid = 1'b0;
    s_axi_wdata = '0;
    s_axi_wstrb = '0;
    s_axi_bready = 1'b0;
    s_axi_arvalid = 1'b0;
    s_axi_araddr = '0;
    s_axi_rready = 1'b0;

    path = {"tests/cases/", test_name, ".txt"};
    if ($value$plusargs("case=%s", path)) begin
    end
    load_case(path);
    $display("INFO test %s seed %0d, %0d commands on stream 0, %0d on stream 1", test_name, seed,
             cmd_count[CH_L0], cmd_count[CH_L1]);
    next_path = follow_case(test_name);
    if (next_path != "") next_path = {case_dir(path), next_path, ".txt"};
  end

  // drive
  always @(negedge clk) begin
    rst_n <= d_rst_n;
    aclk_en <= d_aclk_en;
    lkp0_valid <= d_lkp_valid[0];
    lkp0_addr <= d_lkp_addr[0];
    lkp0_tag <= d_lkp_tag[0];
    lkp1_valid <= d_lkp_valid[1];
    lkp1_addr <= d_lkp_addr[1];
    lkp1_tag <= d_lkp_tag[1];
    evict_valid <= d_evict_valid;
    evict_addr <= d_evict_addr;
    evict_slot <= d_evict_slot;
    evict_kind <= d_evict_kind;
    evict_br <= d_evict_br;
    evict_pos <= d_evict_pos;
    evict_last <= d_evict_last;
    evict_cross <= d_evict_cross;
    snp_valid <= d_snp_valid;
    snp_page <= d_snp_page;
    dec_valid <= d_dec_valid;
    dec_stream <= d_dec_stream;
    dec_last <= d_dec_last;
    dec_uop <= d_dec_uop;
    dec_uop_valid <= d_dec_uop_valid;
    ren_ready <= d_ren_ready;
    icb_in <= d_icb_in;
    s_axi_aresetn <= d_aresetn;
    s_axi_awvalid <= d_awvalid;
    s_axi_awaddr <= d_awaddr;
    s_axi_wvalid <= d_wvalid;
    s_axi_wdata <= d_wdata;
    s_axi_wstrb <= d_wstrb;
    s_axi_bready <= d_bready;
    s_axi_arvalid <= d_arvalid;
    s_axi_araddr <= d_araddr;
    s_axi_rready <= d_rready;
  end

  // observe and decide
  always @(posedge clk) begin
    logic aclk_edge;
    logic in_window;
    cycle++;
    aclk_edge = aclk_en;

    // reset bookkeeping
    rcnt_last = rcnt;
    if (!rst_n) begin
      rcnt++;
      if (rcnt == 1) begin
        aclk_since_fall = 0;
        if (reset_done) begin
          $display("INFO core reset from cycle %0d, %0s an aclk edge", cycle, aclk_edge ? "on" : "not on");
        end
        if (rst_align != 0 && aclk_edge != (rst_align == 1)) begin
          fail($sformatf("core reset asked for E %0s an aclk edge, the case did not arise",
                         rst_align == 1 ? "on" : "off"));
        end
        rst_align = 0;
      end
    end else begin
      if (rcnt > 0 && !reset_done) begin
        reset_done = 1'b1;
        phase_start = cycle;
      end
      rcnt = 0;
    end
    if (aclk_edge && rcnt > 0) aclk_since_fall++;
    in_window = (rcnt == 1 || rcnt == 2);
    if (reset_done && rcnt == 0) check_known();
    if (reset_done || rcnt >= 3) check_in_reset();
    if (rcnt_last == 1) flush_all();

    // pass-through bus
    check_icb();

    // handshakes and outputs of the cycle
    if (rcnt == 0 && reset_done) begin
      if (lkp0_valid && lkp0_ready === 1'b1) take_accept(0);
      if (lkp1_valid && lkp1_ready === 1'b1) take_accept(1);
      if (lkp0_resp_valid === 1'b1) take_response(0, lkp0_resp_kind, lkp0_resp_tag);
      if (lkp1_resp_valid === 1'b1) take_response(1, lkp1_resp_kind, lkp1_resp_tag);
      if (bpu0_valid === 1'b1) check_record(0, bpu0_stream, bpu0_tag, bpu0_pos, bpu0_last, bpu0_rec);
      if (bpu1_valid === 1'b1) check_record(1, bpu1_stream, bpu1_tag, bpu1_pos, bpu1_last, bpu1_rec);
      check_rename();
      check_bound();
      if (dec_valid && dec_busy && dec_ready === 1'b1) take_dec_accept();
      if (evict_valid && ev_busy && evict_ready === 1'b1) begin
        lines_done++;
        if (ev_line == 0) ev_first_acc = cycle;
        if (ev_line == blk_lines[ev_blk] - 1) begin
          ev_busy = 1'b0;
          fills_done++;
          ev_done_offer = ev_offer;
          ev_done_first_acc = ev_first_acc;
        end else if (ev_single) begin
          ev_busy = 1'b0;
        end else begin
          ev_line++;
        end
      end
      if (snp_acc_last >= 0 && snp_rise < 0 && cycle > snp_acc_last && snp_ready === 1'b1) begin
        snp_rise = cycle;
        $display("INFO snp_ready high again %0d cycles after the snoop handshake", snp_rise - snp_acc_last);
        if (snp_rise - snp_acc_last > WALK_CYCLES && !snp_late) begin
          fail($sformatf("snp_ready high again %0d cycles after the snoop handshake, at most %0d", snp_rise - snp_acc_last,
                         WALK_CYCLES));
        end
      end
      if (snp_acc_last >= 0 && snp_rise < 0 && cycle - snp_acc_last > WALK_CYCLES && snp_ready !== 1'b1
          && !snp_late) begin
        snp_late = 1'b1;
        fail($sformatf("snp_ready still low %0d cycles after the snoop handshake", cycle - snp_acc_last));
      end
      if (snp_valid && snp_ready === 1'b1 && d_snp_valid) begin
        d_snp_valid = 1'b0;
        snp_seen = 1'b1;
        snp_acc_prev = snp_acc_last;
        snp_acc_last = cycle;
        snp_rise = -1;
        snp_late = 1'b0;
      end
    end else if (in_window) begin
      // taken at the edge that first samples rst_n low, then lost in the reset
      if (lkp0_valid && lkp0_ready === 1'b1) off_valid[0] = 1'b0;
      if (lkp1_valid && lkp1_ready === 1'b1) off_valid[1] = 1'b0;
      if (evict_valid && ev_busy && evict_ready === 1'b1) begin
        if (ev_line == blk_lines[ev_blk] - 1 || ev_single) ev_busy = 1'b0;
        else ev_line++;
      end
      if (snp_valid && snp_ready === 1'b1) d_snp_valid = 1'b0;
    end else if (rcnt > 2) begin
      if (lkp0_valid && lkp0_ready === 1'b1) off_valid[0] = 1'b0;
      if (lkp1_valid && lkp1_ready === 1'b1) off_valid[1] = 1'b0;
    end

    // AXI on aclk edges
    if (aclk_edge) begin
      arst_low = s_axi_aresetn ? 0 : arst_low + 1;
      if (reset_done) check_axi_edge();
      if (reset_done) run_axi();
    end

    // agents
    if (rst_left > 0) begin
      rst_left--;
      d_rst_n = 1'b0;
    end else begin
      d_rst_n = 1'b1;
    end
    if (!reset_done && rcnt < 3) begin
      d_aresetn = 1'b0;
    end else if (!reset_done) begin
      d_aresetn = 1'b1;
    end
    d_aclk_en = !aclk_en;
    for (int i = 0; i < 17; i++) d_icb_in[32*i +: 32] = rand32();
    if (reset_done) begin
      run_control();
      run_lookup(0);
      run_lookup(1);
      run_evict();
      run_snoop();
      run_rename_ready();
      if (rcnt == 0) run_decoder();
      run_barrier();
    end

    // end of the case
    if (reset_done && phase >= 0) begin
      if (pc[CH_L0] >= cmd_count[CH_L0] && pc[CH_L1] >= cmd_count[CH_L1] && pc[CH_EV] >= cmd_count[CH_EV]
          && pc[CH_SN] >= cmd_count[CH_SN] && pc[CH_AX] >= cmd_count[CH_AX] && pc[CH_RN] >= cmd_count[CH_RN]
          && pc[CH_CT] >= cmd_count[CH_CT]) begin
        if (cmd_count[CH_L0] + cmd_count[CH_L1] + cmd_count[CH_EV] == 0) fail("empty case");
        if (next_path != "") begin
          next_case();
        end else begin
          report();
          if (errors == 0) begin
            $display("BENCH PASS");
          end else begin
            $display("BENCH FAIL %0d errors", errors);
            $error("uoc2_tb: %0d errors", errors);
          end
          $finish;
        end
      end
    end

    // watchdog
    if (cycle >= MAX_CYCLES - 1) begin
      $display("BENCH FAIL watchdog at cycle %0d in phase %0d: %s", cycle, phase, why_not_quiet());
      $error("uoc2_tb: watchdog");
      $finish;
    end
  end

endmodule
