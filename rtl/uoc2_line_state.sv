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

  // fill, requests registered with one mask copy per quarter of the sets
  input  logic [SET_W-1:0] f_set,
  output logic [WAYS-1:0] f_valid_next,
  output logic [WAYS-2:0] f_plru,
  input  logic [SETS-1:0] f_sel,
  input  logic [WAYS-1:0] f_clr_mask,
  input  logic [3:0][WAYS-1:0] f_set_mask,
  input  logic f_set_keep,

  // snoop
  input  logic [SET_W-1:0] s_set,
  output logic [WAYS-1:0] s_valid_next,
  input  logic [SETS-1:0] s_sel,
  input  logic [3:0][WAYS-1:0] s_clr_mask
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

  // The fill and the snoop hand in a registered one-hot set select and
  // registered masks, so a set decode and a mask bit each reach 16 sets at
  // most. The clear masks are zero outside the cycle of their clear. The
  // fill's set mask needs its keep, which is late with the cancel.
  logic [3:0][WAYS-1:0] set_mask;

  for (genvar q = 0; q < 4; q++) begin : g_quarter
    assign set_mask[q] = f_set_mask[q] & {WAYS{f_set_keep}};
  end

  function automatic logic [WAYS-1:0] updated(
    input logic [WAYS-1:0] bits,
    input logic fill,
    input logic snoop,
    input logic [WAYS-1:0] fill_set,
    input logic [WAYS-1:0] fill_clear,
    input logic [WAYS-1:0] snoop_clear,
    input logic clear
  );
    logic [WAYS-1:0] result;
    result = bits;
    if (fill) begin
      result = (result | fill_set) & ~fill_clear;
    end
    if (snoop) begin
      result = result & ~snoop_clear;
    end
    if (clear) begin
      result = '0;
    end
    return result;
  endfunction

  // read ports, the fill and snoop see the bits of the next cycle
  assign t_valid = valid[t_set];
  assign f_plru = plru[f_set];
  assign f_valid_next = updated(valid[f_set], f_sel[f_set], s_sel[f_set], set_mask[0], f_clr_mask, s_clr_mask[0], clear_all);
  assign s_valid_next = updated(valid[s_set], f_sel[s_set], s_sel[s_set], set_mask[0], f_clr_mask, s_clr_mask[0], clear_all);

  // valid bits, clears win over the set
  always_comb begin
    for (int s = 0; s < SETS; s++) begin
      valid_next[s] = updated(valid[s], f_sel[s], s_sel[s], set_mask[s/16], f_clr_mask, s_clr_mask[s/16], clear_all);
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
        if (f_sel[s] && set_mask[s/16][w]) begin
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
