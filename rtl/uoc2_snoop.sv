module uoc2_snoop
  import uoc2_pkg::*;
(
  input  logic clk,
  input  logic rst,
  input  logic ports_open,

  input  logic snp_valid,
  output logic snp_ready,
  input  logic [PAGE_W-1:0] snp_page,

  // bank access, index = bank
  output logic [1:0] sn_tag_rd_req,
  output logic [1:0] sn_force,
  output logic [1:0][SET_W-1:0] sn_set,
  input  logic [1:0] sn_tag_rd_gnt,
  input  logic [1:0][2*256-1:0] tag_row,
  input  logic [1:0] tag_row_snp,

  // line state, index = bank
  output logic [1:0][SET_W-1:0] ls_s_set,
  input  logic [1:0][WAYS-1:0] ls_s_valid_next,
  output logic [1:0][SETS-1:0] ls_s_sel,
  output logic [1:0][3:0][WAYS-1:0] ls_s_clr_mask,

  // walk in progress, for the fill unit
  output logic sn_active,
  output logic [PAGE_W-1:0] sn_page
);

  logic walking;
  logic accept;
  logic walk_done;
  logic [PAGE_W-1:0] page_q;
  logic [PAGE_W-1:0] page_before_q;

  // read side, index = bank
  logic [1:0][SET_W:0] read_set;
  logic [1:0] read_done;
  logic [1:0] missed;
  logic [1:0] row_due;
  logic [1:0][SET_W-1:0] row_set;
  tag_entry_t [1:0][WAYS-1:0] row_entry;

  // compare stage, index = bank
  logic [1:0][WAYS-1:0] row_head;
  logic [1:0][WAYS-1:0][WAY_W-1:0] row_next;
  logic [1:0][WAYS-1:0] row_last;
  logic [1:0][WAYS-1:0] clear_mask;

  assign snp_ready = ports_open && !walking;
  assign accept = snp_valid && snp_ready;
  assign sn_active = walking;
  assign sn_page = page_q;

  // the walk ends in the cycle that issues the last clear
  assign walk_done = read_done[0] && read_done[1] && !row_due[0] && !row_due[1];

  always_ff @(posedge clk) begin
    if (rst) begin
      walking <= 1'b0;
    end else if (accept) begin
      walking <= 1'b1;
    end else if (walk_done) begin
      walking <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (accept) begin
      page_q <= snp_page;
    end
  end

  // ready one cycle after acceptance, before the first row returns
  always_ff @(posedge clk) begin
    if (walking) begin
      page_before_q <= page_q - 1'b1;
    end
  end

  for (genvar b = 0; b < BANKS; b++) begin : g_bank

    // tag reads, forced after a refused cycle
    assign read_done[b] = read_set[b][SET_W];
    assign sn_tag_rd_req[b] = walking && !read_done[b];
    assign sn_force[b] = sn_tag_rd_req[b] && missed[b];
    assign sn_set[b] = read_set[b][SET_W-1:0];

    always_ff @(posedge clk) begin
      if (rst) begin
        read_set[b] <= '1;
        missed[b] <= 1'b0;
        row_due[b] <= 1'b0;
      end else begin
        if (accept) begin
          read_set[b] <= '0;
        end else if (sn_tag_rd_gnt[b]) begin
          read_set[b] <= read_set[b] + 1'b1;
        end
        missed[b] <= sn_tag_rd_req[b] && !sn_tag_rd_gnt[b];
        row_due[b] <= sn_tag_rd_gnt[b];
      end
    end

    always_ff @(posedge clk) begin
      if (sn_tag_rd_gnt[b]) begin
        row_set[b] <= sn_set[b];
      end
    end

    // page compare on the returned row
    assign row_entry[b] = tag_row[b];

    always_comb begin
      for (int w = 0; w < WAYS; w++) begin
        row_head[b][w] = row_hit(row_entry[b][w].head, row_entry[b][w].crosses, row_entry[b][w].tag[TAG_W-1:TAG_W-PAGE_W], page_q, page_before_q);
        row_next[b][w] = row_entry[b][w].next;
        row_last[b][w] = row_entry[b][w].last;
      end
    end

    // Every line of a matching block is cleared, if its head is valid in the
    // clear cycle. The mask is found as the row returns, on the valid bits
    // that the line state will hold then, and registered for the clear.
    assign ls_s_set[b] = row_set[b];

    always_comb begin
      clear_mask[b] = '0;
      for (int w = 0; w < WAYS; w++) begin
        if (row_head[b][w] && ls_s_valid_next[b][w]) begin
          clear_mask[b] = clear_mask[b] | block_ways(w[WAY_W-1:0], row_next[b], row_last[b]);
        end
      end
    end

    always_ff @(posedge clk) begin
      if (rst) begin
        ls_s_clr_mask[b] <= '0;
      end else begin
        for (int q = 0; q < 4; q++) begin
          ls_s_clr_mask[b][q] <= row_due[b] ? clear_mask[b] : '0;
        end
      end
    end

    always_ff @(posedge clk) begin
      for (int s = 0; s < SETS; s++) begin
        ls_s_sel[b][s] <= row_set[b] == s[SET_W-1:0];
      end
    end

  end

  function automatic logic row_hit(
    input logic head,
    input logic crosses,
    input logic [PAGE_W-1:0] entry_page,
    input logic [PAGE_W-1:0] page,
    input logic [PAGE_W-1:0] page_before
  );
    return head && (entry_page == page || (crosses && entry_page == page_before));
  endfunction

  function automatic logic [WAYS-1:0] block_ways(
    input logic [WAY_W-1:0] head,
    input logic [WAYS-1:0][WAY_W-1:0] next,
    input logic [WAYS-1:0] last
  );
    logic [WAYS-1:0] ways;
    logic [WAY_W-1:0] second;
    logic [WAY_W-1:0] third;
    second = next[head];
    third = next[second];
    ways = '0;
    ways[head] = 1'b1;
    if (!last[head]) begin
      ways[second] = 1'b1;
      if (!last[second]) begin
        ways[third] = 1'b1;
      end
    end
    return ways;
  endfunction

  // checks
  for (genvar b = 0; b < BANKS; b++) begin : g_check
    a_row_in_order: assert property (@(posedge clk) disable iff (rst || !ports_open) tag_row_snp[b] == row_due[b]);
    a_grant_requested: assert property (@(posedge clk) disable iff (rst || !ports_open) !sn_tag_rd_gnt[b] || sn_tag_rd_req[b]);
  end

endmodule
