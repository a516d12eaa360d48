module ns_trunk_sequencer #(
  parameter int SLOTS = 12
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             start,
  input  logic             scan_en,

  input  logic [1:0]       eq_valid,
  input  logic [5:0]       eq_tile,
  input  logic [191:0]     eq_data,

  input  logic             coef_valid,
  input  logic [6:0]       coef_addr,

  output logic             store_enable,
  output logic             store_write,
  output logic [6:0]       store_address,
  input  logic [63:0]      store_read_data,

  output logic             issue_valid,
  input  logic             issue_ready,
  output logic             issue_load,
  output logic             issue_own,
  output logic             issue_first,
  output logic             issue_close,
  output logic [4:0]       issue_target,
  output logic [1:0]       issue_phase,
  output logic [4:0]       issue_operand,
  output logic [53:0]      issue_coefficients,
  output logic [95:0]      load_value,
  output logic             send_mark,
  output logic             send_take,
  output logic [4:0]       send_slot,
  input  logic [SLOTS-1:0] slot_closed,
  input  logic             engine_idle,

  output logic             junction_valid,
  output logic [2:0]       junction_tile,
  output logic             junction_load,
  input  logic             junction_ready,
  output logic             done
);

  function automatic logic [SLOTS-1:0] select_slot(input logic [4:0] slot);
    for (int s = 0; s < SLOTS; s++)
      select_slot[s] = slot == 5'(s);
  endfunction

  logic         running;
  logic         ended;

  // program window
  logic [63:0]  window [6];
  logic         head;
  logic [2:0]   count;
  logic [2:0]   fill_index;
  logic [6:0]   read_address;
  logic         read_pending;
  logic         read_now;
  logic [2:0]   base;

  // current block
  logic [29:0]  control;
  logic [4:0]   target;
  logic [4:0]   operand;
  logic         load;
  logic         own;
  logic         first;
  logic         close;
  logic [1:0]   send;
  logic [2:0]   tile;
  logic         norows;
  logic [2:0]   source;
  logic         reverse;
  logic         present;
  logic         end_block;

  logic         load_done;
  logic [1:0]   row_index;
  logic         send_wanted;
  logic         load_step;
  logic         engine_step;
  logic         last_step;
  logic         step_ok;
  logic         issued;
  logic         step_done;
  logic         block_done;

  // equivalents
  logic [95:0]  equivalent [8];
  logic [7:0]   equivalent_valid;

  // junction sends
  logic [7:0]   send_head;
  logic         send_empty;
  logic         send_full;
  logic         send_ready;

  // run state
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      running <= 1'b0;
      ended <= 1'b0;
    end else if (start) begin
      running <= 1'b1;
      ended <= 1'b0;
    end else begin
      if (present && end_block)
        ended <= 1'b1;
      if (done)
        running <= 1'b0;
    end
  end

  assign done = running && ended && engine_idle && send_empty && !junction_valid;

  // trunk store port
  assign read_now = running && !ended && !coef_valid && (count + {2'd0, read_pending}) < 3'd6;
  assign store_enable = read_now || coef_valid;
  assign store_write = coef_valid;
  assign store_address = coef_valid ? coef_addr : read_address;

  for (genvar e = 0; e < 6; e++) begin : g_window
    logic        gated_clk;
    logic [63:0] word;

    clock_gate u_gate (
      .clk         (clk),
      .enable      (read_pending && fill_index == 3'(e)),
      .test_enable (scan_en),
      .gated_clk   (gated_clk)
    );

    always_ff @(posedge gated_clk) begin
      word <= store_read_data;
    end

    assign window[e] = word;
  end

  always_ff @(posedge clk) begin
    if (!rst_n || start) begin
      head <= 1'b0;
      count <= 3'd0;
      fill_index <= 3'd0;
      read_address <= 7'd0;
      read_pending <= 1'b0;
    end else begin
      read_pending <= read_now;
      if (read_now)
        read_address <= read_address + 7'd1;
      if (read_pending)
        fill_index <= fill_index == 3'd5 ? 3'd0 : fill_index + 3'd1;
      if (block_done)
        head <= !head;
      count <= count + {2'd0, read_pending} - (block_done ? 3'd3 : 3'd0);
    end
  end

  assign base = head ? 3'd3 : 3'd0;
  assign control = {window[base + 3'd2][63:54], window[base + 3'd1][63:54], window[base][63:54]};

  assign target = control[4:0];
  assign operand = control[9:5];
  assign load = control[10];
  assign own = control[11];
  assign first = control[12];
  assign close = control[13];
  assign send = control[15:14];
  assign tile = control[18:16];
  assign norows = control[22];
  assign source = control[25:23];
  assign reverse = control[29];

  assign present = running && !ended && count >= 3'd3;
  assign end_block = control == 30'd0;

  // block steps
  assign send_wanted = send != 2'd0;
  assign load_step = load && !load_done;
  assign engine_step = load_step || !norows;
  assign last_step = load_step ? norows : (norows || row_index == 2'd2);
  assign step_ok = present && !end_block && (!last_step || !send_wanted || !send_full);

  assign issue_valid = step_ok && (load_step ? (own || equivalent_valid[source]) : !norows);
  assign issue_load = load_step;
  assign issue_own = own;
  assign issue_first = first;
  assign issue_close = close && !(load_step && !norows);
  assign issue_target = target;
  assign issue_operand = load_step ? target : operand;
  assign issue_phase = reverse ? 2'd2 - row_index : row_index;
  assign issue_coefficients = window[base + {1'b0, row_index}][53:0];
  assign load_value = equivalent[source];

  assign issued = issue_valid && issue_ready;
  assign step_done = engine_step ? issued : step_ok;
  assign block_done = step_done && last_step;
  assign send_mark = block_done && send_wanted;

  always_ff @(posedge clk) begin
    if (!rst_n || start || block_done) begin
      load_done <= 1'b0;
      row_index <= 2'd0;
    end else begin
      if (issued && load_step)
        load_done <= 1'b1;
      if (issued && !load_step)
        row_index <= row_index + 2'd1;
    end
  end

  // equivalents from the west and east side buses
  for (genvar t = 0; t < 8; t++) begin : g_equivalent
    logic        west_hit;
    logic        east_hit;
    logic        gated_clk;
    logic [95:0] value;

    assign west_hit = eq_valid[0] && eq_tile[2:0] == 3'(t);
    assign east_hit = eq_valid[1] && eq_tile[5:3] == 3'(t);

    clock_gate u_gate (
      .clk         (clk),
      .enable      (west_hit || east_hit),
      .test_enable (scan_en),
      .gated_clk   (gated_clk)
    );

    always_ff @(posedge gated_clk) begin
      value <= east_hit ? eq_data[191:96] : eq_data[95:0];
    end

    assign equivalent[t] = value;

    always_ff @(posedge clk) begin
      if (!rst_n || start)
        equivalent_valid[t] <= 1'b0;
      else if (west_hit || east_hit)
        equivalent_valid[t] <= 1'b1;
    end
  end

  // junction voltages wait here until their slot closes
  ns_transfer_queue #(
    .WIDTH (8),
    .DEPTH (2)
  ) u_send_queue (
    .clk        (clk),
    .rst_n      (rst_n),
    .clear      (start),
    .push       (send_mark),
    .push_entry ({tile, target}),
    .pop        (junction_load),
    .head       (send_head),
    .empty      (send_empty),
    .full       (send_full)
  );

  assign send_ready = |(slot_closed & select_slot(send_head[4:0]));
  assign junction_load = !send_empty && send_ready && (!junction_valid || junction_ready);
  assign send_take = junction_load;
  assign send_slot = send_head[4:0];

  always_ff @(posedge clk) begin
    if (!rst_n || start)
      junction_valid <= 1'b0;
    else if (junction_load)
      junction_valid <= 1'b1;
    else if (junction_ready)
      junction_valid <= 1'b0;
  end

  always_ff @(posedge clk) begin
    if (junction_load)
      junction_tile <= send_head[7:5];
  end

endmodule
