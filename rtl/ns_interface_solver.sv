module ns_interface_solver #(
  parameter int SLOTS = 9
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic [2:0]   scale,
  input  logic         start,
  output logic         done,

  input  logic [1:0]   eq_valid,
  input  logic [5:0]   eq_tile,
  input  logic [191:0] eq_data,

  output logic         junction_valid,
  output logic [2:0]   junction_tile,
  output logic [95:0]  junction_data,
  input  logic         junction_ready,

  input  logic         coef_valid,
  input  logic [6:0]   coef_addr,
  input  logic [63:0]  coef_data,

  input  logic         scan_en
);

  logic             store_enable;
  logic             store_write;
  logic [6:0]       store_address;
  logic [63:0]      store_read_data;

  logic             issue_valid;
  logic             issue_ready;
  logic             issue_load;
  logic             issue_own;
  logic             issue_first;
  logic             issue_close;
  logic [4:0]       issue_target;
  logic [1:0]       issue_phase;
  logic [4:0]       issue_operand;
  logic [53:0]      issue_coefficients;
  logic [95:0]      load_value;
  logic             send_mark;
  logic             send_take;
  logic [4:0]       send_slot;
  logic [95:0]      send_value;
  logic [SLOTS-1:0] slot_closed;
  logic             engine_idle;
  logic             junction_load;
  logic             finished;

  sram_128x64 u_store (
    .clk        (clk),
    .enable     (store_enable),
    .write      (store_write),
    .address    (store_address),
    .write_data (coef_data),
    .read_data  (store_read_data)
  );

  ns_trunk_sequencer #(
    .SLOTS (SLOTS)
  ) u_sequencer (
    .clk                (clk),
    .rst_n              (rst_n),
    .start              (start),
    .scan_en            (scan_en),
    .eq_valid           (eq_valid),
    .eq_tile            (eq_tile),
    .eq_data            (eq_data),
    .coef_valid         (coef_valid),
    .coef_addr          (coef_addr),
    .store_enable       (store_enable),
    .store_write        (store_write),
    .store_address      (store_address),
    .store_read_data    (store_read_data),
    .issue_valid        (issue_valid),
    .issue_ready        (issue_ready),
    .issue_load         (issue_load),
    .issue_own          (issue_own),
    .issue_first        (issue_first),
    .issue_close        (issue_close),
    .issue_target       (issue_target),
    .issue_phase        (issue_phase),
    .issue_operand      (issue_operand),
    .issue_coefficients (issue_coefficients),
    .load_value         (load_value),
    .send_mark          (send_mark),
    .send_take          (send_take),
    .send_slot          (send_slot),
    .slot_closed        (slot_closed),
    .engine_idle        (engine_idle),
    .junction_valid     (junction_valid),
    .junction_tile      (junction_tile),
    .junction_load      (junction_load),
    .junction_ready     (junction_ready),
    .done               (finished)
  );

  // the trunk has no junction operand
  ns_engine #(
    .SLOTS (SLOTS)
  ) u_engine (
    .clk                (clk),
    .rst_n              (rst_n),
    .scan_en            (scan_en),
    .scale              (scale),
    .clear              (start),
    .issue_valid        (issue_valid),
    .issue_ready        (issue_ready),
    .issue_load         (issue_load),
    .issue_own          (issue_own),
    .issue_first        (issue_first),
    .issue_close        (issue_close),
    .issue_target       (issue_target),
    .issue_phase        (issue_phase),
    .issue_operand      (issue_operand),
    .issue_coefficients (issue_coefficients),
    .load_value         (load_value),
    .junction_valid     (1'b0),
    .junction_value     (96'd0),
    .send_mark          (send_mark),
    .send_take          (send_take),
    .send_slot          (send_slot),
    .send_value         (send_value),
    .slot_closed        (slot_closed),
    .idle               (engine_idle)
  );

  logic junction_clk;

  clock_gate u_junction_gate (
    .clk         (clk),
    .enable      (junction_load),
    .test_enable (scan_en),
    .gated_clk   (junction_clk)
  );

  always_ff @(posedge junction_clk) begin
    junction_data <= send_value;
  end

  always_ff @(posedge clk) begin
    if (!rst_n)
      done <= 1'b0;
    else
      done <= finished;
  end

endmodule
