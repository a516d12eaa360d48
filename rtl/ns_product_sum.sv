module ns_product_sum (
  input  logic              clk,
  input  logic [26:0][32:0] partials,
  input  logic [26:0]       negative,
  output logic [51:0]       sum
);

  logic [51:0]       shared;
  logic [27:0][51:0] rows_28;
  logic [18:0][51:0] rows_19;
  logic [12:0][51:0] rows_13;
  logic [8:0][51:0]  rows_9;
  logic [5:0][51:0]  rows_6;
  logic [3:0][51:0]  rows_4;
  logic [2:0][51:0]  rows_3;
  logic [2:0][51:0]  m2_rows;
  logic [1:0][51:0]  rows_2;

  function automatic logic [1:0][51:0] carry_save(input logic [51:0] a, input logic [51:0] b, input logic [51:0] c);
    carry_save[0] = a ^ b ^ c;
    carry_save[1] = {(a[50:0] & b[50:0]) | (a[50:0] & c[50:0]) | (b[50:0] & c[50:0]), 1'b0};
  endfunction

  // rows in place, each with the negation bit of the row below
  for (genvar p = 0; p < 3; p++) begin : g_lane
    for (genvar i = 0; i < 9; i++) begin : g_digit
      if (i == 0) begin : g_first
        assign rows_28[9*p] = 52'(partials[9*p]);
      end else begin : g_next
        assign rows_28[9*p + i] = 52'({partials[9*p + i], 1'b0, negative[9*p + i - 1]}) << (2*i - 2);
      end
    end
  end

  // The sign extension ones of all 27 rows add up to bits 32, 50 and 51.
  // They share a row with the last negation bits of the lanes.
  always_comb begin
    shared = '0;
    shared[17:16] = {1'b0, negative[8]} + {1'b0, negative[17]} + {1'b0, negative[26]};
    shared[32] = 1'b1;
    shared[51:50] = 2'b11;
  end

  assign rows_28[27] = shared;

  // M1 rows to three
  for (genvar g = 0; g < 9; g++) begin : g_level_1
    assign rows_19[2*g +: 2] = carry_save(rows_28[3*g], rows_28[3*g + 1], rows_28[3*g + 2]);
  end
  assign rows_19[18] = rows_28[27];

  for (genvar g = 0; g < 6; g++) begin : g_level_2
    assign rows_13[2*g +: 2] = carry_save(rows_19[3*g], rows_19[3*g + 1], rows_19[3*g + 2]);
  end
  assign rows_13[12] = rows_19[18];

  for (genvar g = 0; g < 4; g++) begin : g_level_3
    assign rows_9[2*g +: 2] = carry_save(rows_13[3*g], rows_13[3*g + 1], rows_13[3*g + 2]);
  end
  assign rows_9[8] = rows_13[12];

  for (genvar g = 0; g < 3; g++) begin : g_level_4
    assign rows_6[2*g +: 2] = carry_save(rows_9[3*g], rows_9[3*g + 1], rows_9[3*g + 2]);
  end

  for (genvar g = 0; g < 2; g++) begin : g_level_5
    assign rows_4[2*g +: 2] = carry_save(rows_6[3*g], rows_6[3*g + 1], rows_6[3*g + 2]);
  end

  assign rows_3[1:0] = carry_save(rows_4[0], rows_4[1], rows_4[2]);
  assign rows_3[2] = rows_4[3];

  always_ff @(posedge clk) begin
    m2_rows <= rows_3;
  end

  // M2 rows to two and the sum
  assign rows_2 = carry_save(m2_rows[0], m2_rows[1], m2_rows[2]);
  assign sum = rows_2[0] + rows_2[1];

endmodule
