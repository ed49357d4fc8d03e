module uoc2_icb (
  input  logic clk,
  input  logic [543:0] icb_in,
  output logic [543:0] icb_out
);

endmodule
