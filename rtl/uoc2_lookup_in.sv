module uoc2_lookup_in
  import uoc2_pkg::*;
(
  input  logic clk,
  input  logic rst,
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

endmodule
