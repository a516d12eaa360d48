module ns_lane (
  input  logic        clk,
  input  logic [17:0] coefficient,
  input  logic [31:0] value,
  output logic [49:0] product
);

  logic signed [17:0] coefficient_signed;
  logic signed [31:0] value_signed;
  logic signed [49:0] product_signed;

  assign coefficient_signed = coefficient;
  assign value_signed = value;
  assign product_signed = coefficient_signed * value_signed;

  always_ff @(posedge clk) begin
    product <= product_signed;
  end

endmodule
