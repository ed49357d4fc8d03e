// The three-entry arrays of the RTL are read with two-bit indices. Entry 3
// does not exist, so simulation reads an unknown there and synthesis any value.

module uoc2_pipe_bounds (
  input logic clk,
  input logic rst,
  input logic d_valid,
  input logic [1:0] d_line,
  input logic r_valid,
  input logic r_fb,
  input logic [1:0] r_pos
);

  logic d_seen;
  logic r_seen;

  initial begin
    d_seen = 1'b0;
    r_seen = 1'b0;
  end

  // D-stage lines
  always @(posedge clk) begin
    if (rst !== 1'b1 && d_valid === 1'b1 && d_line === 2'd3 && !d_seen) begin
      d_seen = 1'b1;
      $display("BENCH FAIL %m: D-stage line index 3 with a block in D (way and kind arrays of 3)");
      $error("uoc2_bounds: d_line 3");
    end
  end

  // fill-buffer lines and branch records at R
  always @(posedge clk) begin
    if (rst !== 1'b1 && r_valid === 1'b1 && r_fb === 1'b1 && r_pos === 2'd3 && !r_seen) begin
      r_seen = 1'b1;
      $display("BENCH FAIL %m: fill-buffer line and branch record index 3 at R (fb_slots, fb_kinds, fb_br of 3)");
      $error("uoc2_bounds: r_pos 3");
    end
  end

endmodule

module uoc2_fill_bounds (
  input logic clk,
  input logic rst,
  input logic writing,
  input logic [1:0] data_index
);

  logic seen;

  initial seen = 1'b0;

  // buffered lines, branch records and ways while the commit writes them
  always @(posedge clk) begin
    if (rst !== 1'b1 && writing === 1'b1 && data_index === 2'd3 && !seen) begin
      seen = 1'b1;
      $display("BENCH FAIL %m: fill-buffer index 3 in a commit (slots_q, kinds_q, br_q, ways_q of 3)");
      $error("uoc2_bounds: data_index 3");
    end
  end

endmodule

bind uoc2_pipe uoc2_pipe_bounds u_bounds (
  .clk(clk),
  .rst(rst),
  .d_valid(d_valid),
  .d_line(d_line),
  .r_valid(r_valid),
  .r_fb(r_fb),
  .r_pos(r_pos)
);

bind uoc2_fill uoc2_fill_bounds u_bounds (
  .clk(clk),
  .rst(rst),
  .writing(fm_data_wr_req != '0 || fm_tag_wr_req != '0),
  .data_index(data_index)
);
