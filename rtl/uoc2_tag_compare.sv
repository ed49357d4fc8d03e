module uoc2_tag_compare
  import uoc2_pkg::*;
(
  input  logic [2*256-1:0] row,
  input  logic [WAYS-1:0] valid,
  input  logic [TAG_W-1:0] tag,

  output logic hit,
  output logic [1:0] lines,
  output logic [MAX_LINES-1:0][WAY_W-1:0] ways,
  output logic [MAX_LINES-1:0][KIND_W-1:0] kinds
);

  tag_entry_t [WAYS-1:0] entry;

  // head match
  logic [WAYS-1:0] head_hit;

  // per way, as if it were the head
  logic [WAYS-1:0][WAYS-1:0] next1_hot;
  logic [WAYS-1:0][WAYS-1:0] next2_hot;
  logic [WAYS-1:0][WAY_W-1:0] next2_way;
  logic [WAYS-1:0] last1;
  logic [WAYS-1:0] valid1;
  logic [WAYS-1:0] valid2;
  logic [WAYS-1:0][KIND_W-1:0] kinds1;
  logic [WAYS-1:0][KIND_W-1:0] kinds2;
  logic [WAYS-1:0] complete;
  logic [WAYS-1:0][1:0] count;

  assign entry = row;

  always_comb begin
    for (int w = 0; w < WAYS; w++) begin
      head_hit[w] = valid[w] & entry[w].head & (entry[w].tag == tag);
      next1_hot[w] = '0;
      next1_hot[w][entry[w].next] = 1'b1;
    end
  end

  // Follow the chain from every way in parallel with the compare, so that
  // only the one-hot select below sits behind the tag match.
  always_comb begin
    for (int w = 0; w < WAYS; w++) begin
      next2_hot[w] = '0;
      next2_way[w] = '0;
      last1[w] = 1'b0;
      valid1[w] = 1'b0;
      valid2[w] = 1'b0;
      kinds1[w] = '0;
      kinds2[w] = '0;
      for (int v = 0; v < WAYS; v++) begin
        next2_hot[w] = next2_hot[w] | ({WAYS{next1_hot[w][v]}} & next1_hot[v]);
        next2_way[w] = next2_way[w] | ({WAY_W{next1_hot[w][v]}} & entry[v].next);
        last1[w] = last1[w] | (next1_hot[w][v] & entry[v].last);
        valid1[w] = valid1[w] | (next1_hot[w][v] & valid[v]);
        kinds1[w] = kinds1[w] | ({KIND_W{next1_hot[w][v]}} & entry[v].kinds);
      end
      for (int v = 0; v < WAYS; v++) begin
        valid2[w] = valid2[w] | (next2_hot[w][v] & valid[v]);
        kinds2[w] = kinds2[w] | ({KIND_W{next2_hot[w][v]}} & entry[v].kinds);
      end
    end
  end

  // line count and validity; a chain without a last flag ends at three lines
  always_comb begin
    for (int w = 0; w < WAYS; w++) begin
      complete[w] = entry[w].last | (valid1[w] & (last1[w] | valid2[w]));
      if (entry[w].last) begin
        count[w] = 2'd1;
      end else if (last1[w]) begin
        count[w] = 2'd2;
      end else begin
        count[w] = 2'd3;
      end
    end
  end

  // select by the one-hot head match
  always_comb begin
    hit = 1'b0;
    lines = '0;
    ways = '0;
    kinds = '0;
    for (int w = 0; w < WAYS; w++) begin
      hit = hit | (head_hit[w] & complete[w]);
      lines = lines | ({2{head_hit[w]}} & count[w]);
      ways[0] = ways[0] | ({WAY_W{head_hit[w]}} & WAY_W'(w));
      ways[1] = ways[1] | ({WAY_W{head_hit[w]}} & entry[w].next);
      ways[2] = ways[2] | ({WAY_W{head_hit[w]}} & next2_way[w]);
      kinds[0] = kinds[0] | ({KIND_W{head_hit[w]}} & entry[w].kinds);
      kinds[1] = kinds[1] | ({KIND_W{head_hit[w]}} & kinds1[w]);
      kinds[2] = kinds[2] | ({KIND_W{head_hit[w]}} & kinds2[w]);
    end
  end

endmodule
