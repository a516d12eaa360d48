module ns_round (
  input  logic [55:0] sum,
  input  logic [2:0]  scale,
  output logic [31:0] value
);

  logic signed [38:0] upper;
  logic signed [38:0] truncated;
  logic [23:0]        half_mask;
  logic [23:0]        below_mask;
  logic               half;
  logic               sticky;
  logic               round_up;
  logic [39:0]        rounded;
  logic               in_range;

  // floor of sum / 2^(17 + scale)
  assign upper = sum[55:17];
  assign truncated = upper >>> scale;

  // half bit and the bits below it
  assign half_mask = 24'h010000 << scale;
  assign below_mask = half_mask - 24'd1;
  assign half = |(sum[23:0] & half_mask);
  assign sticky = |(sum[23:0] & below_mask);

  // half to even
  assign round_up = half && (sticky || truncated[0]);
  assign rounded = {truncated[38], truncated} + {39'd0, round_up};

  // saturate
  assign in_range = rounded[39:31] == {9{rounded[39]}};

  always_comb begin
    if (in_range)
      value = rounded[31:0];
    else if (rounded[39])
      value = 32'h8000_0000;
    else
      value = 32'h7fff_ffff;
  end

endmodule
