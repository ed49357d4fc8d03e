module uoc2_rowalloc
  import uoc2_pkg::*;
(
  input  logic clk,
  input  logic rst,
  input  logic ports_open,

  // lookup order, index = stream
  input  logic [1:0] sb_issue,
  input  logic [1:0][SEQ_W-1:0] sb_issue_seq,
  output logic [1:0][1:0] sb_ahead_busy,

  // lookups that end at T, index = bank
  input  logic [1:0] t_discard,
  input  logic [1:0] t_discard_stream,
  input  logic [1:0][SEQ_W-1:0] t_discard_seq,

  // pipe requests, index = bank
  input  logic [1:0] res_req,
  input  logic [1:0] res_stream,
  input  logic [1:0][SEQ_W-1:0] res_seq,
  input  logic [1:0][1:0] res_lines,
  output logic [1:0] res_grant,
  output logic [1:0][ROW_W-1:0] res_row,

  // decoder row waiting for a reservation
  input  logic dec_req,
  input  logic dec_stream,
  output logic dec_grant,
  output logic [ROW_W-1:0] dec_row,

  // rows released by the rename register
  input  logic release_idle,
  input  logic [1:0] release_count,
  input  logic [QUEUE_ROWS-1:0] release_rows,
  input  logic ren_ready,

  output logic [QUEUE_ROWS-1:0] row_reserved
);

  localparam int SEQS = 1 << SEQ_W;
  localparam int SUM_W = CNT_W + 2;
  localparam int FREE_W = QUEUE_ROWS < 7 ? 8 : QUEUE_ROWS + 1;

  localparam logic [1:0] WAIT_NONE = 2'd0;
  localparam logic [1:0] WAIT_PIPE0 = 2'd1;
  localparam logic [1:0] WAIT_PIPE1 = 2'd2;
  localparam logic [1:0] WAIT_DEC = 2'd3;

  function automatic logic [ROW_W-1:0] row_add(input logic [ROW_W-1:0] row, input logic [SUM_W-1:0] offset);
    logic [SUM_W:0] sum;
    sum = {{(SUM_W + 1 - ROW_W){1'b0}}, row} + {1'b0, offset};
    if (sum >= (SUM_W + 1)'(QUEUE_ROWS)) begin
      sum = sum - (SUM_W + 1)'(QUEUE_ROWS);
    end
    if (sum >= (SUM_W + 1)'(QUEUE_ROWS)) begin
      sum = sum - (SUM_W + 1)'(QUEUE_ROWS);
    end
    return sum[ROW_W-1:0];
  endfunction

  // order scoreboard
  logic [1:0][SEQS-1:0] outstanding;
  logic [1:0][SEQS-1:0] after_dec;
  logic [1:0][SEQ_W-1:0] issue_next;
  logic [1:0][SEQS-1:0] oldest;
  logic [1:0][SEQS-1:0] second;

  // eligibility, the second oldest may follow the other pipe in one cycle
  logic [1:0] pipe_eligible;
  logic [1:0] pipe_follows;
  logic dec_eligible;

  // Discards arrive a cycle after T and leave the scoreboard at the next
  // edge. A decoder row already counts them as gone, so that it is granted
  // in the same cycle as before the delay.
  logic [1:0][SEQS-1:0] leaving;

  always_comb begin
    leaving = '0;
    for (int b = 0; b < 2; b++) begin
      if (t_discard[b]) begin
        leaving[t_discard_stream[b]][t_discard_seq[b]] = 1'b1;
      end
    end
  end

  always_comb begin
    for (int b = 0; b < 2; b++) begin
      logic behind_dec;
      behind_dec = after_dec[res_stream[b]][res_seq[b]] && dec_req && (dec_stream == res_stream[b]);
      pipe_eligible[b] = oldest[res_stream[b]][res_seq[b]] && !behind_dec;
      pipe_follows[b] = second[res_stream[b]][res_seq[b]] && !behind_dec && res_req[1-b] && (res_stream[1-b] == res_stream[b]) && oldest[res_stream[b]][res_seq[1-b]];
    end
    dec_eligible = (outstanding[dec_stream] & ~after_dec[dec_stream] & ~leaving[dec_stream]) == '0;
  end

  // grant in age order
  logic [ROW_W-1:0] tail;
  logic [CNT_W-1:0] free_rows;
  logic [FREE_W-1:0] free_at_least;
  logic [1:0] waiting;
  logic [1:0] waiting_next;
  logic [2:0] want;
  logic [2:0][1:0] need;
  logic [2:0] grant;
  logic [2:0][SUM_W-1:0] offset;
  logic [SUM_W-1:0] used;

  assign want[0] = res_req[0] && pipe_eligible[0];
  assign want[1] = res_req[1] && pipe_eligible[1];
  assign want[2] = dec_req && dec_eligible;
  assign need[0] = res_lines[0];
  assign need[1] = res_lines[1];
  assign need[2] = 2'd1;

  // pipe 0 behind an older block of its stream in pipe 1 goes second
  logic follow0;
  logic follow1;

  assign follow0 = res_req[0] && pipe_follows[0];
  assign follow1 = res_req[1] && pipe_follows[1];

  // a requester's rows start after everything requested ahead of it; a requester that
  // does not fit blocks all behind it, because their offsets are larger
  logic [2:0] fits;
  logic [7:0] free_low;

  assign free_low = free_at_least[7:0];
  logic [2:0] refused;
  logic [2:0] rank_first;
  logic [2:0] rank_second;

  always_comb begin
    logic [2:0][1:0] order;
    logic [2:0] asks;
    logic [2:0][1:0] asks_rows;
    logic [2:0] sum;
    case (waiting)
      WAIT_PIPE1: order = {2'd2, 2'd0, 2'd1};
      WAIT_DEC: order = follow0 ? {2'd0, 2'd1, 2'd2} : {2'd1, 2'd0, 2'd2};
      WAIT_NONE, WAIT_PIPE0: order = follow0 ? {2'd2, 2'd0, 2'd1} : {2'd2, 2'd1, 2'd0};
    endcase
    asks[0] = want[0] || follow0;
    asks[1] = want[1] || follow1;
    asks[2] = want[2];
    for (int k = 0; k < 3; k++) begin
      asks_rows[k] = asks[k] ? need[k] : 2'd0;
    end
    offset = '0;
    sum = '0;
    rank_first = '0;
    rank_second = '0;
    for (int p = 0; p < 3; p++) begin
      for (int k = 0; k < 3; k++) begin
        if (order[p] == 2'(k)) begin
          offset[k] = SUM_W'(sum);
          if (p == 0) begin
            rank_first[k] = 1'b1;
          end
          if (p == 1) begin
            rank_second[k] = 1'b1;
          end
        end
      end
      for (int k = 0; k < 3; k++) begin
        if (order[p] == 2'(k)) begin
          sum = sum + 3'(asks_rows[k]);
        end
      end
    end
    for (int k = 0; k < 3; k++) begin
      fits[k] = free_low[offset[k][2:0] + 3'(need[k])];
      grant[k] = asks[k] && fits[k];
      refused[k] = asks[k] && !fits[k];
    end
    used = '0;
    for (int k = 0; k < 3; k++) begin
      if (grant[k]) begin
        used = used + SUM_W'(need[k]);
      end
    end
  end

  // the first refused requester in age order waits
  always_comb begin
    logic [2:0] first_refused;
    first_refused = refused & rank_first;
    if (first_refused == '0) begin
      first_refused = refused & rank_second;
    end
    if (first_refused == '0) begin
      first_refused = refused;
    end
    if (first_refused[0]) begin
      waiting_next = WAIT_PIPE0;
    end else if (first_refused[1]) begin
      waiting_next = WAIT_PIPE1;
    end else if (first_refused[2]) begin
      waiting_next = WAIT_DEC;
    end else begin
      waiting_next = WAIT_NONE;
    end
  end

  // tail and free count

  logic [7:0][ROW_W-1:0] tail_plus;

  always_comb begin
    for (int k = 0; k < 8; k++) begin
      tail_plus[k] = row_add(tail, SUM_W'(k));
    end
  end

  assign res_grant = grant[1:0];
  assign res_row[0] = tail_plus[offset[0][2:0]];
  assign res_row[1] = tail_plus[offset[1][2:0]];
  assign dec_grant = grant[2];
  assign dec_row = tail_plus[offset[2][2:0]];

  always_ff @(posedge clk) begin
    if (rst) begin
      tail <= '0;
      waiting <= WAIT_NONE;
    end else begin
      tail <= tail_plus[used[2:0]];
      waiting <= waiting_next;
    end
  end

  // Free rows are kept only as a thermometer, bit k set for at least k free
  // rows. A grant shifts it down by the rows used and a release up by the
  // rows freed. The count for a stalled rename register is found beforehand,
  // so the late ren_ready only selects at the register.
  logic [FREE_W-1:0] hold_at_least;
  logic [FREE_W-1:0] release_at_least;
  logic [FREE_W-1:0] stall_at_least;

  always_comb begin
    for (int k = 0; k < FREE_W; k++) begin
      hold_at_least[k] = 1'b0;
      for (int u = 0; u < 8; u++) begin
        if (used[2:0] == 3'(u) && k + u < FREE_W) begin
          hold_at_least[k] = free_at_least[k+u];
        end
      end
      release_at_least[k] = 1'b1;
      for (int r = 0; r < 4; r++) begin
        if (release_count == 2'(r) && k >= r) begin
          release_at_least[k] = hold_at_least[k-r];
        end
      end
    end
  end

  assign stall_at_least = release_idle ? release_at_least : hold_at_least;

  always_ff @(posedge clk) begin
    if (rst) begin
      for (int k = 0; k < FREE_W; k++) begin
        free_at_least[k] <= k <= QUEUE_ROWS;
      end
    end else begin
      free_at_least <= ren_ready ? release_at_least : stall_at_least;
    end
  end

  always_comb begin
    free_rows = '0;
    for (int k = 1; k < FREE_W; k++) begin
      free_rows = free_rows + CNT_W'(free_at_least[k]);
    end
  end

  // reserved rows, tail to tail + used - 1
  logic [QUEUE_ROWS-1:0] reserve_rows;
  logic [QUEUE_ROWS-1:0] kept_load;
  logic [QUEUE_ROWS-1:0] kept_stall;

  always_comb begin
    for (int r = 0; r < QUEUE_ROWS; r++) begin
      logic [ROW_W:0] distance;
      distance = (ROW_W + 1)'(r) - {1'b0, tail};
      if (r < int'(tail)) begin
        distance = distance + (ROW_W + 1)'(QUEUE_ROWS);
      end
      reserve_rows[r] = SUM_W'(distance) < used;
    end
  end

  assign kept_load = row_reserved & ~release_rows;
  assign kept_stall = release_idle ? kept_load : row_reserved;

  always_ff @(posedge clk) begin
    if (rst) begin
      row_reserved <= '0;
    end else begin
      row_reserved <= (ren_ready ? kept_load : kept_stall) | reserve_rows;
    end
  end

  // scoreboard update
  logic [1:0][SEQS-1:0] outstanding_next;
  logic [1:0][SEQ_W-1:0] issue_next_next;
  logic [1:0][SEQS-1:0] oldest_next;
  logic [1:0][SEQS-1:0] second_next;

  function automatic logic [SEQS-1:0] ring_down(input logic [SEQS-1:0] bits, input logic [SEQ_W-1:0] start);
    logic [SEQS-1:0] ring;
    for (int k = 0; k < SEQS; k++) begin
      ring[k] = bits[SEQ_W'(k) + start];
    end
    return ring;
  endfunction

  function automatic logic [SEQS-1:0] ring_up(input logic [SEQS-1:0] ring, input logic [SEQ_W-1:0] start);
    logic [SEQS-1:0] bits;
    for (int k = 0; k < SEQS; k++) begin
      bits[SEQ_W'(k) + start] = ring[k];
    end
    return bits;
  endfunction

  // oldest and second oldest, found on a ring that begins at start
  function automatic logic [1:0][SEQS-1:0] oldest_two(input logic [SEQS-1:0] bits, input logic [SEQ_W-1:0] start);
    logic [SEQS-1:0] ring;
    logic [1:0][SEQS-1:0] first;
    logic [1:0] found;
    ring = ring_down(bits, start);
    first = '0;
    found = '0;
    for (int k = 0; k < SEQS; k++) begin
      if (ring[k]) begin
        if (found == 2'd0) begin
          first[0][k] = 1'b1;
        end
        if (found == 2'd1) begin
          first[1][k] = 1'b1;
        end
        if (found != 2'd2) begin
          found = found + 2'd1;
        end
      end
    end
    first[0] = ring_up(first[0], start);
    first[1] = ring_up(first[1], start);
    return first;
  endfunction

  // The ring starts after the next number to issue, which is a register, and
  // an issue always lands in its youngest place. The discards come from the
  // tag compare, so the order is found for each pair of discards and they
  // select the result last.
  always_comb begin
    for (int s = 0; s < 2; s++) begin
      logic [SEQ_W-1:0] start;
      logic [SEQS-1:0] kept;
      logic [1:0][SEQS-1:0] ended;
      logic [3:0][1:0][SEQS-1:0] order;
      start = issue_next[s] + SEQ_W'(1);
      kept = outstanding[s];
      if (sb_issue[s]) begin
        kept[sb_issue_seq[s]] = 1'b1;
      end
      for (int b = 0; b < 2; b++) begin
        if (grant[b] && (res_stream[b] == s[0])) begin
          kept[res_seq[b]] = 1'b0;
        end
        ended[b] = '0;
        if (t_discard_stream[b] == s[0]) begin
          ended[b][t_discard_seq[b]] = 1'b1;
        end
      end
      for (int c = 0; c < 4; c++) begin
        order[c] = oldest_two(kept & ~(c[0] ? ended[0] : '0) & ~(c[1] ? ended[1] : '0), start);
      end
      issue_next_next[s] = sb_issue[s] ? sb_issue_seq[s] + SEQ_W'(1) : issue_next[s];
      outstanding_next[s] = kept & ~(t_discard[0] ? ended[0] : '0) & ~(t_discard[1] ? ended[1] : '0);
      oldest_next[s] = order[t_discard][0];
      second_next[s] = order[t_discard][1];
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      outstanding <= '0;
      oldest <= '0;
      second <= '0;
      after_dec <= '0;
      issue_next <= '0;
    end else begin
      outstanding <= outstanding_next;
      oldest <= oldest_next;
      second <= second_next;
      issue_next <= issue_next_next;
      for (int s = 0; s < 2; s++) begin
        for (int q = 0; q < SEQS; q++) begin
          if (dec_grant && (dec_stream == s[0])) begin
            after_dec[s][q] <= 1'b0;
          end else if (sb_issue[s] && (sb_issue_seq[s] == SEQ_W'(q))) begin
            after_dec[s][q] <= dec_req && (dec_stream == s[0]);
          end
        end
      end
    end
  end

  // numbers one and two after the next to issue
  always_comb begin
    for (int s = 0; s < 2; s++) begin
      sb_ahead_busy[s][0] = outstanding[s][issue_next[s] + SEQ_W'(1)];
      sb_ahead_busy[s][1] = outstanding[s][issue_next[s] + SEQ_W'(2)];
    end
  end

  // invariants
  logic [CNT_W:0] reserved_count;

  always_comb begin
    reserved_count = '0;
    for (int r = 0; r < QUEUE_ROWS; r++) begin
      reserved_count = reserved_count + (CNT_W + 1)'(row_reserved[r]);
    end
  end

  assert property (@(posedge clk) disable iff (rst || !ports_open) used <= SUM_W'(free_rows));
  assert property (@(posedge clk) disable iff (rst || !ports_open) free_at_least[0] && (free_at_least & (free_at_least + 1'b1)) == '0);
  assert property (@(posedge clk) disable iff (rst || !ports_open) !sb_issue[0] || (sb_issue_seq[0] == issue_next[0] && !outstanding[0][issue_next[0]]));
  assert property (@(posedge clk) disable iff (rst || !ports_open) !sb_issue[1] || (sb_issue_seq[1] == issue_next[1] && !outstanding[1][issue_next[1]]));
  assert property (@(posedge clk) disable iff (rst || !ports_open) (CNT_W + 1)'(free_rows) + reserved_count == (CNT_W + 1)'(QUEUE_ROWS));
  assert property (@(posedge clk) disable iff (rst || !ports_open) !(ren_ready || release_idle) || (release_rows & ~row_reserved) == '0);
  assert property (@(posedge clk) disable iff (rst || !ports_open) !(res_grant[0] && res_grant[1] && (res_stream[0] == res_stream[1])) || follow0 || follow1);

endmodule
