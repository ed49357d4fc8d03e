module uoc2_uop_rows
  import uoc2_pkg::*;
(
  input  logic clk,
  input  logic rst,
  input  logic ports_open,

  // write ports
  input  logic [1:0] wr_en,
  input  logic [1:0][ROW_W-1:0] wr_row,
  input  logic [1:0][ROW_DATA_W-1:0] wr_uop,
  input  logic [1:0][2:0] wr_count,
  input  logic [1:0] wr_stream,

  // rows taken by rename
  input  logic release_idle,
  input  logic [QUEUE_ROWS-1:0] release_rows,
  input  logic ren_ready,

  // row contents
  output logic [QUEUE_ROWS-1:0][ROW_DATA_W-1:0] row_uop,
  output logic [QUEUE_ROWS-1:0][2:0] row_count,
  output logic [QUEUE_ROWS-1:0] row_stream,
  output logic [QUEUE_ROWS-1:0] row_written
);

  logic [QUEUE_ROWS-1:0] hit0;
  logic [QUEUE_ROWS-1:0] hit1;
  logic [QUEUE_ROWS-1:0] kept_load;
  logic [QUEUE_ROWS-1:0] kept_stall;

  for (genvar r = 0; r < QUEUE_ROWS; r++) begin : g_row

    assign hit0[r] = wr_en[0] && (wr_row[0] == ROW_W'(r));
    assign hit1[r] = wr_en[1] && (wr_row[1] == ROW_W'(r));

    always_ff @(posedge clk) begin
      if (hit0[r] || hit1[r]) begin
        row_uop[r] <= hit1[r] ? wr_uop[1] : wr_uop[0];
        row_count[r] <= hit1[r] ? wr_count[1] : wr_count[0];
        row_stream[r] <= hit1[r] ? wr_stream[1] : wr_stream[0];
      end
    end

    // ren_ready selects last
    assign kept_load[r] = row_written[r] && !release_rows[r];
    assign kept_stall[r] = release_idle ? kept_load[r] : row_written[r];

    always_ff @(posedge clk) begin
      if (rst) begin
        row_written[r] <= 1'b0;
      end else begin
        row_written[r] <= (ren_ready ? kept_load[r] : kept_stall[r]) || hit0[r] || hit1[r];
      end
    end

  end

  assert property (@(posedge clk) disable iff (rst || !ports_open) (hit0 & hit1) == '0);
  assert property (@(posedge clk) disable iff (rst || !ports_open) ((hit0 | hit1) & row_written) == '0);
  assert property (@(posedge clk) disable iff (rst || !ports_open) !(ren_ready || release_idle) || (release_rows & ~row_written) == '0);

endmodule
