`timescale 1ns/1ps

module glomma_ns_tb;

  localparam int NODES = 384;
  localparam int BEATS = 192;
  localparam int MAX_STEPS = 4;
  localparam int TILE_WORDS = 256;
  localparam int TRUNK_WORDS = 128;
  localparam int TRUNK = 8;

  localparam logic [11:0] REG_ID = 12'h000;
  localparam logic [11:0] REG_STATUS = 12'h004;
  localparam logic [11:0] REG_LOAD_TARGET = 12'h008;
  localparam logic [11:0] REG_LOAD_POINTER = 12'h00C;
  localparam logic [11:0] REG_SCALE = 12'h010;
  localparam logic [11:0] REG_STEP_CYCLES = 12'h014;
  localparam logic [11:0] REG_STEP_COUNT = 12'h018;

  localparam logic [31:0] ID_VALUE = 32'h4E53_0001;
  localparam logic [31:0] BUSY = 32'h1;
  localparam logic [31:0] START_ERROR = 32'h2;
  localparam logic [31:0] STREAMING = 32'h4;
  localparam logic [31:0] STATUS_MASK = 32'h7;
  localparam logic [31:0] TARGET_MASK = 32'hF;
  localparam logic [31:0] POINTER_MASK = 32'hFF;
  localparam logic [31:0] SCALE_MASK = 32'h07FF_FFFF;
  localparam logic [31:0] COUNT_MASK = 32'hFFFF;
  localparam logic [31:0] ALL = 32'hFFFF_FFFF;

  localparam int CORE_RESET_CYCLES = 64;
  localparam int APB_RESET_CYCLES = 5;
  localparam int APB_MIN_LATENCY = 5;
  localparam int APB_MAX_LATENCY = 9;
  localparam int APB_TIMEOUT = 40;
  localparam logic [31:0] READ_SWEEP_SCALE = 32'h0785_B3AA;
  localparam int STALL_LIMIT = 4000;
  localparam int STEP_LIMIT = 1200;
  localparam realtime PCLK_HALF = 5.0;
  localparam realtime PCLK_PHASE = 3.333;

  logic clk = 1'b0;
  logic pclk = 1'b0;
  logic rst_n = 1'b0;
  logic presetn = 1'b0;

  logic inj_valid = 1'b0;
  logic inj_ready;
  logic inj_kind = 1'b0;
  logic [255:0] inj_data = '0;
  logic volt_valid;
  logic volt_ready = 1'b1;
  logic [255:0] volt_data;
  logic step_start = 1'b0;
  logic step_done;

  logic apb_psel = 1'b0;
  logic apb_penable = 1'b0;
  logic apb_pwrite = 1'b0;
  logic [11:0] apb_paddr = '0;
  logic [31:0] apb_pwdata = '0;
  logic [31:0] apb_prdata;
  logic apb_pready;
  logic apb_pslverr;

  logic scan_en = 1'b0;
  logic test_mode = 1'b0;
  logic [43:0] scan_in = '0;
  logic [43:0] scan_out;

  glomma_ns dut (
    .clk(clk),
    .pclk(pclk),
    .rst_n(rst_n),
    .presetn(presetn),
    .inj_valid(inj_valid),
    .inj_ready(inj_ready),
    .inj_kind(inj_kind),
    .inj_data(inj_data),
    .volt_valid(volt_valid),
    .volt_ready(volt_ready),
    .volt_data(volt_data),
    .step_start(step_start),
    .step_done(step_done),
    .apb_psel(apb_psel),
    .apb_penable(apb_penable),
    .apb_pwrite(apb_pwrite),
    .apb_paddr(apb_paddr),
    .apb_pwdata(apb_pwdata),
    .apb_prdata(apb_prdata),
    .apb_pready(apb_pready),
    .apb_pslverr(apb_pslverr),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  string test_name = "workload";
  string case_override = "";
  int seed = 1;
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

  logic [127:0] tile_image [0:8*TILE_WORDS-1];
  logic [63:0] trunk_image [0:TRUNK_WORDS-1];
  logic [3:0] scale_image [0:8];
  logic [15:0] word_image [0:8];
  logic [15:0] step_image [0:0];
  logic [255:0] inject_image [0:MAX_STEPS*BEATS-1];
  logic [95:0] expect_image [0:MAX_STEPS*NODES-1];
  logic [127:0] other_image [0:8*TILE_WORDS-1];
  logic [15:0] other_words [0:8];
  int case_steps = 0;
  string case_name = "";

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
    case_name = name;
    for (int t = 0; t < 8; t++) begin
      path = $sformatf("%stile_%0d.hex", folder, t);
      need_file(path);
      $readmemh(path, tile_image, TILE_WORDS * t, TILE_WORDS * t + TILE_WORDS - 1);
    end
    path = {folder, "trunk.hex"};
    need_file(path);
    $readmemh(path, trunk_image);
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
    for (int target = 0; target < 9; target++) begin
      if (target < TRUNK && (word_image[target] > TILE_WORDS || word_image[target][0]))
        fail($sformatf("case %s: tile %0d uses %0d words", name, target, word_image[target]));
      if (target == TRUNK && (word_image[target] > TRUNK_WORDS || word_image[target][1:0] != 0))
        fail($sformatf("case %s: the trunk uses %0d words", name, word_image[target]));
    end
    for (int s = 0; s < case_steps; s++) begin
      path = $sformatf("%sinject_%0d.hex", folder, s);
      need_file(path);
      $readmemh(path, inject_image, BEATS * s, BEATS * s + BEATS - 1);
      path = $sformatf("%sexpect_%0d.hex", folder, s);
      need_file(path);
      $readmemh(path, expect_image, NODES * s, NODES * s + NODES - 1);
    end
    $display("case %s: %0d steps, tile words %0d..%0d, trunk words %0d", name, case_steps,
             word_image[0], word_image[7], word_image[TRUNK]);
  endtask

  task automatic read_other_tiles(input string name);
    string path;
    for (int t = 0; t < 8; t++) begin
      path = $sformatf("tests/cases/%s/tile_%0d.hex", name, t);
      need_file(path);
      $readmemh(path, other_image, TILE_WORDS * t, TILE_WORDS * t + TILE_WORDS - 1);
    end
    path = $sformatf("tests/cases/%s/words.hex", name);
    need_file(path);
    $readmemh(path, other_words);
  endtask

  function automatic logic [31:0] scale_word();
    logic [31:0] word;
    word = '0;
    for (int t = 0; t < 8; t++)
      word[3*t +: 3] = scale_image[t][2:0];
    word[26:24] = scale_image[TRUNK][2:0];
    return word;
  endfunction

  function automatic logic [255:0] tile_beat(input int tile, input int word);
    return {tile_image[TILE_WORDS * tile + (word + 1) % TILE_WORDS],
            tile_image[TILE_WORDS * tile + word % TILE_WORDS]};
  endfunction

  function automatic logic [255:0] trunk_beat(input int word);
    return {trunk_image[(word + 3) % TRUNK_WORDS], trunk_image[(word + 2) % TRUNK_WORDS],
            trunk_image[(word + 1) % TRUNK_WORDS], trunk_image[word % TRUNK_WORDS]};
  endfunction

  function automatic logic [255:0] filler_beat(input int index);
    logic [255:0] beat;
    for (int k = 0; k < 8; k++)
      beat[32*k +: 32] = 32'hA5C3_0000 ^ (index << 8) ^ k;
    return beat;
  endfunction

  // program analysis

  localparam int STEP_SPACE = 1024;
  localparam int KIND_LOAD = 0;
  localparam int KIND_ROW = 1;
  localparam int KIND_EMPTY = 2;
  localparam int OPERAND_BOUND = 6;

  typedef struct packed {
    logic reverse;
    logic [5:0] aux;
    logic norows;
    logic [5:0] node;
    logic [1:0] send;
    logic close;
    logic first;
    logic load_own;
    logic load;
    logic [4:0] operand;
    logic [4:0] target;
  } control_t;

  // steps of tile programs 0 to 7 and of the trunk (8), program p from index STEP_SPACE * p
  control_t step_control [0:9*STEP_SPACE-1];
  int step_kind [0:9*STEP_SPACE-1];
  int step_row [0:9*STEP_SPACE-1];
  int step_count [0:TRUNK];

  task automatic add_block(input int source, input control_t control);
    int base;
    base = STEP_SPACE * source;
    if (step_count[source] + 4 > STEP_SPACE)
      fail($sformatf("bench: program %0d has too many steps", source));
    if (control.load) begin
      step_control[base + step_count[source]] = control;
      step_kind[base + step_count[source]] = KIND_LOAD;
      step_count[source]++;
    end
    if (!control.norows)
      for (int r = 0; r < 3; r++) begin
        step_control[base + step_count[source]] = control;
        step_kind[base + step_count[source]] = KIND_ROW;
        step_row[base + step_count[source]] = r;
        step_count[source]++;
      end
    else if (!control.load) begin
      step_control[base + step_count[source]] = control;
      step_kind[base + step_count[source]] = KIND_EMPTY;
      step_count[source]++;
    end
  endtask

  // blocks A and B share words 3m to 3m+2, their controls are bits 29:0 and 59:30 of the fields
  task automatic decode_programs();
    logic [59:0] field;
    logic [29:0] control;
    bit ended;
    for (int t = 0; t < TRUNK; t++) begin
      step_count[t] = 0;
      ended = 1'b0;
      for (int m = 0; 3 * m + 2 < TILE_WORDS && !ended; m++) begin
        field = {tile_image[TILE_WORDS*t + 3*m + 2][127:108], tile_image[TILE_WORDS*t + 3*m + 1][127:108],
                 tile_image[TILE_WORDS*t + 3*m][127:108]};
        for (int half = 0; half < 2 && !ended; half++) begin
          control = field[30*half +: 30];
          if (control == '0)
            ended = 1'b1;
          else
            add_block(t, control_t'(control));
        end
      end
      if (!ended)
        fail($sformatf("case %s: tile %0d program has no end block", case_name, t));
    end

    step_count[TRUNK] = 0;
    ended = 1'b0;
    for (int k = 0; 3 * k + 2 < TRUNK_WORDS && !ended; k++) begin
      control = {trunk_image[3*k + 2][63:54], trunk_image[3*k + 1][63:54], trunk_image[3*k][63:54]};
      if (control == '0)
        ended = 1'b1;
      else
        add_block(TRUNK, control_t'(control));
    end
    if (!ended)
      fail($sformatf("case %s: the trunk program has no end block", case_name));
  endtask

  function automatic int step_phase(input int index);
    return step_control[index].reverse ? 2 - step_row[index] : step_row[index];
  endfunction

  // the step that completes its target slot
  function automatic bit step_closes(input int index);
    control_t control;
    control = step_control[index];
    if (step_kind[index] == KIND_ROW)
      return control.close && step_row[index] == 2;
    return step_kind[index] == KIND_LOAD && control.close && control.norows;
  endfunction

  // Rows into one slot and phase on adjacent steps, the second neither opening the phase nor
  // fetching, and with its operand completed at least six issues earlier. The issue rules give
  // such a row no reason to wait, so it issues in the cycle after the first and its accumulate
  // takes the first row's result from the bypass.
  function automatic int bypass_pairs(input int source);
    int base;
    int issues;
    int completed [0:31];
    control_t control;
    control_t previous;
    int count;
    base = STEP_SPACE * source;
    issues = 0;
    count = 0;
    for (int s = 0; s < 32; s++)
      completed[s] = -OPERAND_BOUND;
    for (int k = 0; k < step_count[source]; k++) begin
      control = step_control[base + k];
      if (step_kind[base + k] == KIND_ROW && step_row[base + k] == 0 && k > 0 &&
          step_kind[base + k - 1] == KIND_ROW) begin
        previous = step_control[base + k - 1];
        if (previous.target == control.target && step_phase(base + k - 1) == step_phase(base + k) &&
            !control.first && control.aux == 6'd63 && control.operand != 5'd31 &&
            issues - completed[control.operand] >= OPERAND_BOUND)
          count++;
      end
      if (step_closes(base + k))
        completed[control.target] = issues;
      if (step_kind[base + k] != KIND_EMPTY)
        issues++;
    end
    return count;
  endfunction

  // Earliest cycle count of a step (first node beat to last voltage beat, both counted) when every
  // row that reads a sum completed by a row waits latency cycles after that row. Everything else
  // is as early as it can be: one issue a cycle from the cycle after the last node beat, no fetch
  // or transfer delay, a closed load readable in the next cycle, and a sent value taken six cycles
  // after the row that completes it.
  function automatic int step_bound(input int latency, input int start);
    int ready [0:TRUNK][0:31];
    int resume [0:TRUNK-1];
    int clock [0:TRUNK-1];
    int equivalent [0:TRUNK-1];
    int junction [0:TRUNK-1];
    int time_now;
    int earliest;
    int base;
    int k;
    int last;
    int sent;
    control_t control;
    for (int p = 0; p <= TRUNK; p++)
      for (int s = 0; s < 32; s++)
        ready[p][s] = 0;
    for (int t = 0; t < TRUNK; t++) begin
      equivalent[t] = 0;
      junction[t] = 0;
    end

    // forward sweeps, up to the first row that reads the junction voltage
    for (int t = 0; t < TRUNK; t++) begin
      base = STEP_SPACE * t;
      time_now = start - 1;
      k = 0;
      while (k < step_count[t] && !(step_kind[base + k] == KIND_ROW && step_control[base + k].operand == 5'd31)) begin
        control = step_control[base + k];
        if (step_kind[base + k] != KIND_EMPTY) begin
          earliest = time_now + 1;
          if (step_kind[base + k] == KIND_ROW && ready[t][control.operand] > earliest)
            earliest = ready[t][control.operand];
          time_now = earliest;
          if (step_closes(base + k)) begin
            ready[t][control.target] = time_now + (step_kind[base + k] == KIND_ROW ? latency : 1);
            if (control.send == 2'd3)
              equivalent[t] = time_now + (step_kind[base + k] == KIND_ROW ? OPERAND_BOUND : 1);
          end
        end
        k++;
      end
      resume[t] = k;
      clock[t] = time_now;
    end

    // interface solve
    base = STEP_SPACE * TRUNK;
    time_now = start - 1;
    for (k = 0; k < step_count[TRUNK]; k++) begin
      control = step_control[base + k];
      if (step_kind[base + k] != KIND_EMPTY) begin
        earliest = time_now + 1;
        if (step_kind[base + k] == KIND_LOAD && !control.load_own && equivalent[control.aux[2:0]] > earliest)
          earliest = equivalent[control.aux[2:0]];
        if (step_kind[base + k] == KIND_ROW && ready[TRUNK][control.operand] > earliest)
          earliest = ready[TRUNK][control.operand];
        time_now = earliest;
        if (step_closes(base + k)) begin
          ready[TRUNK][control.target] = time_now + (step_kind[base + k] == KIND_ROW ? latency : 1);
          if (control.send == 2'd2)
            junction[control.node[2:0]] = time_now + (step_kind[base + k] == KIND_ROW ? OPERAND_BOUND : 1);
        end
      end
    end

    // back-substitution
    last = 0;
    for (int t = 0; t < TRUNK; t++) begin
      base = STEP_SPACE * t;
      time_now = clock[t];
      for (k = resume[t]; k < step_count[t]; k++) begin
        control = step_control[base + k];
        if (step_kind[base + k] != KIND_EMPTY) begin
          earliest = time_now + 1;
          if (step_kind[base + k] == KIND_ROW) begin
            if (control.operand == 5'd31) begin
              if (junction[t] > earliest)
                earliest = junction[t];
            end else if (ready[t][control.operand] > earliest)
              earliest = ready[t][control.operand];
          end
          time_now = earliest;
          if (step_closes(base + k)) begin
            ready[t][control.target] = time_now + (step_kind[base + k] == KIND_ROW ? latency : 1);
            if (control.send == 2'd2) begin
              sent = time_now + (step_kind[base + k] == KIND_ROW ? OPERAND_BOUND : 1);
              if (sent > last)
                last = sent;
            end
          end
        end
      end
    end
    return last + 1;
  endfunction

  // driver and sink state

  typedef struct packed {
    logic kind;
    logic first;
    logic last;
    logic [7:0] serial;
    logic [255:0] data;
  } beat_t;

  beat_t inj_queue [$];
  beat_t inj_offer = '0;
  bit inj_busy = 1'b0;
  int inj_offered_for = 0;
  int inj_gap_pct = 0;
  int inj_gap_run = 0;
  int node_taken = 0;
  int coef_taken = 0;
  int coef_taken_at_done = 0;

  int volt_stall_pct = 0;
  int volt_stall_run = 0;
  bit ready_next = 1'b1;
  bit volt_waiting = 1'b0;
  logic [255:0] volt_held = '0;
  int volt_taken = 0;

  int open_serial [$];
  int step_case [0:255];
  int step_first_edge [0:255];
  int step_last_edge [0:255];
  int step_cycles_seen [0:255];
  bit step_finished [0:255];
  bit node_seen [0:NODES-1];
  int beats_in_step = 0;
  int done_due = -1;
  int done_serial = 0;
  int steps_counted = 0;
  int stall_edges = 0;
  int next_serial = 0;
  int checked_nodes = 0;

  bit core_sync = 1'b1;
  bit core_closed = 1'b0;
  bit core_started = 1'b0;
  bit apb_sync = 1'b1;
  bit apb_closed = 1'b0;
  bit apb_started = 1'b0;
  bit core_reset_active = 1'b0;

  function automatic bit inj_gap();
    if (inj_gap_pct == 0)
      return 1'b0;
    if (inj_gap_run > 0) begin
      inj_gap_run--;
      return 1'b1;
    end
    if (random_below(100) < 2) begin
      inj_gap_run = 5 + random_below(40);
      return 1'b1;
    end
    return random_below(100) < inj_gap_pct;
  endfunction

  function automatic bit volt_stall();
    if (volt_stall_pct == 0)
      return 1'b0;
    if (volt_stall_run > 0) begin
      volt_stall_run--;
      return 1'b1;
    end
    if (random_below(100) < 2) begin
      volt_stall_run = 10 + random_below(110);
      return 1'b1;
    end
    return random_below(100) < volt_stall_pct;
  endfunction

  task automatic flush_core_side();
    inj_queue.delete();
    inj_busy = 1'b0;
    inj_offered_for = 0;
    open_serial.delete();
    beats_in_step = 0;
    for (int n = 0; n < NODES; n++)
      node_seen[n] = 1'b0;
    done_due = -1;
    steps_counted = 0;
    volt_waiting = 1'b0;
    stall_edges = 0;
  endtask

  task automatic take_voltage(input logic [255:0] beat);
    int serial;
    int base;
    int node;
    logic [127:0] half;
    if (open_serial.size() == 0) begin
      fail("voltage beat taken while no step runs");
      return;
    end
    serial = open_serial[0];
    base = NODES * step_case[serial];
    for (int h = 0; h < 2; h++) begin
      half = beat[128*h +: 128];
      node = int'(half[104:96]);
      if (half[127:105] != '0)
        fail($sformatf("voltage half %0d has bits 127:105 = %h, expected zero", h, half[127:105]));
      else if (node >= NODES)
        fail($sformatf("voltage half %0d carries node %0d", h, node));
      else if (node_seen[node])
        fail($sformatf("node %0d arrived twice in step %0d", node, step_case[serial]));
      else if (half[95:0] != expect_image[base + node])
        fail($sformatf("node %0d of step %0d of %s: got %h, expected %h", node, step_case[serial],
                       case_name, half[95:0], expect_image[base + node]));
      else begin
        node_seen[node] = 1'b1;
        checked_nodes++;
      end
    end
    volt_taken++;
    beats_in_step++;
    if (beats_in_step == BEATS) begin
      if (step_first_edge[serial] < 0)
        fail("the step ended before its first node beat was accepted");
      step_cycles_seen[serial] = cycle - step_first_edge[serial] + 1;
      done_due = cycle + 1;
      done_serial = serial;
      void'(open_serial.pop_front());
      beats_in_step = 0;
      for (int n = 0; n < NODES; n++)
        node_seen[n] = 1'b0;
    end
  endtask

  // clk side checks and driver

  always @(posedge clk) begin : clk_side
    bit closed;
    bit moved;
    cycle = cycle + 1;
    closed = core_closed;
    core_closed = !core_sync;
    core_sync = rst_n;
    moved = 1'b0;

    // the synchronizer output changes after the second rising edge, so the ports are checked
    // from the third edge after rst_n falls to the second after it rises
    if (closed) begin
      core_started = 1'b1;
      if (inj_ready)
        fail("inj_ready high while the core is in reset");
      if (volt_valid)
        fail("volt_valid high while the core is in reset");
      if (step_done)
        fail("step_done high while the core is in reset");
      flush_core_side();
    end else if (core_started) begin
      if (step_done && cycle != done_due)
        fail($sformatf("step_done high at an unexpected edge (expected at cycle %0d)", done_due));
      if (!step_done && cycle == done_due)
        fail("step_done missing in the cycle after the last voltage beat");
      if (cycle == done_due) begin
        step_finished[done_serial] = 1'b1;
        steps_counted++;
        coef_taken_at_done = coef_taken;
        done_due = -1;
      end

      if (inj_valid && inj_ready) begin
        moved = 1'b1;
        if (inj_offer.kind)
          coef_taken++;
        else begin
          node_taken++;
          if (inj_offer.first)
            step_first_edge[inj_offer.serial] = cycle;
          if (inj_offer.last)
            step_last_edge[inj_offer.serial] = cycle;
        end
        inj_busy = 1'b0;
        inj_offered_for = 0;
      end

      if (volt_waiting && (!volt_valid || volt_data != volt_held))
        fail("volt_valid dropped or volt_data changed before the beat was taken");
      if (volt_valid && volt_ready) begin
        moved = 1'b1;
        take_voltage(volt_data);
      end
      volt_waiting = volt_valid && !volt_ready;
      volt_held = volt_data;

      if (open_serial.size() != 0 && !moved) begin
        stall_edges++;
        if (stall_edges > STALL_LIMIT)
          fail($sformatf("no handshake for %0d cycles in step %0d (%0d injection beats waiting, %0d voltage beats taken)",
                         STALL_LIMIT, step_case[open_serial[0]], inj_queue.size() + inj_busy, beats_in_step));
      end else
        stall_edges = 0;
    end

    if (!closed && !inj_busy && inj_queue.size() != 0 && !inj_gap()) begin
      inj_offer = inj_queue.pop_front();
      inj_busy = 1'b1;
    end
    if (inj_busy) begin
      inj_offered_for++;
      if (inj_offered_for > STALL_LIMIT)
        fail($sformatf("an injection beat waited %0d cycles", STALL_LIMIT));
    end
    ready_next = !volt_stall();
  end

  // inputs change only at falling edges, because Verilator lets the design see an input
  // driven by a resumed task at the same rising edge that resumed it
  always @(negedge clk) begin : clk_drive
    logic ready_before;
    ready_before = inj_ready;
    inj_valid = inj_busy;
    inj_kind = inj_offer.kind;
    inj_data = inj_offer.data;
    volt_ready = ready_next;

    // inj_ready holds between rising edges
    #(clk_half / 4);
    if (core_started && inj_ready != ready_before)
      fail("inj_ready changed with inj_valid or inj_kind");
  end

  // APB domain reset check

  always @(posedge pclk) begin : pclk_side
    bit closed;
    closed = apb_closed;
    apb_closed = !apb_sync;
    apb_sync = presetn;
    if (closed) begin
      apb_started = 1'b1;
      if (apb_pready)
        fail("apb_pready high while the APB domain is in reset");
    end
  end

  // the master is reset by presetn and drops the bus at once
  always @(negedge presetn) begin
    apb_psel = 1'b0;
    apb_penable = 1'b0;
  end

  // APB master

  bit apb_in_use = 1'b0;
  int apb_starts = 0;

  task automatic apb_transfer(input bit write, input logic [11:0] address, input logic [31:0] data,
                              output logic [31:0] read_data, output bit error, output bit aborted,
                              output int latency);
    read_data = '0;
    error = 1'b0;
    aborted = 1'b0;
    latency = 0;
    if (apb_in_use)
      fail("bench: two APB accesses at once");
    apb_in_use = 1'b1;

    // drive at falling edges
    @(negedge pclk);
    if (!presetn)
      aborted = 1'b1;
    else begin
      apb_psel = 1'b1;
      apb_penable = 1'b0;
      apb_pwrite = write;
      apb_paddr = address;
      apb_pwdata = data;
      apb_starts++;
      @(posedge pclk);
      @(negedge pclk);
      if (!presetn)
        aborted = 1'b1;
      else begin
        apb_penable = 1'b1;
        forever begin
          @(posedge pclk);
          latency++;
          if (!presetn) begin
            aborted = 1'b1;
            break;
          end
          if (apb_pready) begin
            read_data = apb_prdata;
            error = apb_pslverr;
            break;
          end
          if (latency > APB_TIMEOUT) begin
            fail($sformatf("APB access to %h got no apb_pready in %0d cycles", address, APB_TIMEOUT));
            break;
          end
        end
        @(negedge pclk);
      end
    end
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    apb_in_use = 1'b0;
  endtask

  task automatic reg_access(input bit write, input logic [11:0] address, input logic [31:0] data,
                            input bit expect_error, output logic [31:0] read_data);
    bit error;
    bit aborted;
    int latency;
    apb_transfer(write, address, data, read_data, error, aborted, latency);
    if (aborted)
      fail($sformatf("APB access to %h aborted", address));
    if (error != expect_error)
      fail($sformatf("APB %s of %h ended with apb_pslverr %0d, expected %0d",
                     write ? "write" : "read", address, error, expect_error));
    if (latency < APB_MIN_LATENCY || latency > APB_MAX_LATENCY)
      fail($sformatf("APB access to %h took %0d pclk cycles after setup", address, latency));
    if (!write && error && read_data != 0)
      fail($sformatf("APB read of %h with apb_pslverr returned %h", address, read_data));
  endtask

  task automatic reg_write(input logic [11:0] address, input logic [31:0] data);
    logic [31:0] ignored;
    reg_access(1'b1, address, data, 1'b0, ignored);
  endtask

  task automatic reg_write_rejected(input logic [11:0] address, input logic [31:0] data);
    logic [31:0] ignored;
    reg_access(1'b1, address, data, 1'b1, ignored);
  endtask

  task automatic reg_read(input logic [11:0] address, output logic [31:0] data);
    reg_access(1'b0, address, '0, 1'b0, data);
  endtask

  task automatic reg_read_rejected(input logic [11:0] address);
    logic [31:0] data;
    reg_access(1'b0, address, '0, 1'b1, data);
  endtask

  task automatic reg_expect(input logic [11:0] address, input logic [31:0] value, input logic [31:0] mask);
    logic [31:0] data;
    reg_read(address, data);
    if ((data & mask) != (value & mask))
      fail($sformatf("register %h reads %h, expected %h under mask %h", address, data, value, mask));
  endtask

  // background APB accesses

  bit bg_request = 1'b0;
  bit bg_write = 1'b0;
  logic [11:0] bg_address = '0;
  logic [31:0] bg_wdata = '0;
  logic [31:0] bg_rdata = '0;
  bit bg_error = 1'b0;
  bit bg_aborted = 1'b0;
  int bg_latency = 0;
  bit traffic_on = 1'b0;

  task automatic random_access();
    logic [31:0] data;
    bit error;
    bit aborted;
    int latency;
    int choice;
    choice = random_below(3);
    if (choice == 0) begin
      apb_transfer(1'b0, REG_ID, '0, data, error, aborted, latency);
      if (!aborted && !error && data != ID_VALUE)
        fail($sformatf("ID read %h during random traffic", data));
    end else if (choice == 1)
      apb_transfer(1'b0, REG_STATUS, '0, data, error, aborted, latency);
    else
      apb_transfer(1'b1, REG_STATUS, START_ERROR, data, error, aborted, latency);
    if (!aborted && error && !core_reset_active)
      fail("APB access ended with apb_pslverr outside a core reset");
    if (!aborted && error && data != 0)
      fail("APB read with apb_pslverr returned nonzero data");
    repeat (random_below(4)) @(posedge pclk);
  endtask

  initial begin : apb_background
    forever begin
      @(posedge pclk);
      if (bg_request) begin
        apb_transfer(bg_write, bg_address, bg_wdata, bg_rdata, bg_error, bg_aborted, bg_latency);
        bg_request = 1'b0;
      end else if (traffic_on)
        random_access();
    end
  end

  task automatic background_access(input bit write, input logic [11:0] address, input logic [31:0] data);
    int starts;
    if (bg_request || apb_in_use)
      fail("bench: background access while the APB bus is in use");
    starts = apb_starts;
    bg_write = write;
    bg_address = address;
    bg_wdata = data;
    bg_request = 1'b1;
    wait (apb_starts != starts);
  endtask

  task automatic wait_background();
    int waited;
    waited = 0;
    while (bg_request || traffic_on || apb_in_use) begin
      @(posedge pclk);
      waited++;
      if (waited > 200)
        fail("bench: background APB access did not end");
    end
  endtask

  // steps

  task automatic wait_clk(input int count);
    repeat (count) @(negedge clk);
  endtask

  task automatic wait_pclk(input int count);
    repeat (count) @(posedge pclk);
  endtask

  function automatic int new_step(input int case_step);
    int serial;
    serial = next_serial % 256;
    next_serial++;
    step_case[serial] = case_step;
    step_first_edge[serial] = -1;
    step_last_edge[serial] = -1;
    step_cycles_seen[serial] = 0;
    step_finished[serial] = 1'b0;
    open_serial.push_back(serial);
    return serial;
  endfunction

  task automatic queue_nodes(input int serial, input int first_beat, input int count);
    beat_t beat;
    for (int k = first_beat; k < first_beat + count; k++) begin
      beat = '0;
      beat.first = (k == 0);
      beat.last = (k == BEATS - 1);
      beat.serial = serial[7:0];
      beat.data = inject_image[BEATS * step_case[serial] + k];
      inj_queue.push_back(beat);
    end
  endtask

  task automatic queue_coefficient(input logic [255:0] data);
    beat_t beat;
    beat = '0;
    beat.kind = 1'b1;
    beat.data = data;
    inj_queue.push_back(beat);
  endtask

  task automatic queue_target_words(input int target, input int first, input int count);
    if (target == TRUNK)
      for (int w = first; w < first + count; w += 4)
        queue_coefficient(trunk_beat(w));
    else
      for (int w = first; w < first + count; w += 2)
        queue_coefficient(tile_beat(target, w));
  endtask

  // one-cycle step_start
  task automatic pulse_start();
    step_start = 1'b1;
    @(negedge clk);
    step_start = 1'b0;
  endtask

  // caller at a falling edge
  task automatic start_step_now(input int case_step, output int serial);
    serial = new_step(case_step);
    queue_nodes(serial, 0, BEATS);
    pulse_start();
  endtask

  task automatic begin_step(input int case_step, output int serial);
    @(negedge clk);
    start_step_now(case_step, serial);
  endtask

  task automatic wait_step(input int serial);
    int waited;
    waited = 0;
    while (!step_finished[serial]) begin
      @(negedge clk);
      waited++;
      if (waited > 30000)
        fail($sformatf("step %0d did not end", step_case[serial]));
    end
  endtask

  task automatic wait_injection_idle();
    int waited;
    waited = 0;
    while (inj_queue.size() != 0 || inj_busy) begin
      @(negedge clk);
      waited++;
      if (waited > 30000)
        fail("injection beats were not accepted");
    end
  endtask

  task automatic wait_nodes(input int count);
    int waited;
    waited = 0;
    while (node_taken < count) begin
      @(negedge clk);
      waited++;
      if (waited > 30000)
        fail("node beats were not accepted");
    end
  endtask

  task automatic wait_voltages(input int count);
    int waited;
    waited = 0;
    while (volt_taken < count) begin
      @(negedge clk);
      waited++;
      if (waited > 30000)
        fail("voltage beats did not arrive");
    end
  endtask

  task automatic check_step_registers(input int serial, input bit compare_cycles);
    logic [31:0] value;
    reg_read(REG_STEP_CYCLES, value);
    if (compare_cycles && value != step_cycles_seen[serial])
      fail($sformatf("STEP_CYCLES reads %0d, the bench counted %0d", value, step_cycles_seen[serial]));
    reg_expect(REG_STEP_COUNT, steps_counted, COUNT_MASK);
    $display("step %0d of %s: %0d cycles, STEP_CYCLES %0d", step_case[serial], case_name,
             step_cycles_seen[serial], value);
  endtask

  // only for steps with no injection gaps and volt_ready held high
  task automatic check_step_limit(input int serial);
    if (step_cycles_seen[serial] > STEP_LIMIT)
      fail($sformatf("step %0d of %s took %0d cycles, more than %0d", step_case[serial], case_name,
                     step_cycles_seen[serial], STEP_LIMIT));
  endtask

  task automatic run_step(input int case_step);
    int serial;
    begin_step(case_step, serial);
    wait_step(serial);
    check_step_registers(serial, 1'b1);
    check_step_limit(serial);
    reg_expect(REG_STATUS, 0, STATUS_MASK);
  endtask

  // poll until stream-in ends
  task automatic wait_stream_in_end();
    logic [31:0] status;
    int volts;
    volts = volt_taken;
    forever begin
      reg_read(REG_STATUS, status);
      if (!status[0])
        fail($sformatf("STATUS %h: busy low during a step", status));
      if (!status[2])
        break;
      if (volt_taken != volts)
        fail("STATUS.streaming still high after the first voltage beat");
    end
  endtask

  // coefficient loads

  task automatic load_target(input int target, input int first, input int count);
    int size;
    size = target == TRUNK ? TRUNK_WORDS : TILE_WORDS;
    reg_write(REG_LOAD_TARGET, target);
    reg_write(REG_LOAD_POINTER, first);
    @(negedge clk);
    queue_target_words(target, first, count);
    wait_injection_idle();
    reg_expect(REG_LOAD_POINTER, (first + count) % size, POINTER_MASK);
  endtask

  task automatic load_case();
    reg_write(REG_SCALE, scale_word());
    for (int target = 0; target < 9; target++)
      if (word_image[target] != 0)
        load_target(target, 0, int'(word_image[target]));
    $display("case %s loaded at %.1f ns", case_name, $realtime);
  endtask

  int case_serial [0:MAX_STEPS-1];

  task automatic run_case_back_to_back(output int worst);
    int serial [0:MAX_STEPS-1];
    worst = 0;
    begin_step(0, serial[0]);
    for (int s = 0; s < case_steps; s++) begin
      wait_step(serial[s]);
      if (s + 1 < case_steps)
        start_step_now(s + 1, serial[s + 1]);
      check_step_registers(serial[s], 1'b1);
      check_step_limit(serial[s]);
      if (step_cycles_seen[serial[s]] > worst)
        worst = step_cycles_seen[serial[s]];
      case_serial[s] = serial[s];
    end
  endtask

  // resets

  task automatic core_reset_pulse(input int cycles);
    @(negedge clk);
    rst_n = 1'b0;
    core_reset_active = 1'b1;
    wait_clk(cycles);
    rst_n = 1'b1;
  endtask

  // core leaves reset
  task automatic wait_core_reset_end();
    @(posedge clk);
    @(posedge clk);
  endtask

  // APB domain leaves reset
  task automatic wait_apb_reset_release();
    @(posedge pclk);
    @(posedge pclk);
  endtask

  // the bridge may still see the core in reset here, and either outcome passes when the data
  // and the effect agree with apb_pslverr
  task automatic access_after_core_reset(input bit write, input logic [11:0] address,
                                         input logic [31:0] data, output bit error);
    logic [31:0] read_data;
    bit aborted;
    int latency;
    apb_transfer(write, address, data, read_data, error, aborted, latency);
    if (aborted)
      fail("first access after the core reset aborted");
    if (error && read_data != 0)
      fail("first access after the core reset returned data with apb_pslverr");
    if (!error && !write && address == REG_ID && read_data != ID_VALUE)
      fail($sformatf("first access after the core reset read ID %h", read_data));
    $display("access in the first pclk cycle after the core reset: apb_pslverr %0d", error);
    wait_pclk(4);
    core_reset_active = 1'b0;
  endtask

  task automatic expect_reset_registers(input logic [31:0] target, input logic [31:0] pointer);
    reg_expect(REG_ID, ID_VALUE, ALL);
    reg_expect(REG_STATUS, 0, STATUS_MASK);
    reg_expect(REG_LOAD_TARGET, target, TARGET_MASK);
    reg_expect(REG_LOAD_POINTER, pointer, POINTER_MASK);
    reg_expect(REG_SCALE, 0, SCALE_MASK);
    reg_expect(REG_STEP_CYCLES, 0, ALL);
    reg_expect(REG_STEP_COUNT, 0, COUNT_MASK);
  endtask

  // accesses during a long core reset
  task automatic access_during_core_reset();
    logic [31:0] data;
    bit error;
    bit aborted;
    int latency;
    apb_transfer(1'b1, REG_SCALE, 32'h00FF_FFFF, data, error, aborted, latency);
    if (aborted || !error)
      fail("SCALE write while the core is in reset did not end with apb_pslverr");
    apb_transfer(1'b0, REG_ID, '0, data, error, aborted, latency);
    if (aborted || !error || data != 0)
      fail($sformatf("ID read while the core is in reset: apb_pslverr %0d, data %h", error, data));
  endtask

  // tests

  task automatic test_workload();
    int worst;
    read_case("branching");
    load_case();
    $display("FIGURE workload_start_ns %.1f", $realtime);
    run_case_back_to_back(worst);
    $display("FIGURE workload_end_ns %.1f", $realtime);
    $display("FIGURE step_cycles %0d", worst);
  endtask

  // A read before the end of W would take the open sum, so bit-exact voltages show that no read
  // came earlier than six cycles after the row that completed its operand. The step's length
  // shows the other side: every such read on the critical path that came after six cycles
  // instead of seven shortens the step by at most one cycle.
  task automatic check_operand_bound();
    int serial;
    int start;
    int fastest;
    int slowest;
    int cycles;
    int reads;
    decode_programs();
    reads = 0;
    for (int s = 0; s < case_steps; s++) begin
      serial = case_serial[s];
      start = step_last_edge[serial] - step_first_edge[serial] + 1;
      cycles = step_cycles_seen[serial];
      fastest = step_bound(OPERAND_BOUND, start);
      slowest = step_bound(OPERAND_BOUND + 1, start);
      $display("operand bound: step %0d of %s took %0d cycles, at least %0d with reads %0d cycles after the completing row and %0d with %0d",
               step_case[serial], case_name, cycles, fastest, OPERAND_BOUND, slowest, OPERAND_BOUND + 1);
      if (cycles < fastest)
        fail($sformatf("step %0d took %0d cycles, fewer than the %0d that the operand bound allows",
                       step_case[serial], cycles, fastest));
      if (slowest > cycles)
        reads += slowest - cycles;
    end
    $display("six-cycle reads: at least %0d operands read exactly %0d cycles after the read that completed them",
             reads, OPERAND_BOUND);
    if (reads == 0)
      fail("no step was short enough to show an operand read six cycles after the read that completed it");
  endtask

  task automatic test_chain();
    int worst;
    read_case(case_override == "" ? "chain" : case_override);
    load_case();
    run_case_back_to_back(worst);
    $display("FIGURE chain_step_cycles %0d", worst);
    check_operand_bound();
  endtask

  task automatic test_bypass();
    int worst;
    int pairs;
    int most;
    int busiest;
    read_case(case_override == "" ? "bypass" : case_override);
    decode_programs();
    pairs = 0;
    most = 0;
    busiest = 0;
    for (int t = 0; t < TRUNK; t++) begin
      if (bypass_pairs(t) > most) begin
        most = bypass_pairs(t);
        busiest = t;
      end
      pairs += bypass_pairs(t);
    end
    load_case();
    run_case_back_to_back(worst);
    $display("bypass accumulates: %0d into one slot and phase in the cycle after the previous one, %0d in each of %0d steps, %0d of them in tile %0d",
             pairs * case_steps, pairs, case_steps, most, busiest);
    if (pairs == 0)
      fail($sformatf("case %s never accumulates into one slot on consecutive cycles", case_name));
  endtask

  task automatic test_directed(input string name);
    int worst;
    read_case(name);
    load_case();
    run_case_back_to_back(worst);
  endtask

  task automatic test_stalls();
    int serial;
    read_case("branching");
    load_case();
    inj_gap_pct = 10 + random_below(40);
    volt_stall_pct = 20 + random_below(50);
    $display("stalls: %0d%% injection gaps, %0d%% volt_ready low", inj_gap_pct, volt_stall_pct);
    for (int s = 0; s < case_steps; s++) begin
      begin_step(s, serial);
      wait_step(serial);
      wait_clk(random_below(20));
      check_step_registers(serial, 1'b1);
    end
  endtask

  task automatic test_loads();
    logic [31:0] value;
    logic [31:0] pointer;
    int serial;
    int accepted;
    int nodes;
    int size;
    int words;
    int half;
    read_case("branching");

    // reset values
    reg_expect(REG_ID, ID_VALUE, ALL);
    reg_expect(REG_STATUS, 0, STATUS_MASK);
    reg_expect(REG_LOAD_TARGET, 0, TARGET_MASK);
    reg_expect(REG_LOAD_POINTER, 0, POINTER_MASK);
    reg_expect(REG_SCALE, 0, SCALE_MASK);
    reg_expect(REG_STEP_CYCLES, 0, ALL);
    reg_expect(REG_STEP_COUNT, 0, COUNT_MASK);

    // read and write
    reg_write(REG_LOAD_TARGET, 32'hA);
    reg_expect(REG_LOAD_TARGET, 32'hA, TARGET_MASK);
    reg_write(REG_LOAD_TARGET, 32'h5);
    reg_expect(REG_LOAD_TARGET, 32'h5, TARGET_MASK);
    reg_write(REG_LOAD_POINTER, 32'hA5);
    reg_expect(REG_LOAD_POINTER, 32'hA5, POINTER_MASK);
    reg_write(REG_LOAD_POINTER, 32'h5A);
    reg_expect(REG_LOAD_POINTER, 32'h5A, POINTER_MASK);
    reg_write(REG_SCALE, 32'h0555_5555);
    reg_expect(REG_SCALE, 32'h0555_5555, SCALE_MASK);
    reg_write(REG_SCALE, 32'h02AA_AAAA);
    reg_expect(REG_SCALE, 32'h02AA_AAAA, SCALE_MASK);

    // read-only registers ignore writes
    reg_write(REG_ID, ALL);
    reg_expect(REG_ID, ID_VALUE, ALL);
    reg_write(REG_STEP_CYCLES, ALL);
    reg_expect(REG_STEP_CYCLES, 0, ALL);
    reg_write(REG_STEP_COUNT, ALL);
    reg_expect(REG_STEP_COUNT, 0, COUNT_MASK);
    reg_write(REG_STATUS, ALL);
    reg_expect(REG_STATUS, 0, STATUS_MASK);

    // paddr[1:0] is ignored
    reg_expect(12'h003, ID_VALUE, ALL);
    reg_write(12'h00E, 32'h33);
    reg_expect(12'h00D, 32'h33, POINTER_MASK);

    // unmapped addresses
    reg_read_rejected(12'h01C);
    reg_read_rejected(12'h800);
    reg_read_rejected(12'hFFC);
    reg_write_rejected(12'h01C, ALL);
    reg_write_rejected(12'h408, 32'h3);
    reg_write_rejected(12'h810, 32'h0);
    reg_write_rejected(12'h20C, 32'h77);
    reg_expect(REG_LOAD_TARGET, 32'h5, TARGET_MASK);
    reg_expect(REG_SCALE, 32'h02AA_AAAA, SCALE_MASK);
    reg_expect(REG_LOAD_POINTER, 32'h33, POINTER_MASK);

    // pointer write among beats
    for (int target = 0; target <= TRUNK; target += TRUNK) begin
      reg_write(REG_LOAD_TARGET, target);
      reg_write(REG_LOAD_POINTER, 0);
      @(negedge clk);
      accepted = coef_taken;
      for (int k = 0; k < 60; k++)
        queue_coefficient(filler_beat(k));
      while (coef_taken == accepted)
        @(negedge clk);
      reg_write(REG_LOAD_POINTER, 64);
      wait_injection_idle();
      reg_read(REG_LOAD_POINTER, value);
      if (target == TRUNK ? value[1:0] != 0 : value[0] || value[7:0] < 64)
        fail($sformatf("LOAD_POINTER %0d after a pointer write among %s beats", value[7:0],
                       target == TRUNK ? "trunk" : "tile"));
    end

    // all targets with pointer wrap
    for (int target = 0; target <= TRUNK; target++) begin
      size = target == TRUNK ? TRUNK_WORDS : TILE_WORDS;
      words = int'(word_image[target]);
      pointer = target == TRUNK ? size - 4 : size - 2;
      reg_write(REG_LOAD_TARGET, target);
      reg_expect(REG_LOAD_TARGET, target, TARGET_MASK);
      reg_write(REG_LOAD_POINTER, pointer);
      reg_expect(REG_LOAD_POINTER, pointer, POINTER_MASK);
      @(negedge clk);
      queue_target_words(target, pointer, size - pointer);
      wait_injection_idle();
      reg_expect(REG_LOAD_POINTER, 0, POINTER_MASK);
      half = target == TRUNK ? (words / 8) * 4 : (words / 4) * 2;
      @(negedge clk);
      queue_target_words(target, 0, half);
      wait_injection_idle();
      reg_expect(REG_LOAD_POINTER, half, POINTER_MASK);
      @(negedge clk);
      queue_target_words(target, half, words - half);
      wait_injection_idle();
      reg_expect(REG_LOAD_POINTER, words % size, POINTER_MASK);
    end

    $display("loads: registers, pointer writes and nine targets done");

    // targets 9 to 15 load nothing
    for (int target = 9; target < 16; target += 6) begin
      reg_write(REG_LOAD_TARGET, target);
      reg_write(REG_LOAD_POINTER, 0);
      @(negedge clk);
      queue_coefficient(filler_beat(target));
      queue_coefficient(filler_beat(target + 1));
      wait_injection_idle();
    end
    reg_write(REG_SCALE, scale_word());
    reg_expect(REG_SCALE, scale_word(), SCALE_MASK);
    reg_read(REG_LOAD_POINTER, pointer);

    // step held in stream-in
    $display("loads: step with register accesses in stream-in");
    @(negedge clk);
    nodes = node_taken;
    serial = new_step(0);
    queue_nodes(serial, 0, 100);
    pulse_start();
    wait_nodes(nodes + 100);
    reg_expect(REG_STATUS, BUSY | STREAMING, STATUS_MASK);
    reg_write_rejected(REG_LOAD_TARGET, 32'h3);
    reg_write_rejected(REG_LOAD_POINTER, 32'h7);
    reg_write_rejected(REG_SCALE, 32'h0);
    reg_expect(REG_LOAD_TARGET, 15, TARGET_MASK);
    reg_expect(REG_LOAD_POINTER, pointer, POINTER_MASK);
    reg_expect(REG_SCALE, scale_word(), SCALE_MASK);
    @(negedge clk);
    pulse_start();
    reg_expect(REG_STATUS, BUSY | STREAMING | START_ERROR, STATUS_MASK);
    reg_write(REG_STATUS, 32'h0);
    reg_expect(REG_STATUS, BUSY | STREAMING | START_ERROR, STATUS_MASK);
    reg_write(REG_STATUS, BUSY | STREAMING);
    reg_expect(REG_STATUS, BUSY | STREAMING | START_ERROR, STATUS_MASK);
    reg_write(REG_STATUS, START_ERROR);
    reg_expect(REG_STATUS, BUSY | STREAMING, STATUS_MASK);
    @(negedge clk);
    queue_nodes(serial, 100, BEATS - 100);
    wait_nodes(nodes + BEATS);
    wait_stream_in_end();
    @(negedge clk);
    pulse_start();
    reg_expect(REG_STATUS, BUSY | START_ERROR, STATUS_MASK);
    wait_step(serial);
    check_step_registers(serial, 1'b1);
    reg_expect(REG_STATUS, START_ERROR, STATUS_MASK);
    reg_write(REG_STATUS, START_ERROR);
    reg_expect(REG_STATUS, 0, STATUS_MASK);
    reg_expect(REG_LOAD_TARGET, 15, TARGET_MASK);
    reg_expect(REG_LOAD_POINTER, pointer, POINTER_MASK);
    run_step(1);
  endtask

  task automatic test_conflicts();
    logic [31:0] value;
    int serial;
    int following;
    int tile;
    int base;
    int late;
    int nodes;
    bit found;
    read_case("branching");
    read_other_tiles("chain");

    // the late beats must change words that the chain program reads, or the final step
    // proves nothing
    found = 1'b0;
    for (int t = 0; t < 8 && !found; t++)
      for (int b = 0; b + 10 <= int'(other_words[t]) && !found; b += 2)
        if ({other_image[TILE_WORDS*t + b + 9], other_image[TILE_WORDS*t + b + 8],
             other_image[TILE_WORDS*t + b + 7], other_image[TILE_WORDS*t + b + 6]} !=
            {tile_image[TILE_WORDS*t + b + 9], tile_image[TILE_WORDS*t + b + 8],
             tile_image[TILE_WORDS*t + b + 7], tile_image[TILE_WORDS*t + b + 6]}) begin
          tile = t;
          base = b;
          found = 1'b1;
        end
    if (!found)
      fail("chain and branching programs are equal, the late beat would prove nothing");
    $display("conflicts: late beat to tile %0d words %0d to %0d", tile, base + 6, base + 9);

    load_case();
    reg_write(REG_LOAD_TARGET, tile);
    reg_write(REG_LOAD_POINTER, base);

    // early node beats, coefficient beat and step_start inside the step
    @(negedge clk);
    nodes = node_taken;
    serial = new_step(0);
    queue_nodes(serial, 0, 2);
    wait_clk(40);
    if (node_taken - nodes > 1)
      fail("more than one node beat accepted while no step runs");
    pulse_start();
    queue_nodes(serial, 2, 58);
    queue_coefficient(tile_beat(tile, base));
    queue_nodes(serial, 60, BEATS - 60);
    wait_nodes(nodes + 100);
    @(negedge clk);
    pulse_start();
    wait_nodes(nodes + BEATS);
    wait_stream_in_end();
    @(negedge clk);
    pulse_start();
    wait_step(serial);
    check_step_registers(serial, 1'b0);
    reg_expect(REG_STATUS, START_ERROR, STATUS_MASK);
    reg_write(REG_STATUS, START_ERROR);
    reg_expect(REG_STATUS, 0, STATUS_MASK);
    reg_expect(REG_LOAD_POINTER, base + 2, POINTER_MASK);

    // coefficient beats pending at step_start
    @(negedge clk);
    serial = new_step(1);
    queue_coefficient(tile_beat(tile, base + 2));
    queue_coefficient(tile_beat(tile, base + 4));
    queue_nodes(serial, 0, BEATS);
    @(negedge clk);
    @(negedge clk);
    pulse_start();
    wait_step(serial);
    check_step_registers(serial, 1'b1);
    reg_expect(REG_LOAD_POINTER, base + 6, POINTER_MASK);

    // next step's first node beat before this step's last voltage beat
    begin_step(0, serial);
    wait_stream_in_end();
    @(negedge clk);
    nodes = node_taken;
    following = new_step(1);
    queue_nodes(following, 0, 1);
    wait_nodes(nodes + 1);
    if (step_finished[serial])
      fail("bench: the step ended before the next step's first node beat was accepted");
    wait_step(serial);
    queue_nodes(following, 1, BEATS - 1);
    pulse_start();
    check_step_registers(serial, 1'b1);
    wait_step(following);
    check_step_registers(following, 1'b1);

    // coefficient beats after stream-in
    begin_step(2, serial);
    wait_stream_in_end();
    @(negedge clk);
    late = coef_taken;
    queue_coefficient({other_image[TILE_WORDS*tile + base + 7], other_image[TILE_WORDS*tile + base + 6]});
    queue_coefficient({other_image[TILE_WORDS*tile + base + 9], other_image[TILE_WORDS*tile + base + 8]});
    reg_read(REG_LOAD_POINTER, value);
    if (step_finished[serial])
      fail("bench: the step ended before LOAD_POINTER was read");
    if (value[7:0] != base + 6)
      fail($sformatf("LOAD_POINTER %0d during the step, a late coefficient beat was written early", value[7:0]));
    wait_step(serial);
    if (coef_taken_at_done - late > 1)
      fail($sformatf("%0d coefficient beats accepted after stream-in", coef_taken_at_done - late));
    wait_injection_idle();
    check_step_registers(serial, 1'b1);
    reg_expect(REG_LOAD_POINTER, base + 10, POINTER_MASK);

    // chain program around the late words
    read_case("chain");
    reg_write(REG_SCALE, scale_word());
    for (int target = 0; target <= TRUNK; target++)
      if (target != tile)
        load_target(target, 0, int'(word_image[target]));
    load_target(tile, 0, base + 6);
    if (int'(word_image[tile]) > base + 10)
      load_target(tile, base + 10, int'(word_image[tile]) - base - 10);
    run_step(0);
  endtask

  task automatic test_reset_core();
    int serial;
    int nodes;
    int volts;
    bit error;
    read_case("branching");
    load_case();
    run_step(0);

    // during stream-in
    nodes = node_taken;
    begin_step(1, serial);
    wait_nodes(nodes + 80);
    @(negedge clk);
    rst_n = 1'b0;
    core_reset_active = 1'b1;
    wait_clk(70);
    pulse_start();
    access_during_core_reset();
    @(negedge clk);
    rst_n = 1'b1;
    wait_core_reset_end();
    access_after_core_reset(1'b1, REG_LOAD_POINTER, 32'h11, error);
    expect_reset_registers(32'h0, error ? 32'h0 : 32'h11);
    reg_write(REG_SCALE, scale_word());

    // during the solve
    nodes = node_taken;
    begin_step(2, serial);
    wait_nodes(nodes + BEATS);
    wait_stream_in_end();
    if (beats_in_step != 0)
      fail("bench: voltages arrived before the reset in the solve");
    @(negedge clk);
    rst_n = 1'b0;
    core_reset_active = 1'b1;
    wait_clk(70);
    access_during_core_reset();
    @(negedge clk);
    rst_n = 1'b1;
    wait_core_reset_end();
    access_after_core_reset(1'b0, REG_ID, 32'h0, error);
    expect_reset_registers(32'h0, 32'h0);
    reg_write(REG_SCALE, scale_word());

    // during stream-out
    volts = volt_taken;
    begin_step(3, serial);
    wait_voltages(volts + 60);
    core_reset_pulse(CORE_RESET_CYCLES + 36);
    wait_core_reset_end();
    access_after_core_reset(1'b1, REG_LOAD_TARGET, 32'h6, error);
    expect_reset_registers(error ? 32'h0 : 32'h6, 32'h0);
    reg_write(REG_SCALE, scale_word());

    run_step(0);

    // in the forward sweep and in the back-substitution
    reset_then_step(150, 1, 2);
    reset_then_step(700, 3, 0);
  endtask

  // A step starts in the first cycle after the reset, so its stream-in meets any transfer that
  // the reset left behind in a tile. The case runs at scale 0, the reset value of SCALE.
  task automatic reset_then_step(input int delay, input int cut_step, input int next_step);
    int serial;
    int nodes;
    if (scale_word() != 0)
      fail("bench: reset_then_step needs a case at scale 0");
    nodes = node_taken;
    begin_step(cut_step, serial);
    wait_nodes(nodes + BEATS);
    wait_clk(delay);
    if (step_finished[serial] || beats_in_step >= BEATS / 2)
      fail($sformatf("bench: step %0d too far on for a reset %0d cycles after stream-in", cut_step, delay));
    core_reset_pulse(CORE_RESET_CYCLES);
    wait_core_reset_end();
    begin_step(next_step, serial);
    wait_step(serial);
    core_reset_active = 1'b0;
    check_step_registers(serial, 1'b1);
    reg_expect(REG_STATUS, 0, STATUS_MASK);
  endtask

  task automatic test_reset_apb();
    int serial;
    int nodes;
    int volts;
    logic [31:0] value;
    read_case("branching");
    load_case();
    reg_write(REG_LOAD_TARGET, 32'h5);
    reg_write(REG_LOAD_POINTER, 32'h42);

    // during stream-in with a read in flight
    nodes = node_taken;
    begin_step(0, serial);
    wait_nodes(nodes + 50);
    background_access(1'b0, REG_STATUS, '0);
    wait_pclk(3);
    @(negedge pclk);
    presetn = 1'b0;
    wait_pclk(6);
    @(negedge pclk);
    presetn = 1'b1;
    wait_background();
    if (!bg_aborted)
      fail("the STATUS read completed although presetn fell before apb_pready could rise");
    wait_apb_reset_release();
    reg_expect(REG_SCALE, scale_word(), SCALE_MASK);
    reg_expect(REG_LOAD_TARGET, 32'h5, TARGET_MASK);
    reg_expect(REG_LOAD_POINTER, 32'h42, POINTER_MASK);
    if (step_finished[serial])
      fail("bench: the step ended before the configuration was read");
    wait_step(serial);
    check_step_registers(serial, 1'b1);

    // while idle, with a write in flight
    background_access(1'b1, REG_LOAD_POINTER, 32'h77);
    wait_pclk(2);
    @(negedge pclk);
    presetn = 1'b0;
    wait_pclk(APB_RESET_CYCLES);
    @(negedge pclk);
    presetn = 1'b1;
    wait_background();
    wait_apb_reset_release();
    reg_read(REG_LOAD_POINTER, value);
    if (value[7:0] != 8'h42 && value[7:0] != 8'h77)
      fail($sformatf("LOAD_POINTER %h after a write cut by presetn", value[7:0]));
    reg_write(REG_LOAD_POINTER, 32'h24);
    reg_expect(REG_LOAD_POINTER, 32'h24, POINTER_MASK);

    // during stream-out, with a rejected write in flight
    volts = volt_taken;
    begin_step(1, serial);
    wait_voltages(volts + 40);
    background_access(1'b1, REG_SCALE, 32'h0);
    wait_pclk(4);
    @(negedge pclk);
    presetn = 1'b0;
    wait_pclk(APB_RESET_CYCLES);
    @(negedge pclk);
    presetn = 1'b1;
    wait_background();
    wait_apb_reset_release();
    reg_expect(REG_SCALE, scale_word(), SCALE_MASK);
    wait_step(serial);
    check_step_registers(serial, 1'b1);
    reg_expect(REG_LOAD_TARGET, 32'h5, TARGET_MASK);
    reg_expect(REG_LOAD_POINTER, 32'h24, POINTER_MASK);
    run_step(2);
  endtask

  // mode 0 core reset, 1 APB reset, 2 both
  task automatic random_reset_trial(input int mode);
    int serial;
    bit error;
    $display("reset_min: %s reset from a random state", mode == 0 ? "core" : mode == 1 ? "APB" : "both");
    inj_gap_pct = random_below(40);
    volt_stall_pct = random_below(60);
    begin_step(random_below(case_steps), serial);
    traffic_on = 1'b1;
    wait_clk(random_below(1200));

    @(negedge clk);
    traffic_on = 1'b0;
    if (mode != 1) begin
      core_reset_active = 1'b1;
      rst_n = 1'b0;
    end
    if (mode != 0)
      presetn = 1'b0;
    fork
      begin
        if (mode != 0) begin
          #(APB_RESET_CYCLES * 2 * PCLK_HALF);
          presetn = 1'b1;
        end
      end
      begin
        if (mode != 1) begin
          wait_clk(CORE_RESET_CYCLES);
          if (bg_request || apb_in_use)
            fail("an APB access was still pending when rst_n rose");
          rst_n = 1'b1;
        end
      end
    join

    if (mode == 1) begin
      wait_background();
      wait_apb_reset_release();
      reg_expect(REG_SCALE, scale_word(), SCALE_MASK);
      wait_step(serial);
      check_step_registers(serial, 1'b1);
    end else begin
      wait_core_reset_end();
      access_after_core_reset(1'b1, REG_LOAD_POINTER, 32'h5C, error);
      reg_expect(REG_LOAD_POINTER, error ? 32'h0 : 32'h5C, POINTER_MASK);
      reg_expect(REG_SCALE, 0, SCALE_MASK);
      reg_write(REG_SCALE, scale_word());
      reg_expect(REG_STEP_COUNT, 0, COUNT_MASK);
    end
    inj_gap_pct = 0;
    volt_stall_pct = 0;
    run_step(random_below(case_steps));
  endtask

  task automatic test_reset_min();
    int latency;
    int span;
    int read_values;
    int read_errors;
    bit error;
    logic [31:0] value;
    logic [31:0] pointer;
    read_case("branching");
    load_case();
    reg_write(REG_LOAD_POINTER, 0);
    pointer = 0;

    for (int mode = 0; mode < 3; mode++)
      random_reset_trial(mode);

    // length of a clean write
    background_access(1'b1, REG_LOAD_POINTER, 32'h10);
    wait_background();
    latency = bg_latency;
    pointer = 32'h10;
    span = int'(((latency + 2) * 2 * PCLK_HALF) / period_ns) + 1;
    $display("reset_min: a write takes %0d pclk cycles after setup, sweeping %0d pclk and %0d clk points",
             latency, 2 * (latency + 2), span);

    // presetn at each pclk cycle of a write
    for (int k = 0; k < latency + 2; k++) begin
      background_access(1'b1, REG_LOAD_POINTER, 32'h20 + k);
      #(PCLK_HALF / 2 + 2 * PCLK_HALF * k);
      presetn = 1'b0;
      #(APB_RESET_CYCLES * 2 * PCLK_HALF);
      presetn = 1'b1;
      wait_background();
      wait_apb_reset_release();
      reg_read(REG_LOAD_POINTER, value);
      if (value[7:0] != pointer[7:0] && value[7:0] != 8'h20 + k)
        fail($sformatf("LOAD_POINTER %h after presetn at pclk cycle %0d of a write", value[7:0], k));
      if (!bg_aborted && !bg_error && value[7:0] != 8'h20 + k)
        fail($sformatf("a completed write was lost to presetn at pclk cycle %0d", k));
      pointer = value;
      run_step(k % case_steps);
    end

    // both resets at each pclk cycle of a write
    for (int k = 0; k < latency + 2; k++) begin
      background_access(1'b1, REG_LOAD_POINTER, 32'h30 + k);
      #(PCLK_HALF / 2 + 2 * PCLK_HALF * k);
      core_reset_active = 1'b1;
      rst_n = 1'b0;
      presetn = 1'b0;
      fork
        begin
          #(APB_RESET_CYCLES * 2 * PCLK_HALF);
          presetn = 1'b1;
        end
        #(CORE_RESET_CYCLES * period_ns);
      join
      rst_n = 1'b1;
      wait_background();
      wait_core_reset_end();
      access_after_core_reset(1'b1, REG_LOAD_TARGET, 32'h6, error);
      reg_expect(REG_LOAD_TARGET, error ? 32'h0 : 32'h6, TARGET_MASK);
      reg_expect(REG_LOAD_POINTER, 0, POINTER_MASK);
      reg_write(REG_SCALE, scale_word());
      run_step(k % case_steps);
    end

    // rst_n at each clk cycle of a write
    for (int k = 0; k < span; k++) begin
      background_access(1'b1, REG_LOAD_POINTER, 32'h40 + k);
      wait_clk(k);
      core_reset_pulse(CORE_RESET_CYCLES);
      if (bg_request || apb_in_use)
        fail($sformatf("the write cut by rst_n at clk cycle %0d was still pending when rst_n rose", k));
      wait_core_reset_end();
      access_after_core_reset(1'b1, REG_LOAD_TARGET, 32'h6, error);
      reg_expect(REG_LOAD_TARGET, error ? 32'h0 : 32'h6, TARGET_MASK);
      reg_expect(REG_LOAD_POINTER, 0, POINTER_MASK);
      reg_write(REG_SCALE, scale_word());
      run_step(k % case_steps);
    end

    // rst_n at each clk cycle of a read of a register that holds a nonzero value: the read
    // returns the value without apb_pslverr, or 0 with it
    reg_write(REG_SCALE, READ_SWEEP_SCALE);
    background_access(1'b0, REG_SCALE, '0);
    wait_background();
    if (bg_aborted || bg_error || bg_rdata != READ_SWEEP_SCALE)
      fail($sformatf("reset_min: a clean read of SCALE returned %h with apb_pslverr %0d", bg_rdata, bg_error));
    latency = bg_latency;
    span = int'(((latency + 2) * 2 * PCLK_HALF) / period_ns) + 1;
    read_values = 0;
    read_errors = 0;
    for (int k = 0; k < span; k++) begin
      reg_write(REG_SCALE, READ_SWEEP_SCALE);
      background_access(1'b0, REG_SCALE, '0);
      wait_clk(k);
      core_reset_pulse(CORE_RESET_CYCLES);
      if (bg_request || apb_in_use)
        fail($sformatf("the read cut by rst_n at clk cycle %0d was still pending when rst_n rose", k));
      if (bg_aborted)
        fail($sformatf("the read cut by rst_n at clk cycle %0d aborted", k));
      else if (bg_error && bg_rdata != 0)
        fail($sformatf("the read cut by rst_n at clk cycle %0d returned %h with apb_pslverr", k, bg_rdata));
      else if (!bg_error && bg_rdata != READ_SWEEP_SCALE)
        fail($sformatf("the read cut by rst_n at clk cycle %0d returned %h without apb_pslverr, SCALE held %h",
                       k, bg_rdata, READ_SWEEP_SCALE));
      if (bg_latency > APB_MAX_LATENCY)
        fail($sformatf("the read cut by rst_n at clk cycle %0d took %0d pclk cycles after setup", k, bg_latency));
      if (bg_error)
        read_errors++;
      else
        read_values++;
      wait_core_reset_end();
      wait_pclk(4);
      core_reset_active = 1'b0;
      reg_expect(REG_SCALE, 0, SCALE_MASK);
    end
    $display("reset_min: a read takes %0d pclk cycles after setup; of %0d reads cut by rst_n, %0d returned SCALE and %0d apb_pslverr",
             latency, span, read_values, read_errors);
    reg_write(REG_SCALE, scale_word());
    run_step(0);
  endtask

  // main

  realtime watchdog_ns = 200000.0;

  initial begin : main
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("period_ns=%f", period_ns));
    void'($value$plusargs("case=%s", case_override));
    clk_half = period_ns / 2.0;
    random_state = 32'h2545_F491 ^ (seed * 32'h9E37_79B9);
    if (random_state == 0)
      random_state = 32'h1;
    if (test_name == "reset_min")
      watchdog_ns = 800000.0;
    $display("test %s, seed %0d, clk period %.3f ns", test_name, seed, period_ns);

    fork
      forever #(clk_half) clk = ~clk;
      begin
        #(PCLK_PHASE);
        forever #(PCLK_HALF) pclk = ~pclk;
      end
      begin
        #(watchdog_ns);
        fail($sformatf("watchdog at %.0f ns", watchdog_ns));
      end
    join_none

    // power-on reset
    if (test_name == "reset_min") begin
      // both resets at their minimum lengths, from the start state that the run was given
      fork
        begin
          wait_pclk(APB_RESET_CYCLES);
          @(negedge pclk);
          presetn = 1'b1;
        end
        begin
          wait_clk(CORE_RESET_CYCLES);
          rst_n = 1'b1;
        end
      join
      $display("reset_min: power-on reset with presetn low for %0d pclk and rst_n for %0d clk rising edges",
               APB_RESET_CYCLES, CORE_RESET_CYCLES);
    end else begin
      wait_pclk(8);
      @(negedge pclk);
      presetn = 1'b1;
      wait_clk(CORE_RESET_CYCLES + 16);
      rst_n = 1'b1;
    end
    wait_pclk(8);
    if (!core_started || !apb_started)
      fail("bench: reset windows not seen");
    reg_expect(REG_ID, ID_VALUE, ALL);

    case (test_name)
      "workload": test_workload();
      "chain": test_chain();
      "bypass": test_bypass();
      "rounding": test_directed("rounding");
      "bound": test_directed("bound");
      "queue_top": test_directed("queue_top");
      "stalls": test_stalls();
      "loads": test_loads();
      "conflicts": test_conflicts();
      "reset_core": test_reset_core();
      "reset_apb": test_reset_apb();
      "reset_min": test_reset_min();
      default: fail({"unknown test ", test_name});
    endcase

    wait_clk(4);
    if (!failed) begin
      $display("%0d node voltages checked, %0d steps completed", checked_nodes, next_serial);
      $display("BENCH PASS");
    end
    $finish;
  end

endmodule
