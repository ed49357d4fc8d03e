module uoc2_line_state
  import uoc2_pkg::*;
(
  input  logic clk,
  input  logic rst,
  input  logic clear_all,

  // lookup compare and replacement update
  input  logic [SET_W-1:0] t_set,
  output logic [WAYS-1:0] t_valid,
  input  logic touch,
  input  logic [SET_W-1:0] touch_set,
  input  logic [WAY_W-1:0] touch_way,

  // fill
  input  logic [SET_W-1:0] f_set,
  output logic [WAYS-1:0] f_valid,
  output logic [WAYS-2:0] f_plru,
  input  logic f_clr,
  input  logic [WAYS-1:0] f_clr_mask,
  input  logic f_setv,
  input  logic [WAYS-1:0] f_setv_mask,

  // snoop
  input  logic [SET_W-1:0] s_set,
  output logic [WAYS-1:0] s_valid,
  input  logic s_clr,
  input  logic [SET_W-1:0] s_clr_set,
  input  logic [WAYS-1:0] s_clr_mask
);

endmodule
