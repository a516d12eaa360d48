`timescale 1ns/1ps

module four_state_tb;

  parameter bit TILE = 1'b0;
  parameter int CYCLES = 400;

  localparam realtime CLK_HALF = 0.588;
  localparam realtime PCLK_HALF = 5.0;
  localparam int CORE_RESET_CYCLES = 64;
  localparam int APB_RESET_CYCLES = 5;

  logic clk = 1'b0;
  logic pclk = 1'b0;
  logic rst_n = 1'b0;
  logic presetn = 1'b0;
  logic scan_en = 1'b0;
  logic test_mode = 1'b0;

  // the check starts once each reset has been low for its minimum length
  bit core_checked = 1'b0;
  bit apb_checked = 1'b0;
  int core_cycles = 0;
  int apb_cycles = 0;
  int core_samples = 0;
  int apb_samples = 0;
  int unknown = 0;
  string level;

  // clk domain outputs in bits 2:0, pclk domain outputs in bits 4:3
  logic [4:0] control;
  string control_name [5];

  always #(CLK_HALF) clk = ~clk;
  always #(PCLK_HALF) pclk = ~pclk;

  task automatic report(input int first, input int last, input string clock);
    for (int k = first; k <= last; k++)
      if (control[k] !== 1'b0 && control[k] !== 1'b1) begin
        unknown++;
        if (unknown <= 20)
          $display("%s is %b at %s cycle %0d after the reset check began (%.3f ns)", control_name[k], control[k],
                   clock, clock == "clk" ? core_samples : apb_samples, $realtime);
      end
  endtask

  if (TILE) begin : g_tile
    logic         done;
    logic         out_valid;
    logic [1:0]   out_kind;
    logic [5:0]   out_node;
    logic [95:0]  out_data;
    logic [4:0]   scan_out;

    ns_tile dut (
      .clk       (clk),
      .rst_n     (rst_n),
      .tile_id   (3'd0),
      .scale     (3'd0),
      .start     (1'b0),
      .done      (done),
      .in_valid  (1'b0),
      .in_kind   (2'd0),
      .in_addr   (8'd0),
      .in_data   (128'd0),
      .out_valid (out_valid),
      .out_kind  (out_kind),
      .out_node  (out_node),
      .out_data  (out_data),
      .out_hold  (1'b0),
      .scan_en   (scan_en),
      .test_mode (test_mode),
      .scan_in   (5'd0),
      .scan_out  (scan_out)
    );

    assign control = {2'b00, 1'b0, out_valid, done};

    initial begin
      level = "ns_tile";
      control_name[0] = "done";
      control_name[1] = "out_valid";
    end
  end else begin : g_top
    logic         inj_ready;
    logic         volt_valid;
    logic [255:0] volt_data;
    logic         step_done;
    logic [31:0]  apb_prdata;
    logic         apb_pready;
    logic         apb_pslverr;
    logic [43:0]  scan_out;

    glomma_ns dut (
      .clk         (clk),
      .pclk        (pclk),
      .rst_n       (rst_n),
      .presetn     (presetn),
      .inj_valid   (1'b0),
      .inj_ready   (inj_ready),
      .inj_kind    (1'b0),
      .inj_data    (256'd0),
      .volt_valid  (volt_valid),
      .volt_ready  (1'b0),
      .volt_data   (volt_data),
      .step_start  (1'b0),
      .step_done   (step_done),
      .apb_psel    (1'b0),
      .apb_penable (1'b0),
      .apb_pwrite  (1'b0),
      .apb_paddr   (12'd0),
      .apb_pwdata  (32'd0),
      .apb_prdata  (apb_prdata),
      .apb_pready  (apb_pready),
      .apb_pslverr (apb_pslverr),
      .scan_en     (scan_en),
      .test_mode   (test_mode),
      .scan_in     (44'd0),
      .scan_out    (scan_out)
    );

    assign control = {apb_pslverr, apb_pready, step_done, volt_valid, inj_ready};

    initial begin
      level = "glomma_ns";
      control_name[0] = "inj_ready";
      control_name[1] = "volt_valid";
      control_name[2] = "step_done";
      control_name[3] = "apb_pready";
      control_name[4] = "apb_pslverr";
    end
  end

  // outputs settle between edges, so they are sampled at falling edges
  always @(negedge clk) begin
    core_cycles++;
    if (core_cycles == CORE_RESET_CYCLES)
      core_checked = 1'b1;
    if (core_checked && core_samples < CYCLES) begin
      report(0, 2, "clk");
      core_samples++;
    end
  end

  always @(negedge pclk) begin
    apb_cycles++;
    if (apb_cycles == APB_RESET_CYCLES)
      apb_checked = 1'b1;
    if (apb_checked && apb_samples < CYCLES && !TILE) begin
      report(3, 4, "pclk");
      apb_samples++;
    end
  end

  initial begin
    wait (core_checked);
    rst_n = 1'b1;
  end

  initial begin
    wait (apb_checked);
    presetn = 1'b1;
  end

  initial begin
    wait (core_samples == CYCLES && (TILE || apb_samples == CYCLES));
    if (unknown == 0)
      $display("FOUR-STATE PASS %s: control outputs known in %0d samples of each clock from the end of the minimum reset",
               level, CYCLES);
    else
      $display("FOUR-STATE FAIL %s: %0d unknown control output samples", level, unknown);
    $finish;
  end

endmodule
