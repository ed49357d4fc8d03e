module uoc2_queue
  import uoc2_pkg::*;
(
  input  logic clk,
  input  logic rst,
  input  logic ports_open,

  // lookup order, index = stream
  input  logic [1:0] sb_issue,
  input  logic [1:0][SEQ_W-1:0] sb_issue_seq,

  // lookups that end at T, index = bank
  input  logic [1:0] t_discard,
  input  logic [1:0] t_discard_stream,
  input  logic [1:0][SEQ_W-1:0] t_discard_seq,

  // row reservation, index = bank
  input  logic [1:0] res_req,
  input  logic [1:0] res_stream,
  input  logic [1:0][SEQ_W-1:0] res_seq,
  input  logic [1:0][1:0] res_lines,
  output logic [1:0] res_grant,
  output logic [1:0][ROW_W-1:0] res_row,

  // lines from the pipes, index = bank
  input  logic [1:0] w_valid,
  input  logic [1:0] w_stream,
  input  logic [1:0][ROW_W-1:0] w_row,
  input  logic [1:0][LINE_W-1:0] w_slots,
  input  logic [1:0][KIND_W-1:0] w_kinds,

  // legacy decoders
  input  logic dec_valid,
  output logic dec_ready,
  input  logic dec_stream,
  input  logic dec_last,
  input  logic [ROW_DATA_W-1:0] dec_uop,
  input  logic [SLOTS-1:0] dec_uop_valid,
  output logic [1:0] dec_last_acc,

  // rename
  output logic [REN_UOPS-1:0] ren_valid,
  output logic [REN_UOPS*UOP_W-1:0] ren_uop,
  output logic [REN_UOPS-1:0] ren_stream,
  input  logic ren_ready
);

endmodule
