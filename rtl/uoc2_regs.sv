module uoc2_regs
  import uoc2_pkg::*;
(
  input  logic clk,
  input  logic aclk,
  input  logic rst,
  input  logic rst_n,

  // AXI4-Lite slave on aclk
  input  logic s_axi_aresetn,
  input  logic s_axi_awvalid,
  output logic s_axi_awready,
  input  logic [11:0] s_axi_awaddr,
  input  logic s_axi_wvalid,
  output logic s_axi_wready,
  input  logic [31:0] s_axi_wdata,
  input  logic [3:0] s_axi_wstrb,
  output logic s_axi_bvalid,
  input  logic s_axi_bready,
  output logic [1:0] s_axi_bresp,
  input  logic s_axi_arvalid,
  output logic s_axi_arready,
  input  logic [11:0] s_axi_araddr,
  output logic s_axi_rvalid,
  input  logic s_axi_rready,
  output logic [31:0] s_axi_rdata,
  output logic [1:0] s_axi_rresp,

  // core-domain events and configuration
  input  logic [1:0] ev_hit,
  input  logic [1:0] ev_miss,
  input  logic ev_fill,
  output logic cfg_enable,
  output logic [1:0][WAYS-1:0] cfg_mask,
  output logic [1:0] cfg_clear
);

  // register offsets, word address
  localparam logic [9:0] ADDR_CTRL = 10'h000;
  localparam logic [9:0] ADDR_WAYDIS0 = 10'h001;
  localparam logic [9:0] ADDR_WAYDIS1 = 10'h002;
  localparam logic [9:0] ADDR_HIT0 = 10'h004;
  localparam logic [9:0] ADDR_MISS0 = 10'h005;
  localparam logic [9:0] ADDR_HIT1 = 10'h006;
  localparam logic [9:0] ADDR_MISS1 = 10'h007;
  localparam logic [9:0] ADDR_FILL = 10'h008;

  logic axi_rst;

  // write channel
  logic aw_take;
  logic w_take;
  logic aw_full;
  logic w_full;
  logic aw_full_next;
  logic w_full_next;
  logic write_fire;
  logic bvalid_next;
  logic [9:0] aw_addr_q;
  logic [7:0] w_data_q;
  logic w_strb_q;

  // read channel
  logic ar_take;
  logic ar_full;
  logic ar_full_next;
  logic rvalid_next;
  logic [9:0] ar_addr_q;
  logic [31:0] read_value;

  // configuration
  logic enable_q;
  logic [1:0][WAYS-1:0] mask_q;
  logic enable_seen;
  logic [1:0][WAYS-1:0] mask_seen;

  // counters
  logic [1:0] rst_delay;
  logic counter_clear;
  logic [31:0] hit0_count;
  logic [31:0] miss0_count;
  logic [31:0] hit1_count;
  logic [31:0] miss1_count;
  logic [31:0] fill_count;

  assign axi_rst = !s_axi_aresetn;

  // write handshakes
  assign aw_take = s_axi_awvalid && s_axi_awready;
  assign w_take = s_axi_wvalid && s_axi_wready;
  assign write_fire = aw_full && w_full && !s_axi_bvalid;
  assign aw_full_next = aw_take || (aw_full && !write_fire);
  assign w_full_next = w_take || (w_full && !write_fire);
  assign bvalid_next = write_fire || (s_axi_bvalid && !s_axi_bready);

  always_ff @(posedge aclk) begin
    if (axi_rst) begin
      aw_full <= 1'b0;
      w_full <= 1'b0;
      s_axi_bvalid <= 1'b0;
      s_axi_awready <= 1'b0;
      s_axi_wready <= 1'b0;
    end else begin
      aw_full <= aw_full_next;
      w_full <= w_full_next;
      s_axi_bvalid <= bvalid_next;
      s_axi_awready <= rst_n && !rst && !aw_full_next && !bvalid_next;
      s_axi_wready <= rst_n && !rst && !w_full_next && !bvalid_next;
    end
  end

  always_ff @(posedge aclk) begin
    if (aw_take) begin
      aw_addr_q <= s_axi_awaddr[11:2];
    end
  end

  always_ff @(posedge aclk) begin
    if (w_take) begin
      w_data_q <= s_axi_wdata[7:0];
      w_strb_q <= s_axi_wstrb[0];
    end
  end

  assign s_axi_bresp = 2'b00;

  // register writes
  always_ff @(posedge aclk) begin
    if (axi_rst) begin
      enable_q <= 1'b1;
      mask_q <= '0;
    end else if (write_fire && w_strb_q) begin
      if (aw_addr_q == ADDR_CTRL) begin
        enable_q <= w_data_q[0];
      end
      if (aw_addr_q == ADDR_WAYDIS0) begin
        mask_q[0] <= w_data_q;
      end
      if (aw_addr_q == ADDR_WAYDIS1) begin
        mask_q[1] <= w_data_q;
      end
    end
  end

  // read handshakes
  assign ar_take = s_axi_arvalid && s_axi_arready;
  assign ar_full_next = ar_take;
  assign rvalid_next = ar_full || (s_axi_rvalid && !s_axi_rready);

  always_ff @(posedge aclk) begin
    if (axi_rst) begin
      ar_full <= 1'b0;
      s_axi_rvalid <= 1'b0;
      s_axi_arready <= 1'b0;
    end else begin
      ar_full <= ar_full_next;
      s_axi_rvalid <= rvalid_next;
      s_axi_arready <= rst_n && !rst && !ar_full_next && !rvalid_next;
    end
  end

  always_ff @(posedge aclk) begin
    if (ar_take) begin
      ar_addr_q <= s_axi_araddr[11:2];
    end
  end

  // read data, the counters are sampled from the core domain
  always_comb begin
    case (ar_addr_q)
      ADDR_CTRL: read_value = {31'd0, enable_q};
      ADDR_WAYDIS0: read_value = {24'd0, mask_q[0]};
      ADDR_WAYDIS1: read_value = {24'd0, mask_q[1]};
      ADDR_HIT0: read_value = hit0_count;
      ADDR_MISS0: read_value = miss0_count;
      ADDR_HIT1: read_value = hit1_count;
      ADDR_MISS1: read_value = miss1_count;
      ADDR_FILL: read_value = fill_count;
      default: read_value = '0;
    endcase
  end

  always_ff @(posedge aclk) begin
    if (ar_full) begin
      s_axi_rdata <= read_value;
    end
  end

  assign s_axi_rresp = 2'b00;

  // configuration to the core domain
  assign cfg_enable = enable_q;
  assign cfg_mask = mask_q;

  always_ff @(posedge clk) begin
    enable_seen <= enable_q;
    mask_seen <= mask_q;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      cfg_clear <= '0;
    end else begin
      cfg_clear[0] <= enable_seen != enable_q || mask_seen[0] != mask_q[0];
      cfg_clear[1] <= enable_seen != enable_q || mask_seen[1] != mask_q[1];
    end
  end

  // The counters clear two core cycles after rst rises. A read accepted at
  // the aclk edge that first sees rst_n low loads its data one aclk period
  // later, and must still see the count from before the reset.
  always_ff @(posedge clk) begin
    rst_delay <= {rst_delay[0], rst};
  end

  assign counter_clear = rst_delay[1];

  always_ff @(posedge clk) begin
    if (counter_clear) begin
      hit0_count <= '0;
      miss0_count <= '0;
      hit1_count <= '0;
      miss1_count <= '0;
      fill_count <= '0;
    end else if (!rst) begin
      hit0_count <= hit0_count + {31'd0, ev_hit[0]};
      miss0_count <= miss0_count + {31'd0, ev_miss[0]};
      hit1_count <= hit1_count + {31'd0, ev_hit[1]};
      miss1_count <= miss1_count + {31'd0, ev_miss[1]};
      fill_count <= fill_count + {31'd0, ev_fill};
    end
  end

  // checks
  a_one_write: assert property (@(posedge aclk) disable iff (axi_rst) !s_axi_bvalid || (!s_axi_awready && !s_axi_wready));
  a_one_read: assert property (@(posedge aclk) disable iff (axi_rst) !(ar_full || s_axi_rvalid) || !s_axi_arready);

endmodule
