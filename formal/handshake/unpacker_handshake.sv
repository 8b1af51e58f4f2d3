// Input-side stream properties of the unpacker.
module unpacker_handshake (
  input  logic        reset,
  input  logic        port_reset,
  input  logic [39:0] in_data,
  input  logic [1:0]  in_type,
  input  logic        in_line_end,
  input  logic        in_stripe_start,
  input  logic        in_stripe_end,
  input  logic        in_valid,
  input  logic        beat_ready
);

  // CLOCK
  (* gclk *) logic formal_step;
  logic clk = 1'b0;

  always_ff @(posedge formal_step) begin
    clk <= ~clk;
  end

  // DESIGN
  logic        in_ready;
  logic        beat_valid;
  logic [39:0] beat_data;
  logic        beat_line_end;
  logic        beat_stripe_start;
  logic        beat_stripe_end;
  logic        beat_set;
  logic [3:0]  beat_errors;
  logic [52:0] stripe_params0;
  logic [52:0] stripe_params1;

  dbf_unpacker u_unpacker (
    .clk               (clk),
    .reset             (reset),
    .port_reset        (port_reset),
    .scan_en           (1'b0),
    .in_data           (in_data),
    .in_type           (in_type),
    .in_line_end       (in_line_end),
    .in_stripe_start   (in_stripe_start),
    .in_stripe_end     (in_stripe_end),
    .in_valid          (in_valid),
    .in_ready          (in_ready),
    .beat_valid        (beat_valid),
    .beat_ready        (beat_ready),
    .beat_data         (beat_data),
    .beat_line_end     (beat_line_end),
    .beat_stripe_start (beat_stripe_start),
    .beat_stripe_end   (beat_stripe_end),
    .beat_set          (beat_set),
    .beat_errors       (beat_errors),
    .stripe_params0    (stripe_params0),
    .stripe_params1    (stripe_params1)
  );

  // ENVIRONMENT
  // Inputs change only with a rising clock edge, and the first cycle is in reset.
  // The port reset leads the unit's reset by one edge, as at the top.
  logic [48:0] inputs;
  logic [48:0] previous_inputs;
  logic        first_cycle = 1'b1;
  logic        port_reset_before;

  assign inputs = {port_reset, reset, in_data, in_type, in_line_end, in_stripe_start, in_stripe_end, in_valid, beat_ready};

  always_ff @(posedge formal_step) begin
    previous_inputs <= inputs;
  end

  always_ff @(posedge clk) begin
    first_cycle       <= 1'b0;
    port_reset_before <= port_reset;
  end

  always_comb begin
    if (!clk && !first_cycle) begin
      assume (inputs == previous_inputs);
    end
    if (first_cycle) begin
      assume (reset && port_reset);
    end else begin
      assume (reset == port_reset_before);
    end
  end

  // Every pixel beat carries its index among the accepted pixel beats in bits
  // 3:0 and a copy of its stripe start flag in bit 4.
  logic [3:0] accepted_pixels;

  always_ff @(posedge clk) begin
    if (reset) begin
      accepted_pixels <= 4'd0;
    end else if (in_valid && in_ready && in_type == 2'd0) begin
      accepted_pixels <= accepted_pixels + 4'd1;
    end
  end

  always_comb begin
    if (in_valid && in_type == 2'd0) begin
      assume (in_data[3:0] == accepted_pixels);
      assume (in_data[4] == in_stripe_start);
    end
  end

  // READY AND RESET
  logic [1:0]  reset_history;   // reset at the last two edges, newest in bit 0
  logic        held;            // the beat was offered and not taken at the last edge
  logic [48:0] held_beat;

  always_ff @(posedge clk) begin
    reset_history <= {reset_history[0], reset};
    held          <= ~reset & beat_valid & ~beat_ready;
    held_beat     <= {beat_data, beat_line_end, beat_stripe_start, beat_stripe_end, beat_set, beat_errors};
  end

  // No beat is accepted at an edge at which the unit takes its reset.
  always_comb begin
    if (!first_cycle) begin
      if (reset) begin
        assert (!in_ready);
      end
      if (reset_history[0]) begin
        assert (!in_ready);
        assert (!beat_valid);
      end
      if (reset_history == 2'b10 && !port_reset_before) begin
        assert (in_ready);
      end
    end
  end

  // BEAT HOLD
  always_comb begin
    if (!first_cycle && !reset_history[0] && held) begin
      assert (beat_valid);
      assert ({beat_data, beat_line_end, beat_stripe_start, beat_stripe_end, beat_set, beat_errors} == held_beat);
    end
  end

  // ORDER
  // Inside a stripe the delivered beats are consecutive accepted pixel beats.
  // A stripe begins only after the previous one has ended, on a beat that was
  // flagged as a stripe start.
  logic [3:0] last_tag;
  logic       stripe_ended;

  always_ff @(posedge clk) begin
    if (reset) begin
      last_tag     <= 4'd0;
      stripe_ended <= 1'b1;
    end else if (beat_valid && beat_ready) begin
      last_tag     <= beat_data[3:0];
      stripe_ended <= beat_stripe_end;
    end
  end

  always_comb begin
    if (!reset && beat_valid && beat_ready) begin
      assert (beat_stripe_start == stripe_ended);
      if (beat_stripe_start) begin
        assert (beat_data[4]);
      end else begin
        assert (beat_data[3:0] == last_tag + 4'd1);
      end
    end
  end

  // REACHABILITY
  always_comb begin
    if (!first_cycle && !reset) begin
      cover (beat_valid && beat_ready && beat_stripe_start);
      cover (beat_valid && beat_ready && !beat_stripe_start && beat_data[3:0] == 4'd3);
      cover (!reset_history[0] && !in_ready && beat_valid && beat_ready);
    end
  end

endmodule
