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
  input  logic [1:0][WAYS-1:0] ls_f_valid,
  input  logic [1:0][WAYS-2:0] ls_f_plru,
  output logic [1:0] ls_f_clr,
  output logic [1:0][WAYS-1:0] ls_f_clr_mask,
  output logic [1:0] ls_f_setv,
  output logic [1:0][WAYS-1:0] ls_f_setv_mask,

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

endmodule
