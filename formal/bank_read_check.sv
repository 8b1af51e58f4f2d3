// Macro reads as the row loaders take them: luma words from a freshly loaded read register, quarter chroma within its 100 words.
module bank_read_check #(
  parameter int RADIUS = 6,
  localparam int LUMA_ROWS   = 2 * RADIUS + 1,
  localparam int CHROMA_ROWS = 2 * (RADIUS / 2) + 1
) (
  input  logic                       clk,
  input  logic                       reset,

  // CHROMA PYRAMID
  input  logic                       beat_valid,
  input  logic [19:0]                beat_pair,
  input  logic [6:0]                 beat_index,
  input  logic [1:0]                 line_phase,
  input  logic                       stripe_end,
  input  logic                       odd_close,
  input  logic [3:0]                 row_slot,
  input  logic                       row_entry,

  // OTHER REQUESTERS
  input  logic                       luma_write_next,
  input  logic [1:0]                 luma_write_bank,
  input  logic                       luma_write,
  input  logic [7:0]                 luma_write_address,
  input  logic [LUMA_ROWS-1:0]       luma_row_request,
  input  logic [LUMA_ROWS-1:0]       luma_row_urgent,
  input  logic [4*LUMA_ROWS-1:0]     luma_row_bank,
  input  logic [5*LUMA_ROWS-1:0]     luma_row_slot,
  input  logic [5*LUMA_ROWS-1:0]     luma_row_word,
  input  logic                       chroma_write_next,
  input  logic                       chroma_write_bank,
  input  logic                       chroma_write,
  input  logic [7:0]                 chroma_write_address,
  input  logic [CHROMA_ROWS-1:0]     chroma_row_request,
  input  logic [CHROMA_ROWS-1:0]     chroma_row_urgent,
  input  logic [2*CHROMA_ROWS-1:0]   chroma_row_bank,
  input  logic [5*CHROMA_ROWS-1:0]   chroma_row_slot,
  input  logic [5*CHROMA_ROWS-1:0]   chroma_row_word,
  input  logic                       quarter_write_next,
  input  logic                       quarter_write,
  input  logic [7:0]                 quarter_write_address,
  input  logic [2:0]                 range_row_request,
  input  logic [2:0]                 range_row_urgent,
  input  logic [14:0]                range_row_slot,
  input  logic [14:0]                range_row_word,
  input  logic [16:0]                quarter_row_request,
  input  logic [16:0]                quarter_row_urgent,
  input  logic [84:0]                quarter_row_slot,
  input  logic [84:0]                quarter_row_word,
  input  logic [6:0]                 cquarter_row_request,
  input  logic [6:0]                 cquarter_row_urgent,
  input  logic [34:0]                cquarter_row_slot,
  input  logic [34:0]                cquarter_row_word
);

  // The pyramid's writes go to the quarter chroma port of the arbitration check, whose
  // environment holds every read place within its memory's slots and words.
  logic        cquarter_write_next;
  logic        cquarter_write;
  logic [7:0]  cquarter_write_address;

  dbf_chroma_pyramid u_pyramid (
    .clk            (clk),
    .reset          (reset),
    .scan_en        (1'b0),
    .beat_valid     (beat_valid),
    .beat_pair      (beat_pair),
    .beat_index     (beat_index),
    .line_phase     (line_phase),
    .stripe_end     (stripe_end),
    .odd_close      (odd_close),
    .row_slot       (row_slot),
    .row_entry      (row_entry),
    .row_done       (),
    .row_done_entry (),
    .write_next     (cquarter_write_next),
    .write          (cquarter_write),
    .write_address  (cquarter_write_address),
    .write_data     ()
  );

  bank_controller_check #(
    .RADIUS (RADIUS)
  ) u_check (
    .clk                    (clk),
    .reset                  (reset),
    .luma_write_next        (luma_write_next),
    .luma_write_bank        (luma_write_bank),
    .luma_write             (luma_write),
    .luma_write_address     (luma_write_address),
    .luma_row_request       (luma_row_request),
    .luma_row_urgent        (luma_row_urgent),
    .luma_row_bank          (luma_row_bank),
    .luma_row_slot          (luma_row_slot),
    .luma_row_word          (luma_row_word),
    .chroma_write_next      (chroma_write_next),
    .chroma_write_bank      (chroma_write_bank),
    .chroma_write           (chroma_write),
    .chroma_write_address   (chroma_write_address),
    .chroma_row_request     (chroma_row_request),
    .chroma_row_urgent      (chroma_row_urgent),
    .chroma_row_bank        (chroma_row_bank),
    .chroma_row_slot        (chroma_row_slot),
    .chroma_row_word        (chroma_row_word),
    .quarter_write_next     (quarter_write_next),
    .quarter_write          (quarter_write),
    .quarter_write_address  (quarter_write_address),
    .range_row_request      (range_row_request),
    .range_row_urgent       (range_row_urgent),
    .range_row_slot         (range_row_slot),
    .range_row_word         (range_row_word),
    .quarter_row_request    (quarter_row_request),
    .quarter_row_urgent     (quarter_row_urgent),
    .quarter_row_slot       (quarter_row_slot),
    .quarter_row_word       (quarter_row_word),
    .cquarter_write_next    (cquarter_write_next),
    .cquarter_write         (cquarter_write),
    .cquarter_write_address (cquarter_write_address),
    .cquarter_row_request   (cquarter_row_request),
    .cquarter_row_urgent    (cquarter_row_urgent),
    .cquarter_row_slot      (cquarter_row_slot),
    .cquarter_row_word      (cquarter_row_word)
  );

  // ENVIRONMENT
  // The line store loads the row slot from the sequencer's chroma block row count, below ten,
  // at the first beat of the row's first line, and the pyramid reads it from the next cycle on.
  logic was_beat;

  always_ff @(posedge clk) begin
    was_beat <= beat_valid && !reset;
  end

  always_comb begin
    if (was_beat) begin
      assume (int'(row_slot) < 10);
    end
  end

  // LUMA READS
  // A row granted by a luma bank finds that bank's read register loaded at the edge before its
  // word lands, three cycles after the grant.
  logic [3:0][LUMA_ROWS-1:0] served;
  logic [3:0][LUMA_ROWS-1:0] served_past [3];

  always_comb begin
    for (int b = 0; b < 4; b++) begin
      served[b] = u_check.granted[b][LUMA_ROWS-1:0] & u_check.was_asks[b][LUMA_ROWS-1:0];
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      served_past <= '{default: '0};
    end else begin
      served_past[0] <= served;
      served_past[1] <= served_past[0];
      served_past[2] <= served_past[1];
    end
  end

  always_comb begin
    if (u_check.started && !reset && !u_check.was_reset) begin
      for (int b = 0; b < 4; b++) begin
        if (served_past[2][b] != '0) begin
          assert (u_check.macro_valid[b]);
        end
      end
    end
  end

  // QUARTER CHROMA ADDRESS
  // Slot times ten plus word stays below 100 on both ports, so the top address bit is low in
  // every cycle in which the macro is enabled.
  always_comb begin
    if (u_check.started && !reset) begin
      if (u_check.dut.u_quarter_chroma.enable_q) begin
        assert (int'(u_check.dut.u_quarter_chroma.address_q) < 100);
      end
      if (cquarter_write) begin
        assert (int'(cquarter_write_address) < 100);
      end

      // the slot on its way through the pyramid
      if (u_pyramid.line_valid) begin
        assert (int'(u_pyramid.line_slot) < 10);
      end
      if (u_pyramid.block_valid) begin
        assert (int'(u_pyramid.block_slot) < 10);
      end
      if (u_pyramid.result_valid) begin
        assert (int'(u_pyramid.result_slot) < 10);
      end
    end
  end

endmodule
