`timescale 1ns/1ps

module uoc2_xcheck_tb;
  import uoc2_pkg::*;

  localparam real PERIOD_NS = 0.95238;
  localparam int RESET_CYCLES = 8;
  localparam int RUN_CYCLES = 400;
  localparam int REPORT_LIMIT = 20;

  // design ports
  logic clk = 1'b0;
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
  logic [1:0] lkp_valid;
  wire [1:0] lkp_ready;
  logic [1:0][ADDR_W-1:0] lkp_addr;
  logic [1:0][LTAG_W-1:0] lkp_tag;
  wire [1:0] resp_valid;
  wire [1:0][1:0] resp_kind;
  wire [1:0][LTAG_W-1:0] resp_tag;
  logic snp_valid;
  wire snp_ready;
  logic [PAGE_W-1:0] snp_page;
  wire [1:0] bpu_valid;
  wire [1:0] bpu_stream;
  wire [1:0][LTAG_W-1:0] bpu_tag;
  wire [1:0][1:0] bpu_pos;
  wire [1:0] bpu_last;
  wire [1:0][BR_W-1:0] bpu_rec;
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
    .lkp0_valid(lkp_valid[0]),
    .lkp0_ready(lkp_ready[0]),
    .lkp0_addr(lkp_addr[0]),
    .lkp0_tag(lkp_tag[0]),
    .lkp0_resp_valid(resp_valid[0]),
    .lkp0_resp_kind(resp_kind[0]),
    .lkp0_resp_tag(resp_tag[0]),
    .lkp1_valid(lkp_valid[1]),
    .lkp1_ready(lkp_ready[1]),
    .lkp1_addr(lkp_addr[1]),
    .lkp1_tag(lkp_tag[1]),
    .lkp1_resp_valid(resp_valid[1]),
    .lkp1_resp_kind(resp_kind[1]),
    .lkp1_resp_tag(resp_tag[1]),
    .snp_valid(snp_valid),
    .snp_ready(snp_ready),
    .snp_page(snp_page),
    .bpu0_valid(bpu_valid[0]),
    .bpu0_stream(bpu_stream[0]),
    .bpu0_tag(bpu_tag[0]),
    .bpu0_pos(bpu_pos[0]),
    .bpu0_last(bpu_last[0]),
    .bpu0_rec(bpu_rec[0]),
    .bpu1_valid(bpu_valid[1]),
    .bpu1_stream(bpu_stream[1]),
    .bpu1_tag(bpu_tag[1]),
    .bpu1_pos(bpu_pos[1]),
    .bpu1_last(bpu_last[1]),
    .bpu1_rec(bpu_rec[1]),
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

  // blocks sent on the eviction link
  localparam int BLOCKS = 5;
  localparam logic [ADDR_W-1:0] BLOCK_ADDR [BLOCKS] = '{
    48'h0000_1234_5040,
    48'h0000_1234_5160,
    48'h0000_0abc_d280,
    48'h0000_7777_7000,
    48'h0000_1234_53a0
  };
  localparam int BLOCK_LINES [BLOCKS] = '{1, 2, 3, 1, 2};

  // lookups of each stream, in order
  localparam int LOOKUPS = 5;
  localparam logic [ADDR_W-1:0] LOOKUP_ADDR [2][LOOKUPS] = '{
    '{48'h0000_1234_5040, 48'h0000_0abc_d280, 48'h0000_5555_5000, 48'h0000_7777_7000, 48'h0000_1234_5040},
    '{48'h0000_1234_5160, 48'h0000_6666_6060, 48'h0000_1234_53a0, 48'h0000_7777_7000, 48'h0000_1234_5160}
  };

  // register accesses, in order
  localparam int AXI_OPS = 4;
  localparam logic AXI_WRITE [AXI_OPS] = '{1'b0, 1'b1, 1'b0, 1'b0};
  localparam logic [11:0] AXI_ADDR [AXI_OPS] = '{12'h010, 12'h008, 12'h008, 12'h020};
  localparam logic [31:0] AXI_DATA [AXI_OPS] = '{32'h0, 32'h0000_0080, 32'h0, 32'h0};

  int cycle = 0;
  int released = -1;
  int unknowns = 0;
  int idle_unknown = 0;
  int reported = 0;
  logic start_unknown;

  // agent state
  int block_index = 0;
  int line_index = 0;
  int lookup_index [2] = '{0, 0};
  logic [1:0] lookup_wait = 2'b00;
  int misses_to_serve [2] = '{0, 0};
  int hits = 0;
  int miss_count = 0;
  int dropped = 0;
  int bpu_lines = 0;
  int ren_uops = 0;
  int dec_rows = 0;
  logic snoop_sent = 1'b0;
  logic snoop_done = 1'b0;
  int axi_index = 0;
  logic axi_response_wait = 1'b0;
  int axi_done = 0;

  // clock
  always #(PERIOD_NS / 2.0) clk = ~clk;

  // known inputs from time zero
  initial begin
    rst_n = 1'b0;
    s_axi_aresetn = 1'b0;
    aclk_en = 1'b1;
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
    lkp_valid = '0;
    lkp_addr = '0;
    lkp_tag = '0;
    snp_valid = 1'b0;
    snp_page = '0;
    dec_valid = 1'b0;
    dec_stream = 1'b0;
    dec_last = 1'b0;
    dec_uop = '0;
    dec_uop_valid = '0;
    ren_ready = 1'b1;
    icb_in = '0;
    s_axi_awvalid = 1'b0;
    s_axi_awaddr = '0;
    s_axi_wvalid = 1'b0;
    s_axi_wdata = '0;
    s_axi_wstrb = '0;
    s_axi_bready = 1'b0;
    s_axi_arvalid = 1'b0;
    s_axi_araddr = '0;
    s_axi_rready = 1'b0;
    void'($urandom(7));
  end

  task automatic unknown(input string name, input logic [1023:0] value);
    unknowns++;
    if (reported < REPORT_LIMIT) begin
      reported++;
      $display("cycle %0d: %s is unknown (%b)", cycle, name, value[31:0]);
    end
  endtask

  // every output that steers a receiver
  task automatic check_outputs();
    if ($isunknown(evict_ready)) unknown("evict_ready", evict_ready);
    if ($isunknown(snp_ready)) unknown("snp_ready", snp_ready);
    if ($isunknown(dec_ready)) unknown("dec_ready", dec_ready);
    if ($isunknown(ren_valid)) unknown("ren_valid", ren_valid);
    for (int i = 0; i < REN_UOPS; i++) begin
      if (ren_valid[i] === 1'b1 && $isunknown(ren_stream[i])) unknown($sformatf("ren_stream[%0d]", i), ren_stream);
    end
    for (int n = 0; n < 2; n++) begin
      if ($isunknown(lkp_ready[n])) unknown($sformatf("lkp%0d_ready", n), lkp_ready[n]);
      if ($isunknown(resp_valid[n])) unknown($sformatf("lkp%0d_resp_valid", n), resp_valid[n]);
      if ($isunknown(bpu_valid[n])) unknown($sformatf("bpu%0d_valid", n), bpu_valid[n]);
      if (resp_valid[n] === 1'b1) begin
        if ($isunknown(resp_kind[n])) unknown($sformatf("lkp%0d_resp_kind", n), resp_kind[n]);
      end else if ($isunknown(resp_kind[n])) begin
        idle_unknown++;
      end
      if (bpu_valid[n] === 1'b1) begin
        if ($isunknown(bpu_stream[n])) unknown($sformatf("bpu%0d_stream", n), bpu_stream[n]);
        if ($isunknown(bpu_pos[n])) unknown($sformatf("bpu%0d_pos", n), bpu_pos[n]);
        if ($isunknown(bpu_last[n])) unknown($sformatf("bpu%0d_last", n), bpu_last[n]);
      end else if ($isunknown({bpu_stream[n], bpu_pos[n], bpu_last[n]})) begin
        idle_unknown++;
      end
    end
    if ($isunknown(s_axi_awready)) unknown("s_axi_awready", s_axi_awready);
    if ($isunknown(s_axi_wready)) unknown("s_axi_wready", s_axi_wready);
    if ($isunknown(s_axi_bvalid)) unknown("s_axi_bvalid", s_axi_bvalid);
    if ($isunknown(s_axi_bresp)) unknown("s_axi_bresp", s_axi_bresp);
    if ($isunknown(s_axi_arready)) unknown("s_axi_arready", s_axi_arready);
    if ($isunknown(s_axi_rvalid)) unknown("s_axi_rvalid", s_axi_rvalid);
    if ($isunknown(s_axi_rresp)) unknown("s_axi_rresp", s_axi_rresp);
  endtask

  // outputs mid-cycle, then the inputs of the next cycle
  always @(negedge clk) begin
    if (cycle == 1) begin
      start_unknown = icb_out === {544{1'bx}};
    end
    if (cycle >= 2 && $isunknown(icb_out)) unknown("icb_out", icb_out);
    if (released >= 0 && cycle > released) check_outputs();

    aclk_en <= !aclk_en;
    rst_n <= (cycle >= RESET_CYCLES);
    s_axi_aresetn <= (cycle >= RESET_CYCLES);
    for (int i = 0; i < 17; i++) icb_in[32*i +: 32] <= $urandom();
    ren_ready <= (cycle % 11) != 5 && (cycle % 11) != 6;
  end

  // handshakes at the edge, and the agents' next moves
  always @(posedge clk) begin
    logic aclk_edge;
    cycle++;
    aclk_edge = aclk_en;
    if (released < 0 && rst_n && s_axi_aresetn) released = cycle;

    if (released >= 0) begin
      // eviction link
      if (evict_valid && evict_ready === 1'b1) begin
        if (evict_last) begin
          block_index++;
          line_index = 0;
        end else begin
          line_index++;
        end
        evict_valid <= 1'b0;
      end else if (!evict_valid && block_index < BLOCKS && (block_index < 4 || snoop_done)) begin
        evict_valid <= 1'b1;
        evict_addr <= BLOCK_ADDR[block_index];
        for (int i = 0; i < LINE_W / 32; i++) evict_slot[32*i +: 32] <= $urandom();
        evict_kind <= 12'h555;
        evict_br <= {$urandom(), $urandom()};
        evict_pos <= 2'(line_index);
        evict_last <= (line_index == BLOCK_LINES[block_index] - 1);
        evict_cross <= 1'b0;
      end

      // lookups, one at a time on each stream
      for (int n = 0; n < 2; n++) begin
        if (lkp_valid[n] && lkp_ready[n] === 1'b1) begin
          lkp_valid[n] <= 1'b0;
          lookup_wait[n] = 1'b1;
        end else if (!lkp_valid[n] && !lookup_wait[n] && lookup_index[n] < LOOKUPS
                     && block_index >= 4 && cycle > 60 && (lookup_index[n] < 3 || snoop_done)) begin
          lkp_valid[n] <= 1'b1;
          lkp_addr[n] <= LOOKUP_ADDR[n][lookup_index[n]];
          lkp_tag[n] <= LTAG_W'(lookup_index[n]);
        end
        if (resp_valid[n] === 1'b1) begin
          lookup_wait[n] = 1'b0;
          lookup_index[n]++;
          case (resp_kind[n])
            RESP_HIT: hits++;
            RESP_MISS: begin
              miss_count++;
              misses_to_serve[n]++;
            end
            default: dropped++;
          endcase
        end
        if (bpu_valid[n] === 1'b1) bpu_lines++;
      end
      if (ren_ready) begin
        for (int i = 0; i < REN_UOPS; i++) ren_uops += (ren_valid[i] === 1'b1);
      end

      // decoder rows for misses
      if (dec_valid && dec_ready === 1'b1) begin
        dec_valid <= 1'b0;
        dec_rows++;
      end else if (!dec_valid) begin
        for (int n = 0; n < 2; n++) begin
          if (misses_to_serve[n] > 0 && !dec_valid) begin
            misses_to_serve[n]--;
            dec_valid <= 1'b1;
            dec_stream <= 1'(n);
            dec_last <= 1'b1;
            for (int i = 0; i < ROW_DATA_W / 32; i++) dec_uop[32*i +: 32] <= $urandom();
            dec_uop_valid <= 6'b000111;
            break;
          end
        end
      end

      // one snoop once the first lookups are answered
      if (snp_valid && snp_ready === 1'b1) begin
        snp_valid <= 1'b0;
        snoop_sent = 1'b1;
      end else if (!snoop_sent && !snp_valid && lookup_index[0] >= 3 && lookup_index[1] >= 3) begin
        snp_valid <= 1'b1;
        snp_page <= BLOCK_ADDR[3][47:12];
      end
      if (snoop_sent && !snoop_done && snp_ready === 1'b1) snoop_done = 1'b1;

      // register accesses, only after aclk edges
      if (aclk_edge) begin
        if (axi_index < AXI_OPS && AXI_WRITE[axi_index]) begin
          if (s_axi_awvalid && s_axi_awready === 1'b1) s_axi_awvalid <= 1'b0;
          if (s_axi_wvalid && s_axi_wready === 1'b1) s_axi_wvalid <= 1'b0;
          if (s_axi_bready && s_axi_bvalid === 1'b1) begin
            s_axi_bready <= 1'b0;
            axi_response_wait = 1'b0;
            axi_index++;
            axi_done++;
          end
        end else if (axi_index < AXI_OPS) begin
          if (s_axi_arvalid && s_axi_arready === 1'b1) s_axi_arvalid <= 1'b0;
          if (s_axi_rready && s_axi_rvalid === 1'b1) begin
            s_axi_rready <= 1'b0;
            axi_response_wait = 1'b0;
            axi_index++;
            axi_done++;
          end
        end
        if (axi_index < AXI_OPS && !axi_response_wait && cycle > released + 4
            && (axi_index < 1 || snoop_done)) begin
          axi_response_wait = 1'b1;
          if (AXI_WRITE[axi_index]) begin
            s_axi_awvalid <= 1'b1;
            s_axi_awaddr <= AXI_ADDR[axi_index];
            s_axi_wvalid <= 1'b1;
            s_axi_wdata <= AXI_DATA[axi_index];
            s_axi_wstrb <= 4'h1;
            s_axi_bready <= 1'b1;
          end else begin
            s_axi_arvalid <= 1'b1;
            s_axi_araddr <= AXI_ADDR[axi_index];
            s_axi_rready <= 1'b1;
          end
        end
      end
    end

    if (cycle == RUN_CYCLES) finish();
  end

  task automatic finish();
    string traffic;
    logic enough;
    traffic = $sformatf("%0d blocks, %0d lookups (%0d hit, %0d miss, %0d dropped), %0d records, %0d micro-ops, %0d decoder rows, snoop %0s, %0d register accesses",
                        block_index, lookup_index[0] + lookup_index[1], hits, miss_count, dropped, bpu_lines,
                        ren_uops, dec_rows, snoop_done ? "done" : "not done", axi_done);
    $display("traffic: %s", traffic);
    $display("note: response kind or record fields unknown while their valid was low, %0d times", idle_unknown);
    enough = block_index == BLOCKS && lookup_index[0] == LOOKUPS && lookup_index[1] == LOOKUPS && hits > 0
             && miss_count > 0 && bpu_lines > 0 && ren_uops > 0 && snoop_done && axi_done == AXI_OPS;
    if (!start_unknown) begin
      $display("XCHECK FAIL: the registers did not start unknown, so the check proves nothing");
      $error("xcheck");
    end else if (unknowns > 0) begin
      $display("XCHECK FAIL: %0d unknown control outputs in %0d cycles after reset", unknowns, cycle - released);
      $error("xcheck");
    end else if (!enough) begin
      $display("XCHECK FAIL: the traffic did not complete");
      $error("xcheck");
    end else begin
      $display("XCHECK PASS: no unknown control output in %0d cycles after reset", cycle - released);
    end
    $finish;
  endtask

endmodule
