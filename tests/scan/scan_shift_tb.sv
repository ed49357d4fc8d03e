`timescale 1ns/1ps

module scan_shift_tb;

  localparam int CHAINS = 32;
  localparam int MAX_LENGTH = 4096;
  localparam int TAIL = 64;
  localparam real HALF_NS = 5.0;

  logic clk = 1'b0;
  logic [CHAINS-1:0] scan_in = '0;
  wire [CHAINS-1:0] scan_out;

  logic [16:0] chain_table [CHAINS];
  int length [CHAINS];
  logic polarity [CHAINS];
  logic [CHAINS-1:0] pattern [MAX_LENGTH + TAIL];
  int mismatches [CHAINS];
  int first_bad [CHAINS];

  uoc2 dut (
    .clk(clk),
    .rst_n(1'b0),
    .aclk_en(1'b0),
    .scan_en(1'b1),
    .scan_in(scan_in),
    .scan_out(scan_out),
    .evict_valid(1'b0),
    .evict_addr('0),
    .evict_slot('0),
    .evict_kind('0),
    .evict_br('0),
    .evict_pos('0),
    .evict_last(1'b0),
    .evict_cross(1'b0),
    .lkp0_valid(1'b0),
    .lkp0_addr('0),
    .lkp0_tag('0),
    .lkp1_valid(1'b0),
    .lkp1_addr('0),
    .lkp1_tag('0),
    .snp_valid(1'b0),
    .snp_page('0),
    .dec_valid(1'b0),
    .dec_stream(1'b0),
    .dec_last(1'b0),
    .dec_uop('0),
    .dec_uop_valid('0),
    .ren_ready(1'b0),
    .icb_in('0),
    .s_axi_aresetn(1'b0),
    .s_axi_awvalid(1'b0),
    .s_axi_awaddr('0),
    .s_axi_wvalid(1'b0),
    .s_axi_wdata('0),
    .s_axi_wstrb('0),
    .s_axi_bready(1'b0),
    .s_axi_arvalid(1'b0),
    .s_axi_araddr('0),
    .s_axi_rready(1'b0)
  );

  initial begin
    string path;
    int seed;
    int longest;
    int cycles;
    int failed;
    logic expected;
    logic seen;

    // chain table
    if (!$value$plusargs("chains=%s", path)) begin
      $display("SCAN FAIL no +chains= table");
      $fatal(1);
    end
    for (int i = 0; i < CHAINS; i++) chain_table[i] = 'x;
    $readmemh(path, chain_table);
    longest = 0;
    for (int i = 0; i < CHAINS; i++) begin
      if ($isunknown(chain_table[i]) || chain_table[i][15:0] == 0 || chain_table[i][15:0] > MAX_LENGTH) begin
        $display("SCAN FAIL chain %0d has no usable length in %s", i, path);
        $fatal(1);
      end
      length[i] = chain_table[i][15:0];
      polarity[i] = chain_table[i][16];
      if (length[i] > longest) longest = length[i];
      mismatches[i] = 0;
      first_bad[i] = -1;
    end

    // random pattern, one bit a chain and cycle
    seed = 1;
    if ($value$plusargs("seed=%d", seed)) begin
    end
    void'($urandom(seed));
    cycles = longest + TAIL;
    for (int t = 0; t < cycles; t++) pattern[t] = $urandom();

    // Before cycle L a chain shows its own start state, which is unknown, so a
    // known bit there means the chain is shorter than traced.
    for (int t = 0; t < cycles; t++) begin
      scan_in = pattern[t];
      #(HALF_NS);
      for (int i = 0; i < CHAINS; i++) begin
        seen = scan_out[i];
        if (t < length[i]) begin
          if (seen === 1'b0 || seen === 1'b1) begin
            mismatches[i]++;
            if (first_bad[i] < 0) first_bad[i] = t;
          end
        end else begin
          expected = pattern[t - length[i]][i] ^ polarity[i];
          if (seen !== expected) begin
            mismatches[i]++;
            if (first_bad[i] < 0) first_bad[i] = t;
          end
        end
      end
      clk = 1'b1;
      #(HALF_NS);
      clk = 1'b0;
    end

    failed = 0;
    for (int i = 0; i < CHAINS; i++) begin
      if (mismatches[i] > 0) begin
        failed++;
        $display("chain %0d: length %0d, %0d of %0d cycles wrong, first in cycle %0d", i, length[i],
                 mismatches[i], cycles, first_bad[i]);
      end
    end
    if (failed > 0) begin
      $display("SCAN FAIL %0d of %0d chains", failed, CHAINS);
      $error("scan shift failed");
    end else begin
      $display("SCAN PASS %0d chains over %0d cycles", CHAINS, cycles);
    end
    $finish;
  end

endmodule
