`timescale 1ns/1ps

module scan_shift_tb #(
  parameter string LEVEL = "ns_tile"
);

  localparam int CHAINS = (LEVEL == "ns_tile") ? 5 : 44;
  localparam int MAX_CYCLES = 32768;
  localparam int OVERLAP = 64;
  localparam logic [31:0] NO_CHAIN = 32'hFFFF_FFFF;

  logic clk = 1'b0;
  logic pclk = 1'b0;
  logic [CHAINS-1:0] scan_in = '0;
  logic [CHAINS-1:0] scan_out;

  logic [CHAINS-1:0] sent [MAX_CYCLES];
  logic [CHAINS-1:0] seen [MAX_CYCLES];
  logic [31:0] expected [CHAINS];
  logic [31:0] pattern [CHAINS];

  // both clocks at 10 ns, pclk 2.5 ns behind clk
  always #5 clk = ~clk;

  initial begin
    #2.5;
    forever #5 pclk = ~pclk;
  end

  // design in shift mode, every other input held low
  if (LEVEL == "ns_tile") begin : g_tile
    ns_tile u_dut (
      .clk        (clk),
      .rst_n      (1'b1),
      .tile_id    (3'd0),
      .scale      (3'd0),
      .start      (1'b0),
      .done       (),
      .in_valid   (1'b0),
      .in_kind    (2'd0),
      .in_addr    (8'd0),
      .in_data    (128'd0),
      .out_valid  (),
      .out_kind   (),
      .out_node   (),
      .out_data   (),
      .out_hold   (1'b0),
      .scan_en    (1'b1),
      .test_mode  (1'b1),
      .scan_in    (scan_in),
      .scan_out   (scan_out)
    );
  end else begin : g_top
    glomma_ns u_dut (
      .clk          (clk),
      .pclk         (pclk),
      .rst_n        (1'b1),
      .presetn      (1'b1),
      .inj_valid    (1'b0),
      .inj_ready    (),
      .inj_kind     (1'b0),
      .inj_data     (256'd0),
      .volt_valid   (),
      .volt_ready   (1'b0),
      .volt_data    (),
      .step_start   (1'b0),
      .step_done    (),
      .apb_psel     (1'b0),
      .apb_penable  (1'b0),
      .apb_pwrite   (1'b0),
      .apb_paddr    (12'd0),
      .apb_pwdata   (32'd0),
      .apb_prdata   (),
      .apb_pready   (),
      .apb_pslverr  (),
      .scan_en      (1'b1),
      .test_mode    (1'b1),
      .scan_in      (scan_in),
      .scan_out     (scan_out)
    );
  end

  // xorshift32, one stream for each chain
  function automatic logic [31:0] next_value(logic [31:0] value);
    logic [31:0] result;
    result = value ^ (value << 13);
    result = result ^ (result >> 17);
    result = result ^ (result << 5);
    return result;
  endfunction

  function automatic bit aligned(int chain, int lag, bit inverted, int cycles);
    for (int cycle = lag; cycle < cycles; cycle++) begin
      if (seen[cycle][chain] !== (sent[cycle - lag][chain] ^ inverted)) begin
        return 1'b0;
      end
    end
    return 1'b1;
  endfunction

  initial begin
    string expected_file;
    int cycles;
    int failures;
    int length;
    bit inverted;
    bit pass;
    int found_lag;
    bit found_inverted;
    string note;

    if (!$value$plusargs("expected=%s", expected_file) || !$value$plusargs("cycles=%d", cycles)) begin
      $display("error: +expected=FILE and +cycles=N are required");
      $finish;
    end
    if (cycles > MAX_CYCLES) begin
      $display("error: %0d cycles, the bench holds %0d", cycles, MAX_CYCLES);
      $finish;
    end
    for (int chain = 0; chain < CHAINS; chain++) begin
      expected[chain] = NO_CHAIN;
      pattern[chain] = 32'h9E37_79B9 * (chain + 1) + 32'h0001_2345;
    end
    $readmemh(expected_file, expected);

    // Inputs change at the falling edge of clk and outputs are read 1 ns
    // before its next rising edge. pclk rises 2.5 ns after clk, so both
    // domains shift exactly once between two reads.
    for (int cycle = 0; cycle < cycles; cycle++) begin
      @(negedge clk);
      for (int chain = 0; chain < CHAINS; chain++) begin
        pattern[chain] = next_value(pattern[chain]);
        scan_in[chain] = pattern[chain][31];
      end
      sent[cycle] = scan_in;
      #4;
      seen[cycle] = scan_out;
    end

    // compare each chain at its traced length, and find where it really matches
    failures = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      length = int'(expected[chain][31:1]);
      inverted = expected[chain][0];
      pass = expected[chain] != NO_CHAIN && cycles - length > length + OVERLAP
             && aligned(chain, length, inverted, cycles);
      found_lag = -1;
      found_inverted = 1'b0;
      for (int lag = 0; !pass && lag <= cycles - OVERLAP && found_lag < 0; lag++) begin
        for (int polarity = 0; polarity < 2 && found_lag < 0; polarity++) begin
          if (aligned(chain, lag, polarity[0], cycles)) begin
            found_lag = lag;
            found_inverted = polarity[0];
          end
        end
      end
      if (pass) begin
        note = "";
      end else if (found_lag < 0) begin
        note = " (output matches its input at no shift)";
      end else begin
        note = $sformatf(" (output matches after %0d shifts, %s)", found_lag,
                         found_inverted ? "inverted" : "true");
      end
      if (expected[chain] == NO_CHAIN) begin
        $display("chain %2d  length     ?  %s%s", chain, pass ? "pass" : "fail", note);
      end else begin
        $display("chain %2d  length %5d  %s  %s%s", chain, length, inverted ? "inverted" : "true    ",
                 pass ? "pass" : "fail", note);
      end
      failures += pass ? 0 : 1;
    end
    $display("shifted %0d cycles through %0d chains, %0d failed", cycles, CHAINS, failures);
    $finish;
  end

endmodule
