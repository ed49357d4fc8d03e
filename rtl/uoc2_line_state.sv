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

  // Pseudo-LRU tree per set. Every bit names the side that holds the next
  // victim, 0 for the lower ways and 1 for the upper ways.
  //   bit 0      ways 0-3 against ways 4-7
  //   bit 1      ways 0-1 against ways 2-3
  //   bit 2      ways 4-5 against ways 6-7
  //   bit 3+k    way 2k against way 2k+1 (k = 0..3)
  // The victim is {bit 0, bit 1+v2, bit 3+2*v2+v1}, read from the root down.
  // A touch points the three bits on the path of a way away from it. A touch
  // and a valid-bit set by the fill both mark their ways most recently used,
  // the touch first and then the filled ways in increasing order.

  logic [SETS-1:0][WAYS-1:0] valid;
  logic [SETS-1:0][WAYS-1:0] valid_next;
  logic [SETS-1:0][WAYS-2:0] plru;
  logic [SETS-1:0][WAYS-2:0] plru_next;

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

  // read ports
  assign t_valid = valid[t_set];
  assign f_valid = valid[f_set];
  assign f_plru = plru[f_set];
  assign s_valid = valid[s_set];

  // valid bits, clears win over the set
  always_comb begin
    for (int s = 0; s < SETS; s++) begin
      valid_next[s] = valid[s];
      if (f_setv && f_set == s[SET_W-1:0]) begin
        valid_next[s] = valid_next[s] | f_setv_mask;
      end
      if (f_clr && f_set == s[SET_W-1:0]) begin
        valid_next[s] = valid_next[s] & ~f_clr_mask;
      end
      if (s_clr && s_clr_set == s[SET_W-1:0]) begin
        valid_next[s] = valid_next[s] & ~s_clr_mask;
      end
      if (clear_all) begin
        valid_next[s] = '0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      valid <= '0;
    end else begin
      valid <= valid_next;
    end
  end

  // replacement state
  always_comb begin
    for (int s = 0; s < SETS; s++) begin
      plru_next[s] = plru[s];
      if (touch && touch_set == s[SET_W-1:0]) begin
        plru_next[s] = plru_touch(plru_next[s], touch_way);
      end
      for (int w = 0; w < WAYS; w++) begin
        if (f_setv && f_set == s[SET_W-1:0] && f_setv_mask[w]) begin
          plru_next[s] = plru_touch(plru_next[s], w[WAY_W-1:0]);
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      plru <= '0;
    end else begin
      plru <= plru_next;
    end
  end

endmodule
