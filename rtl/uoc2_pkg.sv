package uoc2_pkg;

  // sizing
  localparam int QUEUE_ROWS = 5;
  localparam int ROW_W = $clog2(QUEUE_ROWS);
  localparam int CNT_W = $clog2(QUEUE_ROWS + 1);

  // store geometry
  localparam int BANKS = 2;
  localparam int SETS = 64;
  localparam int SET_W = 6;
  localparam int WAYS = 8;
  localparam int WAY_W = 3;
  localparam int MAX_LINES = 3;

  // addresses
  localparam int ADDR_W = 48;
  localparam int TAG_W = 41;
  localparam int PAGE_W = 36;

  // lines and micro-ops
  localparam int SLOTS = 6;
  localparam int SLOT_W = 64;
  localparam int LINE_W = SLOTS * SLOT_W;
  localparam int KIND_W = 2 * SLOTS;
  localparam int BR_W = 64;
  localparam int UOP_W = 96;
  localparam int ROW_DATA_W = SLOTS * UOP_W;
  localparam int REN_UOPS = 8;

  // lookup ordering
  localparam int SEQ_W = 3;
  localparam int LTAG_W = 4;

  // slot kinds
  localparam logic [1:0] KIND_EMPTY = 2'd0;
  localparam logic [1:0] KIND_PLAIN = 2'd1;
  localparam logic [1:0] KIND_LONG = 2'd2;
  localparam logic [1:0] KIND_IMM = 2'd3;

  // lookup responses
  localparam logic [1:0] RESP_HIT = 2'd0;
  localparam logic [1:0] RESP_MISS = 2'd1;
  localparam logic [1:0] RESP_DROPPED = 2'd2;

  // one way of a tag row, 64 bits
  typedef struct packed {
    logic [2:0] spare;
    logic crosses;
    logic [KIND_W-1:0] kinds;
    logic [1:0] pos;
    logic last;
    logic [WAY_W-1:0] next;
    logic [TAG_W-1:0] tag;
    logic head;
  } tag_entry_t;

  function automatic logic [TAG_W-1:0] addr_tag(input logic [ADDR_W-1:0] addr);
    return {addr[47:12], addr[4:0]};
  endfunction

  function automatic logic [SET_W-1:0] addr_set(input logic [ADDR_W-1:0] addr);
    return addr[11:6];
  endfunction

  function automatic logic addr_bank(input logic [ADDR_W-1:0] addr);
    return addr[5];
  endfunction

  function automatic logic [PAGE_W-1:0] tag_page(input logic [TAG_W-1:0] tag);
    return tag[TAG_W-1:5];
  endfunction

endpackage
