module uoc2_unpack
  import uoc2_pkg::*;
(
  input  logic [LINE_W-1:0] slots,
  input  logic [KIND_W-1:0] kinds,
  output logic [ROW_DATA_W-1:0] uop,
  output logic [SLOTS-1:0] uop_valid,
  output logic [2:0] uop_count
);

  // micro-op built at every slot
  logic [SLOTS-1:0] is_op;
  logic [SLOTS-1:0][UOP_W-1:0] slot_uop;
  logic [SLOTS-1:0][2:0] slot_index;

  always_comb begin
    logic [2:0] ops;
    ops = '0;
    for (int p = 0; p < SLOTS; p++) begin
      logic [1:0] kind;
      logic [SLOT_W-1:0] slot;
      logic [SLOT_W-1:0] immediate;
      kind = kinds[2*p +: 2];
      slot = slots[SLOT_W*p +: SLOT_W];
      if (kind == KIND_LONG) begin
        if (p + 1 < SLOTS) begin
          immediate = slots[SLOT_W*(p+1) +: SLOT_W];
        end else begin
          immediate = '0;
        end
      end else begin
        immediate = {{32{slot[63]}}, slot[63:32]};
      end
      is_op[p] = (kind == KIND_PLAIN) || (kind == KIND_LONG);
      slot_uop[p] = {immediate, slot[31:0]};
      slot_index[p] = ops;
      ops = ops + 3'(is_op[p]);
    end
    uop_count = ops;
  end

  // entry j comes from a slot between j and 2j
  always_comb begin
    for (int j = 0; j < SLOTS; j++) begin
      logic [UOP_W-1:0] entry;
      entry = '0;
      for (int p = j; p < SLOTS && p <= 2 * j; p++) begin
        if (is_op[p] && (slot_index[p] == 3'(j))) begin
          entry = entry | slot_uop[p];
        end
      end
      uop[UOP_W*j +: UOP_W] = entry;
      uop_valid[j] = uop_count > 3'(j);
    end
  end

endmodule
