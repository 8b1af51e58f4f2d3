// Range rows on the quarter luma memory: the middle row never holds up a column on its own.
module range_order_check (
  input  logic        clk,
  input  logic        reset,
  input  logic        offer_valid,
  input  logic [4:0]  offer_line,
  input  logic [1:0]  offer_top,
  input  logic [1:0]  offer_bottom,
  input  logic        bottom_ready,
  input  logic [2:0]  grant,
  input  logic        column_take
);

  localparam int DEPTH = 2;

  stream_loader_check #(
    .ROWS        (3),
    .BANKS       (1),
    .LINE_IDS    (20),
    .WORD_OFFSET (5),
    .WORD        (128),
    .COLUMN      (8),
    .DEPTH       (DEPTH),
    .FIRST_BIT   (56),
    .COLUMNS     (50)
  ) u_check (
    .clk          (clk),
    .reset        (reset),
    .offer_valid  (offer_valid),
    .offer_line   (offer_line),
    .offer_top    (offer_top),
    .offer_bottom (offer_bottom),
    .bottom_ready (bottom_ready),
    .grant        (grant),
    .column_take  (column_take)
  );

  // ENVIRONMENT
  // The quarter luma arbiter serves at most one range row a cycle, an urgent one ahead of the
  // others and the lower row first within an urgency. Quarter rows and writes may take any cycle.
  logic [2:0] was_urgent;

  always_ff @(posedge clk) begin
    was_urgent <= u_check.request_urgent;
  end

  always_comb begin
    assume ((grant & (grant - 3'd1)) == 3'd0);
    for (int i = 0; i < 3; i++) begin
      for (int j = 0; j < i; j++) begin
        if (grant[i]) begin
          assume (!(u_check.was_request[j] && (was_urgent[j] || !was_urgent[i])));
        end
      end
    end
  end

  // PASS ROLES
  // Row 0 fetches every pass, and the last row every pass that the middle row fetches.
  logic [2:0] current_fetch;
  logic [2:0] next_fetch;

  always_comb begin
    current_fetch = u_check.dut.read_copy[0] ? u_check.dut.pass_active_odd : u_check.dut.pass_active_even;
    next_fetch = u_check.dut.read_copy[0] ? u_check.dut.pass_active_even : u_check.dut.pass_active_odd;
  end

  always_comb begin
    if (u_check.started && !reset) begin
      if (u_check.dut.queued != 2'd0) begin
        assert (current_fetch[0] && (!current_fetch[1] || current_fetch[2]));
      end
      if (u_check.dut.queued == 2'd2) begin
        assert (next_fetch[0] && (!next_fetch[1] || next_fetch[2]));
      end
    end
  end

  // MIDDLE ROW LEADS
  // Rows 1 and 2 ask in the same cycles and row 1 wins, so on a pass that both fetch row 1 has
  // been granted at least the words of row 2, and it switches to a new pass no later. A middle
  // row that waits to give up its words holds up the last row as well.
  always_comb begin
    if (u_check.started && !reset) begin
      if (u_check.dut.row[1].switched == u_check.dut.row[2].switched && u_check.shadow[1].fetch && u_check.shadow[2].fetch) begin
        assert (u_check.dut.row[1].word >= u_check.dut.row[2].word);
      end
      if (u_check.dut.row[2].switched && !u_check.dut.row[1].switched) begin
        assert (!u_check.shadow[1].fetch && !u_check.dut.prepared_fetch[1]);
      end
      if (!u_check.shadow[1].fetch && u_check.dut.row[1].reserved != '0 && !u_check.dut.row[1].switched) begin
        assert (!u_check.dut.row[2].switched);
      end
    end
  end

  // MIDDLE ROW
  // The column flag that the loader registers is the one it would form if the middle row always
  // counted as holding its column, so a word count of that row that runs high changes no column.
  // The count itself has room for one more.
  logic [2:0] hold_ok;
  logic [2:0] step_ok;
  logic       ready_forced;
  logic       ready_forced_q;

  always_comb begin
    hold_ok = u_check.dut.ready_hold | ~u_check.dut.hold_active | 3'b010;
    step_ok = u_check.dut.ready_step | ~u_check.dut.step_active | 3'b010;
    if (u_check.dut.extract) begin
      ready_forced = u_check.dut.step_any && (&step_ok);
    end else begin
      ready_forced = u_check.dut.hold_any && (&hold_ok);
    end
  end

  always_ff @(posedge clk) begin
    ready_forced_q <= ready_forced;
  end

  always_comb begin
    if (u_check.started && !reset) begin
      if (!u_check.was_reset) begin
        assert (u_check.dut.all_ready == ready_forced_q);
      end
      assert (int'(u_check.dut.row[1].level) + int'(u_check.dut.row[1].land) <= DEPTH);
    end
  end

endmodule
