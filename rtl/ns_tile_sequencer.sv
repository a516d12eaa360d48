module ns_tile_sequencer #(
  parameter int SLOTS = 16
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic [2:0]       tile_id,
  input  logic             start,
  input  logic             out_hold,
  input  logic             scan_en,

  input  logic             in_valid,
  input  logic [1:0]       in_kind,
  input  logic [7:0]       in_addr,
  input  logic [95:0]      in_data,

  output logic             store_enable,
  output logic             store_write,
  output logic [7:0]       store_address,
  input  logic [127:0]     store_read_data,

  output logic             issue_valid,
  input  logic             issue_ready,
  output logic             issue_load,
  output logic             issue_first,
  output logic             issue_close,
  output logic [4:0]       issue_target,
  output logic [1:0]       issue_phase,
  output logic [4:0]       issue_operand,
  output logic [53:0]      issue_coefficients,
  output logic [95:0]      load_value,
  output logic             junction_valid,
  output logic [95:0]      junction_value,
  output logic             send_mark,
  output logic             send_take,
  output logic [4:0]       send_slot,
  input  logic [SLOTS-1:0] slot_closed,
  input  logic             engine_idle,

  output logic             transfer_valid,
  output logic [1:0]       transfer_kind,
  output logic [5:0]       transfer_node,
  output logic             transfer_send,
  output logic [1:0]       transfer_tag,
  output logic             done
);

  localparam logic TRANSFER_FETCH  = 1'b0;
  localparam logic TRANSFER_Z      = 1'b1;
  localparam logic SEND_VOLTAGE    = 1'b0;
  localparam logic SEND_EQUIVALENT = 1'b1;

  function automatic logic [SLOTS-1:0] select_slot(input logic [4:0] slot);
    for (int s = 0; s < SLOTS; s++)
      select_slot[s] = slot == 5'(s);
  endfunction

  logic         running;
  logic         ended;

  // program window
  logic [127:0] window [4];
  logic [1:0]   head;
  logic [2:0]   count;
  logic [7:0]   read_address;
  logic         read_pending;
  logic         second;
  logic         coefficient_write;
  logic         read_now;
  logic [127:0] word_first;
  logic [127:0] word_second;
  logic [19:0]  field_third;
  logic [9:0]   field_fourth;
  logic [1:0]   push_index;

  // current block
  logic [29:0]  control;
  logic [4:0]   target;
  logic [4:0]   operand;
  logic         load;
  logic         first;
  logic         close;
  logic [1:0]   send;
  logic [5:0]   node;
  logic         norows;
  logic [5:0]   aux;
  logic         reverse;
  logic         present;
  logic         end_block;
  logic [29:0]  next_control;
  logic [5:0]   next_aux;
  logic         next_present;

  logic         fetch_done;
  logic         load_done;
  logic [1:0]   row_index;
  logic [1:0]   row_position;

  logic         fetch_wanted;
  logic         fetch_room;
  logic         fetch_go;
  logic         fetch_clear;
  logic         ahead_done;
  logic         ahead_go;
  logic         request_go;
  logic [5:0]   request_node;
  logic         load_arriving;
  logic         send_wanted;
  logic         send_room;
  logic         load_step;
  logic         engine_step;
  logic         last_step;
  logic         step_ok;
  logic         issued;
  logic         step_done;
  logic         block_done;

  // fetched words
  logic [95:0]  fetched [4];
  logic [3:0]   fetched_valid;
  logic [1:0]   fetch_tag;
  logic [1:0]   load_tag;
  logic [2:0]   outstanding;

  // transfer queues
  logic [11:0]  buffer_head [2];
  logic [1:0]   buffer_empty;
  logic [1:0]   buffer_full;
  logic [1:0]   buffer_push;
  logic [11:0]  buffer_entry [2];
  logic [1:0]   buffer_pop;
  logic [11:0]  any_head;
  logic         any_empty;
  logic         any_full;
  logic         any_push;
  logic         any_pop;
  logic         held_valid;
  logic [1:0]   held_send;
  logic [5:0]   held_node;
  logic [4:0]   held_target;
  logic         held_buffer;

  // slot timing
  logic [2:0]   slot_count;
  logic         slot_armed;
  logic         slot_now;
  logic         slot_buffer;
  logic [11:0]  chosen_head;
  logic         chosen_ready;
  logic         any_ready;
  logic         take_buffer;
  logic         take_any;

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

  assign done = running && ended && engine_idle && !held_valid && (&buffer_empty) && any_empty;

  // coefficient store port
  assign coefficient_write = in_valid && in_kind == 2'd0;
  assign read_now = running && !ended && (count + {2'd0, read_pending}) < 3'd4;
  assign store_enable = read_now || start || coefficient_write;
  assign store_write = coefficient_write;

  always_comb begin
    if (coefficient_write)
      store_address = in_addr;
    else if (start)
      store_address = 8'd0;
    else
      store_address = read_address;
  end

  // program window
  assign push_index = head + count[1:0];

  for (genvar e = 0; e < 4; e++) begin : g_window
    logic         gated_clk;
    logic [127:0] word;

    clock_gate u_gate (
      .clk         (clk),
      .enable      (read_pending && push_index == 2'(e)),
      .test_enable (scan_en),
      .gated_clk   (gated_clk)
    );

    always_ff @(posedge gated_clk) begin
      word <= store_read_data;
    end

    assign window[e] = word;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head <= 2'd0;
      count <= 3'd0;
      read_address <= 8'd0;
      read_pending <= 1'b0;
      second <= 1'b0;
    end else if (start) begin
      head <= 2'd0;
      count <= 3'd0;
      read_address <= 8'd1;
      read_pending <= 1'b1;
      second <= 1'b0;
    end else begin
      read_pending <= read_now;
      if (read_now)
        read_address <= read_address + 8'd1;
      if (block_done) begin
        head <= head + {1'b0, second} + 2'd1;
        second <= !second;
      end
      count <= count + {2'd0, read_pending} - ({3{block_done}} & ({2'd0, second} + 3'd1));
    end
  end

  assign word_first = window[head];
  assign word_second = window[head + 2'd1];
  assign field_third = window[head + 2'd2][127:108];
  assign field_fourth = window[head + 2'd3][117:108];

  // two blocks share three words, the second block starts in the middle word
  assign control = second ? {word_second[127:108], word_first[127:118]} : {word_second[117:108], word_first[127:108]};

  assign target = control[4:0];
  assign operand = control[9:5];
  assign load = control[10];
  assign first = control[12];
  assign close = control[13];
  assign send = control[15:14];
  assign node = control[21:16];
  assign norows = control[22];
  assign aux = control[28:23];
  assign reverse = control[29];

  assign present = running && !ended && count >= 3'd2;
  assign end_block = control == 30'd0;

  // the block after the current one, for its fetch request
  assign next_control = second ? {field_fourth, field_third} : {field_third, word_second[127:118]};
  assign next_aux = next_control[28:23];
  assign next_present = second ? count == 3'd4 : count >= 3'd3;

  assign row_position = row_index + {1'b0, second};

  always_comb begin
    case (row_position)
      2'd0: issue_coefficients = word_first[53:0];
      2'd1: issue_coefficients = word_first[107:54];
      2'd2: issue_coefficients = word_second[53:0];
      default: issue_coefficients = word_second[107:54];
    endcase
  end

  // block steps
  assign fetch_wanted = aux != 6'd63 && !fetch_done;
  assign fetch_room = outstanding != 3'd4 && !buffer_full[aux[0]] && !(held_buffer && held_node[0] == aux[0]);
  assign fetch_go = present && !end_block && fetch_wanted && fetch_room;
  assign fetch_clear = !fetch_wanted || fetch_room;

  // the next block's fetch goes out early, but never ahead of the z write that it reads back
  assign ahead_go = present && !end_block && !fetch_wanted && !last_step && next_present && next_control != 30'd0 && next_aux != 6'd63 && !ahead_done && outstanding != 3'd4 && !buffer_full[next_aux[0]] && !(held_buffer && held_node[0] == next_aux[0]) && !(send == 2'd1 && node == next_aux);
  assign request_go = fetch_go || ahead_go;
  assign request_node = fetch_go ? aux : next_aux;

  // a z write waits for its own block's fetch into the same queue, which could take the entry it needs
  always_comb begin
    if (send == 2'd1)
      send_room = !buffer_full[node[0]] && !(fetch_wanted && aux[0] == node[0]);
    else
      send_room = !any_full;
  end

  assign send_wanted = send != 2'd0;
  assign load_step = load && !load_done;
  assign engine_step = load_step || !norows;
  assign last_step = load_step ? norows : (norows || row_index == 2'd2);
  assign step_ok = present && !end_block && fetch_clear && (!last_step || !send_wanted || (send_room && !held_valid));

  assign issue_valid = step_ok && (load_step ? (fetched_valid[load_tag] || load_arriving) : !norows);
  assign issue_load = load_step;
  assign issue_first = first;
  assign issue_close = close && !(load_step && !norows);
  assign issue_target = target;
  assign issue_operand = operand;
  assign issue_phase = reverse ? 2'd2 - row_index : row_index;

  // a word that arrives for the next load is taken straight from the input register
  assign load_arriving = in_valid && in_kind == 2'd1 && in_addr[1:0] == load_tag;
  assign load_value = load_arriving ? in_data : fetched[load_tag];

  assign issued = issue_valid && issue_ready;
  assign step_done = engine_step ? issued : step_ok;
  assign block_done = step_done && last_step;
  assign send_mark = block_done && send_wanted;

  always_ff @(posedge clk) begin
    if (!rst_n || start) begin
      fetch_done <= 1'b0;
      ahead_done <= 1'b0;
      load_done <= 1'b0;
      row_index <= 2'd0;
    end else if (block_done) begin
      fetch_done <= ahead_done;
      ahead_done <= 1'b0;
      load_done <= 1'b0;
      row_index <= 2'd0;
    end else begin
      if (ahead_go)
        ahead_done <= 1'b1;
      if (fetch_go)
        fetch_done <= 1'b1;
      if (issued && load_step)
        load_done <= 1'b1;
      if (issued && !load_step)
        row_index <= row_index + 2'd1;
    end
  end

  // fetched words, loaded in request order
  for (genvar t = 0; t < 4; t++) begin : g_fetched
    logic        gated_clk;
    logic [95:0] value;

    clock_gate u_gate (
      .clk         (clk),
      .enable      (in_valid && in_kind == 2'd1 && in_addr[1:0] == 2'(t)),
      .test_enable (scan_en),
      .gated_clk   (gated_clk)
    );

    always_ff @(posedge gated_clk) begin
      value <= in_data;
    end

    assign fetched[t] = value;
  end

  always_ff @(posedge clk) begin
    if (!rst_n || start) begin
      fetched_valid <= 4'd0;
      fetch_tag <= 2'd0;
      load_tag <= 2'd0;
      outstanding <= 3'd0;
    end else begin
      for (int t = 0; t < 4; t++) begin
        if (in_valid && in_kind == 2'd1 && in_addr[1:0] == 2'(t))
          fetched_valid[t] <= 1'b1;
        if (issued && load_step && load_tag == 2'(t))
          fetched_valid[t] <= 1'b0;
      end
      if (request_go)
        fetch_tag <= fetch_tag + 2'd1;
      if (issued && load_step)
        load_tag <= load_tag + 2'd1;
      outstanding <= outstanding + {2'd0, request_go} - {2'd0, issued && load_step};
    end
  end

  // junction voltage, operand 31 until the next start
  logic junction_clk;

  clock_gate u_junction_gate (
    .clk         (clk),
    .enable      (in_valid && in_kind == 2'd2),
    .test_enable (scan_en),
    .gated_clk   (junction_clk)
  );

  always_ff @(posedge junction_clk) begin
    junction_value <= in_data;
  end

  always_ff @(posedge clk) begin
    if (!rst_n || start)
      junction_valid <= 1'b0;
    else if (in_valid && in_kind == 2'd2)
      junction_valid <= 1'b1;
  end

  // transfer queues
  // fetches and z writes share one queue per buffer, which keeps a z fetch behind the write of that z
  // a send enters its queue one cycle after its block ends, to keep the issue decision off the queue pointers
  always_ff @(posedge clk) begin
    if (!rst_n || start)
      held_valid <= 1'b0;
    else
      held_valid <= send_mark;
  end

  always_ff @(posedge clk) begin
    held_send <= send;
    held_node <= node;
    held_target <= target;
  end

  assign held_buffer = held_valid && held_send == 2'd1;

  for (genvar b = 0; b < 2; b++) begin : g_buffer
    assign buffer_push[b] = (request_go && request_node[0] == 1'(b)) || (held_buffer && held_node[0] == 1'(b));
    assign buffer_entry[b] = request_go && request_node[0] == 1'(b) ? {TRANSFER_FETCH, request_node, 3'd0, fetch_tag} : {TRANSFER_Z, held_node, held_target};

    ns_transfer_queue #(
      .WIDTH (12),
      .DEPTH (4)
    ) u_queue (
      .clk        (clk),
      .rst_n      (rst_n),
      .clear      (start),
      .push       (buffer_push[b]),
      .push_entry (buffer_entry[b]),
      .pop        (buffer_pop[b]),
      .head       (buffer_head[b]),
      .empty      (buffer_empty[b]),
      .full       (buffer_full[b])
    );
  end

  assign any_push = held_valid && held_send != 2'd1;

  ns_transfer_queue #(
    .WIDTH (12),
    .DEPTH (4)
  ) u_any_queue (
    .clk        (clk),
    .rst_n      (rst_n),
    .clear      (start),
    .push       (any_push),
    .push_entry ({held_send == 2'd3 ? SEND_EQUIVALENT : SEND_VOLTAGE, held_node, held_target}),
    .pop        (any_pop),
    .head       (any_head),
    .empty      (any_empty),
    .full       (any_full)
  );

  // slot timing
  // slot_count is the pin cycle, modulo 8, that a transfer decided now reaches
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slot_count <= 3'd0;
      slot_armed <= 1'b0;
    end else if (start) begin
      slot_count <= 3'd3;
      slot_armed <= 1'b0;
    end else begin
      slot_count <= slot_count + 3'd1;
      if (slot_count == 3'd3)
        slot_armed <= 1'b1;
    end
  end

  assign slot_now = slot_armed && slot_count[1:0] == tile_id[1:0];
  assign slot_buffer = slot_count[2] ^ tile_id[2];

  // transfer choice
  // the equivalent goes first because the interface solve waits for it
  assign chosen_head = buffer_head[slot_buffer];
  assign chosen_ready = !buffer_empty[slot_buffer] && (chosen_head[11] == TRANSFER_FETCH || |(slot_closed & select_slot(chosen_head[4:0])));
  assign any_ready = !any_empty && |(slot_closed & select_slot(any_head[4:0])) && (any_head[11] == SEND_EQUIVALENT || !out_hold);
  assign take_any = slot_now && any_ready && (any_head[11] == SEND_EQUIVALENT || !chosen_ready);
  assign take_buffer = slot_now && chosen_ready && !take_any;

  assign buffer_pop[0] = take_buffer && !slot_buffer;
  assign buffer_pop[1] = take_buffer && slot_buffer;
  assign any_pop = take_any;

  assign transfer_valid = take_buffer || take_any;
  assign transfer_kind = take_buffer ? {1'b0, chosen_head[11]} : {1'b1, any_head[11]};
  assign transfer_node = take_buffer ? chosen_head[10:5] : any_head[10:5];
  assign transfer_send = !take_buffer || chosen_head[11] == TRANSFER_Z;
  assign transfer_tag = chosen_head[1:0];
  assign send_slot = take_buffer ? chosen_head[4:0] : any_head[4:0];
  assign send_take = take_any || (take_buffer && chosen_head[11] == TRANSFER_Z);

endmodule
