`timescale 1ns/1ps

module ns_tile_tb;

  localparam int NODES = 48;
  localparam int BEATS = 192;
  localparam int MAX_STEPS = 4;
  localparam int TILE_WORDS = 256;
  localparam int BUFFER_WORDS = 24;
  localparam int JUNCTION = 31;
  localparam int NO_FETCH = 63;
  localparam int PROGRAM_LIMIT = 4000;

  localparam logic [1:0] KIND_WORD = 2'd0;
  localparam logic [1:0] KIND_FETCHED = 2'd1;
  localparam logic [1:0] KIND_JUNCTION = 2'd2;

  localparam logic [1:0] OUT_FETCH = 2'd0;
  localparam logic [1:0] OUT_Z = 2'd1;
  localparam logic [1:0] OUT_VOLTAGE = 2'd2;
  localparam logic [1:0] OUT_EQUIVALENT = 2'd3;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic [2:0] tile_id = 3'd0;
  logic [2:0] scale = 3'd0;
  logic start = 1'b0;
  logic done;
  logic in_valid = 1'b0;
  logic [1:0] in_kind = 2'd0;
  logic [7:0] in_addr = 8'd0;
  logic [127:0] in_data = '0;
  logic out_valid;
  logic [1:0] out_kind;
  logic [5:0] out_node;
  logic [95:0] out_data;
  logic out_hold = 1'b0;
  logic scan_en = 1'b0;
  logic test_mode = 1'b0;
  logic [4:0] scan_in = '0;
  logic [4:0] scan_out;

  ns_tile dut (
    .clk(clk),
    .rst_n(rst_n),
    .tile_id(tile_id),
    .scale(scale),
    .start(start),
    .done(done),
    .in_valid(in_valid),
    .in_kind(in_kind),
    .in_addr(in_addr),
    .in_data(in_data),
    .out_valid(out_valid),
    .out_kind(out_kind),
    .out_node(out_node),
    .out_data(out_data),
    .out_hold(out_hold),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  string test_name = "program";
  string case_name = "branching";
  int tile = 0;
  int seed = 1;
  int delay = 3;
  real period_ns = 1.176;
  realtime clk_half = 0.588;
  logic [31:0] random_state = 32'h2545_F491;
  bit failed = 1'b0;
  int cycle = 0;

  task automatic fail(input string reason);
    if (!failed) begin
      failed = 1'b1;
      $display("BENCH FAIL %s: %s (clk cycle %0d, %.3f ns)", test_name, reason, cycle, $realtime);
    end
    $finish;
    // $finish acts at the end of the time step, so the caller is held here
    wait (!failed);
  endtask

  function automatic logic [31:0] next_random();
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 17);
    random_state = random_state ^ (random_state << 5);
    return random_state;
  endfunction

  function automatic int random_below(input int limit);
    return int'(next_random() % limit);
  endfunction

  // case images

  logic [127:0] tile_image [0:TILE_WORDS-1];
  logic [3:0] scale_image [0:8];
  logic [15:0] word_image [0:8];
  logic [15:0] step_image [0:0];
  logic [255:0] inject_image [0:MAX_STEPS*BEATS-1];
  logic [95:0] expect_image [0:MAX_STEPS*8*NODES-1];
  logic [95:0] equivalent_image [0:MAX_STEPS*8-1];
  logic [95:0] junction_image [0:MAX_STEPS*8-1];
  int case_steps = 0;

  task automatic need_file(input string path);
    int handle;
    handle = $fopen(path, "r");
    if (handle == 0)
      fail($sformatf("case file %s is missing", path));
    else
      $fclose(handle);
  endtask

  task automatic read_case(input string name);
    string folder;
    string path;
    folder = {"tests/cases/", name, "/"};
    path = $sformatf("%stile_%0d.hex", folder, tile);
    need_file(path);
    $readmemh(path, tile_image);
    path = {folder, "scale.hex"};
    need_file(path);
    $readmemh(path, scale_image);
    path = {folder, "words.hex"};
    need_file(path);
    $readmemh(path, word_image);
    path = {folder, "steps.hex"};
    need_file(path);
    $readmemh(path, step_image);
    case_steps = int'(step_image[0]);
    if (case_steps < 1 || case_steps > MAX_STEPS)
      fail($sformatf("case %s has %0d steps, the bench holds 1 to %0d", name, case_steps, MAX_STEPS));
    for (int s = 0; s < case_steps; s++) begin
      path = $sformatf("%sinject_%0d.hex", folder, s);
      need_file(path);
      $readmemh(path, inject_image, BEATS * s, BEATS * s + BEATS - 1);
      path = $sformatf("%sexpect_%0d.hex", folder, s);
      need_file(path);
      $readmemh(path, expect_image, 8 * NODES * s, 8 * NODES * s + 8 * NODES - 1);
      path = $sformatf("%sequivalent_%0d.hex", folder, s);
      need_file(path);
      $readmemh(path, equivalent_image, 8 * s, 8 * s + 7);
      path = $sformatf("%sjunction_%0d.hex", folder, s);
      need_file(path);
      $readmemh(path, junction_image, 8 * s, 8 * s + 7);
    end
    $display("case %s, tile %0d: %0d steps, %0d words, scale %0d", name, tile, case_steps,
             word_image[tile], scale_image[tile]);
  endtask

  // injection of local node n, from the beats of step s
  function automatic logic [95:0] injection(input int step, input int node);
    int global;
    logic [255:0] beat;
    global = NODES * tile + node;
    beat = inject_image[BEATS * step + global / 2];
    return global % 2 == 1 ? beat[223:128] : beat[95:0];
  endfunction

  // side of the top: buffers, fetch answers, junction voltage

  logic [95:0] buffer [2][BUFFER_WORDS];
  logic [95:0] expected_voltage [NODES];
  bit voltage_wanted [NODES];
  bit voltage_seen [NODES];
  logic [95:0] expected_equivalent = '0;
  logic [95:0] junction_value = '0;
  int voltages_wanted = 0;
  int voltages_seen = 0;
  int z_writes = 0;
  int fetches = 0;
  bit equivalent_seen = 1'b0;
  bit junction_sent = 1'b0;
  int junction_delay = 10;
  int junction_due = -1;
  int ahead_node = -1;
  bit fetch_seen [NODES];

  typedef struct packed {
    int due;
    logic [1:0] tag;
    logic [95:0] value;
  } answer_t;

  answer_t answers [$];
  logic [127:0] word_queue [$];
  int word_address = 0;
  int garbage_left = 0;
  int hold_pct = 0;
  bit hold_history [8];

  // run state, as the tile's pins show it
  bit running = 1'b0;
  bit finished = 1'b0;
  bit quiet = 1'b0;
  bit reset_seen = 1'b0;
  bit reset_sampled = 1'b0;
  int start_cycle = 0;
  int programs_done = 0;

  task automatic new_program(input int step);
    for (int n = 0; n < NODES; n++) begin
      buffer[n % 2][n / 2] = injection(step, n);
      voltage_wanted[n] = 1'b0;
      voltage_seen[n] = 1'b0;
      fetch_seen[n] = 1'b0;
    end
    voltages_wanted = 0;
    voltages_seen = 0;
    z_writes = 0;
    fetches = 0;
    equivalent_seen = 1'b0;
    junction_sent = 1'b0;
    junction_due = -1;
    ahead_node = -1;
    answers.delete();
  endtask

  task automatic expect_case_step(input int step);
    for (int n = 0; n < NODES; n++) begin
      expected_voltage[n] = expect_image[8 * NODES * step + NODES * tile + n];
      voltage_wanted[n] = 1'b1;
    end
    voltages_wanted = NODES;
    expected_equivalent = equivalent_image[8 * step + tile];
    junction_value = junction_image[8 * step + tile];
  endtask

  // checks at the rising edge
  always @(posedge clk) begin : monitor
    int c;
    bit slot;
    bit buffer_b;
    int node;
    cycle = cycle + 1;
    c = cycle - start_cycle;
    slot = running && c >= 4 && c % 4 == tile % 4;
    buffer_b = ((c / 4) % 2) != (tile / 4);
    node = int'(out_node);

    if (quiet) begin
      if (out_valid)
        fail("out_valid high after a reset, before the next start");
      if (done)
        fail("done high after a reset, before the next start");
    end else if (running) begin
      if (out_valid && !slot)
        fail($sformatf("out_valid high at cycle %0d of the program, outside the tile's slots", c));
      if (out_valid && finished)
        fail("transfer after done");
      if (out_valid && !finished) begin
        case (out_kind)
          OUT_FETCH: begin
            if (node >= NODES)
              fail($sformatf("fetch of node %0d", node));
            else if (node % 2 != int'(buffer_b))
              fail($sformatf("fetch of node %0d in a slot of buffer %s", node, buffer_b ? "B" : "A"));
            answers.push_back('{cycle + delay, out_data[1:0], buffer[node % 2][node / 2]});
            fetch_seen[node] = 1'b1;
            fetches++;
          end
          OUT_Z: begin
            if (node >= NODES)
              fail($sformatf("z write of node %0d", node));
            else if (node % 2 != int'(buffer_b))
              fail($sformatf("z write of node %0d in a slot of buffer %s", node, buffer_b ? "B" : "A"));
            buffer[node % 2][node / 2] = out_data;
            z_writes++;
          end
          OUT_VOLTAGE: begin
            if (hold_history[(cycle + 6) % 8])
              fail("voltage in a slot two cycles after out_hold");
            if (node >= NODES || !voltage_wanted[node])
              fail($sformatf("voltage of node %0d, which the program does not send", node));
            else if (voltage_seen[node])
              fail($sformatf("second voltage of node %0d", node));
            else if (out_data != expected_voltage[node])
              fail($sformatf("voltage of node %0d: got %h, expected %h", node, out_data, expected_voltage[node]));
            else begin
              voltage_seen[node] = 1'b1;
              voltages_seen++;
            end
          end
          OUT_EQUIVALENT: begin
            if (equivalent_seen)
              fail("second equivalent");
            else if (out_data != expected_equivalent)
              fail($sformatf("equivalent: got %h, expected %h", out_data, expected_equivalent));
            equivalent_seen = 1'b1;
            junction_due = cycle + junction_delay;
          end
        endcase
      end
      if (done && finished)
        fail("second done");
      if (done && !finished) begin
        if (voltages_seen != voltages_wanted || !equivalent_seen)
          fail($sformatf("done after %0d of %0d voltages, equivalent %0s", voltages_seen, voltages_wanted,
                         equivalent_seen ? "sent" : "missing"));
        finished = 1'b1;
        programs_done++;
      end
      if (!finished && c > PROGRAM_LIMIT)
        fail($sformatf("no done %0d cycles after start", PROGRAM_LIMIT));
    end else if (reset_seen && (out_valid || done))
      fail("out_valid or done high while no program runs");

    // the boundary register delays rst_n by one edge
    if (!reset_sampled) begin
      quiet = 1'b1;
      reset_seen = 1'b1;
      running = 1'b0;
      answers.delete();
      junction_due = -1;
    end else if (start) begin
      quiet = 1'b0;
      running = 1'b1;
      finished = 1'b0;
      start_cycle = cycle;
    end
    reset_sampled = rst_n;
    hold_history[cycle % 8] = out_hold;
  end

  // The input bus changes at falling edges and the tasks a quarter cycle later, so the two
  // never race. Fetched words go first, then the junction voltage, then coefficient words.
  always @(negedge clk) begin : drive
    in_valid = 1'b0;
    in_kind = KIND_WORD;
    in_addr = '0;
    in_data = '0;
    if (garbage_left > 0) begin
      in_valid = 1'b1;
      in_addr = 8'd0;
      in_data = '1;
      garbage_left--;
    end else if (answers.size() != 0 && answers[0].due <= cycle + 1) begin
      if (answers[0].due != cycle + 1)
        fail("bench: fetch answer missed its cycle");
      in_valid = 1'b1;
      in_kind = KIND_FETCHED;
      in_addr = {6'd0, answers[0].tag};
      in_data = {32'd0, answers[0].value};
      void'(answers.pop_front());
    end else if (junction_due >= 0 && junction_due <= cycle + 1 && !junction_sent) begin
      if (ahead_node >= 0 && !fetch_seen[ahead_node])
        fail($sformatf("fetch of node %0d not requested before the junction voltage, while the block before it waited",
                       ahead_node));
      in_valid = 1'b1;
      in_kind = KIND_JUNCTION;
      in_data = {32'd0, junction_value};
      junction_sent = 1'b1;
    end else if (word_queue.size() != 0 && (!running || finished)) begin
      in_valid = 1'b1;
      in_kind = KIND_WORD;
      in_addr = word_address[7:0];
      in_data = word_queue.pop_front();
      word_address++;
    end
    out_hold = hold_pct != 0 && random_below(100) < hold_pct;
  end

  // program control

  task automatic step_clk();
    @(negedge clk);
    #(clk_half / 2);
  endtask

  task automatic wait_clk(input int count);
    repeat (count) step_clk();
  endtask

  task automatic load_words(input int first, input int count);
    word_address = first;
    for (int w = first; w < first + count; w++)
      word_queue.push_back(tile_image[w]);
    while (word_queue.size() != 0)
      step_clk();
    step_clk();
  endtask

  task automatic pulse_start();
    start = 1'b1;
    step_clk();
    start = 1'b0;
  endtask

  task automatic wait_done();
    while (!finished || !running)
      step_clk();
  endtask

  task automatic run_case_step(input int step);
    new_program(step);
    expect_case_step(step);
    pulse_start();
    wait_done();
    if (z_writes != NODES)
      fail($sformatf("%0d z writes, expected %0d", z_writes, NODES));
    $display("step %0d: done at cycle %0d of the program, %0d fetches", step, cycle - start_cycle, fetches);
  endtask

  // tests

  task automatic test_program();
    read_case(case_name);
    scale = scale_image[tile][2:0];
    load_words(0, int'(word_image[tile]));
    hold_pct = 30;
    for (int s = 0; s < case_steps; s++) begin
      run_case_step(s);
      wait_clk(random_below(5));
    end
  endtask

  // While the tile is in reset, start is held high and word 0 is overwritten with ones on the
  // input bus. Both must be ignored, and the step started in the first cycle after the reset
  // must then be bit-exact.
  task automatic cut_and_restart(input int cut_step, input int next_step, input int z_limit, input int voltage_limit,
                                 input int length);
    new_program(cut_step);
    expect_case_step(cut_step);
    pulse_start();
    while (z_writes < z_limit || voltages_seen < voltage_limit) begin
      step_clk();
      if (finished)
        fail("bench: the program ended before the reset");
    end
    wait_clk(random_below(4));
    $display("reset of %0d cycles after %0d z writes and %0d voltages", length, z_writes, voltages_seen);
    rst_n = 1'b0;
    garbage_left = length;
    step_clk();
    start = 1'b1;
    wait_clk(length - 1);
    rst_n = 1'b1;
    step_clk();
    new_program(next_step);
    expect_case_step(next_step);
    step_clk();
    start = 1'b0;
    wait_done();
    if (z_writes != NODES)
      fail($sformatf("%0d z writes, expected %0d", z_writes, NODES));
    $display("step %0d after the reset: done at cycle %0d of the program", next_step, cycle - start_cycle);
  endtask

  task automatic test_reset();
    read_case(case_name);
    scale = scale_image[tile][2:0];
    load_words(0, int'(word_image[tile]));
    run_case_step(0);
    cut_and_restart(1, 0, 6, 0, 1);
    cut_and_restart(0, 1, 30, 0, 5);
    cut_and_restart(1, 0, NODES, 20, 3);
    cut_and_restart(0, 1, NODES, 44, 2);
  endtask

  // directed programs for the early fetch

  function automatic logic [29:0] control(input int target, input int operand, input bit load, input bit first,
                                          input bit close, input int send, input int node, input bit norows,
                                          input int aux);
    logic [29:0] value;
    value = '0;
    value[4:0] = target[4:0];
    value[9:5] = operand[4:0];
    value[10] = load;
    value[12] = first;
    value[13] = close;
    value[15:14] = send[1:0];
    value[21:16] = node[5:0];
    value[22] = norows;
    value[28:23] = aux[5:0];
    return value;
  endfunction

  // two blocks into three words; rows of a block are three 54-bit rows
  task automatic place_pair(input int pair, input logic [29:0] first_control, input logic [161:0] first_rows,
                            input logic [29:0] second_control, input logic [161:0] second_rows);
    logic [59:0] field;
    field = {second_control, first_control};
    tile_image[3 * pair] = {field[19:0], first_rows[107:54], first_rows[53:0]};
    tile_image[3 * pair + 1] = {field[39:20], second_rows[53:0], first_rows[161:108]};
    tile_image[3 * pair + 2] = {field[59:40], second_rows[161:108], second_rows[107:54]};
  endtask

  function automatic logic [31:0] half_even(input logic [31:0] value);
    logic [31:0] half;
    half = {value[31], value[31:1]};
    return half + 32'(value[0] && half[0]);
  endfunction

  // Rows of one half (65536 at scale 0) on the diagonal give each phase of the junction
  // voltage halved and rounded half to even.
  task automatic run_ahead(input bit waiting_first, input int step);
    logic [161:0] halves;
    logic [161:0] none;
    logic [29:0] waiting;
    none = '0;
    halves = '0;
    halves[17:0] = 18'd65536;
    halves[54 + 18 +: 18] = 18'd65536;
    halves[108 + 36 +: 18] = 18'd65536;
    for (int w = 0; w < TILE_WORDS; w++)
      tile_image[w] = '0;
    waiting = control(1, JUNCTION, 1'b0, 1'b1, 1'b1, 2, 0, 1'b0, NO_FETCH);
    if (!waiting_first) begin
      place_pair(0, control(0, 0, 1'b1, 1'b0, 1'b1, 3, 0, 1'b1, 0), none, waiting, halves);
      place_pair(1, control(2, 0, 1'b1, 1'b0, 1'b1, 2, 1, 1'b1, 1), none, '0, none);
    end else begin
      place_pair(0, control(0, 0, 1'b1, 1'b0, 1'b1, 3, 0, 1'b1, 0), none,
                 control(3, 0, 1'b1, 1'b0, 1'b1, 2, 2, 1'b1, 2), none);
      place_pair(1, waiting, halves, control(2, 0, 1'b1, 1'b0, 1'b1, 2, 1, 1'b1, 1), none);
    end
    load_words(0, 8);

    new_program(step);
    expected_equivalent = injection(step, 0);
    junction_value = injection(step, 5);
    for (int p = 0; p < 3; p++)
      expected_voltage[0][32*p +: 32] = half_even(junction_value[32*p +: 32]);
    expected_voltage[1] = injection(step, 1);
    expected_voltage[2] = injection(step, 2);
    voltage_wanted[0] = 1'b1;
    voltage_wanted[1] = 1'b1;
    voltage_wanted[2] = waiting_first;
    voltages_wanted = waiting_first ? 3 : 2;
    ahead_node = 1;
    pulse_start();
    wait_done();
    $display("early fetch behind block %0d of its pair, waiting for the junction: done at cycle %0d",
             waiting_first ? 1 : 2, cycle - start_cycle);
  endtask

  task automatic test_ahead();
    read_case(case_name);
    scale = 3'd0;
    junction_delay = 40;
    for (int s = 0; s < 2; s++) begin
      run_ahead(1'b0, s);
      run_ahead(1'b1, s);
    end

    // the case's own program with slow answers
    read_case(case_name);
    scale = scale_image[tile][2:0];
    junction_delay = 10;
    load_words(0, int'(word_image[tile]));
    run_case_step(0);
  endtask

  // main

  realtime watchdog_ns = 100000.0;

  initial begin : main
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("case=%s", case_name));
    void'($value$plusargs("tile=%d", tile));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("delay=%d", delay));
    void'($value$plusargs("period_ns=%f", period_ns));
    clk_half = period_ns / 2.0;
    random_state = 32'h2545_F491 ^ (seed * 32'h9E37_79B9);
    if (random_state == 0)
      random_state = 32'h1;
    if (tile < 0 || tile > 7 || delay < 1)
      fail($sformatf("bench: tile %0d, delay %0d", tile, delay));
    tile_id = 3'(tile);
    $display("test %s, case %s, tile %0d, fetch delay %0d, seed %0d, clk period %.3f ns", test_name, case_name,
             tile, delay, seed, period_ns);

    fork
      forever #(clk_half) clk = ~clk;
      begin
        #(watchdog_ns);
        fail($sformatf("watchdog at %.0f ns", watchdog_ns));
      end
    join_none

    wait_clk(8);
    rst_n = 1'b1;
    wait_clk(2);

    case (test_name)
      "program": test_program();
      "reset": test_reset();
      "ahead": test_ahead();
      default: fail({"unknown test ", test_name});
    endcase

    wait_clk(8);
    if (!failed) begin
      $display("%0d programs completed", programs_done);
      $display("BENCH PASS");
    end
    $finish;
  end

endmodule
