module uoc2_lookup_in
  import uoc2_pkg::*;
(
  input  logic clk,
  input  logic rst,
  input  logic rst_n,
  input  logic ports_open,

  // stream ports, index = stream
  input  logic [1:0] lkp_valid,
  output logic [1:0] lkp_ready,
  input  logic [1:0][ADDR_W-1:0] lkp_addr,
  input  logic [1:0][LTAG_W-1:0] lkp_tag,
  output logic [1:0] lkp_resp_valid,
  output logic [1:0][1:0] lkp_resp_kind,
  output logic [1:0][LTAG_W-1:0] lkp_resp_tag,

  // issue at A, index = bank
  input  logic [1:0] a_ready,
  output logic [1:0] a_valid,
  output logic [1:0] a_stream,
  output logic [1:0][ADDR_W-1:0] a_addr,
  output logic [1:0][LTAG_W-1:0] a_ltag,
  output logic [1:0][SEQ_W-1:0] a_seq,
  output logic [1:0] a_drop,

  // order scoreboard, index = stream
  output logic [1:0] sb_issue,
  output logic [1:0][SEQ_W-1:0] sb_issue_seq,
  input  logic [1:0][1:0] sb_ahead_busy,

  // results at T, index = bank
  input  logic [1:0] t_resp_valid,
  input  logic [1:0] t_resp_stream,
  input  logic [1:0][1:0] t_resp_kind,
  input  logic [1:0][LTAG_W-1:0] t_resp_ltag,

  // miss recovery, index = stream
  output logic [1:0] miss_wait,
  input  logic [1:0] dec_last_acc,

  // counter events, index = stream
  output logic [1:0] ev_hit,
  output logic [1:0] ev_miss
);

  // lookup register, entry 0 is the oldest
  logic [1:0] head_valid;
  logic [1:0] tail_valid;
  logic [1:0][ADDR_W-1:0] head_addr;
  logic [1:0][ADDR_W-1:0] tail_addr;
  logic [1:0][LTAG_W-1:0] head_ltag;
  logic [1:0][LTAG_W-1:0] tail_ltag;
  logic [1:0] head_drop;
  logic [1:0] tail_drop;
  logic [1:0] ready_q;
  logic [1:0][SEQ_W-1:0] seq;
  logic [1:0] seq_busy_next;

  // head_valid without the heads that wait for their sequence number, a
  // register of its own so that the arbitration starts from a flop
  logic [1:0] head_go;
  logic [1:0] head_go_next;

  logic [1:0] push;
  logic [1:0] pop;
  logic [1:0] resp_miss;
  logic [1:0] miss_wait_q;
  logic [1:0] head_load;
  logic [1:0] head_valid_next;
  logic [1:0] tail_valid_next;
  logic [1:0] miss_wait_next;

  // arbitration, [stream][bank]
  logic [1:0][1:0] want;
  logic [1:0] head_bank;

  // responses, [stream][bank]
  logic [1:0][1:0] resp_sel;
  logic [1:0] resp_any;
  logic [1:0][1:0] resp_kind_next;
  logic [1:0][LTAG_W-1:0] resp_ltag_next;

  // The miss of the registered response closes the port and drops the younger
  // lookups, so the tag compare at T reaches only the response registers.
  assign resp_miss[0] = lkp_resp_valid[0] && lkp_resp_kind[0] == RESP_MISS;
  assign resp_miss[1] = lkp_resp_valid[1] && lkp_resp_kind[1] == RESP_MISS;
  assign miss_wait = miss_wait_q | resp_miss;
  assign lkp_ready = ready_q & ~resp_miss & {2{ports_open}};

  // bank arbitration, stream 0 first
  always_comb begin
    for (int s = 0; s < 2; s++) begin
      head_bank[s] = addr_bank(head_addr[s]);
      want[s][0] = head_go[s] & !head_bank[s];
      want[s][1] = head_go[s] & head_bank[s];
    end
    for (int b = 0; b < 2; b++) begin
      a_valid[b] = want[0][b] | want[1][b];
      a_stream[b] = !want[0][b];
      a_addr[b] = want[0][b] ? head_addr[0] : head_addr[1];
      a_ltag[b] = want[0][b] ? head_ltag[0] : head_ltag[1];
      a_seq[b] = want[0][b] ? seq[0] : seq[1];
      a_drop[b] = want[0][b] ? (head_drop[0] | miss_wait[0]) : (head_drop[1] | miss_wait[1]);
    end
    pop[0] = head_go[0] & a_ready[head_bank[0]];
    pop[1] = head_go[1] & a_ready[head_bank[1]] & !want[0][head_bank[1]];
  end

  assign sb_issue = pop;
  assign sb_issue_seq = seq;

  // register occupancy
  always_comb begin
    for (int s = 0; s < 2; s++) begin
      push[s] = lkp_valid[s] & lkp_ready[s];
      head_load[s] = pop[s] | !head_valid[s];
      head_valid_next[s] = (head_valid[s] & !pop[s]) | tail_valid[s] | push[s];
      tail_valid_next[s] = pop[s] ? (tail_valid[s] & push[s]) : (tail_valid[s] | (head_valid[s] & push[s]));
      miss_wait_next[s] = miss_wait[s] & !dec_last_acc[s];
      // A head waits while the number after its own is still outstanding,
      // because misses and drops use numbers too and the allocator orders a
      // stream's numbers on a ring of eight. The wait is registered before
      // the number is released, so it may last one cycle longer than needed.
      seq_busy_next[s] = pop[s] ? sb_ahead_busy[s][1] : sb_ahead_busy[s][0];
      head_go_next[s] = head_valid_next[s] & !seq_busy_next[s];
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      head_valid <= '0;
      tail_valid <= '0;
      ready_q <= '0;
      miss_wait_q <= '0;
      seq <= '0;
      head_go <= '0;
    end else begin
      head_valid <= head_valid_next;
      tail_valid <= tail_valid_next;
      ready_q <= ~tail_valid_next & ~miss_wait_next;
      miss_wait_q <= miss_wait_next;
      head_go <= head_go_next;
      for (int s = 0; s < 2; s++) begin
        if (pop[s]) begin
          seq[s] <= seq[s] + 1'b1;
        end
      end
    end
  end

  // entries, a miss marks every entry of its stream
  always_ff @(posedge clk) begin
    for (int s = 0; s < 2; s++) begin
      if (head_load[s]) begin
        head_addr[s] <= tail_valid[s] ? tail_addr[s] : lkp_addr[s];
        head_ltag[s] <= tail_valid[s] ? tail_ltag[s] : lkp_tag[s];
        head_drop[s] <= (tail_valid[s] & tail_drop[s]) | resp_miss[s];
      end else begin
        head_drop[s] <= head_drop[s] | resp_miss[s];
      end
      if (push[s]) begin
        tail_addr[s] <= lkp_addr[s];
        tail_ltag[s] <= lkp_tag[s];
        tail_drop[s] <= resp_miss[s];
      end else begin
        tail_drop[s] <= tail_drop[s] | resp_miss[s];
      end
    end
  end

  // responses
  always_comb begin
    for (int s = 0; s < 2; s++) begin
      for (int b = 0; b < 2; b++) begin
        resp_sel[s][b] = t_resp_valid[b] & (t_resp_stream[b] == s[0]);
      end
      resp_any[s] = resp_sel[s][0] | resp_sel[s][1];
      resp_kind_next[s] = resp_sel[s][0] ? t_resp_kind[0] : t_resp_kind[1];
      resp_ltag_next[s] = resp_sel[s][0] ? t_resp_ltag[0] : t_resp_ltag[1];
    end
  end

  // cleared from the first edge that samples rst_n low
  always_ff @(posedge clk) begin
    if (rst || !rst_n) begin
      lkp_resp_valid <= '0;
    end else begin
      lkp_resp_valid <= resp_any;
    end
  end

  always_ff @(posedge clk) begin
    for (int s = 0; s < 2; s++) begin
      if (resp_any[s]) begin
        lkp_resp_kind[s] <= resp_kind_next[s];
        lkp_resp_tag[s] <= resp_ltag_next[s];
      end
    end
  end

  always_comb begin
    for (int s = 0; s < 2; s++) begin
      ev_hit[s] = lkp_resp_valid[s] & (lkp_resp_kind[s] == RESP_HIT);
      ev_miss[s] = lkp_resp_valid[s] & (lkp_resp_kind[s] == RESP_MISS);
    end
  end

  // one response per stream and cycle
  assert property (@(posedge clk) disable iff (rst || !ports_open) !(resp_sel[0][0] & resp_sel[0][1]));
  assert property (@(posedge clk) disable iff (rst || !ports_open) !(resp_sel[1][0] & resp_sel[1][1]));

  // a head that may go is a head
  assert property (@(posedge clk) disable iff (rst) (head_go & ~head_valid) == '0);

endmodule
