`timescale 1ns/1ps

module dbf_tb;

  // SETTINGS
  // Reset enters and leaves the control registers three edges after rst_n changes, so in_ready and
  // out_valid are judged low from the fourth edge after rst_n falls, and in_ready must be seen high at
  // the fifth edge after it rises at the latest.
  localparam int DEPTH = 1 << 17;            // beats per vector file, h540 needs 69120
  localparam int RESET_CYCLES = 8;           // minimum reset
  localparam int RESET_SETTLE = 3;           // edges after rst_n falls in which beats may still move
  localparam int READY_LIMIT = 5;
  localparam int PRELUDE_CYCLES = 24;
  localparam int STALL_CYCLES = 6000;
  localparam int WATCHDOG_CYCLES = 20000;
  localparam int DRAIN_CYCLES = 1000;
  localparam int IDLE_CHECK_CYCLES = 200;
  localparam int LINE_PASS_LIMIT = 113;      // specified pass period
  localparam int ERROR_LIMIT = 10;

  typedef logic [47:0] beat_t;
  typedef enum logic [1:0] {PRELUDE, RESET, PLAY, DRAIN} phase_t;
  typedef enum logic [1:0] {READY_HIGH, READY_RANDOM, READY_STALL} ready_mode_t;

  // CLOCK
  logic clk = 1'b0;
  real  period_ns;

  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 1.176;
    forever #(period_ns / 2) clk = !clk;
  end

  // DUT
  logic        rst_n;
  logic [7:0]  scan_out;
  logic [39:0] in_data;
  logic [1:0]  in_type;
  logic        in_line_end;
  logic        in_stripe_start;
  logic        in_stripe_end;
  logic        in_valid;
  logic        in_ready;
  logic [39:0] out_data;
  logic [1:0]  out_type;
  logic        out_line_end;
  logic        out_stripe_start;
  logic        out_stripe_end;
  logic        out_valid;
  logic        out_ready;

  dbf dut (
    .clk              (clk),
    .rst_n            (rst_n),
    .scan_en          (1'b0),
    .scan_in          (8'h00),
    .scan_out         (scan_out),
    .in_data          (in_data),
    .in_type          (in_type),
    .in_line_end      (in_line_end),
    .in_stripe_start  (in_stripe_start),
    .in_stripe_end    (in_stripe_end),
    .in_valid         (in_valid),
    .in_ready         (in_ready),
    .out_data         (out_data),
    .out_type         (out_type),
    .out_line_end     (out_line_end),
    .out_stripe_start (out_stripe_start),
    .out_stripe_end   (out_stripe_end),
    .out_valid        (out_valid),
    .out_ready        (out_ready)
  );

  wire [44:0] out_beat = {out_stripe_end, out_stripe_start, out_line_end, out_type, out_data};

  // VECTORS
  beat_t source_first  [DEPTH];
  beat_t expect_first  [DEPTH];
  beat_t source_second [DEPTH];
  beat_t expect_second [DEPTH];
  int    source_count [2];
  int    expect_count [2];
  bit    ends_closed [2];                    // no stripe left open after the last input beat
  string case_names [2];

  // RUN OPTIONS
  string       test, cases_dir, ready_name;
  int          seed, gap_percent;
  int          streams;                      // 2 in the reset test, else 1
  bit          workload;
  bit          prelude;
  ready_mode_t ready_mode;
  int          budget;

  // STIMULUS STATE
  phase_t      phase;
  int          stream;                       // vector set being played and checked
  int          source_index;                 // next input beat to be taken
  int          reset_edges;
  bit          mid_reset;
  bit          wait_for_ready;
  int          gap_left;
  int          ready_duty;                   // eighths of cycles with out_ready high
  int          phase_cycles;
  int          stall_at, stall_left;
  bit          stall_done;
  int          reset_at;
  logic [31:0] random_state;

  // MONITOR STATE
  longint      cycle = 0;
  int          errors = 0;
  bit          done = 0;
  int          out_taken;
  int          low_edges, high_edges;
  bit          reset_acted;                  // the first reset has cleared the block
  bit          ready_pending;
  bit          held;
  logic [44:0] held_beat;
  int          idle_cycles;
  longint      offered_pixels, accepted_pixels;
  longint      line_start_cycle, line_pass_max;
  int          stripes_in, stripes_out;
  bit          line_in_drain;              // the line's stripe was wholly input when it started
  longint      play_start_cycle, last_output_cycle;
  real         first_output_ns, last_input_ns;
  bit          seen_output;

  // FAILURE REPORTING
  task automatic finish_run();
    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL %0d errors", errors);
    $finish;
  endtask

  task automatic fail(string message);
    errors++;
    $display("BENCH FAIL cycle %0d: %s", cycle, message);
    if (errors >= ERROR_LIMIT) done = 1;
  endtask

  // The run ends between edges, after every check of the last edge has been made.
  always @(negedge clk) if (done) finish_run();

  // VECTOR ACCESS
  function automatic beat_t source_beat(int set_index, int index);
    return set_index == 0 ? source_first[index] : source_second[index];
  endfunction

  function automatic beat_t expect_beat(int set_index, int index);
    return set_index == 0 ? expect_first[index] : expect_second[index];
  endfunction

  // Words past the end of a file keep their old value in a two-state simulator, so the arrays are filled
  // with ones first and the first all-ones word ends the case.
  function automatic int count_beats(ref beat_t beats [DEPTH]);
    int count = 0;
    while (count < DEPTH && beats[count] !== '1 && !$isunknown(beats[count])) count++;
    return count;
  endfunction

  function automatic bit listed(string name, output int in_count, output int out_count);
    int    file, fields;
    string line, entry;
    in_count = -1;
    out_count = -1;
    file = $fopen({cases_dir, "/cases.txt"}, "r");
    if (file == 0) return 0;
    while ($fgets(line, file) > 0) begin
      fields = $sscanf(line, "%s %d %d", entry, in_count, out_count);
      if (fields == 3 && entry == name) begin
        $fclose(file);
        return 1;
      end
    end
    $fclose(file);
    return 0;
  endfunction

  // Follow the stripe flags as the unpacker counts them, to learn whether a stripe is left open.
  function automatic bit closes_all(int set_index);
    bit    open = 0;
    int    beat_index = 0, lines = 0;
    beat_t beat;
    for (int i = 0; i < source_count[set_index]; i++) begin
      beat = source_beat(set_index, i);
      if (beat[41:40] != 2'd0) continue;
      if (!open && !beat[43]) continue;
      if (!open) begin
        open = 1;
        beat_index = 0;
        lines = 0;
      end
      if (beat_index == 127) begin
        lines++;
        if (beat[44] || lines == 4096) open = 0;
      end
      beat_index = (beat_index + 1) % 128;
    end
    return !open;
  endfunction

  function automatic logic [31:0] random_next();
    logic [31:0] value = random_state;
    value ^= value << 13;
    value ^= value >> 17;
    value ^= value << 5;
    random_state = value;
    return value;
  endfunction

  // SET-UP
  initial begin
    int listed_in, listed_out;

    if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 1.176;
    if (!$value$plusargs("test=%s", test)) test = "workload";
    if (!$value$plusargs("cases=%s", cases_dir)) cases_dir = "tests/cases";
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    if (!$value$plusargs("gaps=%d", gap_percent)) gap_percent = 0;
    if (!$value$plusargs("ready=%s", ready_name)) ready_name = test == "reset" ? "random" : "high";

    case (ready_name)
      "high":   ready_mode = READY_HIGH;
      "random": ready_mode = READY_RANDOM;
      "stall":  ready_mode = READY_STALL;
      default: begin
        ready_mode = READY_HIGH;
        fail({"unknown +ready=", ready_name});
      end
    endcase

    streams = test == "reset" ? 2 : 1;
    prelude = test == "reset";
    workload = test == "workload" && ready_mode == READY_HIGH && gap_percent == 0;
    if (test == "reset") begin
      case_names[0] = "reset_a";
      case_names[1] = "reset_b";
    end else begin
      if (!$value$plusargs("case=%s", case_names[0])) case_names[0] = test;
      case_names[1] = case_names[0];
    end

    // vectors
    foreach (source_first[i]) begin
      source_first[i] = '1;
      expect_first[i] = '1;
      source_second[i] = '1;
      expect_second[i] = '1;
    end
    $readmemh({cases_dir, "/", case_names[0], ".in"}, source_first);
    $readmemh({cases_dir, "/", case_names[0], ".out"}, expect_first);
    source_count[0] = count_beats(source_first);
    expect_count[0] = count_beats(expect_first);
    if (streams == 2) begin
      $readmemh({cases_dir, "/", case_names[1], ".in"}, source_second);
      $readmemh({cases_dir, "/", case_names[1], ".out"}, expect_second);
      source_count[1] = count_beats(source_second);
      expect_count[1] = count_beats(expect_second);
    end

    $display("dbf_tb: test %s, ready %s, gaps %0d%%, seed %0d, period %.3f ns", test, ready_name, gap_percent,
             seed, period_ns);
    for (int set_index = 0; set_index < streams; set_index++)
      $display("dbf_tb: case %s, %0d input and %0d output beats", case_names[set_index],
               source_count[set_index], expect_count[set_index]);

    for (int set_index = 0; set_index < streams; set_index++) begin
      if (!listed(case_names[set_index], listed_in, listed_out))
        fail($sformatf("case %s is not listed in %s/cases.txt", case_names[set_index], cases_dir));
      else if (listed_in != source_count[set_index] || listed_out != expect_count[set_index])
        fail($sformatf("case %s has %0d input and %0d output beats, cases.txt lists %0d and %0d",
                       case_names[set_index], source_count[set_index], expect_count[set_index],
                       listed_in, listed_out));
      if (source_count[set_index] == 0 || expect_count[set_index] == 0)
        fail($sformatf("case %s has no beats", case_names[set_index]));
      for (int i = 0; i < expect_count[set_index]; i++)
        if (expect_beat(set_index, i)[47:45] != 3'd0) begin
          fail($sformatf("case %s output word %0d is out of range", case_names[set_index], i));
          break;
        end
      ends_closed[set_index] = closes_all(set_index);
    end
    if (errors > 0) done = 1;

    budget = 40000;
    if (prelude) budget += PRELUDE_CYCLES;
    if (ready_mode == READY_STALL) budget += STALL_CYCLES;
    for (int set_index = 0; set_index < streams; set_index++)
      budget += 3 * source_count[set_index] + 6 * expect_count[set_index];

    // starting state
    random_state = 32'h2545f491 ^ (seed * 32'h9e3779b9);
    if (random_state == 0) random_state = 1;
    phase = prelude ? PRELUDE : RESET;
    rst_n = prelude;
    stream = 0;
    source_index = 0;
    reset_edges = 0;
    mid_reset = 0;
    wait_for_ready = 0;
    gap_left = 0;
    ready_duty = 8;
    phase_cycles = 0;
    stall_at = 0;
    stall_left = 0;
    stall_done = 0;
    reset_at = 0;
    in_valid = 0;
    {in_stripe_end, in_stripe_start, in_line_end, in_type, in_data} = '0;
    out_ready = 0;

    out_taken = 0;
    low_edges = 0;
    high_edges = 0;
    reset_acted = 0;
    ready_pending = 0;
    held = 0;
    held_beat = '0;
    idle_cycles = 0;
    offered_pixels = 0;
    accepted_pixels = 0;
    line_start_cycle = 0;
    line_pass_max = 0;
    stripes_in = 0;
    stripes_out = 0;
    line_in_drain = 0;
    play_start_cycle = 0;
    last_output_cycle = 0;
    first_output_ns = 0;
    last_input_ns = 0;
    seen_output = 0;
  end

  // STIMULUS
  task automatic offer(beat_t beat);
    in_valid <= 1;
    {in_stripe_end, in_stripe_start, in_line_end, in_type, in_data} <= beat[44:0];
  endtask

  // Fields carry noise while in_valid is low, so a beat taken without in_valid shows in the output.
  task automatic idle_fields();
    logic [31:0] noise_low = random_next();
    logic [31:0] noise_high = random_next();
    in_valid <= 0;
    {in_stripe_end, in_stripe_start, in_line_end, in_type, in_data} <= {noise_high[12:0], noise_low};
  endtask

  function automatic bit take_gap();
    logic [31:0] draw;
    if (gap_percent == 0) return 0;
    if (gap_left > 0) begin
      gap_left--;
      return 1;
    end
    draw = random_next();
    if (draw % 100 >= gap_percent) return 0;
    gap_left = draw[31:24] == 0 ? int'(draw % 300) : int'(draw[9:8]);
    return 1;
  endfunction

  task automatic run_source(bit allow_gap);
    int next = source_index + (in_valid && in_ready);
    source_index <= next;
    if (in_valid && !in_ready) return;
    if (next < source_count[stream] && !(allow_gap && take_gap())) offer(source_beat(stream, next));
    else idle_fields();
  endtask

  task automatic drive_ready();
    logic [31:0] draw = random_next();
    case (phase == DRAIN ? READY_HIGH : ready_mode)
      READY_RANDOM: begin
        if (draw[31:24] == 0) ready_duty = int'(draw[23:21]) + (draw[20] ? 1 : 0);
        out_ready <= int'(draw[2:0]) < ready_duty;
      end
      READY_STALL: begin
        if (!stall_done && phase == PLAY && out_taken >= stall_at) begin
          stall_left = STALL_CYCLES;
          stall_done = 1;
        end
        if (stall_left > 0) stall_left--;
        out_ready <= stall_left == 0;
      end
      default: out_ready <= 1;
    endcase
  endtask

  task automatic release_reset();
    rst_n <= 1;
    phase <= PLAY;
    phase_cycles <= 0;
    play_start_cycle <= cycle;
    stream <= mid_reset ? 1 : 0;
    source_index <= 0;
    gap_left = 0;
    wait_for_ready <= workload;
    if (workload) idle_fields();
    else offer(source_beat(mid_reset ? 1 : 0, 0));
    stall_at = expect_count[0] / 4;
    reset_at = 60 + int'(random_next() % 240);
    if (reset_at > expect_count[0] / 2) reset_at = expect_count[0] / 2;
  endtask

  task automatic report_figures();
    $display("FIGURE cycles %0d", last_output_cycle - play_start_cycle);
    if (!workload) return;
    $display("FIGURE luma_per_cycle %.4f", offered_pixels == 0 ? 0.0 : 2.0 * accepted_pixels / offered_pixels);
    $display("FIGURE line_pass_max %0d", line_pass_max);
    $display("FIGURE power_from_ns %.1f", first_output_ns);
    $display("FIGURE power_to_ns %.1f", last_input_ns);
    if (offered_pixels == 0 || accepted_pixels < offered_pixels)
      fail($sformatf("%0d of %0d offered pixel beats taken", accepted_pixels, offered_pixels));
    if (line_pass_max == 0 || line_pass_max > longint'(LINE_PASS_LIMIT))
      fail($sformatf("output lines up to %0d cycles apart", line_pass_max));
  endtask

  always @(posedge clk) begin
    phase_cycles <= phase_cycles + 1;
    drive_ready();

    case (phase)
      PRELUDE: begin
        idle_fields();
        if (phase_cycles + 1 == PRELUDE_CYCLES) begin
          rst_n <= 0;
          phase <= RESET;
          reset_edges <= 0;
        end
      end

      RESET: begin
        reset_edges <= reset_edges + 1;
        if (mid_reset && reset_edges < 2) run_source(1);
        else idle_fields();
        if (reset_edges + 1 == RESET_CYCLES) release_reset();
      end

      PLAY: begin
        if (wait_for_ready) begin
          if (in_ready === 1) begin
            wait_for_ready <= 0;
            offer(source_beat(stream, 0));
          end else idle_fields();
        end else run_source(!workload);

        // reset in mid-traffic, on a plain pixel beat inside a stripe
        if (streams == 2 && stream == 0 && !mid_reset && out_taken >= reset_at &&
            ((in_valid && in_type == 2'd0 && !in_line_end && !in_stripe_start && !in_stripe_end) ||
             source_index >= source_count[0])) begin
          rst_n <= 0;
          phase <= RESET;
          reset_edges <= 0;
          mid_reset <= 1;
          $display("dbf_tb: reset in cycle %0d, after %0d input and %0d output beats of %s", cycle, source_index,
                   out_taken, case_names[0]);
        end

        if (stream == streams - 1 && out_taken == expect_count[stream] &&
            source_index + (in_valid && in_ready) >= source_count[stream]) begin
          phase <= DRAIN;
          phase_cycles <= 0;
          idle_fields();
        end
      end

      DRAIN: begin
        idle_fields();
        if (phase_cycles + 1 == DRAIN_CYCLES) begin
          report_figures();
          done = 1;
        end
      end

      default: idle_fields();
    endcase
  end

  // MONITOR
  task automatic check_output();
    beat_t expected, previous;
    bit    first_of_line;
    if (out_taken >= expect_count[stream]) begin
      fail($sformatf("extra output beat %0d after the last expected: got %012h", out_taken, 48'(out_beat)));
      return;
    end
    expected = expect_beat(stream, out_taken);
    if (out_beat !== expected[44:0])
      fail($sformatf("output beat %0d of %s: expected %012h, got %012h", out_taken, case_names[stream], expected,
                     48'(out_beat)));

    // line pass interval
    // A line counts only when its whole stripe had been input as it started, so
    // time spent waiting for input lines is not taken for pass time.
    previous = out_taken == 0 ? beat_t'(0) : expect_beat(stream, out_taken - 1);
    first_of_line = expected[41:40] == 2'd0 && (out_taken == 0 || previous[42] || previous[41:40] != 2'd0);
    if (expected[43]) begin
      line_start_cycle = cycle;
      line_in_drain = stripes_in > stripes_out;
      stripes_out++;
    end else if (first_of_line) begin
      if (line_in_drain && cycle - line_start_cycle > line_pass_max) line_pass_max = cycle - line_start_cycle;
      line_start_cycle = cycle;
      line_in_drain = stripes_in >= stripes_out;
    end

    if (!seen_output) first_output_ns = $realtime;
    seen_output = 1;
    last_output_cycle = cycle;
    out_taken <= out_taken + 1;
  endtask

  always @(posedge clk) begin
    cycle <= cycle + 1;

    // reset window
    if (rst_n !== 1) begin
      low_edges <= low_edges + 1;
      high_edges <= 0;
      held <= 0;
      out_taken <= 0;
      if (low_edges + 1 > RESET_SETTLE) begin
        reset_acted <= 1;
        ready_pending <= 1;
        if (in_ready !== 0 || out_valid !== 0)
          fail($sformatf("in_ready %b and out_valid %b in cycle %0d of reset", in_ready, out_valid, low_edges + 1));
      end
    end else begin
      low_edges <= 0;
      high_edges <= high_edges + 1;
    end

    if (reset_acted && rst_n === 1) begin
      // release
      if (ready_pending) begin
        if (in_ready === 1) ready_pending <= 0;
        else if (high_edges + 1 == READY_LIMIT) begin
          fail($sformatf("in_ready still low in cycle %0d after reset", high_edges + 1));
          ready_pending <= 0;
        end
      end

      // unknowns
      if ($isunknown(in_ready) || $isunknown(out_valid))
        fail($sformatf("in_ready %b and out_valid %b after reset", in_ready, out_valid));
      if (out_valid === 1 && $isunknown(out_beat)) fail($sformatf("unknown bits in output beat %h", out_beat));

      // held beat
      if (held && (out_valid !== 1 || out_beat !== held_beat))
        fail($sformatf("output beat %0d changed before it was taken: %012h became %012h with out_valid %b",
                       out_taken, 48'(held_beat), 48'(out_beat), out_valid));
      held <= out_valid === 1 && out_ready !== 1;
      held_beat <= out_beat;

      // output beats
      if (out_valid === 1 && out_ready === 1) check_output();
      else if (phase == DRAIN && out_valid === 1)
        fail($sformatf("extra output beat offered after the last expected: %012h", 48'(out_beat)));

      // idle input
      if (phase == DRAIN && phase_cycles >= IDLE_CHECK_CYCLES && ends_closed[stream] && in_ready !== 1)
        fail("in_ready low with the block idle");

      // throughput
      if (phase == PLAY && in_valid === 1 && in_type == 2'd0) begin
        offered_pixels <= offered_pixels + 1;
        if (in_ready === 1) accepted_pixels <= accepted_pixels + 1;
      end
      if (phase == PLAY && in_valid === 1 && in_ready === 1) last_input_ns = $realtime;
      if (phase == PLAY && in_valid === 1 && in_ready === 1 && in_type == 2'd0 && in_stripe_end === 1 && in_line_end === 1)
        stripes_in <= stripes_in + 1;

      // watchdog
      if (phase == PLAY && !(in_valid === 1 && in_ready === 1) && !(out_valid === 1 && out_ready === 1)) begin
        idle_cycles <= idle_cycles + 1;
        if (idle_cycles + 1 == WATCHDOG_CYCLES) begin
          fail($sformatf("no progress in %0d cycles, %0d of %0d output and %0d of %0d input beats taken",
                         WATCHDOG_CYCLES, out_taken, expect_count[stream], source_index, source_count[stream]));
          done = 1;
        end
      end else idle_cycles <= 0;
    end

    if (cycle + 1 == longint'(budget)) begin
      fail($sformatf("cycle budget of %0d spent", budget));
      done = 1;
    end
  end

endmodule
