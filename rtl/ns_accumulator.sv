module ns_accumulator (
  input  logic        clk,
  input  logic [55:0] target_value,
  input  logic        bypass,
  input  logic [51:0] product_sum,
  output logic [55:0] sum,
  output logic [55:0] result
);

  logic [55:0] target_held;
  logic        bypass_held;
  logic [51:0] product_held;
  logic [55:0] addend;

  always_ff @(posedge clk) begin
    target_held <= target_value;
    bypass_held <= bypass;
    product_held <= product_sum;
  end

  // bypass select, add and write-back must close in one cycle
  assign addend = bypass_held ? result : target_held;
  assign sum = addend + {{4{product_held[51]}}, product_held};

  always_ff @(posedge clk) begin
    result <= sum;
  end

endmodule
