module glomma_ns (
  input  logic         clk,
  input  logic         pclk,
  input  logic         rst_n,
  input  logic         presetn,
  input  logic         inj_valid,
  output logic         inj_ready,
  input  logic         inj_kind,
  input  logic [255:0] inj_data,
  output logic         volt_valid,
  input  logic         volt_ready,
  output logic [255:0] volt_data,
  input  logic         step_start,
  output logic         step_done,
  input  logic         apb_psel,
  input  logic         apb_penable,
  input  logic         apb_pwrite,
  input  logic [11:0]  apb_paddr,
  input  logic [31:0]  apb_pwdata,
  output logic [31:0]  apb_prdata,
  output logic         apb_pready,
  output logic         apb_pslverr,
  input  logic         scan_en,
  input  logic         test_mode,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [43:0]  scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [43:0]  scan_out
);

  logic         core_reset_n;
  logic         apb_reset_n;

  logic         request;
  logic         request_write;
  logic [9:0]   request_address;
  logic [26:0]  request_data;
  logic         acknowledge;
  logic [31:0]  response_data;
  logic         response_error;

  logic [3:0]   load_target;
  logic [7:0]   load_pointer;
  logic         load_write_pending;
  logic [26:0]  scale;

  logic         busy;
  logic         streaming;
  logic         stream_begin;
  logic         stream_end;
  logic         start_error_set;
  logic         first_node_accepted;
  logic         tile_start;
  logic [2:0]   slot_phase;
  logic [7:0]   tile_done;
  logic         solver_done;
  logic         volt_taken;
  logic [31:0]  step_cycles;
  logic [15:0]  step_count;

  logic         load_busy;
  logic         load_advance;
  logic         load_valid;
  logic [2:0]   load_tile;
  logic [7:0]   load_address;
  logic [127:0] load_word;
  logic         coef_valid;
  logic [6:0]   coef_addr;
  logic [63:0]  coef_data;

  logic [1:0]   access_valid;
  logic [1:0]   access_write;
  logic [1:0]   access_buffer_b;
  logic [15:0]  access_address;
  logic [191:0] access_data;
  logic         buffer_a_enable;
  logic         buffer_a_write;
  logic [7:0]   buffer_a_address;
  logic [127:0] buffer_a_data;
  logic [127:0] buffer_a_read;
  logic         buffer_b_enable;
  logic         buffer_b_write;
  logic [7:0]   buffer_b_address;
  logic [127:0] buffer_b_data;
  logic [127:0] buffer_b_read;

  logic [3:0]   west_out_valid;
  logic [7:0]   west_out_kind;
  logic [23:0]  west_out_node;
  logic [383:0] west_out_data;
  logic [3:0]   west_in_valid;
  logic [1:0]   west_in_kind;
  logic [7:0]   west_in_addr;
  logic [127:0] west_in_data;
  logic [3:0]   east_out_valid;
  logic [7:0]   east_out_kind;
  logic [23:0]  east_out_node;
  logic [383:0] east_out_data;
  logic [3:0]   east_in_valid;
  logic [1:0]   east_in_kind;
  logic [7:0]   east_in_addr;
  logic [127:0] east_in_data;
  logic         out_hold;

  logic [1:0]   eq_valid;
  logic [5:0]   eq_tile;
  logic [191:0] eq_data;
  logic         junction_valid;
  logic [2:0]   junction_tile;
  logic [95:0]  junction_data;
  logic         junction_ready;
  logic [1:0]   junction_ready_side;

  logic [1:0]   voltage_valid;
  logic [17:0]  voltage_node;
  logic [191:0] voltage_data;

  // reset synchronizers
  sync_2ff u_core_reset_sync (
    .clk (clk),
    .d   (rst_n),
    .q   (core_reset_n)
  );

  sync_2ff u_apb_reset_sync (
    .clk (pclk),
    .d   (presetn),
    .q   (apb_reset_n)
  );

  // registers and APB
  ns_apb_bridge u_apb_bridge (
    .pclk            (pclk),
    .apb_reset_n     (apb_reset_n),
    .core_reset_n    (core_reset_n),
    .apb_psel        (apb_psel),
    .apb_penable     (apb_penable),
    .apb_pwrite      (apb_pwrite),
    .apb_paddr       (apb_paddr),
    .apb_pwdata      (apb_pwdata),
    .apb_prdata      (apb_prdata),
    .apb_pready      (apb_pready),
    .apb_pslverr     (apb_pslverr),
    .request         (request),
    .request_write   (request_write),
    .request_address (request_address),
    .request_data    (request_data),
    .acknowledge     (acknowledge),
    .response_data   (response_data),
    .response_error  (response_error)
  );

  ns_config u_config (
    .clk                (clk),
    .rst_n              (core_reset_n),
    .request            (request),
    .request_write      (request_write),
    .request_address    (request_address),
    .request_data       (request_data),
    .acknowledge        (acknowledge),
    .response_data      (response_data),
    .response_error     (response_error),
    .busy               (busy),
    .streaming          (streaming),
    .start_error_set    (start_error_set),
    .step_cycles        (step_cycles),
    .step_count         (step_count),
    .load_busy          (load_busy),
    .load_advance       (load_advance),
    .load_write_pending (load_write_pending),
    .load_target        (load_target),
    .load_pointer       (load_pointer),
    .scale              (scale)
  );

  // step
  ns_step_sequencer u_sequencer (
    .clk                 (clk),
    .rst_n               (core_reset_n),
    .step_start          (step_start),
    .step_done           (step_done),
    .busy                (busy),
    .stream_begin        (stream_begin),
    .start_error_set     (start_error_set),
    .stream_end          (stream_end),
    .tile_start          (tile_start),
    .slot_phase          (slot_phase),
    .tile_done           (tile_done),
    .solver_done         (solver_done),
    .first_node_accepted (first_node_accepted),
    .volt_taken          (volt_taken),
    .step_cycles         (step_cycles),
    .step_count          (step_count)
  );

  // injection feeder and buffers
  ns_feeder u_feeder (
    .clk                 (clk),
    .rst_n               (core_reset_n),
    .scan_en             (scan_en),
    .inj_valid           (inj_valid),
    .inj_ready           (inj_ready),
    .inj_kind            (inj_kind),
    .inj_data            (inj_data),
    .busy                (busy),
    .stream_begin        (stream_begin),
    .streaming           (streaming),
    .stream_end          (stream_end),
    .first_node_accepted (first_node_accepted),
    .load_target         (load_target),
    .load_pointer        (load_pointer),
    .load_write_pending  (load_write_pending),
    .load_busy           (load_busy),
    .load_advance        (load_advance),
    .load_valid          (load_valid),
    .load_tile           (load_tile),
    .load_address        (load_address),
    .load_word           (load_word),
    .coef_valid          (coef_valid),
    .coef_addr           (coef_addr),
    .coef_data           (coef_data),
    .access_valid        (access_valid),
    .access_write        (access_write),
    .access_buffer_b     (access_buffer_b),
    .access_address      (access_address),
    .access_data         (access_data),
    .buffer_a_enable     (buffer_a_enable),
    .buffer_a_write      (buffer_a_write),
    .buffer_a_address    (buffer_a_address),
    .buffer_a_data       (buffer_a_data),
    .buffer_b_enable     (buffer_b_enable),
    .buffer_b_write      (buffer_b_write),
    .buffer_b_address    (buffer_b_address),
    .buffer_b_data       (buffer_b_data)
  );

  sram_256x128 u_buffer_a (
    .clk        (clk),
    .enable     (buffer_a_enable),
    .write      (buffer_a_write),
    .address    (buffer_a_address),
    .write_data (buffer_a_data),
    .read_data  (buffer_a_read)
  );

  sram_256x128 u_buffer_b (
    .clk        (clk),
    .enable     (buffer_b_enable),
    .write      (buffer_b_write),
    .address    (buffer_b_address),
    .write_data (buffer_b_data),
    .read_data  (buffer_b_read)
  );

  // side buses, tiles 0 to 3 west and 4 to 7 east
  ns_side_bus #(
    .SIDE (1'b0)
  ) u_side_west (
    .clk              (clk),
    .rst_n            (core_reset_n),
    .slot_phase       (slot_phase),
    .tile_out_valid   (west_out_valid),
    .tile_out_kind    (west_out_kind),
    .tile_out_node    (west_out_node),
    .tile_out_data    (west_out_data),
    .tile_in_valid    (west_in_valid),
    .tile_in_kind     (west_in_kind),
    .tile_in_addr     (west_in_addr),
    .tile_in_data     (west_in_data),
    .access_valid     (access_valid[0]),
    .access_write     (access_write[0]),
    .access_buffer_b  (access_buffer_b[0]),
    .access_address   (access_address[7:0]),
    .access_data      (access_data[95:0]),
    .buffer_a_read    (buffer_a_read),
    .buffer_b_read    (buffer_b_read),
    .load_valid       (load_valid),
    .load_tile        (load_tile),
    .load_address     (load_address),
    .load_word        (load_word),
    .junction_valid   (junction_valid),
    .junction_tile    (junction_tile),
    .junction_data    (junction_data),
    .junction_ready   (junction_ready_side[0]),
    .equivalent_valid (eq_valid[0]),
    .equivalent_tile  (eq_tile[2:0]),
    .equivalent_data  (eq_data[95:0]),
    .voltage_valid    (voltage_valid[0]),
    .voltage_node     (voltage_node[8:0]),
    .voltage_data     (voltage_data[95:0])
  );

  ns_side_bus #(
    .SIDE (1'b1)
  ) u_side_east (
    .clk              (clk),
    .rst_n            (core_reset_n),
    .slot_phase       (slot_phase),
    .tile_out_valid   (east_out_valid),
    .tile_out_kind    (east_out_kind),
    .tile_out_node    (east_out_node),
    .tile_out_data    (east_out_data),
    .tile_in_valid    (east_in_valid),
    .tile_in_kind     (east_in_kind),
    .tile_in_addr     (east_in_addr),
    .tile_in_data     (east_in_data),
    .access_valid     (access_valid[1]),
    .access_write     (access_write[1]),
    .access_buffer_b  (access_buffer_b[1]),
    .access_address   (access_address[15:8]),
    .access_data      (access_data[191:96]),
    .buffer_a_read    (buffer_a_read),
    .buffer_b_read    (buffer_b_read),
    .load_valid       (load_valid),
    .load_tile        (load_tile),
    .load_address     (load_address),
    .load_word        (load_word),
    .junction_valid   (junction_valid),
    .junction_tile    (junction_tile),
    .junction_data    (junction_data),
    .junction_ready   (junction_ready_side[1]),
    .equivalent_valid (eq_valid[1]),
    .equivalent_tile  (eq_tile[5:3]),
    .equivalent_data  (eq_data[191:96]),
    .voltage_valid    (voltage_valid[1]),
    .voltage_node     (voltage_node[17:9]),
    .voltage_data     (voltage_data[191:96])
  );

  assign junction_ready = |junction_ready_side;

  ns_tile u_tile_0 (
    .clk       (clk),
    .rst_n     (core_reset_n),
    .tile_id   (3'd0),
    .scale     (scale[2:0]),
    .start     (tile_start),
    .done      (tile_done[0]),
    .in_valid  (west_in_valid[0]),
    .in_kind   (west_in_kind),
    .in_addr   (west_in_addr),
    .in_data   (west_in_data),
    .out_valid (west_out_valid[0]),
    .out_kind  (west_out_kind[1:0]),
    .out_node  (west_out_node[5:0]),
    .out_data  (west_out_data[95:0]),
    .out_hold  (out_hold),
    .scan_en   (scan_en),
    .test_mode (test_mode),
    .scan_in   (scan_in[4:0]),
    .scan_out  (scan_out[4:0])
  );

  ns_tile u_tile_1 (
    .clk       (clk),
    .rst_n     (core_reset_n),
    .tile_id   (3'd1),
    .scale     (scale[5:3]),
    .start     (tile_start),
    .done      (tile_done[1]),
    .in_valid  (west_in_valid[1]),
    .in_kind   (west_in_kind),
    .in_addr   (west_in_addr),
    .in_data   (west_in_data),
    .out_valid (west_out_valid[1]),
    .out_kind  (west_out_kind[3:2]),
    .out_node  (west_out_node[11:6]),
    .out_data  (west_out_data[191:96]),
    .out_hold  (out_hold),
    .scan_en   (scan_en),
    .test_mode (test_mode),
    .scan_in   (scan_in[9:5]),
    .scan_out  (scan_out[9:5])
  );

  ns_tile u_tile_2 (
    .clk       (clk),
    .rst_n     (core_reset_n),
    .tile_id   (3'd2),
    .scale     (scale[8:6]),
    .start     (tile_start),
    .done      (tile_done[2]),
    .in_valid  (west_in_valid[2]),
    .in_kind   (west_in_kind),
    .in_addr   (west_in_addr),
    .in_data   (west_in_data),
    .out_valid (west_out_valid[2]),
    .out_kind  (west_out_kind[5:4]),
    .out_node  (west_out_node[17:12]),
    .out_data  (west_out_data[287:192]),
    .out_hold  (out_hold),
    .scan_en   (scan_en),
    .test_mode (test_mode),
    .scan_in   (scan_in[14:10]),
    .scan_out  (scan_out[14:10])
  );

  ns_tile u_tile_3 (
    .clk       (clk),
    .rst_n     (core_reset_n),
    .tile_id   (3'd3),
    .scale     (scale[11:9]),
    .start     (tile_start),
    .done      (tile_done[3]),
    .in_valid  (west_in_valid[3]),
    .in_kind   (west_in_kind),
    .in_addr   (west_in_addr),
    .in_data   (west_in_data),
    .out_valid (west_out_valid[3]),
    .out_kind  (west_out_kind[7:6]),
    .out_node  (west_out_node[23:18]),
    .out_data  (west_out_data[383:288]),
    .out_hold  (out_hold),
    .scan_en   (scan_en),
    .test_mode (test_mode),
    .scan_in   (scan_in[19:15]),
    .scan_out  (scan_out[19:15])
  );

  ns_tile u_tile_4 (
    .clk       (clk),
    .rst_n     (core_reset_n),
    .tile_id   (3'd4),
    .scale     (scale[14:12]),
    .start     (tile_start),
    .done      (tile_done[4]),
    .in_valid  (east_in_valid[0]),
    .in_kind   (east_in_kind),
    .in_addr   (east_in_addr),
    .in_data   (east_in_data),
    .out_valid (east_out_valid[0]),
    .out_kind  (east_out_kind[1:0]),
    .out_node  (east_out_node[5:0]),
    .out_data  (east_out_data[95:0]),
    .out_hold  (out_hold),
    .scan_en   (scan_en),
    .test_mode (test_mode),
    .scan_in   (scan_in[24:20]),
    .scan_out  (scan_out[24:20])
  );

  ns_tile u_tile_5 (
    .clk       (clk),
    .rst_n     (core_reset_n),
    .tile_id   (3'd5),
    .scale     (scale[17:15]),
    .start     (tile_start),
    .done      (tile_done[5]),
    .in_valid  (east_in_valid[1]),
    .in_kind   (east_in_kind),
    .in_addr   (east_in_addr),
    .in_data   (east_in_data),
    .out_valid (east_out_valid[1]),
    .out_kind  (east_out_kind[3:2]),
    .out_node  (east_out_node[11:6]),
    .out_data  (east_out_data[191:96]),
    .out_hold  (out_hold),
    .scan_en   (scan_en),
    .test_mode (test_mode),
    .scan_in   (scan_in[29:25]),
    .scan_out  (scan_out[29:25])
  );

  ns_tile u_tile_6 (
    .clk       (clk),
    .rst_n     (core_reset_n),
    .tile_id   (3'd6),
    .scale     (scale[20:18]),
    .start     (tile_start),
    .done      (tile_done[6]),
    .in_valid  (east_in_valid[2]),
    .in_kind   (east_in_kind),
    .in_addr   (east_in_addr),
    .in_data   (east_in_data),
    .out_valid (east_out_valid[2]),
    .out_kind  (east_out_kind[5:4]),
    .out_node  (east_out_node[17:12]),
    .out_data  (east_out_data[287:192]),
    .out_hold  (out_hold),
    .scan_en   (scan_en),
    .test_mode (test_mode),
    .scan_in   (scan_in[34:30]),
    .scan_out  (scan_out[34:30])
  );

  ns_tile u_tile_7 (
    .clk       (clk),
    .rst_n     (core_reset_n),
    .tile_id   (3'd7),
    .scale     (scale[23:21]),
    .start     (tile_start),
    .done      (tile_done[7]),
    .in_valid  (east_in_valid[3]),
    .in_kind   (east_in_kind),
    .in_addr   (east_in_addr),
    .in_data   (east_in_data),
    .out_valid (east_out_valid[3]),
    .out_kind  (east_out_kind[7:6]),
    .out_node  (east_out_node[23:18]),
    .out_data  (east_out_data[383:288]),
    .out_hold  (out_hold),
    .scan_en   (scan_en),
    .test_mode (test_mode),
    .scan_in   (scan_in[39:35]),
    .scan_out  (scan_out[39:35])
  );

  // interface solver
  ns_interface_solver u_solver (
    .clk            (clk),
    .rst_n          (core_reset_n),
    .scale          (scale[26:24]),
    .start          (tile_start),
    .done           (solver_done),
    .eq_valid       (eq_valid),
    .eq_tile        (eq_tile),
    .eq_data        (eq_data),
    .junction_valid (junction_valid),
    .junction_tile  (junction_tile),
    .junction_data  (junction_data),
    .junction_ready (junction_ready),
    .coef_valid     (coef_valid),
    .coef_addr      (coef_addr),
    .coef_data      (coef_data),
    .scan_en        (scan_en)
  );

  // voltage collector
  ns_collector u_collector (
    .clk           (clk),
    .rst_n         (core_reset_n),
    .scan_en       (scan_en),
    .voltage_valid (voltage_valid),
    .voltage_node  (voltage_node),
    .voltage_data  (voltage_data),
    .out_hold      (out_hold),
    .volt_valid    (volt_valid),
    .volt_ready    (volt_ready),
    .volt_data     (volt_data),
    .volt_taken    (volt_taken)
  );

  // chains 40 to 43 are stitched after synthesis
  assign scan_out[43:40] = 4'd0;

endmodule
