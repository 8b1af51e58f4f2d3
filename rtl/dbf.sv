// Debanding filter top level with the reset pipeline and the unit chain.
module dbf #(
  parameter int RADIUS = 6
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic [7:0]  scan_in,
  output logic [7:0]  scan_out,
  input  logic [39:0] in_data,
  input  logic [1:0]  in_type,
  input  logic        in_line_end,
  input  logic        in_stripe_start,
  input  logic        in_stripe_end,
  input  logic        in_valid,
  output logic        in_ready,
  output logic [39:0] out_data,
  output logic [1:0]  out_type,
  output logic        out_line_end,
  output logic        out_stripe_start,
  output logic        out_stripe_end,
  output logic        out_valid,
  input  logic        out_ready
);

  localparam int RADIUS_CHROMA = RADIUS / 2;
  localparam int LUMA_WIDTH    = (2 * RADIUS + 1) * 20;
  localparam int CHROMA_WIDTH  = (2 * RADIUS_CHROMA + 1) * 20;

  // SCAN
  // The chains are stitched in the layout, and scan_in is connected there.
  assign scan_out = 8'd0;

  // RESET
  // One pipeline stage follows the synchroniser. It is copied per unit to keep
  // the fanout local, and every copy has the same latency. The port flops of
  // in_ready and out_valid also clear from the synchroniser itself, so no beat
  // crosses a port in the cycle in which its unit enters reset.
  logic synchronised_reset;
  logic unpacker_reset;
  logic line_store_reset;
  logic gather_reset;
  logic blend_reset;
  logic requantizer_reset;

  dbf_reset_sync u_reset_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .reset (synchronised_reset)
  );

  always_ff @(posedge clk) begin
    unpacker_reset    <= synchronised_reset;
    line_store_reset  <= synchronised_reset;
    gather_reset      <= synchronised_reset;
    blend_reset       <= synchronised_reset;
    requantizer_reset <= synchronised_reset;
  end

  // UNPACKER
  logic        beat_valid;
  logic        beat_ready;
  logic [39:0] beat_data;
  logic        beat_line_end;
  logic        beat_stripe_start;
  logic        beat_stripe_end;
  logic        beat_set;
  logic [3:0]  beat_errors;
  logic [52:0] stripe_params0;
  logic [52:0] stripe_params1;

  dbf_unpacker #(
    .RADIUS (RADIUS)
  ) u_unpacker (
    .clk               (clk),
    .reset             (unpacker_reset),
    .port_reset        (synchronised_reset),
    .scan_en           (scan_en),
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

  // LINE STORE
  logic                    pass_valid;
  logic                    pass_take;
  logic [11:0]             pass_line;
  logic                    pass_first;
  logic                    pass_last;
  logic                    pass_set;
  logic [12:0]             pass_height;
  logic [3:0]              pass_errors;
  logic                    luma_valid;
  logic                    luma_take;
  logic [LUMA_WIDTH-1:0]   luma_column;
  logic                    quarter_valid;
  logic                    quarter_take;
  logic [169:0]            quarter_column;
  logic                    range_valid;
  logic                    range_take;
  logic [23:0]             range_column;
  logic                    chroma_valid;
  logic                    chroma_take;
  logic [CHROMA_WIDTH-1:0] chroma_column;
  logic                    cquarter_valid;
  logic                    cquarter_take;
  logic [139:0]            cquarter_column;

  dbf_line_store #(
    .RADIUS (RADIUS)
  ) u_line_store (
    .clk               (clk),
    .reset             (line_store_reset),
    .scan_en           (scan_en),
    .beat_valid        (beat_valid),
    .beat_ready        (beat_ready),
    .beat_data         (beat_data),
    .beat_line_end     (beat_line_end),
    .beat_stripe_start (beat_stripe_start),
    .beat_stripe_end   (beat_stripe_end),
    .beat_set          (beat_set),
    .beat_errors       (beat_errors),
    .pass_valid        (pass_valid),
    .pass_take         (pass_take),
    .pass_line         (pass_line),
    .pass_first        (pass_first),
    .pass_last         (pass_last),
    .pass_set          (pass_set),
    .pass_height       (pass_height),
    .pass_errors       (pass_errors),
    .luma_valid        (luma_valid),
    .luma_take         (luma_take),
    .luma_column       (luma_column),
    .quarter_valid     (quarter_valid),
    .quarter_take      (quarter_take),
    .quarter_column    (quarter_column),
    .range_valid       (range_valid),
    .range_take        (range_take),
    .range_column      (range_column),
    .chroma_valid      (chroma_valid),
    .chroma_take       (chroma_take),
    .chroma_column     (chroma_column),
    .cquarter_valid    (cquarter_valid),
    .cquarter_take     (cquarter_take),
    .cquarter_column   (cquarter_column)
  );

  // GATHER
  logic        issue_valid;
  logic        issue_statistics;
  logic [19:0] issue_luma_center;
  logic [79:0] issue_luma_full;
  logic [39:0] issue_luma_quarter;
  logic        issue_mask;
  logic        issue_chroma_valid;
  logic [19:0] issue_chroma_center;
  logic [79:0] issue_chroma_full;
  logic [79:0] issue_chroma_quarter;
  logic [11:0] issue_dither;
  logic        issue_pair_first;
  logic        issue_pair_last;
  logic        issue_line_first;
  logic        issue_line_last;
  logic [9:0]  issue_luma_threshold;
  logic [9:0]  issue_chroma_threshold;
  logic [4:0]  issue_strength;
  logic [12:0] issue_height;
  logic [3:0]  issue_errors;
  logic        credit_return;

  dbf_gather #(
    .RADIUS (RADIUS)
  ) u_gather (
    .clk                    (clk),
    .reset                  (gather_reset),
    .scan_en                (scan_en),
    .stripe_params0         (stripe_params0),
    .stripe_params1         (stripe_params1),
    .pass_valid             (pass_valid),
    .pass_take              (pass_take),
    .pass_line              (pass_line),
    .pass_first             (pass_first),
    .pass_last              (pass_last),
    .pass_set               (pass_set),
    .pass_height            (pass_height),
    .pass_errors            (pass_errors),
    .luma_valid             (luma_valid),
    .luma_take              (luma_take),
    .luma_column            (luma_column),
    .quarter_valid          (quarter_valid),
    .quarter_take           (quarter_take),
    .quarter_column         (quarter_column),
    .range_valid            (range_valid),
    .range_take             (range_take),
    .range_column           (range_column),
    .chroma_valid           (chroma_valid),
    .chroma_take            (chroma_take),
    .chroma_column          (chroma_column),
    .cquarter_valid         (cquarter_valid),
    .cquarter_take          (cquarter_take),
    .cquarter_column        (cquarter_column),
    .issue_valid            (issue_valid),
    .issue_statistics       (issue_statistics),
    .issue_luma_center      (issue_luma_center),
    .issue_luma_full        (issue_luma_full),
    .issue_luma_quarter     (issue_luma_quarter),
    .issue_mask             (issue_mask),
    .issue_chroma_valid     (issue_chroma_valid),
    .issue_chroma_center    (issue_chroma_center),
    .issue_chroma_full      (issue_chroma_full),
    .issue_chroma_quarter   (issue_chroma_quarter),
    .issue_dither           (issue_dither),
    .issue_pair_first       (issue_pair_first),
    .issue_pair_last        (issue_pair_last),
    .issue_line_first       (issue_line_first),
    .issue_line_last        (issue_line_last),
    .issue_luma_threshold   (issue_luma_threshold),
    .issue_chroma_threshold (issue_chroma_threshold),
    .issue_strength         (issue_strength),
    .issue_height           (issue_height),
    .issue_errors           (issue_errors),
    .credit_return          (credit_return)
  );

  // BLEND
  logic        blend_valid;
  logic        blend_statistics;
  logic [27:0] blend_luma_value;
  logic [19:0] blend_luma_center;
  logic        blend_chroma_valid;
  logic [27:0] blend_chroma_value;
  logic        blend_mask;
  logic [11:0] blend_dither;
  logic        blend_pair_first;
  logic        blend_pair_last;
  logic        blend_line_first;
  logic        blend_line_last;
  logic [12:0] blend_height;
  logic [3:0]  blend_errors;

  dbf_blend u_blend (
    .clk                    (clk),
    .reset                  (blend_reset),
    .scan_en                (scan_en),
    .issue_valid            (issue_valid),
    .issue_statistics       (issue_statistics),
    .issue_luma_center      (issue_luma_center),
    .issue_luma_full        (issue_luma_full),
    .issue_luma_quarter     (issue_luma_quarter),
    .issue_mask             (issue_mask),
    .issue_chroma_valid     (issue_chroma_valid),
    .issue_chroma_center    (issue_chroma_center),
    .issue_chroma_full      (issue_chroma_full),
    .issue_chroma_quarter   (issue_chroma_quarter),
    .issue_dither           (issue_dither),
    .issue_pair_first       (issue_pair_first),
    .issue_pair_last        (issue_pair_last),
    .issue_line_first       (issue_line_first),
    .issue_line_last        (issue_line_last),
    .issue_luma_threshold   (issue_luma_threshold),
    .issue_chroma_threshold (issue_chroma_threshold),
    .issue_strength         (issue_strength),
    .issue_height           (issue_height),
    .issue_errors           (issue_errors),
    .blend_valid            (blend_valid),
    .blend_statistics       (blend_statistics),
    .blend_luma_value       (blend_luma_value),
    .blend_luma_center      (blend_luma_center),
    .blend_chroma_valid     (blend_chroma_valid),
    .blend_chroma_value     (blend_chroma_value),
    .blend_mask             (blend_mask),
    .blend_dither           (blend_dither),
    .blend_pair_first       (blend_pair_first),
    .blend_pair_last        (blend_pair_last),
    .blend_line_first       (blend_line_first),
    .blend_line_last        (blend_line_last),
    .blend_height           (blend_height),
    .blend_errors           (blend_errors)
  );

  // REQUANTIZER
  dbf_requantizer u_requantizer (
    .clk                (clk),
    .reset              (requantizer_reset),
    .port_reset         (synchronised_reset),
    .scan_en            (scan_en),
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

endmodule
