module ns_register_file #(
  parameter int SLOTS = 16
) (
  input  logic         clk,
  input  logic         scan_en,

  input  logic         accumulate_enable,
  input  logic [4:0]   accumulate_slot,
  input  logic [1:0]   accumulate_phase,
  input  logic [55:0]  accumulate_value,

  input  logic         close_enable,
  input  logic [4:0]   close_slot,
  input  logic [1:0]   close_phase,
  input  logic [31:0]  close_value,

  input  logic         load_enable,
  input  logic [4:0]   load_slot,
  input  logic [167:0] load_value,

  input  logic [4:0]   operand_slot,
  output logic [95:0]  operand_value,

  input  logic [4:0]   target_slot,
  input  logic [1:0]   target_phase,
  output logic [55:0]  target_value,

  input  logic [4:0]   send_slot,
  output logic [95:0]  send_value
);

  logic [SLOTS*168-1:0] stored;
  logic [55:0]          close_extended;

  assign close_extended = {{24{close_value[31]}}, close_value};

  // slot phases, each behind its own clock gate
  for (genvar s = 0; s < SLOTS; s++) begin : g_slot
    for (genvar p = 0; p < 3; p++) begin : g_phase
      logic        accumulate_hit;
      logic        close_hit;
      logic        load_hit;
      logic        write_enable;
      logic        gated_clk;
      logic [55:0] write_value;
      logic [55:0] value;

      assign accumulate_hit = accumulate_enable && accumulate_slot == 5'(s) && accumulate_phase == 2'(p);
      assign close_hit = close_enable && close_slot == 5'(s) && close_phase == 2'(p);
      assign load_hit = load_enable && load_slot == 5'(s);
      assign write_enable = accumulate_hit || close_hit || load_hit;

      // at most one source writes a phase in a cycle
      assign write_value = ({56{load_hit}} & load_value[p*56 +: 56]) | ({56{close_hit}} & close_extended) | ({56{accumulate_hit}} & accumulate_value);

      clock_gate u_gate (
        .clk         (clk),
        .enable      (write_enable),
        .test_enable (scan_en),
        .gated_clk   (gated_clk)
      );

      always_ff @(posedge gated_clk) begin
        value <= write_value;
      end

      assign stored[s*168 + p*56 +: 56] = value;
    end
  end

  // read ports
  always_comb begin
    operand_value = '0;
    send_value = '0;
    target_value = '0;
    for (int s = 0; s < SLOTS; s++) begin
      for (int p = 0; p < 3; p++) begin
        operand_value[p*32 +: 32] = operand_value[p*32 +: 32] | ({32{operand_slot == 5'(s)}} & stored[s*168 + p*56 +: 32]);
        send_value[p*32 +: 32] = send_value[p*32 +: 32] | ({32{send_slot == 5'(s)}} & stored[s*168 + p*56 +: 32]);
        target_value = target_value | ({56{target_slot == 5'(s) && target_phase == 2'(p)}} & stored[s*168 + p*56 +: 56]);
      end
    end
  end

endmodule
