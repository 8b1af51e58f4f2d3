// Row loaders of one column stream: a circular word store per row, read at one position shared by all rows.
module dbf_stream_loader #(
  parameter int ROWS        = 13,
  parameter int BANKS       = 4,
  parameter int LINE_IDS    = 48,
  parameter int WORD_OFFSET = 0,
  parameter int WORD        = 128,
  parameter int COLUMN      = 20,
  parameter int DEPTH       = 3,
  parameter int FIRST_BIT   = 260,
  parameter int COLUMNS     = 102,
  localparam int ID_BITS    = $clog2(LINE_IDS),
  localparam int ROW_BITS   = $clog2(ROWS),
  localparam int WORDS      = (FIRST_BIT + COLUMN * COLUMNS - 1) / WORD - FIRST_BIT / WORD + 1
) (
  input  logic                       clk,
  input  logic                       reset,
  input  logic                       scan_en,

  // NEXT PASS
  input  logic                       offer_valid,
  input  logic [ID_BITS-1:0]         offer_line,     // line of row 0
  input  logic [ROW_BITS-1:0]        offer_top,      // rows 1..top repeat row 0
  input  logic [ROW_BITS-1:0]        offer_bottom,   // rows bottom..ROWS-2 repeat the last row
  input  logic                       bottom_ready,   // the newest line of the offered pass is written
  output logic                       offer_take,

  // BANK REQUESTS
  output logic [ROWS-1:0]            request,
  output logic [ROWS-1:0]            request_urgent, // row holds at most one word
  output logic [BANKS*ROWS-1:0]      request_bank,   // row r wants bank b at bit b*ROWS+r
  output logic [ROWS*5-1:0]          request_slot,   // line slot of the row's line
  output logic [ROWS*5-1:0]          request_word,   // word of the line within its slot
  input  logic [ROWS-1:0]            grant,          // request of the previous cycle was served
  input  logic [BANKS*WORD-1:0]      read_data,

  // COLUMN STREAM
  output logic                       column_valid,
  input  logic                       column_take,
  output logic [ROWS*COLUMN-1:0]     column_data
);

  function automatic int gcd(int a, int b);
    int rest;
    while (b != 0) begin
      rest = a % b;
      a = b;
      b = rest;
    end
    return a;
  endfunction

  // Fine positions per coarse chunk, chosen for the fewest select inputs and copies.
  function automatic int fine_count(int positions, int step, int width);
    int best;
    int best_cost;
    best = 1;
    best_cost = 0;
    for (int f = 1; f <= 16; f = f * 2) begin
      int chunk;
      int cost;
      if (positions % f == 0) begin
        chunk = (f - 1) * step + width;
        cost = positions / f * chunk + (f > 1 ? f * width : 0) + 8 * (positions / f * ((chunk + 31) / 32) + f);
        if (best_cost == 0 || cost < best_cost) begin
          best = f;
          best_cost = cost;
        end
      end
    end
    return best;
  endfunction

  localparam int FIRST_WORD     = FIRST_BIT / WORD;
  localparam int START          = FIRST_BIT % WORD;
  localparam int STEP           = gcd(COLUMN, WORD);
  localparam int PHASE          = START % STEP;
  localparam int CIRCLE         = DEPTH * WORD;
  localparam int POSITIONS      = CIRCLE / STEP;
  localparam int WORD_POSITIONS = WORD / STEP;
  localparam int ADVANCE        = COLUMN / STEP;
  localparam int LAST_START     = START + (COLUMNS - 1) * COLUMN;
  localparam int TAIL           = LAST_START % WORD + COLUMN > WORD ? 1 : 0;
  localparam int TAIL_BITS      = TAIL != 0 ? LAST_START % WORD + COLUMN - WORD : 1;
  localparam int STORED         = WORDS - TAIL;
  localparam int JUMP           = (STORED * WORD_POSITIONS - (COLUMNS - 1) * ADVANCE) % POSITIONS;
  localparam int LAST_POPS      = STORED - LAST_START / WORD;
  localparam int FINE           = fine_count(POSITIONS, STEP, COLUMN);
  localparam int COARSE         = POSITIONS / FINE;
  localparam int CHUNK          = (FINE - 1) * STEP + COLUMN;
  localparam int COPIES         = (CHUNK + 31) / 32;
  localparam int SLOTS          = LINE_IDS / BANKS;
  localparam int BASE           = WORD_OFFSET + FIRST_WORD;
  localparam int END            = BASE + WORDS;
  localparam int POSITION_BITS  = $clog2(POSITIONS);
  localparam int INDEX_BITS     = $clog2(COLUMNS);
  localparam int SLOT_BITS      = $clog2(DEPTH);
  localparam int LEVEL_BITS     = $clog2(DEPTH + 1);
  localparam int BANK_BITS      = BANKS > 1 ? $clog2(BANKS) : 1;
  // Run-time wraps use shifts, masks and a compare, never / or %. An RTL read without
  // optimization maps each / or % of an int to a full 32-bit divider.
  localparam int BANK_SHIFT     = $clog2(BANKS);
  localparam int FINE_SHIFT     = $clog2(FINE);
  localparam int STORED_STEP    = STORED % DEPTH;
  localparam int HALVES         = (WORD + 63) / 64;
  localparam int LAND_COPIES    = WORD / 32;
  localparam int GROUPS         = (ROWS * COLUMN + 63) / 64;

  // OFFER PREPARATION
  // The first cycle of an offer finds the lines the rows start from, the second their slots and
  // banks. Each row derives its own slot and bank from these when it switches.
  logic                    offer_seen;
  logic                    prepared;
  logic [SLOT_BITS-1:0]    offer_slot;       // store slot of the first word of the offered pass
  logic [ROWS-1:0]         prepared_fetch;
  logic [ROWS-1:0]         prepared_top;     // the row repeats row 0
  logic [ROWS-1:0]         prepared_bottom;  // the row repeats the last row
  logic [ROWS-1:0]         prepared_last;    // the row holds the newest line
  logic [ROWS*5-1:0]       prepared_slot;
  logic [ROWS*BANKS-1:0]   prepared_bank;

  always_ff @(posedge clk) begin
    if (reset) begin
      offer_seen <= 1'b0;
      prepared <= 1'b0;
    end else if (offer_take) begin
      offer_seen <= 1'b0;
      prepared <= 1'b0;
    end else begin
      offer_seen <= offer_valid;
      prepared <= offer_seen;
    end
  end

  // PASS QUEUE
  // The current pass is read out as columns while the next one is already being fetched. Passes
  // are held in two places, written in turn as offers are taken and read in turn as passes end.
  // Each place is a named register rather than an array word. Synthesis drops constant bits of
  // an array before it maps it to flip-flops, and then numbers the remaining bits afresh.
  logic [1:0]       queued;
  logic             write_pass;
  logic [ROWS-1:0]  read_copy;        // the place read now, one copy for each row
  logic [ROWS-1:0]  pass_active_even;
  logic [ROWS-1:0]  pass_active_odd;
  logic [ROWS-1:0]  current_active;
  logic [ROWS-1:0]  row_switched;
  logic             extract;
  logic             last_column;
  logic             pass_end;
  wire  [ROWS*COLUMN-1:0] row_column;
  logic [ROWS*COLUMN-1:0] next_column;

  assign pass_end = extract && last_column;
  assign offer_take = prepared && (&row_switched) && queued != 2'd2;
  always_comb begin
    for (int r = 0; r < ROWS; r++) begin
      current_active[r] = read_copy[r] ? pass_active_odd[r] : pass_active_even[r];
    end
  end

  (* keep *)
  always_ff @(posedge clk) begin
    if (reset) begin
      read_copy <= '0;
    end else if (pass_end) begin
      read_copy <= ~read_copy;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      queued <= 2'd0;
      write_pass <= 1'b0;
      offer_slot <= '0;
    end else begin
      if (offer_take) begin
        write_pass <= !write_pass;
        offer_slot <= int'(offer_slot) + STORED_STEP >= DEPTH ? SLOT_BITS'(int'(offer_slot) + STORED_STEP - DEPTH)
                                                              : SLOT_BITS'(int'(offer_slot) + STORED_STEP);
      end
      queued <= queued + {1'b0, offer_take} - {1'b0, pass_end};
    end
  end

  always_ff @(posedge clk) begin
    if (offer_take && !write_pass) begin
      pass_active_even <= prepared_fetch;
    end
    if (offer_take && write_pass) begin
      pass_active_odd <= prepared_fetch;
    end
  end

  // ROLES AND ADDRESSES
  // Row 0 and the last row read the edge lines, the rows between read consecutive lines, and
  // rows clamped at the top or bottom repeat the edge row, which is fetched once.
  logic [ROW_BITS-1:0]   top;
  logic [ROW_BITS-1:0]   bottom;
  logic                  same_line;
  logic [ID_BITS-1:0]    first_line;
  logic [ID_BITS-1:0]    middle_line;      // line of row 0 if no row were clamped at the top
  logic [ID_BITS-1:0]    last_line;
  logic [4:0]            first_slot;
  logic [4:0]            middle_slot;
  logic [4:0]            last_slot;
  logic [BANK_BITS-1:0]  first_bank;
  logic [BANK_BITS-1:0]  middle_bank;
  logic [BANK_BITS-1:0]  last_bank;
  logic [ROWS-1:0]       pass_top_even;
  logic [ROWS-1:0]       pass_top_odd;
  logic [ROWS-1:0]       pass_bottom_even;
  logic [ROWS-1:0]       pass_bottom_odd;
  logic [ROWS-1:0]       current_top;
  logic [ROWS-1:0]       current_bottom;

  always_ff @(posedge clk) begin
    if (offer_valid && !offer_seen) begin
      int low;
      int high;
      low = int'(offer_line) - int'(offer_top);
      high = int'(offer_line) + int'(offer_bottom) - int'(offer_top);
      top <= offer_top;
      bottom <= offer_bottom;
      same_line <= offer_bottom <= offer_top;
      first_line <= offer_line;
      middle_line <= ID_BITS'(low < 0 ? low + LINE_IDS : low);
      last_line <= ID_BITS'(high >= LINE_IDS ? high - LINE_IDS : high);
    end
    if (offer_seen && !prepared) begin
      first_slot <= 5'(int'(first_line) >> BANK_SHIFT);
      middle_slot <= 5'(int'(middle_line) >> BANK_SHIFT);
      last_slot <= 5'(int'(last_line) >> BANK_SHIFT);
      first_bank <= BANK_BITS'(int'(first_line) & (BANKS - 1));
      middle_bank <= BANK_BITS'(int'(middle_line) & (BANKS - 1));
      last_bank <= BANK_BITS'(int'(last_line) & (BANKS - 1));
    end
  end

  for (genvar r = 0; r < ROWS; r++) begin : role
    logic copy_top;
    logic copy_bottom;
    int   slot;
    int   bank;

    always_comb begin
      copy_top = r >= 1 && (r <= int'(top) || same_line);
      copy_bottom = !same_line && r < ROWS - 1 && r >= int'(bottom);
      slot = int'(middle_slot) + ((int'(middle_bank) + r) >> BANK_SHIFT);
      if (slot >= SLOTS) begin
        slot = slot - SLOTS;
      end
      bank = (int'(middle_bank) + r) & (BANKS - 1);
      if (r == 0) begin
        slot = int'(first_slot);
        bank = int'(first_bank);
      end else if (r == ROWS - 1) begin
        slot = int'(last_slot);
        bank = int'(last_bank);
      end
      prepared_fetch[r] = !copy_top && !copy_bottom;
      prepared_top[r] = copy_top;
      prepared_bottom[r] = copy_bottom;
      prepared_last[r] = same_line ? r == 0 : r == ROWS - 1;
      prepared_slot[r*5 +: 5] = 5'(slot);
      for (int b = 0; b < BANKS; b++) begin
        prepared_bank[r*BANKS + b] = b == bank;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (offer_take && !write_pass) begin
      pass_top_even <= prepared_top;
      pass_bottom_even <= prepared_bottom;
    end
    if (offer_take && write_pass) begin
      pass_top_odd <= prepared_top;
      pass_bottom_odd <= prepared_bottom;
    end
  end

  always_comb begin
    for (int r = 0; r < ROWS; r++) begin
      current_top[r] = read_copy[r] ? pass_top_odd[r] : pass_top_even[r];
      current_bottom[r] = read_copy[r] ? pass_bottom_odd[r] : pass_bottom_even[r];
    end
  end

  always_comb begin
    for (int r = 0; r < ROWS; r++) begin
      if (current_top[r]) begin
        next_column[r*COLUMN +: COLUMN] = row_column[0 +: COLUMN];
      end else if (current_bottom[r]) begin
        next_column[r*COLUMN +: COLUMN] = row_column[(ROWS-1)*COLUMN +: COLUMN];
      end else begin
        next_column[r*COLUMN +: COLUMN] = row_column[r*COLUMN +: COLUMN];
      end
    end
  end

  // READ POSITION
  // Every row stores the words of a pass from the same slot on, so one position serves all rows.
  // Position p starts the column at bit PHASE + p*STEP of the DEPTH words in slot order. When only
  // the last column of a pass reaches into the last word, that word's bits go to a tail register
  // instead of a slot, so the first two words of the next pass can be fetched before the pass ends.
  logic [POSITION_BITS-1:0]  position;
  logic [INDEX_BITS-1:0]     column_index;
  logic [POSITION_BITS-1:0]  next_position;
  logic [(ROWS+7)/8-1:0]     need_two;       // the column crosses into the next word, a copy for eight rows
  logic                      word_end;       // the next column starts in the next word
  logic [1:0]                pops;
  logic [ROWS-1:0]           ready_hold;     // the row has the next column if nothing is extracted now
  logic [ROWS-1:0]           ready_step;     // the row has the next column after an extract now
  logic                      all_ready;
  logic                      step_crosses;   // the column after this one crosses into the next word
  logic [1:0]                step_pops;
  logic [ROWS-1:0]           step_active;    // active rows once this column is out
  logic [ROWS-1:0]           hold_active;
  logic                      step_any;
  logic                      hold_any;
  logic [POSITION_BITS-1:0]  select_position;
  logic                      select_load;
  logic [COARSE-1:0]         next_coarse;
  logic [FINE-1:0]           next_fine;

  localparam int START_POSITION = (START - PHASE) / STEP;

  function automatic logic crosses(int at);
    return PHASE + (at & (WORD_POSITIONS - 1)) * STEP + COLUMN > WORD;
  endfunction

  function automatic logic ends_word(int at);
    return (at & (WORD_POSITIONS - 1)) + ADVANCE >= WORD_POSITIONS;
  endfunction

  // Flags of the column at the position are registered with it.
  always_comb begin
    int step;
    step = last_column ? JUMP : ADVANCE;
    next_position = int'(position) + step >= POSITIONS ? POSITION_BITS'(int'(position) + step - POSITIONS)
                                                       : POSITION_BITS'(int'(position) + step);
  end

  // The select copies of the rows load the next position on each column, and follow the position
  // while no pass is queued, which sets them up after reset without a reset of their own.
  assign select_load = extract || queued == 2'd0;
  assign select_position = extract ? next_position : position;

  if (TAIL != 0) begin : tail_flag
    logic step_last;      // the column after this one ends the pass
    logic select_last;

    assign step_last = !last_column && column_index == INDEX_BITS'(COLUMNS - 2);
    assign select_last = extract ? step_last : last_column;
  end

  always_comb begin
    for (int a = 0; a < COARSE; a++) begin
      next_coarse[a] = int'(select_position) >> FINE_SHIFT == a;
    end
    for (int b = 0; b < FINE; b++) begin
      next_fine[b] = (int'(select_position) & (FINE - 1)) == b;
    end
  end

  // READINESS
  // Whether every active row holds the next column is registered. It is formed for both outcomes
  // of this cycle and the extract picks one, so the take from the gather stays near the end.
  assign extract = all_ready && (!column_valid || column_take);
  assign step_pops = last_column ? 2'(LAST_POPS) : {1'b0, word_end};
  assign pops = extract ? step_pops : 2'd0;
  assign step_crosses = crosses(int'(next_position));
  assign hold_any = queued != 2'd0 || offer_take;
  assign step_any = !last_column || queued == 2'd2 || offer_take;

  always_comb begin
    for (int r = 0; r < ROWS; r++) begin
      hold_active[r] = queued == 2'd0 ? prepared_fetch[r] : current_active[r];
      if (!last_column) begin
        step_active[r] = current_active[r];
      end else if (queued == 2'd2) begin
        step_active[r] = read_copy[r] ? pass_active_even[r] : pass_active_odd[r];
      end else begin
        step_active[r] = prepared_fetch[r];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      all_ready <= 1'b0;
    end else if (extract) begin
      all_ready <= step_any && (&(ready_step | ~step_active));
    end else begin
      all_ready <= hold_any && (&(ready_hold | ~hold_active));
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      position <= POSITION_BITS'(START_POSITION);
      column_index <= '0;
      word_end <= ends_word(START_POSITION);
      last_column <= COLUMNS == 1;
      column_valid <= 1'b0;
    end else begin
      if (extract) begin
        position <= next_position;
        column_index <= last_column ? '0 : column_index + 1'b1;
        word_end <= ends_word(int'(next_position));
        last_column <= !last_column && column_index == INDEX_BITS'(COLUMNS - 2);
      end
      column_valid <= extract || (column_valid && !column_take);
    end
  end

  (* keep *)
  always_ff @(posedge clk) begin
    if (reset) begin
      need_two <= {(ROWS+7)/8{crosses(START_POSITION)}};
    end else if (extract) begin
      need_two <= {(ROWS+7)/8{crosses(int'(next_position))}};
    end
  end

  // ROWS

  for (genvar r = 0; r < ROWS; r++) begin : row
    logic                    switched;
    logic                    skipped;         // the row fetches nothing of its newest pass
    logic [4:0]              line_slot;
    logic [4:0]              word;            // next word to ask for, END once the row has all
    logic [BANKS-1:0]        bank;
    logic [2:0]              pending;
    logic [2:0]              pending_tail;
    logic [LEVEL_BITS-1:0]   reserved;
    logic [LEVEL_BITS-1:0]   level;
    logic [SLOT_BITS-1:0]    land_slot;
    logic                    want;
    logic                    urgent;
    logic                    tail_valid;
    logic                    switch_now;
    logic [1:0]              row_pops;
    logic                    tail_grant;
    logic                    land;
    logic [4:0]              next_word;
    logic [LEVEL_BITS:0]     held;
    logic [LEVEL_BITS-1:0]   held_next;
    logic [LEVEL_BITS-1:0]   stepped;
    wire  [WORD-1:0]         land_data;
    wire  [CIRCLE-1:0]       circle;

    // Switch to the prepared pass once every word of the older one is granted. Words still in
    // flight land in the slots that follow, so the landing slot carries on from them. A row that
    // skipped the newest pass first gives up every word it holds, because the prepared pass lands
    // a whole pass further on and would overwrite them.
    assign switch_now = prepared && !switched && word == 5'(END) && !grant[r]
                     && (bottom_ready || !prepared_last[r]) && (!skipped || reserved == '0);
    assign row_switched[r] = switched;
    assign row_pops = current_active[r] ? pops : 2'd0;
    assign tail_grant = TAIL != 0 && grant[r] && word == 5'(END - 1);
    assign land = pending[2] && !pending_tail[2];

    // The next request is decided from state that already counts the grant and pops of this cycle.
    assign next_word = word + 5'(grant[r]);
    assign held = (LEVEL_BITS+1)'(reserved) + (LEVEL_BITS+1)'(grant[r] && !tail_grant) - (LEVEL_BITS+1)'(row_pops);

    // Words held in the next cycle without and with an extract now, and the tail by then
    assign held_next = level + LEVEL_BITS'(land);
    assign stepped = held_next - (current_active[r] ? LEVEL_BITS'(step_pops) : '0);

    always_ff @(posedge clk) begin
      if (reset) begin
        switched <= 1'b0;
        skipped <= 1'b1;
        word <= 5'(END);
        pending <= 3'd0;
        pending_tail <= 3'd0;
        reserved <= '0;
        level <= '0;
        want <= 1'b0;
        urgent <= 1'b0;
        tail_valid <= 1'b0;
      end else begin
        switched <= !offer_take && (switched || switch_now);
        pending <= {pending[1:0], grant[r]};
        pending_tail <= {pending_tail[1:0], tail_grant};
        reserved <= reserved + LEVEL_BITS'(grant[r] && !tail_grant) - LEVEL_BITS'(row_pops);
        level <= level + LEVEL_BITS'(land) - LEVEL_BITS'(row_pops);
        if (switch_now) begin
          skipped <= !prepared_fetch[r];
          word <= prepared_fetch[r] ? 5'(BASE) : 5'(END);
          want <= 1'b0;
        end else begin
          word <= next_word;
          want <= next_word != 5'(END) && (int'(held) < DEPTH || (TAIL != 0 && next_word == 5'(END - 1)));
        end
        urgent <= int'(held) < 2 || (TAIL != 0 && next_word == 5'(END - 1));
        tail_valid <= (pending[2] && pending_tail[2]) || (tail_valid && !(pass_end && current_active[r]));
      end
    end

    always_ff @(posedge clk) begin
      if (switch_now) begin
        line_slot <= prepared_slot[r*5 +: 5];
        bank <= prepared_bank[r*BANKS +: BANKS];
      end
      if (switch_now && pending == 3'd0) begin
        land_slot <= offer_slot;
      end else if (land) begin
        land_slot <= int'(land_slot) + 1 >= DEPTH ? SLOT_BITS'(int'(land_slot) + 1 - DEPTH)
                                                  : SLOT_BITS'(int'(land_slot) + 1);
      end
    end

    assign request[r] = want && !grant[r];
    assign request_urgent[r] = urgent;
    assign request_slot[r*5 +: 5] = line_slot;
    assign request_word[r*5 +: 5] = word;
    for (genvar b = 0; b < BANKS; b++) begin : bank_request
      assign request_bank[b*ROWS + r] = bank[b];
    end

    // Landing word
    if (BANKS > 1) begin : landing
      // The bank select is held in copies of 32 loads each. It follows the request bank three
      // cycles after a switch, once the older words have landed and before the first new one.
      logic [2:0]                   retarget;
      logic [LAND_COPIES*BANKS-1:0] select;

      always_ff @(posedge clk) begin
        if (reset) begin
          retarget <= 3'd0;
        end else begin
          retarget <= {retarget[1:0], switch_now};
        end
      end

      (* keep *)
      always_ff @(posedge clk) begin
        if (retarget[2]) begin
          select <= {LAND_COPIES{bank}};
        end
      end

      for (genvar c = 0; c < LAND_COPIES; c++) begin : part
        logic [31:0] bits;

        always_comb begin
          bits = '0;
          for (int b = 0; b < BANKS; b++) begin
            bits = bits | ({32{select[c*BANKS + b]}} & read_data[b*WORD + c*32 +: 32]);
          end
        end

        assign land_data[c*32 +: 32] = bits;
      end
    end else begin : single_landing
      assign land_data = read_data;
    end

    // Word store
    for (genvar k = 0; k < DEPTH; k++) begin : store
      for (genvar h = 0; h < HALVES; h++) begin : half
        localparam int LOW   = h * 64;
        localparam int WIDTH = WORD - LOW < 64 ? WORD - LOW : 64;
        localparam int PLACE = k * WORD + LOW;
        logic             gated_clk;
        logic [WIDTH-1:0] bits;

        dbf_clock_gate u_gate (
          .clk       (clk),
          .enable    (land && int'(land_slot) == k),
          .scan_en   (scan_en),
          .gated_clk (gated_clk)
        );

        always_ff @(posedge gated_clk) begin
          bits <= land_data[LOW +: WIDTH];
        end

        assign circle[PLACE +: WIDTH] = bits;
      end
    end

    // Column select, coarse chunk first and then the fine offset
    logic                       select_clk;
    logic [COPIES*COARSE-1:0]   coarse;
    logic [FINE-1:0]            fine;
    logic [CHUNK-1:0]           chunk;
    logic [COLUMN-1:0]          extracted;

    dbf_clock_gate u_select_gate (
      .clk       (clk),
      .enable    (select_load),
      .scan_en   (scan_en),
      .gated_clk (select_clk)
    );

    // The rows hold equal copies of the select, which synthesis must keep apart.
    (* keep *)
    always_ff @(posedge select_clk) begin
      coarse <= {COPIES{next_coarse}};
      fine <= next_fine;
    end

    always_comb begin
      chunk = '0;
      for (int i = 0; i < CHUNK; i++) begin
        for (int a = 0; a < COARSE; a++) begin
          chunk[i] = chunk[i] | (coarse[(i * COPIES / CHUNK) * COARSE + a] && circle[(PHASE + a * FINE * STEP + i) % CIRCLE]);
        end
      end
      extracted = '0;
      for (int b = 0; b < FINE; b++) begin
        extracted = extracted | ({COLUMN{fine[b]}} & chunk[b*STEP +: COLUMN]);
      end
    end

    if (TAIL != 0) begin : tail
      logic [TAIL_BITS-1:0] bits;
      logic                 last;     // copy of the last column flag for this row's select
      logic                 tail_next;

      // Only the last column reads the tail, and no pass ends before it, so the tail stays.
      assign tail_next = (pending[2] && pending_tail[2]) || tail_valid;

      (* keep *)
      always_ff @(posedge select_clk) begin
        last <= tail_flag.select_last;
      end

      always_ff @(posedge clk) begin
        if (pending[2] && pending_tail[2]) begin
          bits <= land_data[TAIL_BITS-1:0];
        end
      end

      assign row_column[r*COLUMN +: COLUMN] = last ? {bits, extracted[COLUMN-TAIL_BITS-1:0]} : extracted;
      assign ready_hold[r] = last_column ? held_next != '0 && tail_next : int'(held_next) >= (need_two[r / 8] ? 2 : 1);
      assign ready_step[r] = tail_flag.step_last ? stepped != '0 && tail_next : int'(stepped) >= (step_crosses ? 2 : 1);
    end else begin : whole
      assign row_column[r*COLUMN +: COLUMN] = extracted;
      assign ready_hold[r] = int'(held_next) >= (need_two[r / 8] ? 2 : 1);
      assign ready_step[r] = int'(stepped) >= (step_crosses ? 2 : 1);
    end
  end

  // COLUMN OUTPUT
  wire [ROWS*COLUMN-1:0] column_bits;

  for (genvar g = 0; g < GROUPS; g++) begin : output_group
    localparam int LOW   = g * 64;
    localparam int WIDTH = ROWS * COLUMN - LOW < 64 ? ROWS * COLUMN - LOW : 64;
    logic             gated_clk;
    logic [WIDTH-1:0] bits;

    dbf_clock_gate u_gate (
      .clk       (clk),
      .enable    (extract),
      .scan_en   (scan_en),
      .gated_clk (gated_clk)
    );

    always_ff @(posedge gated_clk) begin
      bits <= next_column[LOW +: WIDTH];
    end

    assign column_bits[LOW +: WIDTH] = bits;
  end

  assign column_data = column_bits;

endmodule
