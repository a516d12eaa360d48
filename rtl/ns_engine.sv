module ns_engine #(
  parameter int SLOTS = 16
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,
  input  logic [2:0]       scale,
  input  logic             clear,

  input  logic             issue_valid,
  output logic             issue_ready,
  input  logic             issue_load,
  input  logic             issue_own,
  input  logic             issue_first,
  input  logic             issue_close,
  input  logic [4:0]       issue_target,
  input  logic [1:0]       issue_phase,
  input  logic [4:0]       issue_operand,
  input  logic [53:0]      issue_coefficients,
  input  logic [95:0]      load_value,

  input  logic             junction_valid,
  input  logic [95:0]      junction_value,

  input  logic             send_mark,
  input  logic             send_take,
  input  logic [4:0]       send_slot,
  output logic [95:0]      send_value,
  output logic [SLOTS-1:0] slot_closed,
  output logic             idle
);

  logic [SLOTS*3-1:0] closed;
  logic [SLOTS-1:0]   pending;
  logic               issue;

  logic               m1_row;
  logic               m1_load;
  logic               m1_close;
  logic               m1_first;
  logic [4:0]         m1_target;
  logic [1:0]         m1_phase;
  logic [95:0]        m1_value;
  logic [53:0]        m1_coefficients;
  logic [26:0][32:0]  m1_partials;
  logic [26:0]        m1_negative;

  logic               m2_row;
  logic               m2_close;
  logic               m2_first;
  logic [4:0]         m2_target;
  logic [1:0]         m2_phase;
  logic [51:0]        m2_product_sum;

  logic               m3_row;
  logic               m3_close;
  logic               m3_first;
  logic [4:0]         m3_target;
  logic [1:0]         m3_phase;
  logic [51:0]        m3_product_sum;

  logic               a_row;
  logic               a_close;
  logic [4:0]         a_target;
  logic [1:0]         a_phase;
  logic [55:0]        a_sum;
  logic [55:0]        a_result;

  logic               w_close;
  logic [4:0]         w_target;
  logic [1:0]         w_phase;
  logic [31:0]        w_value;

  logic [95:0]        rf_operand;
  logic [55:0]        rf_target;
  logic [167:0]       m1_load_value;

  // issue checks
  logic [SLOTS-1:0]   operand_select;
  logic [SLOTS-1:0]   target_select;
  logic [SLOTS*3-1:0] phase_select;
  logic               operand_ready;
  logic               target_all_closed;
  logic               target_phase_closed;
  logic               target_pending;

  for (genvar s = 0; s < SLOTS; s++) begin : g_select
    assign slot_closed[s] = &closed[s*3 +: 3];
    assign operand_select[s] = issue_operand == 5'(s);
    assign target_select[s] = issue_target == 5'(s);
    for (genvar p = 0; p < 3; p++) begin : g_phase
      assign phase_select[s*3 + p] = target_select[s] && issue_phase == 2'(p);
    end
  end

  assign operand_ready = (issue_operand == 5'd31) ? junction_valid : |(slot_closed & operand_select);
  assign target_all_closed = |(slot_closed & target_select);
  assign target_phase_closed = |(closed & phase_select);
  assign target_pending = |(pending & target_select);

  always_comb begin
    if (issue_load)
      issue_ready = target_all_closed && !target_pending;
    else
      issue_ready = operand_ready && (!issue_first || (target_phase_closed && !target_pending));
  end

  assign issue = issue_valid && issue_ready;

  // closed phases and pending sends
  always_ff @(posedge clk) begin
    if (!rst_n || clear) begin
      closed <= '1;
      pending <= '0;
    end else begin
      for (int s = 0; s < SLOTS; s++) begin
        for (int p = 0; p < 3; p++) begin
          if (issue && target_select[s] && (issue_load || (issue_first && issue_phase == 2'(p))))
            closed[s*3 + p] <= 1'b0;
          if (m1_load && m1_close && m1_target == 5'(s))
            closed[s*3 + p] <= 1'b1;
          if (w_close && w_target == 5'(s) && w_phase == 2'(p))
            closed[s*3 + p] <= 1'b1;
        end
        if (send_take && send_slot == 5'(s))
          pending[s] <= 1'b0;
        if (send_mark && target_select[s])
          pending[s] <= 1'b1;
      end
    end
  end

  // stage valid flags
  always_ff @(posedge clk) begin
    if (!rst_n || clear) begin
      m1_row <= 1'b0;
      m1_load <= 1'b0;
      m2_row <= 1'b0;
      m3_row <= 1'b0;
      a_row <= 1'b0;
      w_close <= 1'b0;
    end else begin
      m1_row <= issue && !issue_load;
      m1_load <= issue && issue_load;
      m2_row <= m1_row;
      m3_row <= m2_row;
      a_row <= m3_row;
      w_close <= a_row && a_close;
    end
  end

  assign idle = !(m1_row || m1_load || m2_row || m3_row || a_row || w_close);

  // stage fields
  always_ff @(posedge clk) begin
    m1_close <= issue_close;
    m1_first <= issue_first;
    m1_target <= issue_target;
    m1_phase <= issue_phase;
    m1_coefficients <= issue_coefficients;
    if (issue_load && !issue_own)
      m1_value <= load_value;
    else
      m1_value <= rf_operand | ({96{issue_operand == 5'd31}} & junction_value);

    m2_close <= m1_close;
    m2_first <= m1_first;
    m2_target <= m1_target;
    m2_phase <= m1_phase;

    m3_close <= m2_close;
    m3_first <= m2_first;
    m3_target <= m2_target;
    m3_phase <= m2_phase;
    m3_product_sum <= m2_product_sum;

    a_close <= m3_close;
    a_target <= m3_target;
    a_phase <= m3_phase;

    w_target <= a_target;
    w_phase <= a_phase;
  end

  // M1 lanes and load placement
  for (genvar p = 0; p < 3; p++) begin : g_lane
    logic [31:0] phase_value;

    assign phase_value = m1_value[p*32 +: 32];

    ns_lane u_lane (
      .coefficient (m1_coefficients[p*18 +: 18]),
      .value       (phase_value),
      .partials    (m1_partials[p*9 +: 9]),
      .negative    (m1_negative[p*9 +: 9])
    );

    // a closing load keeps the value itself, as a closed phase does
    always_comb begin
      if (m1_close)
        m1_load_value[p*56 +: 56] = {{24{phase_value[31]}}, phase_value};
      else
        m1_load_value[p*56 +: 56] = {{7{phase_value[31]}}, phase_value, 17'd0} << scale;
    end
  end

  // M1 and M2 sum of the lane products
  ns_product_sum u_product_sum (
    .clk      (clk),
    .partials (m1_partials),
    .negative (m1_negative),
    .sum      (m2_product_sum)
  );

  // A stage
  ns_accumulator u_accumulator (
    .clk          (clk),
    .target_value (m3_first ? 56'd0 : rf_target),
    .bypass       (a_row && !m3_first && a_target == m3_target && a_phase == m3_phase),
    .product_sum  (m3_product_sum),
    .sum          (a_sum),
    .result       (a_result)
  );

  // W stage
  ns_round u_round (
    .sum   (a_result),
    .scale (scale),
    .value (w_value)
  );

  ns_register_file #(
    .SLOTS (SLOTS)
  ) u_register_file (
    .clk               (clk),
    .scan_en           (scan_en),
    .accumulate_enable (a_row),
    .accumulate_slot   (a_target),
    .accumulate_phase  (a_phase),
    .accumulate_value  (a_sum),
    .close_enable      (w_close),
    .close_slot        (w_target),
    .close_phase       (w_phase),
    .close_value       (w_value),
    .load_enable       (m1_load),
    .load_slot         (m1_target),
    .load_value        (m1_load_value),
    .operand_slot      (issue_operand),
    .operand_value     (rf_operand),
    .target_slot       (m3_target),
    .target_phase      (m3_phase),
    .target_value      (rf_target),
    .send_slot         (send_slot),
    .send_value        (send_value)
  );

endmodule
