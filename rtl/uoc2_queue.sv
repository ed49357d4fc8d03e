module uoc2_queue
  import uoc2_pkg::*;
(
  input  logic clk,
  input  logic rst,
  input  logic rst_n,
  input  logic ports_open,

  // lookup order, index = stream
  input  logic [1:0] sb_issue,
  input  logic [1:0][SEQ_W-1:0] sb_issue_seq,
  output logic [1:0][1:0] sb_ahead_busy,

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

  // unpack in W
  logic [1:0][ROW_DATA_W-1:0] line_uop;
  logic [1:0][SLOTS-1:0] line_valid;
  logic [1:0][2:0] line_count;

  for (genvar b = 0; b < BANKS; b++) begin : g_unpack
    uoc2_unpack u_unpack (
      .slots(w_slots[b]),
      .kinds(w_kinds[b]),
      .uop(line_uop[b]),
      .uop_valid(line_valid[b]),
      .uop_count(line_count[b])
    );
  end

  // decoder input register
  logic dec_row_valid;
  logic dec_row_reserved;
  logic [ROW_W-1:0] dec_row_index;
  logic dec_row_stream;
  logic [ROW_DATA_W-1:0] dec_row_uop;
  logic [2:0] dec_row_count;
  logic dec_grant;
  logic [ROW_W-1:0] dec_grant_row;
  logic dec_write;

  uoc2_dec_in u_dec_in (
    .clk(clk),
    .rst(rst),
    .ports_open(ports_open),
    .dec_valid(dec_valid),
    .dec_ready(dec_ready),
    .dec_stream(dec_stream),
    .dec_last(dec_last),
    .dec_uop(dec_uop),
    .dec_uop_valid(dec_uop_valid),
    .dec_last_acc(dec_last_acc),
    .row_valid(dec_row_valid),
    .row_reserved(dec_row_reserved),
    .row_index(dec_row_index),
    .row_stream(dec_row_stream),
    .row_uop(dec_row_uop),
    .row_count(dec_row_count),
    .grant(dec_grant),
    .grant_row(dec_grant_row),
    .written(dec_write)
  );

  // row reservation
  logic [1:0] release_idle;
  logic [1:0] release_count;
  logic [QUEUE_ROWS-1:0] release_rows;
  logic [QUEUE_ROWS-1:0] row_reserved;

  uoc2_rowalloc u_rowalloc (
    .clk(clk),
    .rst(rst),
    .ports_open(ports_open),
    .sb_issue(sb_issue),
    .sb_issue_seq(sb_issue_seq),
    .sb_ahead_busy(sb_ahead_busy),
    .t_discard(t_discard),
    .t_discard_stream(t_discard_stream),
    .t_discard_seq(t_discard_seq),
    .res_req(res_req),
    .res_stream(res_stream),
    .res_seq(res_seq),
    .res_lines(res_lines),
    .res_grant(res_grant),
    .res_row(res_row),
    .dec_req(dec_row_valid && !dec_row_reserved),
    .dec_stream(dec_row_stream),
    .dec_grant(dec_grant),
    .dec_row(dec_grant_row),
    .release_idle(release_idle[0]),
    .release_count(release_count),
    .release_rows(release_rows),
    .ren_ready(ren_ready),
    .row_reserved(row_reserved)
  );

  // write switch, the pipes own their ports and the decoders take a free one
  logic [1:0] wr_en;
  logic [1:0][ROW_W-1:0] wr_row;
  logic [1:0][ROW_DATA_W-1:0] wr_uop;
  logic [1:0][2:0] wr_count;
  logic [1:0] wr_stream;
  logic [ROW_W-1:0] dec_target;
  logic [1:0] dec_port;

  // a decoder row is written the cycle after its grant at the earliest, which keeps the
  // grant out of the row enables
  assign dec_write = dec_row_valid && dec_row_reserved && !(w_valid[0] && w_valid[1]);
  assign dec_target = dec_row_index;
  assign dec_port[0] = dec_write && !w_valid[0];
  assign dec_port[1] = dec_write && w_valid[0];

  for (genvar p = 0; p < 2; p++) begin : g_port
    assign wr_en[p] = w_valid[p] || dec_port[p];
    assign wr_row[p] = w_valid[p] ? w_row[p] : dec_target;
    assign wr_uop[p] = w_valid[p] ? line_uop[p] : dec_row_uop;
    assign wr_count[p] = w_valid[p] ? line_count[p] : dec_row_count;
    assign wr_stream[p] = w_valid[p] ? w_stream[p] : dec_row_stream;
  end

  // queue rows
  logic [QUEUE_ROWS-1:0][ROW_DATA_W-1:0] row_uop;
  logic [QUEUE_ROWS-1:0][2:0] row_count;
  logic [QUEUE_ROWS-1:0] row_stream;
  logic [QUEUE_ROWS-1:0] row_written;

  uoc2_uop_rows u_rows (
    .clk(clk),
    .rst(rst),
    .ports_open(ports_open),
    .wr_en(wr_en),
    .wr_row(wr_row),
    .wr_uop(wr_uop),
    .wr_count(wr_count),
    .wr_stream(wr_stream),
    .release_idle(release_idle[1]),
    .release_rows(release_rows),
    .ren_ready(ren_ready),
    .row_uop(row_uop),
    .row_count(row_count),
    .row_stream(row_stream),
    .row_written(row_written)
  );

  // head window and rename register
  uoc2_rename_out u_rename_out (
    .clk(clk),
    .rst(rst),
    .rst_n(rst_n),
    .ports_open(ports_open),
    .row_uop(row_uop),
    .row_count(row_count),
    .row_stream(row_stream),
    .row_written(row_written),
    .release_idle(release_idle),
    .release_count(release_count),
    .release_rows(release_rows),
    .ren_valid(ren_valid),
    .ren_uop(ren_uop),
    .ren_stream(ren_stream),
    .ren_ready(ren_ready)
  );

  // invariants
  assert property (@(posedge clk) disable iff (rst || !ports_open) !w_valid[0] || (row_reserved[w_row[0]] && !row_written[w_row[0]]));
  assert property (@(posedge clk) disable iff (rst || !ports_open) !w_valid[1] || (row_reserved[w_row[1]] && !row_written[w_row[1]]));
  assert property (@(posedge clk) disable iff (rst || !ports_open) !(w_valid[0] && w_valid[1] && (w_row[0] == w_row[1])));
  assert property (@(posedge clk) disable iff (rst || !ports_open) !dec_write || (row_reserved[dec_target] && !row_written[dec_target]));
  assert property (@(posedge clk) disable iff (rst || !ports_open) !w_valid[0] || ((line_valid[0] & (line_valid[0] + 1'b1)) == '0));
  assert property (@(posedge clk) disable iff (rst || !ports_open) !w_valid[1] || ((line_valid[1] & (line_valid[1] + 1'b1)) == '0));

endmodule
