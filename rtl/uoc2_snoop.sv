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
  input  logic [1:0][WAYS-1:0] ls_s_valid,
  output logic [1:0] ls_s_clr,
  output logic [1:0][SET_W-1:0] ls_s_clr_set,
  output logic [1:0][WAYS-1:0] ls_s_clr_mask,

  // walk in progress, for the fill unit
  output logic sn_active,
  output logic [PAGE_W-1:0] sn_page
);

endmodule
