// Output-side stream properties of the requantizer and its FIFO under the credit rule.
module requantizer_handshake (
  input  logic        reset,
  input  logic        port_reset,
  input  logic        blend_valid,
  input  logic        blend_statistics,
  input  logic [27:0] blend_luma_value,
  input  logic [19:0] blend_luma_center,
  input  logic        blend_chroma_valid,
  input  logic [27:0] blend_chroma_value,
  input  logic        blend_mask,
  input  logic [11:0] blend_dither,
  input  logic        blend_pair_first,
  input  logic        blend_pair_last,
  input  logic        blend_line_first,
  input  logic        blend_line_last,
  input  logic [12:0] blend_height,
  input  logic [3:0]  blend_errors,
  input  logic        out_ready
);

  // CLOCK
  (* gclk *) logic formal_step;
  logic clk = 1'b0;

  always_ff @(posedge formal_step) begin
    clk <= ~clk;
  end

  // DESIGN
  logic        credit_return;
  logic [39:0] out_data;
  logic [1:0]  out_type;
  logic        out_line_end;
  logic        out_stripe_start;
  logic        out_stripe_end;
  logic        out_valid;

  dbf_requantizer u_requantizer (
    .clk                (clk),
    .reset              (reset),
    .port_reset         (port_reset),
    .scan_en            (1'b0),
    .blend_valid        (blend_valid),
    .blend_statistics   (blend_statistics),
    .blend_luma_value   (blend_luma_value),
    .blend_luma_center  (blend_luma_center),
    .blend_chroma_valid (blend_chroma_valid),
    .blend_chroma_value (blend_chroma_value),
    .blend_mask         (blend_mask),
    .blend_dither       (blend_dither),
    .blend_pair_first   (blend_pair_first),
    .blend_pair_last    (blend_pair_last),
    .blend_line_first   (blend_line_first),
    .blend_line_last    (blend_line_last),
    .blend_height       (blend_height),
    .blend_errors       (blend_errors),
    .credit_return      (credit_return),
    .out_data           (out_data),
    .out_type           (out_type),
    .out_line_end       (out_line_end),
    .out_stripe_start   (out_stripe_start),
    .out_stripe_end     (out_stripe_end),
    .out_valid          (out_valid),
    .out_ready          (out_ready)
  );

  // ENVIRONMENT
  // Inputs change only with a rising clock edge, and the first cycle is in reset.
  // The port reset leads the unit's reset by one edge, as at the top.
  logic [130:0] inputs;
  logic [130:0] previous_inputs;
  logic         first_cycle = 1'b1;
  logic         port_reset_before;

  assign inputs = {port_reset, reset, blend_valid, blend_statistics, blend_luma_value, blend_luma_center, blend_chroma_valid,
                   blend_chroma_value, blend_mask, blend_dither, blend_pair_first, blend_pair_last,
                   blend_line_first, blend_line_last, blend_height, blend_errors, out_ready};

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

  // CREDITS
  // The gather starts with 16 credits, spends one on a pair and two on a
  // statistics entry, and issues only what its credits cover.
  logic [4:0] credits;
  logic [4:0] cost;

  assign cost = blend_statistics ? 5'd2 : 5'd1;

  always_ff @(posedge clk) begin
    if (reset) begin
      credits <= 5'd16;
    end else begin
      credits <= credits + {4'd0, credit_return} - (blend_valid ? cost : 5'd0);
    end
  end

  always_comb begin
    if (!reset && blend_valid) begin
      assume (credits >= cost);
    end
  end

  // RESET
  logic reset_before;

  always_ff @(posedge clk) begin
    reset_before <= reset;
  end

  // No beat leaves at an edge at which the FIFO takes its reset.
  always_comb begin
    if (!first_cycle && reset) begin
      assert (!out_valid);
    end
    if (!first_cycle && reset_before) begin
      assert (!out_valid);
      assert (!credit_return);
    end
  end

  // OUTPUT HOLD
  logic        held;
  logic [44:0] held_beat;

  always_ff @(posedge clk) begin
    held      <= ~reset & ~port_reset & out_valid & ~out_ready;
    held_beat <= {out_data, out_type, out_line_end, out_stripe_start, out_stripe_end};
  end

  always_comb begin
    if (!first_cycle && !reset_before && held) begin
      assert (out_valid);
      assert ({out_data, out_type, out_line_end, out_stripe_start, out_stripe_end} == held_beat);
    end
  end

  // FIFO BOUND
  // Every credit is held by the gather, by an entry in the quotient stage, by a
  // beat still in the FIFO or by a credit_return pulse, so the sum is always 16.
  // This also closes the induction.
  logic [4:0] read_pointer;
  logic [4:0] occupancy;
  logic [5:0] pipeline_beats;
  logic [5:0] fifo_beats;
  logic       summary_phase;

  assign read_pointer   = u_requantizer.u_output_fifo.read_pointer;
  assign occupancy      = u_requantizer.u_output_fifo.write_pointer - read_pointer;
  assign summary_phase  = u_requantizer.u_output_fifo.summary_phase;
  assign pipeline_beats = !u_requantizer.quotient_valid ? 6'd0 : u_requantizer.quotient_record[0] ? 6'd2 : 6'd1;

  always_comb begin
    fifo_beats = 6'd0;
    for (int i = 0; i < 16; i++) begin
      if (occupancy == 5'd16 || {1'b0, 4'(i) - read_pointer[3:0]} < occupancy) begin
        fifo_beats = fifo_beats + (u_requantizer.u_output_fifo.entries[i][40] ? 6'd2 : 6'd1);
      end
    end
    fifo_beats = fifo_beats - {5'd0, summary_phase};
  end

  always_comb begin
    if (!first_cycle) begin
      assert (occupancy <= 5'd16);
      assert ({1'b0, credits} + {5'd0, credit_return} + pipeline_beats + fifo_beats == 6'd16);
      if (summary_phase) begin
        assert (occupancy != 5'd0 && u_requantizer.u_output_fifo.head_statistics);
      end
    end
  end

  // OUTPUT STAGE
  // Every beat taken from the FIFO sits in the port or skid register until it is
  // transferred, so none is lost or sent twice.
  logic [1:0] staged_beats;

  always_ff @(posedge clk) begin
    if (reset) begin
      staged_beats <= 2'd0;
    end else begin
      staged_beats <= staged_beats + {1'b0, u_requantizer.u_output_fifo.take} - {1'b0, out_valid & out_ready};
    end
  end

  // The port beat is dropped one edge ahead of the rest, so the count is checked outside reset.
  always_comb begin
    if (!first_cycle && !reset) begin
      assert (staged_beats == {1'b0, out_valid} + {1'b0, u_requantizer.u_output_fifo.skid_valid});
    end
  end

  // REACHABILITY
  always_comb begin
    if (!first_cycle && !reset) begin
      cover (occupancy == 5'd16);
      cover (out_valid && out_ready && out_type == 2'd2);
      cover (held && out_valid && out_ready);
    end
  end

endmodule
