  // PASS PROBE
  // Each interval runs from the first beat of an output line to the first beat of the next one.
  // Classes: a inside a stripe that is wholly input, b the same while a later stripe is input,
  // c a stripe turn (last line to the next stripe's line 0), d inside a stripe still being
  // input, x any interval with out_ready low. An interval is stored when every input line that
  // the next pass needs, up to min(4 * floor(y / 4) + 35, H - 1), was taken before it began.
  int     probe_started = 0, probe_done = 0, probe_in_line = 0;
  bit     probe_open_in = 0;
  longint probe_line_done [int];             // key stripe*8192+line: cycle of the line's last input beat
  int     probe_height [int];
  int     probe_stripe = -1, probe_line = 0;
  bit     probe_have = 0, probe_prev_end = 1, probe_prev_pixel = 0, probe_full = 0, probe_writing = 0;
  bit     probe_held = 0;                    // out_ready was low in the open interval
  longint probe_t0 = 0;
  int     probe_writes = 0;
  int     probe_hist [string][int];

  function automatic longint probe_ready(int stripe, int line);
    int last = 4 * (line / 4) + 35;
    if (probe_height.exists(stripe) && last >= probe_height[stripe]) last = probe_height[stripe] - 1;
    if (!probe_line_done.exists(stripe * 8192 + last)) return -1;
    return probe_line_done[stripe * 8192 + last];
  endfunction

  always @(posedge clk) begin
    bit     first, start, stored;
    longint span, ready;
    int     next_stripe, next_line;
    string  kind;
    if (reset_acted && rst_n === 1) begin
      // input stripes and lines
      if (phase == PLAY && in_valid === 1 && in_ready === 1 && in_type == 2'd0) begin
        if (in_stripe_start === 1 && !probe_open_in) begin
          probe_started++;
          probe_open_in = 1;
          probe_in_line = 0;
        end
        if (probe_open_in && probe_started - 1 > probe_stripe && probe_stripe >= 0) probe_writes++;
        if (probe_open_in && in_line_end === 1) begin
          probe_line_done[(probe_started - 1) * 8192 + probe_in_line] = cycle;
          probe_in_line++;
          if (in_stripe_end === 1) begin
            probe_height[probe_started - 1] = probe_in_line;
            probe_done++;
            probe_open_in = 0;
          end
        end
      end

      // output lines
      if (out_valid === 1 && out_ready === 1) begin
        first = out_type == 2'd0 && (!probe_prev_pixel || probe_prev_end);
        start = out_type == 2'd0 && out_stripe_start === 1;
        if (first) begin
          next_stripe = start ? probe_stripe + 1 : probe_stripe;
          next_line = start ? 0 : probe_line + 1;
          if (probe_have) begin
            span = cycle - probe_t0;
            ready = probe_ready(next_stripe, next_line);
            stored = ready >= 0 && ready <= probe_t0;
            if (probe_held) kind = start ? "x turn" : "x inside";
            else if (start) kind = "c";
            else if (!probe_full) kind = "d";
            else if (probe_writing) kind = "b";
            else kind = "a";
            probe_hist[kind][int'(span)]++;
            probe_hist[{kind, stored ? " stored" : " waiting"}][int'(span)]++;
            if (kind inside {"a", "b", "d"} && stored) probe_hist["inside stored"][int'(span)]++;
            $display("PROBE interval stripe %0d line %0d from %0d span %0d class %s %s ready %0d writes %0d",
                     probe_stripe, probe_line, probe_t0, span, kind, stored ? "stored" : "waiting", ready,
                     probe_writes);
          end
          probe_stripe = next_stripe;
          probe_line = next_line;
          probe_have = 1;
          probe_t0 = cycle;
          probe_full = probe_done > probe_stripe;
          probe_writing = 0;
          probe_writes = 0;
          probe_held = 0;
        end
        probe_prev_pixel = out_type == 2'd0;
        probe_prev_end = out_line_end === 1;
      end

      // later stripe being input
      if (probe_have && probe_started > probe_done && probe_done > probe_stripe) probe_writing = 1;
      if (probe_have && out_ready !== 1) probe_held = 1;
    end
  end

  final begin
    string text;
    int    top;
    foreach (probe_hist[kind]) begin
      text = "";
      top = 0;
      foreach (probe_hist[kind][span]) begin
        text = {text, $sformatf(" %0dx%0d", span, probe_hist[kind][span])};
        if (span > top) top = span;
      end
      $display("PROBE class %s: max %0d values%s", kind, top, text);
    end
  end

