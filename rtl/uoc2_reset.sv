module uoc2_reset (
  input  logic clk,
  input  logic rst_n,
  output logic rst,
  output logic ports_open
);

endmodule
