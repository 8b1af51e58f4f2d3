// Luma row loader: a word lands three cycles after its grant, taken from the bank that granted it.
module luma_landing_check (
  input  logic        clk,
  input  logic        reset,
  input  logic        offer_valid,
  input  logic [5:0]  offer_line,
  input  logic [3:0]  offer_top,
  input  logic [3:0]  offer_bottom,
  input  logic        bottom_ready,
  input  logic [12:0] grant,
  input  logic        column_take
);

  localparam int ROWS   = 13;
  localparam int BANKS  = 4;
  localparam int COPIES = 4;

  stream_loader_check #(
    .ROWS      (ROWS),
    .BANKS     (BANKS),
    .LINE_IDS  (48),
    .WORD      (128),
    .COLUMN    (20),
    .DEPTH     (3),
    .FIRST_BIT (260),
    .COLUMNS   (102)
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

  // GRANTING BANK
  // A grant answers the request of the cycle before, which went to the row's bank. Each row keeps
  // the bank of its last three grants beside its pending flags.
  for (genvar r = 0; r < ROWS; r++) begin : row
    logic [BANKS-1:0]        bank;
    logic [BANKS*COPIES-1:0] select;
    logic [2:0]              retarget;
    logic [BANKS-1:0]        asked_bank;
    logic [BANKS-1:0]        granted_bank [3];
    logic                    switched_once;
    logic                    switched_twice;
    logic [BANKS-1:0]        old_bank;         // bank before the last switch

    assign bank = u_check.dut.row[r].bank;
    assign select = u_check.dut.row[r].landing.select;
    assign retarget = u_check.dut.row[r].landing.retarget;

    always_ff @(posedge clk) begin
      asked_bank <= bank;
      if (reset) begin
        granted_bank <= '{default: '0};
        switched_once <= 1'b0;
        switched_twice <= 1'b0;
      end else begin
        granted_bank[0] <= grant[r] ? bank : '0;
        granted_bank[1] <= granted_bank[0];
        granted_bank[2] <= granted_bank[1];
        if (u_check.dut.row[r].switch_now) begin
          switched_once <= 1'b1;
          switched_twice <= switched_once;
          old_bank <= bank;
        end
      end
    end

    // A switch moves the select to the new bank three cycles later. Words of the old bank are
    // still landing until then, and the new bank's first grant comes after it.
    always_comb begin
      if (u_check.started && !reset) begin
        if (!switched_once) begin
          assert (u_check.dut.row[r].pending == 3'd0 && retarget == 3'd0 && !u_check.shadow[r].fetch);
        end else begin
          assert (bank != '0 && (bank & (bank - 1'b1)) == '0);
          assert ((retarget & (retarget - 3'd1)) == 3'd0);
          if (retarget == 3'd0) begin
            assert (select == {COPIES{bank}});
          end else if (switched_twice) begin
            assert (select == {COPIES{old_bank}});
          end
          if (retarget[0]) begin
            assert (!u_check.dut.row[r].want);
          end
          for (int j = 0; j < 3; j++) begin
            if (retarget[j] && !u_check.dut.row[r].switched) begin
              assert (int'(u_check.since_take) <= j);
            end
          end
          for (int k = 0; k < 3; k++) begin
            if (u_check.dut.row[r].pending[k] && retarget == 3'd0) begin
              assert (granted_bank[k] == bank);
            end
            if (u_check.dut.row[r].pending[k] && retarget != 3'd0) begin
              assert (switched_twice && granted_bank[k] == old_bank && retarget < (3'd1 << k));
            end
          end
        end

        // grants and landings
        if (grant[r]) begin
          assert (bank == asked_bank);
        end
        for (int k = 0; k < 3; k++) begin
          assert (u_check.dut.row[r].pending[k] == (granted_bank[k] != '0));
        end
        if (u_check.dut.row[r].pending[2]) begin
          assert (select == {COPIES{granted_bank[2]}});
        end
      end
    end
  end

endmodule
