module scan_shift_clock_gate (
  input  logic CLK,
  input  logic ENA,
  input  logic SE,
  output logic GCLK
);

  logic enable_held;

  always_latch begin
    if (!CLK) begin
      enable_held <= ENA | SE;
    end
  end

  assign GCLK = CLK & enable_held;

endmodule
