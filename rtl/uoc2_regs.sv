module uoc2_regs
  import uoc2_pkg::*;
(
  input  logic clk,
  input  logic aclk,
  input  logic rst,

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

endmodule
