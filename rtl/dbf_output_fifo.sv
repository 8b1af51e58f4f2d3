// Sixteen-entry output FIFO with the statistics expansion and the output port registers.
module dbf_output_fifo (
  input  logic        clk,
  input  logic        reset,
  input  logic        port_reset,     // one cycle ahead of reset
  input  logic        scan_en,

  input  logic        push,
  input  logic [43:0] push_beat,      // stripe end, stripe start, line end, statistics, data
  input  logic [12:0] push_height,    // taken with a statistics entry
  input  logic [3:0]  push_errors,

  output logic        credit_return,

  output logic [39:0] out_data,
  output logic [1:0]  out_type,
  output logic        out_line_end,
  output logic        out_stripe_start,
  output logic        out_stripe_end,
  output logic        out_valid,
  input  logic        out_ready
);

  localparam int DEPTH = 16;
  localparam int BEAT_WIDTH = 44;

  // STORAGE
  // A statistics entry holds its first beat (the counts) and leaves as two beats.
  // The gather reserves a credit for each beat, so 16 entries never overflow.
  logic [4:0]                       write_pointer;
  logic [4:0]                       read_pointer;
  logic [DEPTH-1:0][BEAT_WIDTH-1:0] entries;

  always_ff @(posedge clk) begin
    if (reset) begin
      write_pointer <= 5'd0;
    end else if (push) begin
      write_pointer <= write_pointer + 5'd1;
    end
  end

  for (genvar i = 0; i < DEPTH; i++) begin : g_entry
    logic                  entry_clk;
    logic [BEAT_WIDTH-1:0] beat;

    dbf_clock_gate u_entry_gate (
      .clk       (clk),
      .enable    (push & (write_pointer[3:0] == 4'(i))),
      .scan_en   (scan_en),
      .gated_clk (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      beat <= push_beat;
    end

    assign entries[i] = beat;
  end

  // SECOND STATISTICS BEAT
  // Statistics entries are at least 96 entries apart, so one register holds the
  // second beat of the only statistics entry that can be in the FIFO.
  logic        summary_clk;
  logic [12:0] summary_height;
  logic [3:0]  summary_errors;

  dbf_clock_gate u_summary_gate (
    .clk       (clk),
    .enable    (push & push_beat[40]),
    .scan_en   (scan_en),
    .gated_clk (summary_clk)
  );

  always_ff @(posedge summary_clk) begin
    summary_height <= push_height;
    summary_errors <= push_errors;
  end

  // READ SIDE
  logic                  fifo_valid;
  logic [BEAT_WIDTH-1:0] head;
  logic                  head_statistics;
  logic                  summary_phase;   // the first statistics beat has left
  logic [BEAT_WIDTH-1:0] next_beat;
  logic                  skid_valid;
  logic                  take;

  assign fifo_valid      = write_pointer != read_pointer;
  assign head            = entries[read_pointer[3:0]];
  assign head_statistics = head[40];
  assign take            = fifo_valid & ~skid_valid;

  always_comb begin
    next_beat = head;
    if (head_statistics & summary_phase) begin
      next_beat[39:0] = {20'd0, summary_errors, 3'd0, summary_height};
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      read_pointer  <= 5'd0;
      summary_phase <= 1'b0;
      credit_return <= 1'b0;
    end else begin
      credit_return <= take;
      if (take) begin
        if (head_statistics & ~summary_phase) begin
          summary_phase <= 1'b1;
        end else begin
          summary_phase <= 1'b0;
          read_pointer  <= read_pointer + 5'd1;
        end
      end
    end
  end

  // OUTPUT SKID BUFFER
  // out_ready only steers the port and skid registers. The FIFO reads on the
  // registered skid state, so out_ready never reaches the storage.
  logic                  output_load;
  logic                  output_update;
  logic [BEAT_WIDTH-1:0] skid_beat;
  logic [BEAT_WIDTH-1:0] output_next;
  logic [39:0]           output_data;
  logic [3:0]            output_flags;   // stripe end, stripe start, line end, statistics
  logic                  skid_clk;
  logic                  output_clk;

  assign output_load   = ~out_valid | out_ready;
  assign output_update = output_load & (skid_valid | fifo_valid);
  assign output_next   = skid_valid ? skid_beat : next_beat;

  always_ff @(posedge clk) begin
    if (reset || port_reset) begin
      out_valid <= 1'b0;
    end else begin
      out_valid <= ~output_load | skid_valid | fifo_valid;
    end
  end

  // The port flags are reset with the FIFO, so no output flag is unknown after reset.
  always_ff @(posedge clk) begin
    if (reset) begin
      skid_valid   <= 1'b0;
      output_flags <= 4'd0;
    end else begin
      skid_valid <= ~output_load & (skid_valid | take);
      if (output_update) begin
        output_flags <= output_next[43:40];
      end
    end
  end

  dbf_clock_gate u_skid_gate (
    .clk       (clk),
    .enable    (take & ~output_load),
    .scan_en   (scan_en),
    .gated_clk (skid_clk)
  );

  always_ff @(posedge skid_clk) begin
    skid_beat <= next_beat;
  end

  dbf_clock_gate u_output_gate (
    .clk       (clk),
    .enable    (output_update),
    .scan_en   (scan_en),
    .gated_clk (output_clk)
  );

  always_ff @(posedge output_clk) begin
    output_data <= output_next[39:0];
  end

  assign out_data         = output_data;
  assign out_type         = {output_flags[0], 1'b0};
  assign out_line_end     = output_flags[1];
  assign out_stripe_start = output_flags[2];
  assign out_stripe_end   = output_flags[3];

endmodule
