module ns_tile #(
  parameter int SLOTS = 12
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic [2:0]   tile_id,
  input  logic [2:0]   scale,
  input  logic         start,
  output logic         done,

  input  logic         in_valid,
  input  logic [1:0]   in_kind,
  input  logic [7:0]   in_addr,
  input  logic [127:0] in_data,

  output logic         out_valid,
  output logic [1:0]   out_kind,
  output logic [5:0]   out_node,
  output logic [95:0]  out_data,
  input  logic         out_hold,

  input  logic         scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic         test_mode,
  input  logic [4:0]   scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [4:0]   scan_out
);

  logic         reset_held;
  logic [2:0]   tile_id_held;
  logic [2:0]   scale_held;
  logic         start_held;
  logic         in_valid_held;
  logic [1:0]   in_kind_held;
  logic [7:0]   in_addr_held;
  logic [127:0] in_data_held;
  logic         out_hold_held;

  logic         store_enable;
  logic         store_write;
  logic [7:0]   store_address;
  logic [127:0] store_read_data;

  logic         issue_valid;
  logic         issue_ready;
  logic         issue_load;
  logic         issue_first;
  logic         issue_close;
  logic [4:0]   issue_target;
  logic [1:0]   issue_phase;
  logic [4:0]   issue_operand;
  logic [53:0]  issue_coefficients;
  logic [95:0]  load_value;
  logic         junction_valid;
  logic [95:0]  junction_value;
  logic         send_mark;
  logic         send_take;
  logic [4:0]   send_slot;
  logic [95:0]  send_value;
  logic [SLOTS-1:0] slot_closed;
  logic         engine_idle;

  logic         transfer_valid;
  logic [1:0]   transfer_kind;
  logic [5:0]   transfer_node;
  logic         transfer_send;
  logic [1:0]   transfer_tag;
  logic         finished;

  // chains are stitched after synthesis
  assign scan_out = 5'd0;

  // boundary inputs
  always_ff @(posedge clk) begin
    reset_held <= rst_n;
  end

  always_ff @(posedge clk) begin
    tile_id_held <= tile_id;
    scale_held <= scale;
    in_kind_held <= in_kind;
    in_addr_held <= in_addr;
    in_data_held <= in_data;
  end

  always_ff @(posedge clk) begin
    if (!reset_held) begin
      start_held <= 1'b0;
      in_valid_held <= 1'b0;
      out_hold_held <= 1'b0;
    end else begin
      start_held <= start;
      in_valid_held <= in_valid;
      out_hold_held <= out_hold;
    end
  end

  sram_256x128 u_store (
    .clk        (clk),
    .enable     (store_enable),
    .write      (store_write),
    .address    (store_address),
    .write_data (in_data_held),
    .read_data  (store_read_data)
  );

  ns_tile_sequencer #(
    .SLOTS (SLOTS)
  ) u_sequencer (
    .clk                (clk),
    .rst_n              (reset_held),
    .tile_id            (tile_id_held),
    .start              (start_held),
    .out_hold           (out_hold_held),
    .scan_en            (scan_en),
    .in_valid           (in_valid_held),
    .in_kind            (in_kind_held),
    .in_addr            (in_addr_held),
    .in_data            (in_data_held[95:0]),
    .store_enable       (store_enable),
    .store_write        (store_write),
    .store_address      (store_address),
    .store_read_data    (store_read_data),
    .issue_valid        (issue_valid),
    .issue_ready        (issue_ready),
    .issue_load         (issue_load),
    .issue_first        (issue_first),
    .issue_close        (issue_close),
    .issue_target       (issue_target),
    .issue_phase        (issue_phase),
    .issue_operand      (issue_operand),
    .issue_coefficients (issue_coefficients),
    .load_value         (load_value),
    .junction_valid     (junction_valid),
    .junction_value     (junction_value),
    .send_mark          (send_mark),
    .send_take          (send_take),
    .send_slot          (send_slot),
    .slot_closed        (slot_closed),
    .engine_idle        (engine_idle),
    .transfer_valid     (transfer_valid),
    .transfer_kind      (transfer_kind),
    .transfer_node      (transfer_node),
    .transfer_send      (transfer_send),
    .transfer_tag       (transfer_tag),
    .done               (finished)
  );

  ns_engine #(
    .SLOTS (SLOTS)
  ) u_engine (
    .clk                (clk),
    .rst_n              (reset_held),
    .scan_en            (scan_en),
    .scale              (scale_held),
    .clear              (start_held),
    .issue_valid        (issue_valid),
    .issue_ready        (issue_ready),
    .issue_load         (issue_load),
    .issue_own          (1'b0),
    .issue_first        (issue_first),
    .issue_close        (issue_close),
    .issue_target       (issue_target),
    .issue_phase        (issue_phase),
    .issue_operand      (issue_operand),
    .issue_coefficients (issue_coefficients),
    .load_value         (load_value),
    .junction_valid     (junction_valid),
    .junction_value     (junction_value),
    .send_mark          (send_mark),
    .send_take          (send_take),
    .send_slot          (send_slot),
    .send_value         (send_value),
    .slot_closed        (slot_closed),
    .idle               (engine_idle)
  );

  // boundary outputs
  always_ff @(posedge clk) begin
    if (!reset_held) begin
      out_valid <= 1'b0;
      done <= 1'b0;
    end else begin
      out_valid <= transfer_valid;
      done <= finished;
    end
  end

  always_ff @(posedge clk) begin
    out_kind <= transfer_kind;
    out_node <= transfer_node;
    out_data <= transfer_send ? send_value : {94'd0, transfer_tag};
  end

endmodule
