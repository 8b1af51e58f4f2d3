// Error feedback and dither to 10 bits, output beats and the stripe statistics.
module dbf_requantizer (
  input  logic        clk,
  input  logic        reset,
  input  logic        port_reset,     // one cycle ahead of reset
  input  logic        scan_en,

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

  output logic        credit_return,

  output logic [39:0] out_data,
  output logic [1:0]  out_type,
  output logic        out_line_end,
  output logic        out_stripe_start,
  output logic        out_stripe_end,
  output logic        out_valid,
  input  logic        out_ready
);

  localparam int RECORD_WIDTH = 23;

  // With t = v16 + e and dither d = D - 4, the sum u = t + 8 + d = v16 + e + (D + 4)
  // gives qv = u >> 4 and the next error e = u[3:0] - (D + 4). The loop therefore
  // runs through the low four bits only, and the wide sums leave it.

  // ERROR FEEDBACK
  // Luma chains x0 into x1 within the cycle. Cb and Cr step once per pair.
  // Every error restarts from zero at the first pair of a line.
  logic        blend_luma;
  logic        blend_chroma;
  logic [3:0]  rounding [4];   // D + 4 for x0, x1, Cb and Cr
  logic [4:0]  luma_error;
  logic [4:0]  luma_error_in;
  logic [15:0] luma_sum0;
  logic [4:0]  luma_error_middle;
  logic [15:0] luma_sum1;
  logic [4:0]  luma_error_out;
  logic [4:0]  chroma_error [2];
  logic [4:0]  chroma_error_in [2];
  logic [15:0] chroma_sum [2];
  logic [4:0]  chroma_error_out [2];

  assign blend_luma   = blend_valid & ~blend_statistics;
  assign blend_chroma = blend_luma & blend_chroma_valid;

  for (genvar i = 0; i < 4; i++) begin : g_rounding
    assign rounding[i] = {1'b0, blend_dither[3*i +: 3]} + 4'd4;
  end

  assign luma_error_in     = blend_pair_first ? 5'd0 : luma_error;
  assign luma_sum0         = {2'b00, blend_luma_value[13:0]} + {12'd0, rounding[0]}
                           + {{11{luma_error_in[4]}}, luma_error_in};
  assign luma_error_middle = {1'b0, luma_sum0[3:0]} - {1'b0, rounding[0]};
  assign luma_sum1         = {2'b00, blend_luma_value[27:14]} + {12'd0, rounding[1]}
                           + {{11{luma_error_middle[4]}}, luma_error_middle};
  assign luma_error_out    = {1'b0, luma_sum1[3:0]} - {1'b0, rounding[1]};

  for (genvar i = 0; i < 2; i++) begin : g_chroma_feedback
    assign chroma_error_in[i]  = blend_pair_first ? 5'd0 : chroma_error[i];
    assign chroma_sum[i]       = {2'b00, blend_chroma_value[14*i +: 14]} + {12'd0, rounding[i+2]}
                               + {{11{chroma_error_in[i][4]}}, chroma_error_in[i]};
    assign chroma_error_out[i] = {1'b0, chroma_sum[i][3:0]} - {1'b0, rounding[i+2]};
  end

  always_ff @(posedge clk) begin
    if (blend_luma) begin
      luma_error <= luma_error_out;
    end
    if (blend_chroma) begin
      for (int i = 0; i < 2; i++) begin
        chroma_error[i] <= chroma_error_out[i];
      end
    end
  end

  // QUOTIENT STAGE
  logic                    quotient_valid;
  logic [RECORD_WIDTH-1:0] blend_record;
  logic [RECORD_WIDTH-1:0] quotient_record;
  logic                    quotient_record_clk;
  logic                    quotient_luma_clk;
  logic                    quotient_chroma_clk;
  logic [11:0]             luma_quotient [2];   // signed, -1 to 1024
  logic [19:0]             quotient_luma_center;
  logic [11:0]             chroma_quotient [2];

  assign blend_record = {blend_errors, blend_height, blend_pair_last & blend_line_last, blend_pair_first & blend_line_first,
                         blend_pair_last, blend_mask, blend_chroma_valid, blend_statistics};

  always_ff @(posedge clk) begin
    if (reset) begin
      quotient_valid <= 1'b0;
    end else begin
      quotient_valid <= blend_valid;
    end
  end

  dbf_clock_gate u_quotient_record_gate (
    .clk       (clk),
    .enable    (blend_valid),
    .scan_en   (scan_en),
    .gated_clk (quotient_record_clk)
  );

  always_ff @(posedge quotient_record_clk) begin
    quotient_record <= blend_record;
  end

  dbf_clock_gate u_quotient_luma_gate (
    .clk       (clk),
    .enable    (blend_luma),
    .scan_en   (scan_en),
    .gated_clk (quotient_luma_clk)
  );

  always_ff @(posedge quotient_luma_clk) begin
    luma_quotient[0]     <= luma_sum0[15:4];
    luma_quotient[1]     <= luma_sum1[15:4];
    quotient_luma_center <= blend_luma_center;
  end

  dbf_clock_gate u_quotient_chroma_gate (
    .clk       (clk),
    .enable    (blend_chroma),
    .scan_en   (scan_en),
    .gated_clk (quotient_chroma_clk)
  );

  always_ff @(posedge quotient_chroma_clk) begin
    for (int i = 0; i < 2; i++) begin
      chroma_quotient[i] <= chroma_sum[i][15:4];
    end
  end

  // OUTPUT BEAT
  function automatic logic [9:0] clamp(input logic [11:0] quotient);
    if (quotient[11]) begin
      return 10'd0;
    end else if (quotient[10]) begin
      return 10'd1023;
    end else begin
      return quotient[9:0];
    end
  endfunction

  logic        quotient_statistics;
  logic        quotient_chroma_valid;
  logic        quotient_mask;
  logic [9:0]  luma_out [2];
  logic [19:0] chroma_out;
  logic [39:0] pixel_data;

  assign quotient_statistics   = quotient_record[0];
  assign quotient_chroma_valid = quotient_record[1];
  assign quotient_mask         = quotient_record[2];

  assign luma_out[0] = clamp(luma_quotient[0]);
  assign luma_out[1] = clamp(luma_quotient[1]);
  assign chroma_out  = quotient_chroma_valid ? {clamp(chroma_quotient[1]), clamp(chroma_quotient[0])} : 20'd0;
  assign pixel_data  = {chroma_out, luma_out[1], luma_out[0]};

  // STRIPE COUNTS
  logic [19:0] masked_count;
  logic [19:0] changed_count;
  logic [1:0]  changed;

  assign changed[0] = luma_out[0] != quotient_luma_center[9:0];
  assign changed[1] = luma_out[1] != quotient_luma_center[19:10];

  always_ff @(posedge clk) begin
    if (reset) begin
      masked_count  <= 20'd0;
      changed_count <= 20'd0;
    end else if (quotient_valid) begin
      if (quotient_statistics) begin
        masked_count  <= 20'd0;
        changed_count <= 20'd0;
      end else begin
        masked_count  <= masked_count + {18'd0, quotient_mask, 1'b0};
        changed_count <= changed_count + {19'd0, changed[0]} + {19'd0, changed[1]};
      end
    end
  end

  // OUTPUT FIFO
  logic [43:0] push_beat;

  // Statistics beats carry no flags.
  assign push_beat = quotient_statistics ? {3'b000, 1'b1, changed_count, masked_count}
                                         : {quotient_record[5:3], 1'b0, pixel_data};

  dbf_output_fifo u_output_fifo (
    .clk              (clk),
    .reset            (reset),
    .port_reset       (port_reset),
    .scan_en          (scan_en),
    .push             (quotient_valid),
    .push_beat        (push_beat),
    .push_height      (quotient_record[18:6]),
    .push_errors      (quotient_record[22:19]),
    .credit_return    (credit_return),
    .out_data         (out_data),
    .out_type         (out_type),
    .out_line_end     (out_line_end),
    .out_stripe_start (out_stripe_start),
    .out_stripe_end   (out_stripe_end),
    .out_valid        (out_valid),
    .out_ready        (out_ready)
  );

endmodule
