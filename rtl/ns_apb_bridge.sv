module ns_apb_bridge (
  input  logic        pclk,
  input  logic        apb_reset_n,
  input  logic        core_reset_n,
  input  logic        apb_psel,
  input  logic        apb_penable,
  input  logic        apb_pwrite,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [11:0] apb_paddr,
  input  logic [31:0] apb_pwdata,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [31:0] apb_prdata,
  output logic        apb_pready,
  output logic        apb_pslverr,
  output logic        request,
  output logic        request_write,
  output logic [9:0]  request_address,
  output logic [26:0] request_data,
  input  logic        acknowledge,
  input  logic [31:0] response_data,
  input  logic        response_error
);

  typedef enum logic [1:0] {
    IDLE,
    REQUEST,
    RELEASE
  } state_t;

  state_t     state;
  logic       acknowledge_seen;
  logic       core_up;
  logic       start;

  // crossings from the core domain
  sync_2ff u_acknowledge_sync (
    .clk (pclk),
    .d   (acknowledge),
    .q   (acknowledge_seen)
  );

  sync_2ff u_core_reset_sync (
    .clk (pclk),
    .d   (core_reset_n),
    .q   (core_up)
  );

  assign start = apb_reset_n & apb_psel & (state == IDLE);

  assign apb_pready = apb_reset_n & (state == RELEASE) & !acknowledge_seen;

  // handshake
  always_ff @(posedge pclk) begin
    if (!apb_reset_n) begin
      state <= IDLE;
      request <= 1'b0;
      apb_pslverr <= 1'b0;
    end else begin
      case (state)
        IDLE: begin
          if (start && !core_up) begin
            state <= RELEASE;
            apb_pslverr <= 1'b1;
          end else if (start) begin
            state <= REQUEST;
            request <= !acknowledge_seen;
            apb_pslverr <= 1'b0;
          end
        end
        REQUEST: begin
          if (!core_up) begin
            state <= RELEASE;
            request <= 1'b0;
            apb_pslverr <= 1'b1;
          end else if (request && acknowledge_seen) begin
            state <= RELEASE;
            request <= 1'b0;
            apb_pslverr <= response_error;
          end else if (!request && !acknowledge_seen) begin
            request <= 1'b1;
          end
        end
        RELEASE: begin
          if (apb_pready && apb_penable) begin
            state <= IDLE;
          end
        end
        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  // access held for the core
  always_ff @(posedge pclk) begin
    if (start) begin
      request_write <= apb_pwrite;
      request_address <= apb_paddr[11:2];
      request_data <= apb_pwdata[26:0];
    end
  end

  // read data
  always_ff @(posedge pclk) begin
    if (start) begin
      apb_prdata <= 32'd0;
    end else if ((state == REQUEST) && core_up && request && acknowledge_seen) begin
      apb_prdata <= response_data;
    end
  end

endmodule
