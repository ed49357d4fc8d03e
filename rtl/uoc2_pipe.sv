module uoc2_pipe
  import uoc2_pkg::*;
#(
  parameter bit BANK = 1'b0
) (
  input  logic clk,
  input  logic rst,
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

endmodule
