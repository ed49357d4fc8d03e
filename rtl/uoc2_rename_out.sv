module uoc2_rename_out
  import uoc2_pkg::*;
(
  input  logic clk,
  input  logic rst,
  input  logic rst_n,
  input  logic ports_open,

  // queue rows
  input  logic [QUEUE_ROWS-1:0][ROW_DATA_W-1:0] row_uop,
  input  logic [QUEUE_ROWS-1:0][2:0] row_count,
  input  logic [QUEUE_ROWS-1:0] row_stream,
  input  logic [QUEUE_ROWS-1:0] row_written,

  // rows released into the rename register
  output logic [1:0] release_idle,
  output logic [1:0] release_count,
  output logic [QUEUE_ROWS-1:0] release_rows,

  // rename port
  output logic [REN_UOPS-1:0] ren_valid,
  output logic [REN_UOPS*UOP_W-1:0] ren_uop,
  output logic [REN_UOPS-1:0] ren_stream,
  input  logic ren_ready
);

  localparam int WINDOW = 3;

  logic [QUEUE_ROWS-1:0] head;
  logic [2:0] offset;

  // three head rows by one-hot pointers
  logic [WINDOW-1:0][QUEUE_ROWS-1:0] pick;
  logic [WINDOW-1:0][ROW_DATA_W-1:0] win_uop;
  logic [WINDOW-1:0][2:0] win_count;
  logic [WINDOW-1:0] win_stream;
  logic [WINDOW-1:0] win_written;

  always_comb begin
    for (int k = 0; k < WINDOW; k++) begin
      for (int r = 0; r < QUEUE_ROWS; r++) begin
        pick[k][r] = head[(r + QUEUE_ROWS - k) % QUEUE_ROWS];
      end
    end
  end

  always_comb begin
    for (int k = 0; k < WINDOW; k++) begin
      win_uop[k] = '0;
      win_count[k] = '0;
      win_stream[k] = 1'b0;
      win_written[k] = 1'b0;
      for (int r = 0; r < QUEUE_ROWS; r++) begin
        if (pick[k][r]) begin
          win_uop[k] = win_uop[k] | row_uop[r];
          win_count[k] = win_count[k] | row_count[r];
          win_stream[k] = win_stream[k] | row_stream[r];
          win_written[k] = win_written[k] | row_written[r];
        end
      end
    end
  end

  // micro-ops available in the window, stopping at the first unwritten row
  logic use0;
  logic use1;
  logic use2;
  logic [2:0] avail0;
  logic [3:0] avail01;
  logic [4:0] avail012;
  logic [3:0] take;

  assign use0 = win_written[0];
  assign use1 = use0 && win_written[1];
  assign use2 = use1 && win_written[2];
  assign avail0 = use0 ? win_count[0] - offset : 3'd0;
  assign avail01 = {1'b0, avail0} + (use1 ? {1'b0, win_count[1]} : 4'd0);
  assign avail012 = {1'b0, avail01} + (use2 ? {2'b0, win_count[2]} : 5'd0);
  assign take = (avail012 > 5'd8) ? 4'd8 : avail012[3:0];

  // rows emptied by this load
  logic done0;
  logic done1;
  logic done2;
  logic [1:0] shift;
  logic [2:0] offset_next;

  assign done0 = use0;
  assign done1 = use1 && (avail01 <= 4'd8);
  assign done2 = done1 && use2 && (avail012 <= 5'd8);
  assign shift = 2'(done0) + 2'(done1) + 2'(done2);

  always_comb begin
    if (!done0) begin
      offset_next = offset;
    end else if (!done1) begin
      offset_next = 3'(take - {1'b0, avail0});
    end else if (!done2) begin
      offset_next = 3'(take - avail01);
    end else begin
      offset_next = 3'd0;
    end
  end

  // eight-lane select by offset and the two row counts
  logic [REN_UOPS*UOP_W-1:0] lane_uop;
  logic [REN_UOPS-1:0] lane_stream;
  logic [REN_UOPS-1:0] lane_valid;

  always_comb begin
    for (int i = 0; i < REN_UOPS; i++) begin
      logic [UOP_W-1:0] entry;
      entry = '0;
      for (int j = 0; j < SLOTS; j++) begin
        if (j >= i && (offset == 3'(j - i)) && (3'(j) < win_count[0])) begin
          entry = entry | win_uop[0][UOP_W*j +: UOP_W];
        end
        if (j <= i && ({1'b0, avail0} == 4'(i - j)) && (3'(j) < win_count[1])) begin
          entry = entry | win_uop[1][UOP_W*j +: UOP_W];
        end
        if (j <= i && (avail01 == 4'(i - j))) begin
          entry = entry | win_uop[2][UOP_W*j +: UOP_W];
        end
      end
      lane_uop[UOP_W*i +: UOP_W] = entry;
      if (4'(i) < {1'b0, avail0}) begin
        lane_stream[i] = win_stream[0];
      end else if (4'(i) < avail01) begin
        lane_stream[i] = win_stream[1];
      end else begin
        lane_stream[i] = win_stream[2];
      end
      lane_valid[i] = 4'(i) < take;
    end
  end

  // rename register
  // Every register that ren_ready reaches has its next value for a stall
  // worked out beforehand, and ren_ready selects between the two last. The
  // empty flag is kept in four copies, one for each group of loads, so that
  // ren_ready drives a few gates and no shared load net.
  logic [3:0] idle_q;
  logic idle;
  logic load;
  logic [QUEUE_ROWS-1:0] head_next;
  logic [QUEUE_ROWS-1:0] head_stall;
  logic [2:0] offset_stall;
  logic [REN_UOPS-1:0] valid_stall;

  assign idle = idle_q[0];
  assign load = ren_ready || idle_q[1];

  always_comb begin
    case (shift)
      2'd0: head_next = head;
      2'd1: head_next = {head[QUEUE_ROWS-2:0], head[QUEUE_ROWS-1]};
      2'd2: head_next = {head[QUEUE_ROWS-3:0], head[QUEUE_ROWS-1:QUEUE_ROWS-2]};
      default: head_next = {head[QUEUE_ROWS-4:0], head[QUEUE_ROWS-1:QUEUE_ROWS-3]};
    endcase
  end

  assign head_stall = idle ? head_next : head;
  assign offset_stall = idle ? offset_next : offset;
  assign valid_stall = idle ? lane_valid : ren_valid;

  always_ff @(posedge clk) begin
    if (rst) begin
      idle_q <= '1;
    end else begin
      for (int k = 0; k < 4; k++) begin
        idle_q[k] <= !lane_valid[0] && (ren_ready || idle_q[0]);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      head <= QUEUE_ROWS'(1);
      offset <= '0;
    end else begin
      head <= ren_ready ? head_next : head_stall;
      offset <= ren_ready ? offset_next : offset_stall;
    end
  end

  // cleared from the first edge that samples rst_n low
  always_ff @(posedge clk) begin
    if (rst || !rst_n) begin
      ren_valid <= '0;
    end else begin
      ren_valid <= ren_ready ? lane_valid : valid_stall;
    end
  end

  always_ff @(posedge clk) begin
    if (load) begin
      ren_uop <= lane_uop;
      ren_stream <= lane_stream;
    end
  end

  // rows that a load releases
  assign release_idle = idle_q[3:2];
  assign release_count = shift;
  assign release_rows = (pick[0] & {QUEUE_ROWS{done0}}) | (pick[1] & {QUEUE_ROWS{done1}}) | (pick[2] & {QUEUE_ROWS{done2}});

  // invariants
  logic [4:0] head_bits;

  always_comb begin
    head_bits = '0;
    for (int r = 0; r < QUEUE_ROWS; r++) begin
      head_bits = head_bits + 5'(head[r]);
    end
  end

  assert property (@(posedge clk) disable iff (rst || !ports_open) head_bits == 5'd1);
  assert property (@(posedge clk) disable iff (rst || !ports_open) !use0 || (offset < win_count[0] || offset == 3'd0));
  assert property (@(posedge clk) disable iff (rst || !ports_open) use0 || (offset == 3'd0));
  assert property (@(posedge clk) disable iff (rst || !ports_open) (ren_valid & (ren_valid + 1'b1)) == '0);
  assert property (@(posedge clk) disable iff (rst || !ports_open) idle_q == {4{!ren_valid[0]}});

endmodule
