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

// A valid head has every line of its chain valid, so the validity terms of
// the tag compare never decide a hit. The chain fields of the tag rows are
// kept here as the tag port writes them, because the rows are only seen at
// the compare for the set being looked up.
module uoc2_chain_bounds
  import uoc2_pkg::*;
#(
  parameter int BANK = 0
) (
  input logic clk,
  input logic rst,
  input logic [SETS-1:0][WAYS-1:0] valid,
  input logic [1:0] tag_write,
  input logic [SET_W-1:0] tag_set,
  input logic [2*256-1:0] tag_data
);

  logic [SETS-1:0][WAYS-1:0] head;
  logic [SETS-1:0][WAYS-1:0] last;
  logic [SETS-1:0][WAYS-1:0][WAY_W-1:0] next;
  tag_entry_t [WAYS-1:0] written;
  logic [WAY_W-1:0] second;
  logic [WAY_W-1:0] third;
  int bad_set;
  int bad_head;
  int bad_line;
  int bad_way;
  logic seen;

  assign written = tag_data;

  initial seen = 1'b0;

  always @(posedge clk) begin
    // rows and valid bits of the cycle
    bad_line = 0;
    if (rst !== 1'b1 && !seen) begin
      for (int s = 0; s < SETS; s++) begin
        for (int w = 0; w < WAYS; w++) begin
          if (bad_line == 0 && valid[s][w] === 1'b1 && head[s][w] === 1'b1 && last[s][w] !== 1'b1) begin
            second = next[s][w];
            third = next[s][second];
            bad_set = s;
            bad_head = w;
            if (valid[s][second] !== 1'b1) begin
              bad_line = 2;
              bad_way = second;
            end else if (last[s][second] !== 1'b1 && valid[s][third] !== 1'b1) begin
              bad_line = 3;
              bad_way = third;
            end
          end
        end
      end
    end
    if (bad_line != 0) begin
      seen = 1'b1;
      $display("BENCH FAIL %m: bank %0d set %0d, valid head in way %0d has line %0d (way %0d) invalid at %0t",
               BANK, bad_set, bad_head, bad_line, bad_way, $time);
      $error("uoc2_bounds: chain line invalid");
    end

    // tag write, per half row
    for (int h = 0; h < 2; h++) begin
      if (tag_write[h] === 1'b1) begin
        for (int w = 4 * h; w < 4 * h + 4; w++) begin
          head[tag_set][w] <= written[w].head;
          last[tag_set][w] <= written[w].last;
          next[tag_set][w] <= written[w].next;
        end
      end
    end
  end

endmodule

// The same property at the compare itself: in every cycle with a lookup at
// T, each valid head in the row that the compare reads has every line of its
// chain valid in the valid bits that the compare reads. This covers the step
// from the stored rows to the compare (the row read at A, the valid bits of
// T, no tag write between the two), whatever logic would break it.
module uoc2_compare_bounds
  import uoc2_pkg::*;
#(
  parameter int BANK = 0
) (
  input logic clk,
  input logic rst,
  input logic at_valid,
  input logic [2*256-1:0] row,
  input logic [WAYS-1:0] valid
);

  tag_entry_t [WAYS-1:0] entry;
  logic [WAY_W-1:0] second;
  logic [WAY_W-1:0] third;
  int bad_head;
  int bad_line;
  int bad_way;
  logic seen;

  assign entry = row;

  initial seen = 1'b0;

  always @(posedge clk) begin
    bad_line = 0;
    if (rst !== 1'b1 && at_valid === 1'b1 && !seen) begin
      for (int w = 0; w < WAYS; w++) begin
        if (bad_line == 0 && valid[w] === 1'b1 && entry[w].head === 1'b1 && entry[w].last !== 1'b1) begin
          second = entry[w].next;
          third = entry[second].next;
          bad_head = w;
          if (valid[second] !== 1'b1) begin
            bad_line = 2;
            bad_way = second;
          end else if (entry[second].last !== 1'b1 && valid[third] !== 1'b1) begin
            bad_line = 3;
            bad_way = third;
          end
        end
      end
    end
    if (bad_line != 0) begin
      seen = 1'b1;
      $display("BENCH FAIL %m: bank %0d compare at T, valid head in way %0d has line %0d (way %0d) invalid at %0t",
               BANK, bad_head, bad_line, bad_way, $time);
      $error("uoc2_bounds: compare line invalid");
    end
  end

endmodule

// Every record at the output was at R in the cycle before, outside a core
// reset, and carries the tag R held then. bpu_tag is compared only while
// bpu_valid is high. In other cycles it can differ from r_ltag, because a
// block granted in the first cycle of a core reset loads r_ltag while the
// reset clears r_valid.
module uoc2_record_bounds
  import uoc2_pkg::*;
(
  input logic clk,
  input logic rst,
  input logic r_valid,
  input logic [LTAG_W-1:0] r_ltag,
  input logic bpu_valid,
  input logic [LTAG_W-1:0] bpu_tag
);

  logic past_rst;
  logic past_valid;
  logic [LTAG_W-1:0] past_ltag;
  logic seen;

  initial begin
    past_rst = 1'bx;
    past_valid = 1'bx;
    past_ltag = 'x;
    seen = 1'b0;
  end

  always @(posedge clk) begin
    if (bpu_valid === 1'b1 && !seen
        && (past_rst !== 1'b0 || past_valid !== 1'b1 || bpu_tag !== past_ltag)) begin
      seen = 1'b1;
      $display("BENCH FAIL %m: record with bpu_tag %h, previous cycle r_valid %b rst %b r_ltag %h at %0t (tag of the branch-record output)",
               bpu_tag, past_valid, past_rst, past_ltag, $time);
      $error("uoc2_bounds: bpu_tag");
    end

    // values of this cycle, for the next
    past_rst = rst;
    past_valid = r_valid;
    past_ltag = r_ltag;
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

bind uoc2_pipe uoc2_compare_bounds #(.BANK(BANK)) u_compare_bounds (
  .clk(clk),
  .rst(rst),
  .at_valid(at_valid),
  .row(tag_rdata),
  .valid(ls_t_valid)
);

bind uoc2_pipe uoc2_record_bounds u_record_bounds (
  .clk(clk),
  .rst(rst),
  .r_valid(r_valid),
  .r_ltag(r_ltag),
  .bpu_valid(bpu_valid),
  .bpu_tag(bpu_tag)
);

bind uoc2 uoc2_chain_bounds #(.BANK(0)) u_chain_bounds0 (
  .clk(clk),
  .rst(rst),
  .valid(g_bank[0].u_line_state.valid),
  .tag_write(g_bank[0].u_pipe.tag_ce & {2{g_bank[0].u_pipe.fill_wr_go}}),
  .tag_set(g_bank[0].u_pipe.tag_addr),
  .tag_data(g_bank[0].u_pipe.fm_tag_wdata)
);

bind uoc2 uoc2_chain_bounds #(.BANK(1)) u_chain_bounds1 (
  .clk(clk),
  .rst(rst),
  .valid(g_bank[1].u_line_state.valid),
  .tag_write(g_bank[1].u_pipe.tag_ce & {2{g_bank[1].u_pipe.fill_wr_go}}),
  .tag_set(g_bank[1].u_pipe.tag_addr),
  .tag_data(g_bank[1].u_pipe.fm_tag_wdata)
);
