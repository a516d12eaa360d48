module ns_config (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        request,
  input  logic        request_write,
  input  logic [9:0]  request_address,
  input  logic [26:0] request_data,
  output logic        acknowledge,
  output logic [31:0] response_data,
  output logic        response_error,
  input  logic        busy,
  input  logic        streaming,
  input  logic        start_error_set,
  input  logic [31:0] step_cycles,
  input  logic [15:0] step_count,
  input  logic        load_busy,
  input  logic        load_advance,
  output logic        load_write_pending,
  output logic [3:0]  load_target,
  output logic [7:0]  load_pointer,
  output logic [26:0] scale
);

  localparam logic [31:0] IDENTITY = 32'h4E53_0001;

  logic        request_seen;
  logic        pending;
  logic        access;
  logic        mapped;
  logic        config_write;
  logic        rejected;
  logic        write_done;
  logic        start_error;
  logic [31:0] read_value;
  logic [7:0]  pointer_next;

  sync_2ff u_request_sync (
    .clk (clk),
    .d   (request),
    .q   (request_seen)
  );

  // decode; no access is taken while the core is in reset, so the response that crosses
  // to pclk keeps its value through a reset
  assign pending = rst_n & request_seen & !acknowledge;
  assign mapped = (request_address[9:3] == 7'd0) & (request_address[2:0] != 3'd7);
  assign config_write = request_write & ((request_address == 10'd2) | (request_address == 10'd3) | (request_address == 10'd4));
  assign rejected = config_write & busy;

  // a load register write waits until every accepted coefficient beat is written
  assign load_write_pending = pending & request_write & !busy & ((request_address == 10'd2) | (request_address == 10'd3));
  assign access = pending & !(load_write_pending & load_busy);
  assign write_done = access & config_write & !busy;

  always_comb begin
    case (request_address)
      10'd0:   read_value = IDENTITY;
      10'd1:   read_value = {29'd0, streaming, start_error, busy};
      10'd2:   read_value = {28'd0, load_target};
      10'd3:   read_value = {24'd0, load_pointer};
      10'd4:   read_value = {5'd0, scale};
      10'd5:   read_value = step_cycles;
      10'd6:   read_value = {16'd0, step_count};
      default: read_value = 32'd0;
    endcase
  end

  // handshake
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      acknowledge <= 1'b0;
    end else begin
      acknowledge <= request_seen & (acknowledge | access);
    end
  end

  always_ff @(posedge clk) begin
    if (access) begin
      response_data <= request_write ? 32'd0 : read_value;
      response_error <= !mapped | rejected;
    end
  end

  // registers
  assign pointer_next = (load_target == 4'd8) ? {1'b0, load_pointer[6:0] + 7'd1} : load_pointer + 8'd1;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      load_target <= 4'd0;
      load_pointer <= 8'd0;
      scale <= 27'd0;
    end else begin
      if (write_done && (request_address == 10'd2)) begin
        load_target <= request_data[3:0];
      end

      if (write_done && (request_address == 10'd3)) begin
        load_pointer <= request_data[7:0];
      end else if (load_advance) begin
        load_pointer <= pointer_next;
      end

      if (write_done && (request_address == 10'd4)) begin
        scale <= request_data;
      end
    end
  end

  // a new error wins over a clear in the same cycle
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      start_error <= 1'b0;
    end else if (start_error_set) begin
      start_error <= 1'b1;
    end else if (access && request_write && (request_address == 10'd1) && request_data[1]) begin
      start_error <= 1'b0;
    end
  end

endmodule
