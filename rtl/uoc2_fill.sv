module uoc2_fill
  import uoc2_pkg::*;
(
  input  logic clk,
  input  logic rst,
  input  logic ports_open,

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

  // configuration
  input  logic cfg_enable,
  input  logic [1:0][WAYS-1:0] cfg_mask,
  input  logic [1:0] cfg_clear,

  // bank access, index = bank
  output logic [1:0] fm_tag_rd_req,
  output logic [1:0] fm_tag_wr_req,
  output logic [1:0] fm_data_wr_req,
  output logic [1:0] fm_force,
  output logic [1:0][SET_W-1:0] fm_set,
  output logic [1:0][WAY_W-1:0] fm_way,
  output logic [1:0][2*256-1:0] fm_tag_wdata,
  output logic [1:0][1:0] fm_tag_wmask,
  output logic [1:0][LINE_W-1:0] fm_line,
  output logic [1:0][BR_W-1:0] fm_br,
  input  logic [1:0] fm_tag_rd_gnt,
  input  logic [1:0] fm_tag_wr_gnt,
  input  logic [1:0] fm_data_wr_gnt,
  input  logic [1:0][2*256-1:0] tag_row,
  input  logic [1:0] tag_row_fill,

  // ways held by lookups, index = bank
  input  logic [1:0][1:0] hold_valid,
  input  logic [1:0][1:0][SET_W-1:0] hold_set,
  input  logic [1:0][1:0][WAYS-1:0] hold_ways,

  // line state, index = bank
  output logic [1:0][SET_W-1:0] ls_f_set,
  input  logic [1:0][WAYS-1:0] ls_f_valid_next,
  input  logic [1:0][WAYS-2:0] ls_f_plru,
  output logic [1:0][SETS-1:0] ls_f_sel,
  output logic [1:0][WAYS-1:0] ls_f_clr_mask,
  output logic [1:0][3:0][WAYS-1:0] ls_f_set_mask,
  output logic [1:0] ls_f_set_keep,

  // fill buffer, searched by the pipes
  output logic fb_valid,
  output logic [ADDR_W-1:0] fb_addr,
  output logic [1:0] fb_lines,
  output logic [MAX_LINES-1:0][KIND_W-1:0] fb_kinds,
  output logic [MAX_LINES-1:0][LINE_W-1:0] fb_slots,
  output logic [MAX_LINES-1:0][BR_W-1:0] fb_br,
  input  logic [1:0] fb_busy,

  // snoop walk
  input  logic sn_active,
  input  logic [PAGE_W-1:0] sn_page,

  output logic ev_fill
);

  // Commit sequence of one block:
  //   RECEIVE     last line accepted and kept              -> TAG_READ
  //   RECEIVE     last line accepted and dropped           -> RECEIVE
  //   TAG_READ    tag read granted                         -> TAG_RETURN
  //   TAG_RETURN  row registered                           -> ANALYZE
  //   ANALYZE     valid head with the same tag and length  -> CLEAR
  //   ANALYZE     otherwise                                -> PICK
  //   PICK        last victim chosen                       -> CLEAR
  //   CLEAR       valid bits cleared                       -> SETTLE
  //   SETTLE      second cycle, no chosen way held         -> DATA_WRITE
  //   DATA_WRITE  last line written                        -> TAG_WRITE
  //   TAG_WRITE   tag write granted                        -> VALIDATE
  //   VALIDATE    valid bits set                           -> RELEASE
  //   any commit  block cancelled                          -> RELEASE
  //   RELEASE     no lookup uses the buffer                -> RECEIVE
  typedef enum logic [3:0] {
    RECEIVE,
    TAG_READ,
    TAG_RETURN,
    ANALYZE,
    PICK,
    CLEAR,
    SETTLE,
    DATA_WRITE,
    TAG_WRITE,
    VALIDATE,
    RELEASE
  } fill_state_t;

  localparam int FORCE_WAIT = 16;

  fill_state_t state;
  fill_state_t state_next;
  logic receive_q;
  logic commit;

  // eviction link
  logic accept;
  logic first_line;
  logic [1:0] expected_pos;
  logic pos_error;
  logic line_drop;
  logic [1:0] bank_drop;
  logic in_block;
  logic [1:0] line_count;
  logic line_valid_q;
  logic [1:0] line_pos_q;
  logic [LINE_W-1:0] line_slot_q;
  logic [KIND_W-1:0] line_kind_q;
  logic [LINE_W-1:0] packed_slots;
  logic [KIND_W-1:0] packed_kinds;

  // buffered block
  logic [ADDR_W-1:0] addr_q;
  logic cross_q;
  logic [1:0] lines_q;
  logic [MAX_LINES-1:0][LINE_W-1:0] slots_q;
  logic [MAX_LINES-1:0][KIND_W-1:0] kinds_q;
  logic [MAX_LINES-1:0][BR_W-1:0] br_q;
  logic fb_valid_q;
  logic bank_q;
  logic [SET_W-1:0] set_q;

  // cancellation
  logic cancel_q;
  logic block_cancel;
  logic block_snooped;
  logic [PAGE_W-1:0] snoop_before_q;
  logic snoop_settled_q;
  logic offer_check_q;
  logic offer_accepted_q;
  logic [PAGE_W-1:0] offer_page_q;
  logic offer_cross_q;
  logic port_hit;
  logic pending_q;

  // commit
  tag_entry_t [WAYS-1:0] row_in;
  tag_entry_t [WAYS-1:0] row_q;
  logic [WAYS-1:0] tag_match_q;
  logic [WAYS-1:0][WAYS-1:0] chain;
  logic [WAYS-1:0][WAYS-1:0] chain_q;
  logic [WAYS-1:0][1:0] chain_lines;
  logic [WAYS-1:0] old_match;
  logic [WAYS-1:0] old_mask;
  logic [WAYS-1:0] old_mask_q;
  logic old_single;
  logic [WAY_W-1:0] old_head;
  logic reuse;
  logic [MAX_LINES-1:0][WAY_W-1:0] ways_q;
  logic [WAYS-1:0] chosen_q;
  logic [WAYS-2:0] plru_q;
  logic [1:0] pick_index;
  logic [1:0] data_index;
  logic [WAYS-1:0] enabled;
  logic [WAYS-1:0] held;
  logic [WAYS-1:0] held_q;
  logic settling_q;
  logic [WAYS-1:0] valid_now;
  logic [WAYS-1:0] valid_now_q;
  logic [WAYS-1:0] candidates;
  logic [WAYS-1:0] free_ways;
  logic [WAY_W-1:0] victim;
  logic [WAYS-1:0] clear_mask;
  logic conflict;
  logic waiting;
  logic [4:0] wait_count;
  logic force_q;
  logic [WAY_W-1:0] write_way;
  tag_entry_t write_entry;

  function automatic logic [2:0] enabled_count(input logic [WAYS-1:0] mask);
    logic [2:0] count;
    count = '0;
    for (int w = 0; w < WAYS; w++) begin
      if (!mask[w] && count != 3'd3) begin
        count = count + 1'b1;
      end
    end
    return count;
  endfunction

  function automatic logic in_page(
    input logic [PAGE_W-1:0] page,
    input logic crosses,
    input logic [PAGE_W-1:0] snoop_page,
    input logic [PAGE_W-1:0] snoop_before
  );
    return page == snoop_page || (crosses && page == snoop_before);
  endfunction

  function automatic logic [WAY_W-1:0] lowest_way(input logic [WAYS-1:0] ways);
    logic [WAY_W-1:0] way;
    way = '0;
    for (int w = WAYS - 1; w >= 0; w--) begin
      if (ways[w]) begin
        way = w[WAY_W-1:0];
      end
    end
    return way;
  endfunction

  // pseudo-LRU walk that steps around sides with no candidate
  function automatic logic [WAY_W-1:0] plru_victim(
    input logic [WAYS-2:0] tree,
    input logic [WAYS-1:0] ways
  );
    logic upper;
    logic middle;
    logic lower;
    logic [3:0] half;
    logic [1:0] pair;
    upper = tree[0] ? (ways[7:4] != '0) : (ways[3:0] == '0);
    half = upper ? ways[7:4] : ways[3:0];
    middle = (upper ? tree[2] : tree[1]) ? (half[3:2] != '0) : (half[1:0] == '0);
    pair = middle ? half[3:2] : half[1:0];
    lower = tree[3 + {upper, middle}] ? pair[1] : !pair[0];
    return {upper, middle, lower};
  endfunction

  function automatic logic [WAYS-2:0] plru_touch(
    input logic [WAYS-2:0] tree,
    input logic [WAY_W-1:0] way
  );
    logic [WAYS-2:0] result;
    result = tree;
    result[0] = !way[2];
    if (way[2]) begin
      result[2] = !way[1];
    end else begin
      result[1] = !way[1];
    end
    for (int k = 0; k < 4; k++) begin
      if (way[2:1] == k[1:0]) begin
        result[3+k] = !way[0];
      end
    end
    return result;
  endfunction

  assign commit = state != RECEIVE && state != RELEASE;
  assign bank_q = addr_q[5];
  assign set_q = addr_q[11:6];

  // Accepted lines are registered as they arrive and packed in the next
  // cycle. The pipes read the buffered slots at R at the earliest, two
  // cycles after a lookup could first match the block.
  always_ff @(posedge clk) begin
    if (rst) begin
      line_valid_q <= 1'b0;
    end else begin
      line_valid_q <= accept;
    end
  end

  always_ff @(posedge clk) begin
    if (accept) begin
      line_pos_q <= evict_pos;
      line_slot_q <= evict_slot;
      line_kind_q <= evict_kind;
    end
  end

  // slot packing
  always_comb begin
    logic [2:0] filled;
    packed_slots = '0;
    packed_kinds = '0;
    filled = '0;
    for (int i = 0; i < SLOTS; i++) begin
      if (line_kind_q[2*i +: 2] != KIND_EMPTY) begin
        for (int j = 0; j < SLOTS; j++) begin
          if (filled == j[2:0]) begin
            packed_slots[SLOT_W*j +: SLOT_W] = line_slot_q[SLOT_W*i +: SLOT_W];
            packed_kinds[2*j +: 2] = line_kind_q[2*i +: 2];
          end
        end
        filled = filled + 1'b1;
      end
    end
  end

  // line acceptance
  assign evict_ready = ports_open && receive_q;
  assign accept = evict_valid && evict_ready;
  assign first_line = !in_block;
  assign expected_pos = first_line ? 2'd0 : line_count;
  assign pos_error = evict_pos != expected_pos || evict_pos == 2'd3 || (evict_pos == 2'd2 && !evict_last);

  // both banks checked before the late address bit selects one
  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      bank_drop[b] = {1'b0, evict_pos} >= enabled_count(cfg_mask[b]) || cfg_clear[b];
    end
  end

  assign line_drop = (first_line ? pending_q || (port_hit && !offer_accepted_q) : block_cancel)
      || pos_error
      || bank_drop[evict_addr[5]]
      || !cfg_enable;

  always_ff @(posedge clk) begin
    if (rst) begin
      in_block <= 1'b0;
      line_count <= '0;
    end else if (accept) begin
      in_block <= !evict_last;
      if (expected_pos != 2'd3) begin
        line_count <= expected_pos + 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (accept && first_line) begin
      addr_q <= evict_addr;
      cross_q <= evict_cross;
    end
  end

  always_ff @(posedge clk) begin
    if (accept && evict_last) begin
      lines_q <= evict_pos + 1'b1;
    end
  end

  for (genvar i = 0; i < MAX_LINES; i++) begin : g_entry
    always_ff @(posedge clk) begin
      if (line_valid_q && line_pos_q == i) begin
        slots_q[i] <= packed_slots;
        kinds_q[i] <= packed_kinds;
      end
    end

    always_ff @(posedge clk) begin
      if (accept && evict_pos == i) begin
        br_q[i] <= evict_br;
      end
    end
  end

  // snoop compare on the buffered block and on the eviction port
  always_ff @(posedge clk) begin
    snoop_before_q <= sn_page - 1'b1;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      snoop_settled_q <= 1'b0;
    end else begin
      snoop_settled_q <= sn_active;
    end
  end

  // The page before is ready one cycle into the walk. A block that sets its
  // valid bits in that cycle has its tag row written already, so the walk
  // still finds it.
  assign block_snooped = sn_active && in_page(addr_q[ADDR_W-1:12], cross_q && snoop_settled_q, sn_page, snoop_before_q);
  assign port_hit = offer_check_q && in_page(offer_page_q, offer_cross_q, sn_page, snoop_before_q);

  assign block_cancel = cancel_q
      || block_snooped
      || (port_hit && offer_accepted_q)
      || !cfg_enable
      || cfg_clear[bank_q];

  always_ff @(posedge clk) begin
    if (rst) begin
      offer_check_q <= 1'b0;
      offer_accepted_q <= 1'b0;
      pending_q <= 1'b0;
    end else begin
      offer_check_q <= evict_valid && sn_active;
      offer_accepted_q <= accept;
      if (accept && first_line) begin
        pending_q <= 1'b0;
      end else if (port_hit && !offer_accepted_q) begin
        pending_q <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (evict_valid && sn_active) begin
      offer_page_q <= evict_addr[ADDR_W-1:12];
      offer_cross_q <= evict_cross;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      cancel_q <= 1'b0;
    end else if (accept) begin
      cancel_q <= line_drop;
    end else if (in_block || commit) begin
      cancel_q <= block_cancel;
    end else begin
      cancel_q <= 1'b0;
    end
  end

  // state machine
  always_comb begin
    state_next = state;
    case (state)
      RECEIVE: begin
        if (accept && evict_last && !line_drop) begin
          state_next = TAG_READ;
        end
      end
      TAG_READ: begin
        if (fm_tag_rd_gnt[bank_q]) begin
          state_next = TAG_RETURN;
        end
      end
      TAG_RETURN: begin
        state_next = ANALYZE;
      end
      ANALYZE: begin
        state_next = reuse ? CLEAR : PICK;
      end
      PICK: begin
        if (candidates != '0 && pick_index == lines_q - 1'b1) begin
          state_next = CLEAR;
        end
      end
      CLEAR: begin
        state_next = SETTLE;
      end
      SETTLE: begin
        if (settling_q && !conflict) begin
          state_next = DATA_WRITE;
        end
      end
      DATA_WRITE: begin
        if (fm_data_wr_gnt[bank_q] && data_index == lines_q - 1'b1) begin
          state_next = TAG_WRITE;
        end
      end
      TAG_WRITE: begin
        if (fm_tag_wr_gnt[bank_q]) begin
          state_next = VALIDATE;
        end
      end
      VALIDATE: begin
        state_next = RELEASE;
      end
      RELEASE: begin
        if (fb_busy == '0) begin
          state_next = RECEIVE;
        end
      end
      default: begin
        state_next = RELEASE;
      end
    endcase
    if (commit && block_cancel) begin
      state_next = RELEASE;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      state <= RECEIVE;
      receive_q <= 1'b1;
      fb_valid_q <= 1'b0;
    end else begin
      state <= state_next;
      receive_q <= state_next == RECEIVE;
      fb_valid_q <= state_next != RECEIVE && state_next != RELEASE;
    end
  end

  // fill buffer to the pipes
  assign fb_valid = fb_valid_q;
  assign fb_addr = addr_q;
  assign fb_lines = lines_q;
  assign fb_kinds = kinds_q;
  assign fb_slots = slots_q;
  assign fb_br = br_q;

  // set state of the bank
  // The valid bits of the set are registered from the line state's next
  // value. The set stays fixed from the first line to the end of the commit.
  assign enabled = ~cfg_mask[bank_q];
  assign valid_now = valid_now_q;

  always_ff @(posedge clk) begin
    valid_now_q <= ls_f_valid_next[bank_q];
  end

  always_comb begin
    held = '0;
    for (int h = 0; h < 2; h++) begin
      if (hold_valid[bank_q][h] && hold_set[bank_q][h] == set_q) begin
        held = held | hold_ways[bank_q][h];
      end
    end
  end

  // The commit works on the holds of the previous cycle, to keep the pipe
  // registers off the victim and state logic. A lookup that hit a chosen way
  // at T in the clear cycle is seen one cycle late, so the settle takes at
  // least two cycles. Holds on chosen ways only fall after that.
  always_ff @(posedge clk) begin
    held_q <= held;
    settling_q <= state == SETTLE;
  end

  // tag row, kept for the merged write
  assign row_in = tag_row[bank_q];

  always_ff @(posedge clk) begin
    if (state == TAG_RETURN) begin
      row_q <= row_in;
    end else if (state == DATA_WRITE && fm_data_wr_gnt[bank_q]) begin
      row_q[write_way] <= write_entry;
    end
  end

  always_ff @(posedge clk) begin
    if (state == TAG_RETURN) begin
      for (int w = 0; w < WAYS; w++) begin
        tag_match_q[w] <= row_in[w].head && row_in[w].tag == addr_tag(addr_q);
      end
    end
  end

  // blocks in the row
  always_comb begin
    for (int w = 0; w < WAYS; w++) begin
      logic [WAY_W-1:0] second;
      logic [WAY_W-1:0] third;
      second = row_q[w].next;
      third = row_q[second].next;
      chain[w] = '0;
      chain[w][w] = 1'b1;
      chain_lines[w] = 2'd1;
      if (!row_q[w].last) begin
        chain[w][second] = 1'b1;
        chain_lines[w] = 2'd2;
        if (!row_q[second].last) begin
          chain[w][third] = 1'b1;
          chain_lines[w] = 2'd3;
        end
      end
    end
  end

  assign old_match = tag_match_q & valid_now;
  assign old_single = old_match != '0 && (old_match & (old_match - 1'b1)) == '0;
  assign old_head = lowest_way(old_match);

  always_comb begin
    old_mask = '0;
    for (int w = 0; w < WAYS; w++) begin
      if (old_match[w]) begin
        old_mask = old_mask | chain[w];
      end
    end
  end

  assign reuse = old_single && chain_lines[old_head] == lines_q && (old_mask & ~enabled) == '0;

  // victim choice, one way a cycle
  assign candidates = enabled & ~held_q & ~chosen_q;
  assign free_ways = candidates & (~valid_now | old_mask_q);
  assign victim = free_ways != '0 ? lowest_way(free_ways) : plru_victim(plru_q, candidates);

  always_ff @(posedge clk) begin
    if (state == ANALYZE) begin
      chain_q <= chain;
      old_mask_q <= old_mask;
      plru_q <= ls_f_plru[bank_q];
      pick_index <= '0;
      if (reuse) begin
        chosen_q <= old_mask;
        ways_q[0] <= old_head;
        ways_q[1] <= row_q[old_head].next;
        ways_q[2] <= row_q[row_q[old_head].next].next;
      end else begin
        chosen_q <= '0;
      end
    end else if (state == PICK && candidates != '0) begin
      ways_q[pick_index] <= victim;
      chosen_q[victim] <= 1'b1;
      plru_q <= plru_touch(plru_q, victim);
      pick_index <= pick_index + 1'b1;
    end
  end

  // clear the chosen ways and every valid block that owns one
  always_comb begin
    clear_mask = chosen_q | old_mask_q;
    for (int w = 0; w < WAYS; w++) begin
      if (row_q[w].head && valid_now[w] && (chain_q[w] & chosen_q) != '0) begin
        clear_mask = clear_mask | chain_q[w];
      end
    end
  end

  assign conflict = (held_q & chosen_q) != '0;

  // line and tag writes
  always_ff @(posedge clk) begin
    if (state == SETTLE) begin
      data_index <= '0;
    end else if (state == DATA_WRITE && fm_data_wr_gnt[bank_q] && data_index != lines_q - 1'b1) begin
      data_index <= data_index + 1'b1;
    end
  end

  assign write_way = ways_q[data_index];

  always_comb begin
    write_entry = '0;
    write_entry.head = data_index == 2'd0;
    write_entry.tag = data_index == 2'd0 ? addr_tag(addr_q) : '0;
    write_entry.last = data_index == lines_q - 1'b1;
    if (!write_entry.last) begin
      write_entry.next = data_index == 2'd0 ? ways_q[1] : ways_q[2];
    end
    write_entry.pos = data_index;
    write_entry.kinds = kinds_q[data_index];
    write_entry.crosses = cross_q;
  end

  // forced fill after 16 cycles of waiting
  assign waiting = (state == TAG_READ && !fm_tag_rd_gnt[bank_q])
      || (state == PICK && candidates == '0)
      || (state == SETTLE && conflict)
      || (state == DATA_WRITE && !fm_data_wr_gnt[bank_q])
      || (state == TAG_WRITE && !fm_tag_wr_gnt[bank_q]);

  always_ff @(posedge clk) begin
    if (rst) begin
      wait_count <= '0;
      force_q <= 1'b0;
    end else begin
      if (!waiting) begin
        wait_count <= '0;
      end else if (wait_count != 5'(FORCE_WAIT)) begin
        wait_count <= wait_count + 1'b1;
      end
      // the same as a next state of RECEIVE or RELEASE, without the accept path
      if (!commit || state == VALIDATE || block_cancel) begin
        force_q <= 1'b0;
      end else if (waiting && wait_count == 5'(FORCE_WAIT - 1)) begin
        force_q <= 1'b1;
      end
    end
  end

  // bank outputs
  for (genvar b = 0; b < BANKS; b++) begin : g_bank
    assign fm_tag_rd_req[b] = state == TAG_READ && bank_q == b;
    assign fm_tag_wr_req[b] = state == TAG_WRITE && bank_q == b;
    assign fm_data_wr_req[b] = state == DATA_WRITE && bank_q == b;
    assign fm_force[b] = force_q && bank_q == b;
    assign fm_set[b] = set_q;
    assign fm_way[b] = write_way;
    assign fm_tag_wdata[b] = row_q;
    assign fm_tag_wmask[b] = {chosen_q[7:4] != '0, chosen_q[3:0] != '0};
    assign fm_line[b] = slots_q[data_index];
    assign fm_br[b] = br_q[data_index];
    assign ls_f_set[b] = set_q;
    assign ls_f_clr_mask[b] = state == CLEAR && bank_q == b ? clear_mask : '0;
    assign ls_f_set_keep[b] = state == VALIDATE && !block_cancel;

    always_ff @(posedge clk) begin
      for (int s = 0; s < SETS; s++) begin
        ls_f_sel[b][s] <= bank_q == b && set_q == s[SET_W-1:0];
      end
    end

    // Chosen ways are settled from the clear on. The copies follow them in
    // every cycle and the keep, late with the cancel, allows the set.
    always_ff @(posedge clk) begin
      if (rst) begin
        ls_f_set_mask[b] <= '0;
      end else begin
        for (int q = 0; q < 4; q++) begin
          ls_f_set_mask[b][q] <= bank_q == b ? chosen_q : '0;
        end
      end
    end
  end

  assign ev_fill = state == VALIDATE && !block_cancel;

  // checks
  a_buffer_in_commit: assert property (@(posedge clk) disable iff (rst || !ports_open) !fb_valid || commit);
  a_row_returned: assert property (@(posedge clk) disable iff (rst || !ports_open) state != TAG_RETURN || tag_row_fill[bank_q]);
  a_write_not_held: assert property (@(posedge clk) disable iff (rst || !ports_open) state != DATA_WRITE || !held[write_way]);
  a_ways_chosen: assert property (@(posedge clk) disable iff (rst || !ports_open) state != TAG_WRITE || $countones(chosen_q) == int'(lines_q));
  a_lines_counted: assert property (@(posedge clk) disable iff (rst || !ports_open) !commit || lines_q != 2'd0);

endmodule
