module uoc2_reset (
  input  logic clk,
  input  logic rst_n,
  output logic rst,
  output logic ports_open
);

  logic settled;

  always_ff @(posedge clk) begin
    rst <= !rst_n;
  end

  // ports_open also samples rst_n itself, so that it falls at the same edge as rst rises
  always_ff @(posedge clk) begin
    if (rst) begin
      settled <= 1'b0;
      ports_open <= 1'b0;
    end else begin
      settled <= 1'b1;
      ports_open <= rst_n && settled;
    end
  end

endmodule
