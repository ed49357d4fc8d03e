module uoc2_dec_in
  import uoc2_pkg::*;
(
  input  logic clk,
  input  logic rst,
  input  logic ports_open,

  // decoder port
  input  logic dec_valid,
  output logic dec_ready,
  input  logic dec_stream,
  input  logic dec_last,
  input  logic [ROW_DATA_W-1:0] dec_uop,
  input  logic [SLOTS-1:0] dec_uop_valid,
  output logic [1:0] dec_last_acc,

  // held row
  output logic row_valid,
  output logic row_reserved,
  output logic [ROW_W-1:0] row_index,
  output logic row_stream,
  output logic [ROW_DATA_W-1:0] row_uop,
  output logic [2:0] row_count,

  // reservation and write
  input  logic grant,
  input  logic [ROW_W-1:0] grant_row,
  input  logic written
);

  logic ready_q;
  logic accept;
  logic valid_next;
  logic [2:0] count;

  // ready is registered, ports_open also drops it at the first reset edge
  assign dec_ready = ready_q && ports_open;
  assign accept = dec_valid && dec_ready;
  assign valid_next = (row_valid && !written) || accept;

  always_comb begin
    count = '0;
    for (int i = 0; i < SLOTS; i++) begin
      count = count + 3'(dec_uop_valid[i]);
    end
  end

  // control
  always_ff @(posedge clk) begin
    if (rst) begin
      ready_q <= 1'b0;
      row_valid <= 1'b0;
      row_reserved <= 1'b0;
      dec_last_acc <= '0;
    end else begin
      ready_q <= !valid_next;
      row_valid <= valid_next;
      row_reserved <= (row_reserved || grant) && !written;
      dec_last_acc[0] <= accept && dec_last && !dec_stream;
      dec_last_acc[1] <= accept && dec_last && dec_stream;
    end
  end

  // row data
  always_ff @(posedge clk) begin
    if (accept) begin
      row_stream <= dec_stream;
      row_uop <= dec_uop;
      row_count <= count;
    end
  end

  always_ff @(posedge clk) begin
    if (grant) begin
      row_index <= grant_row;
    end
  end

  assert property (@(posedge clk) disable iff (rst || !ports_open) !dec_valid || ((dec_uop_valid & (dec_uop_valid + 1'b1)) == '0));
  assert property (@(posedge clk) disable iff (rst || !ports_open) !accept || !row_valid);
  assert property (@(posedge clk) disable iff (rst || !ports_open) !grant || (row_valid && !row_reserved));
  assert property (@(posedge clk) disable iff (rst || !ports_open) !written || (row_valid && row_reserved));

endmodule
