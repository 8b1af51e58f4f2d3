// Input stream decoder with the skid buffer, flag checks and parameter registers.
module dbf_unpacker #(
  parameter int RADIUS = 8
) (
  input  logic        clk,
  input  logic        reset,
  input  logic        port_reset,     // one cycle ahead of reset
  input  logic        scan_en,

  input  logic [39:0] in_data,
  input  logic [1:0]  in_type,
  input  logic        in_line_end,
  input  logic        in_stripe_start,
  input  logic        in_stripe_end,
  input  logic        in_valid,
  output logic        in_ready,

  output logic        beat_valid,
  input  logic        beat_ready,
  output logic [39:0] beat_data,
  output logic        beat_line_end,
  output logic        beat_stripe_start,
  output logic        beat_stripe_end,
  output logic        beat_set,
  output logic [3:0]  beat_errors,

  output logic [52:0] stripe_params0,
  output logic [52:0] stripe_params1
);

  localparam int BEAT_WIDTH = 45;
  localparam logic [3:0] RESET_RADIUS = (RADIUS < 8) ? 4'(RADIUS) : 4'd8;
  localparam logic [52:0] RESET_PARAMS = {16'd0, 5'd16, RESET_RADIUS, 8'd12, 10'd16, 10'd16};

  // INPUT SKID BUFFER
  logic [BEAT_WIDTH-1:0] port_beat;
  logic                  accept;
  logic                  skid_valid;
  logic                  skid_valid_next;
  logic [BEAT_WIDTH-1:0] skid_beat;
  logic                  skid_clk;
  logic                  head_valid;
  logic [BEAT_WIDTH-1:0] head_beat;
  logic                  head_load;
  logic                  head_clk;
  logic                  pop;

  assign port_beat       = {in_stripe_end, in_stripe_start, in_line_end, in_type, in_data};
  assign accept          = in_valid & in_ready;
  assign head_load       = ~head_valid | pop;
  assign skid_valid_next = ~head_load & (skid_valid | accept);

  always_ff @(posedge clk) begin
    if (reset || port_reset) begin
      in_ready <= 1'b0;
    end else begin
      in_ready <= ~skid_valid_next;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      skid_valid <= 1'b0;
      head_valid <= 1'b0;
    end else begin
      skid_valid <= skid_valid_next;
      head_valid <= ~head_load | skid_valid | accept;
    end
  end

  dbf_clock_gate u_skid_gate (
    .clk       (clk),
    .enable    (accept & ~head_load),
    .scan_en   (scan_en),
    .gated_clk (skid_clk)
  );

  always_ff @(posedge skid_clk) begin
    skid_beat <= port_beat;
  end

  dbf_clock_gate u_head_gate (
    .clk       (clk),
    .enable    (head_load & (skid_valid | accept)),
    .scan_en   (scan_en),
    .gated_clk (head_clk)
  );

  always_ff @(posedge head_clk) begin
    head_beat <= skid_valid ? skid_beat : port_beat;
  end

  // BEAT DECODE
  logic [39:0] head_data;
  logic [1:0]  head_type;
  logic        head_line_end;
  logic        head_stripe_start;
  logic        head_stripe_end;
  logic        pixel;
  logic        parameter_beat;
  logic        stripe_open;
  logic [6:0]  line_position;   // beat index within the line
  logic [11:0] line_count;      // lines completed in the open stripe
  logic        last_position;
  logic        last_line;
  logic        opening;
  logic        forward;
  logic        closing;
  logic [3:0]  beat_error;
  logic [3:0]  error_flags;     // errors not yet reported
  logic        stripe_set;
  logic        output_free;

  assign head_data         = head_beat[39:0];
  assign head_type         = head_beat[41:40];
  assign head_line_end     = head_beat[42];
  assign head_stripe_start = head_beat[43];
  assign head_stripe_end   = head_beat[44];

  // Every beat waits for a free output register, so a parameter beat never
  // overtakes the pixel beat ahead of it.
  assign output_free = ~beat_valid | beat_ready;
  assign pop         = head_valid & output_free;

  assign pixel          = head_type == 2'd0;
  assign parameter_beat = head_type == 2'd1;
  assign last_position  = &line_position;
  assign last_line      = &line_count;
  assign opening        = pixel & ~stripe_open & head_stripe_start;
  assign forward        = pixel & (stripe_open | head_stripe_start);
  assign closing        = forward & last_position & (head_stripe_end | last_line);

  // ERROR RULES
  assign beat_error[0] = forward & ((head_line_end ^ last_position) | (head_stripe_end & ~last_position));
  assign beat_error[1] = forward & last_position & last_line & ~head_stripe_end;
  assign beat_error[2] = head_type[1];
  assign beat_error[3] = pixel & (stripe_open == head_stripe_start);

  // STRIPE STATE
  // The set index starts at 1 so that the first stripe after reset opens on set 0.
  always_ff @(posedge clk) begin
    if (reset) begin
      stripe_open   <= 1'b0;
      line_position <= 7'd0;
      line_count    <= 12'd0;
      error_flags   <= 4'd0;
      stripe_set    <= 1'b1;
    end else if (pop) begin
      error_flags <= closing ? 4'd0 : (error_flags | beat_error);
      if (forward) begin
        line_position <= line_position + 7'd1;
      end
      if (closing) begin
        stripe_open <= 1'b0;
        line_count  <= 12'd0;
      end else begin
        if (opening) begin
          stripe_open <= 1'b1;
        end
        if (forward & last_position) begin
          line_count <= line_count + 12'd1;
        end
      end
      if (opening) begin
        stripe_set <= ~stripe_set;
      end
    end
  end

  // BEAT TO THE LINE STORE
  logic beat_clk;

  always_ff @(posedge clk) begin
    if (reset) begin
      beat_valid <= 1'b0;
    end else if (output_free) begin
      beat_valid <= pop & forward;
    end
  end

  dbf_clock_gate u_beat_gate (
    .clk       (clk),
    .enable    (pop & forward),
    .scan_en   (scan_en),
    .gated_clk (beat_clk)
  );

  always_ff @(posedge beat_clk) begin
    beat_data         <= head_data;
    beat_line_end     <= last_position;
    beat_stripe_start <= opening;
    beat_stripe_end   <= closing;
    beat_set          <= stripe_set ^ opening;
    beat_errors       <= error_flags | beat_error;
  end

  // PENDING PARAMETER SET
  logic       parameter_write;
  logic       threshold_clk;
  logic       filter_clk;
  logic [9:0] pending_luma_threshold;
  logic [9:0] pending_chroma_threshold;
  logic [7:0] pending_band_threshold;
  logic [3:0] pending_radius;
  logic [4:0] pending_strength;
  logic [15:0] pending_seed;

  assign parameter_write = pop & parameter_beat;

  dbf_clock_gate u_threshold_gate (
    .clk       (clk),
    .enable    (reset | (parameter_write & (head_data[39:36] == 4'd0))),
    .scan_en   (scan_en),
    .gated_clk (threshold_clk)
  );

  always_ff @(posedge threshold_clk) begin
    if (reset) begin
      pending_luma_threshold   <= 10'd16;
      pending_chroma_threshold <= 10'd16;
      pending_band_threshold   <= 8'd12;
    end else begin
      pending_luma_threshold   <= head_data[9:0];
      pending_chroma_threshold <= head_data[19:10];
      pending_band_threshold   <= head_data[27:20];
    end
  end

  dbf_clock_gate u_filter_gate (
    .clk       (clk),
    .enable    (reset | (parameter_write & (head_data[39:36] == 4'd1))),
    .scan_en   (scan_en),
    .gated_clk (filter_clk)
  );

  always_ff @(posedge filter_clk) begin
    if (reset) begin
      pending_radius   <= 4'd8;
      pending_strength <= 5'd16;
      pending_seed     <= 16'd0;
    end else begin
      pending_radius   <= head_data[3:0];
      pending_strength <= head_data[8:4];
      pending_seed     <= head_data[31:16];
    end
  end

  // STRIPE PARAMETER SETS
  logic [3:0]  radius_limited;
  logic [4:0]  strength_limited;
  logic [52:0] pending_params;
  logic        set_load;
  logic        set0_clk;
  logic        set1_clk;

  always_comb begin
    if (pending_radius == 4'd0) begin
      radius_limited = 4'd1;
    end else if (pending_radius > 4'(RADIUS)) begin
      radius_limited = 4'(RADIUS);
    end else begin
      radius_limited = pending_radius;
    end
  end

  assign strength_limited = (pending_strength > 5'd16) ? 5'd16 : pending_strength;
  assign pending_params   = {pending_seed, strength_limited, radius_limited, pending_band_threshold,
                             pending_chroma_threshold, pending_luma_threshold};
  assign set_load         = beat_valid & beat_ready & beat_stripe_start;

  dbf_clock_gate u_set0_gate (
    .clk       (clk),
    .enable    (reset | (set_load & ~beat_set)),
    .scan_en   (scan_en),
    .gated_clk (set0_clk)
  );

  always_ff @(posedge set0_clk) begin
    if (reset) begin
      stripe_params0 <= RESET_PARAMS;
    end else begin
      stripe_params0 <= pending_params;
    end
  end

  dbf_clock_gate u_set1_gate (
    .clk       (clk),
    .enable    (reset | (set_load & beat_set)),
    .scan_en   (scan_en),
    .gated_clk (set1_clk)
  );

  always_ff @(posedge set1_clk) begin
    if (reset) begin
      stripe_params1 <= RESET_PARAMS;
    end else begin
      stripe_params1 <= pending_params;
    end
  end

endmodule
