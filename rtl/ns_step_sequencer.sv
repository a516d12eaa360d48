module ns_step_sequencer (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        step_start,
  output logic        step_done,
  output logic        busy,
  output logic        stream_begin,
  output logic        start_error_set,
  input  logic        stream_end,
  output logic        tile_start,
  output logic [2:0]  slot_phase,
  input  logic [7:0]  tile_done,
  input  logic        solver_done,
  input  logic        first_node_accepted,
  input  logic        volt_taken,
  output logic [31:0] step_cycles,
  output logic [15:0] step_count
);

  logic        start_sampled;
  logic        done_pulse;
  logic [7:0]  tiles_finished;
  logic        solver_finished;
  logic [7:0]  beats_taken;
  logic        last_beat;
  logic        step_end;

  logic        counting;
  logic [31:0] cycle_count;
  logic        early;
  logic [31:0] early_count;

  // step control pins
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      start_sampled <= 1'b0;
      done_pulse <= 1'b0;
    end else begin
      start_sampled <= step_start;
      done_pulse <= step_end;
    end
  end

  assign step_done = done_pulse & rst_n;
  assign stream_begin = start_sampled & !busy;
  assign start_error_set = start_sampled & busy;

  // tiles and solver start together once stream-in has ended
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tile_start <= 1'b0;
      slot_phase <= 3'd0;
    end else begin
      tile_start <= stream_end;
      slot_phase <= stream_end ? 3'd0 : slot_phase + 3'd1;
    end
  end

  // step end
  assign last_beat = volt_taken & (beats_taken == 8'd191);
  assign step_end = busy & (last_beat | (beats_taken == 8'd192)) & (&(tiles_finished | tile_done)) & (solver_finished | solver_done);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      busy <= 1'b0;
      tiles_finished <= 8'd0;
      solver_finished <= 1'b0;
      beats_taken <= 8'd0;
      step_count <= 16'd0;
    end else begin
      if (stream_begin) begin
        busy <= 1'b1;
        tiles_finished <= 8'd0;
        solver_finished <= 1'b0;
        beats_taken <= 8'd0;
      end else begin
        if (step_end) begin
          busy <= 1'b0;
        end
        tiles_finished <= tiles_finished | tile_done;
        solver_finished <= solver_finished | solver_done;
        beats_taken <= beats_taken + {7'd0, volt_taken};
      end

      if (step_end) begin
        step_count <= step_count + 16'd1;
      end
    end
  end

  // The next step's first node beat can be accepted before this step's last
  // voltage beat. Its count then starts in a second counter.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      counting <= 1'b0;
      early <= 1'b0;
      step_cycles <= 32'd0;
    end else if (last_beat) begin
      step_cycles <= cycle_count + 32'd1;
      counting <= early | first_node_accepted;
      early <= 1'b0;
    end else begin
      if (first_node_accepted && !counting) begin
        counting <= 1'b1;
      end
      if (first_node_accepted && counting) begin
        early <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (last_beat && early) begin
      cycle_count <= early_count + 32'd1;
    end else if (first_node_accepted && (last_beat || !counting)) begin
      cycle_count <= 32'd1;
    end else if (counting) begin
      cycle_count <= cycle_count + 32'd1;
    end

    if (first_node_accepted) begin
      early_count <= 32'd1;
    end else if (early) begin
      early_count <= early_count + 32'd1;
    end
  end

endmodule
