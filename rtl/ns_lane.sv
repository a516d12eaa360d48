module ns_lane (
  input  logic [17:0]      coefficient,
  input  logic [31:0]      value,
  output logic [8:0][32:0] partials,
  output logic [8:0]       negative
);

  logic [18:0] recoded;

  assign recoded = {coefficient, 1'b0};

  // radix-4 booth partial products
  for (genvar i = 0; i < 9; i++) begin : g_digit
    logic [2:0]  triplet;
    logic        one;
    logic        two;
    logic [32:0] partial;

    assign triplet = recoded[2*i +: 3];
    assign one = triplet[1] ^ triplet[0];
    assign two = (triplet[2] ^ triplet[1]) & ~one;
    assign negative[i] = triplet[2];
    assign partial = (({33{one}} & {value[31], value}) | ({33{two}} & {value, 1'b0})) ^ {33{negative[i]}};

    // The sign is inverted so that the sign extension becomes a constant.
    assign partials[i] = {~partial[32], partial[31:0]};
  end

endmodule
