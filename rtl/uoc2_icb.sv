module uoc2_icb (
  input  logic clk,
  input  logic [543:0] icb_in,
  output logic [543:0] icb_out
);

  logic [543:0] icb_south_q;
  logic [543:0] icb_north_q;

  always_ff @(posedge clk) begin
    icb_south_q <= icb_in;
  end

  always_ff @(posedge clk) begin
    icb_north_q <= icb_south_q;
  end

  assign icb_out = icb_north_q;

endmodule
