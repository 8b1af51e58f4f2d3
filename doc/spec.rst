DBF debanding filter specification
==================================

The DBF block removes banding from one decoded 10-bit 4:2:0 video path. Frames
arrive from DRAM as vertical stripes 256 luma pixels wide. The block filters
the centre 192 columns of each stripe and returns them on a second stream. The
SoC places two copies, one for the main picture and one for picture-in-picture.

The block is one flat hardened level named ``dbf`` in ASAP7, with RVT and LVT
cells only, clocked at 850 MHz (1.176 ns). It holds eight SRAM macros and the
sample, filter and requantizer logic around them.

This document is the reference for the RTL, for the bit-exact model in
``model/dbf_model.py`` and for the testbench. Port and register tables and the
outcome of every conflict on a port or a resource are in the interface notes
(DBF interface notes).

Design parameter
----------------

``RADIUS`` is the largest full-scale luma sample radius that the block
supports. It sets the size of the luma and chroma sample windows and is 6 to 9.
The chroma full-scale window radius is ``RADIUS_CHROMA = RADIUS / 2`` (rounded
down). The block is built at ``RADIUS`` 6 (see Size below).

Streams
-------

Both streams are valid/ready streams. A beat is transferred on a rising clock
edge at which valid and ready are both high. Once a sender raises valid it
holds the beat unchanged until it is taken.

Input beats
~~~~~~~~~~~

``in_type`` gives the kind of beat:

====== ================= =====================================================
value  kind              use
====== ================= =====================================================
0      pixel beat        two luma samples and, on even lines, one CbCr pair
1      parameter beat    writes one parameter register
2, 3   reserved          accepted and dropped, and reported as an error
====== ================= =====================================================

A pixel beat holds ``in_data[9:0]`` the even luma sample (column 2b),
``in_data[19:10]`` the odd luma sample (column 2b+1), ``in_data[29:20]`` Cb and
``in_data[39:30]`` Cr of chroma column b, where b is the beat's index in its
line (0 to 127). Chroma bits are used on even lines only and are ignored on odd
lines. Samples are unsigned.

A line is 128 pixel beats. A stripe is H lines (line 0 is the top), and H can
be any value from 1 to 4096, odd or even. The flags mark the first beat of a
stripe (``in_stripe_start``), the last beat of every line (``in_line_end``) and
the last beat of the stripe (``in_stripe_end``, together with ``in_line_end``).

The block counts beats itself, so a line always has exactly 128 beats. The flags
are checked against that count:

* ``in_stripe_start`` opens a stripe on a pixel beat at which no stripe is
  open. Set on a pixel beat of an open stripe it is ignored and the
  misplaced-start error is recorded.
* ``in_stripe_end`` closes the stripe only on beat 127 of a line. On another beat
  it is ignored and the line-flag error is recorded.
* ``in_line_end`` is expected on beat 127 and nowhere else. A mismatch records
  the line-flag error and changes nothing else.
* A pixel beat that arrives while no stripe is open is dropped and the
  misplaced-start error is recorded. Its other flags are ignored.
* A stripe that reaches 4096 lines without ``in_stripe_end`` is closed after its
  4096th line, and the forced-end error is recorded.

Flags on parameter and reserved beats are ignored and record no error.

Output beats
~~~~~~~~~~~~

An output line has 96 pixel beats. Output beat b of line y holds luma columns
32+2b and 33+2b and chroma column 16+b, in the same bit positions as the input.
Chroma bits are zero on odd lines. ``out_type`` is 0 on pixel beats and 2 on
the statistics beats. ``out_stripe_start`` marks beat 0 of line 0,
``out_line_end`` beat 95 of every line and ``out_stripe_end`` beat 95 of line
H-1. Statistics beats have every flag low.

The output carries the stripes in input order, each as its H lines followed by
its two statistics beats. Parameter and reserved beats produce no output.

Parameters
----------

A parameter beat writes one register of the pending set, chosen by
``in_data[39:36]``. Other addresses are ignored.

========= ============= ===== ======= ===================================================
address   bits          name  reset   meaning
========= ============= ===== ======= ===================================================
0         ``[9:0]``     TY    16      luma threshold
0         ``[19:10]``   TC    16      chroma threshold
0         ``[27:20]``   TB    12      band threshold on the block range
1         ``[3:0]``     RP    8       full-scale radius request
1         ``[8:4]``     S     16      blend strength in sixteenths
1         ``[31:16]``   SEED  0       dither and offset seed
========= ============= ===== ======= ===================================================

The pending set is copied into a stripe's own set when the stripe's first beat
enters the line store, so a parameter beat received inside a stripe takes
effect at the next stripe. Two stripe sets are held, so that a stripe can drain
while the next one fills. The values used are:

* radius ``r = min(max(RP, 1), RADIUS)``
* strength ``s = min(S, 16)``

Store and pyramid
-----------------

Every line is written to the line store as it arrives. While line y of a stripe
is written, the 4x4 block sums of the quarter-scale pyramid are built from the
same beats, so no line is read back for them.

Quarter-scale luma
~~~~~~~~~~~~~~~~~~

The stripe has QH = ceil(H/4) block rows of 64 blocks. Block (j, q) covers
columns 4j to 4j+3 and lines 4q to 4q+3. Where those lines pass the end of the
stripe, the stripe's last line is used in their place. With Y(x, y) the input
luma sample:

* mean ``M(j, q) = floor(sum / 16)`` over the 16 samples
* range ``G(j, q) = min(255, max - min)`` over the same samples

A block row is complete when its fourth line arrives, or when the stripe ends.

Quarter-scale chroma
~~~~~~~~~~~~~~~~~~~~

Chroma line c is taken from luma line 2c, so the stripe has CH = ceil(H/2)
chroma lines and CQH = ceil(CH/4) chroma block rows of 32 blocks. Each block is
4x4 chroma samples, with the last chroma line repeated as for luma. Its means
``MCB(j, q)`` and ``MCR(j, q)`` are formed as for luma.

Clamping
~~~~~~~~

Reads that fall above or below the stripe take its first or last line (or block
row). Columns never leave the stripe with the geometry below, so no column
clamp exists. In the formulas below ``Y(x, y)`` means the sample at line
``clamp(y, 0, H-1)``, ``C(k, c)`` the chroma sample at chroma line
``clamp(c, 0, CH-1)``, and the block terms clamp their row to ``0..QH-1`` or
``0..CQH-1``.

Filter
------

The output of line y is formed from pixel pairs. Pair k (0 to 95) covers luma
columns x0 = 32+2k and x1 = 33+2k, chroma column kc = 16+k, block column
j = x0 / 4 (integer division) and block row q = y / 4.

Offset generator
~~~~~~~~~~~~~~~~

A 64-bit xorshift generator gives the random values. At the start of each
output stripe (before its first pair) the state is loaded with::

    state = 0x9E3779B97F4A7C15 xor (SEED << 32)

For every pair, on every line, the state is stepped once and the new state R
is used by that pair::

    state = state xor (state << 13)
    state = state xor (state >> 7)
    state = state xor (state << 17)        (all modulo 2**64)

Fields of R (each an unsigned value):

=========== ============ =============================
bits        name         use
=========== ============ =============================
``[4:0]``   UX           luma full-scale x
``[9:5]``   UY           luma full-scale y
``[14:10]`` VX           luma quarter-scale x
``[19:15]`` VY           luma quarter-scale y
``[24:20]`` WX           chroma full-scale x
``[29:25]`` WY           chroma full-scale y
``[34:30]`` ZX           chroma quarter-scale x
``[39:35]`` ZY           chroma quarter-scale y
``[42:40]`` D0           dither of luma column x0
``[45:43]`` D1           dither of luma column x1
``[48:46]`` DB           dither of Cb
``[51:49]`` DR           dither of Cr
=========== ============ =============================

A field u is scaled to a radius n by ``scale(u, n) = floor(u * (2n+1) / 32) - n``,
which lies in ``-n..n``. A dither field d is used as ``d - 4``.

Band detector
~~~~~~~~~~~~~

A block is flat when ``G(j, q) <= TB``. For the pair's block (j, q), let F be
the number of flat blocks among the nine blocks (j-1..j+1, q-1..q+1), rows
clamped. A clamped row counts again each time it stands in. Then:

* mask ``m = 1`` when block (j, q) is flat and F >= 6, else 0
* pair radius ``rr = r`` when F = 9, else ``max(1, r / 2)``
* chroma radius ``rc = rr / 2`` (may be 0)

Offsets
~~~~~~~

A base vector (dx, dy) gives four offsets, the vector and its three quarter
turns: (dx, dy), (-dy, dx), (-dx, -dy), (dy, -dx). For the pair:

* luma full scale: ``dx = scale(UX, rr)``, ``dy = scale(UY, rr)``
* luma quarter scale: ``scale(VX, 8)``, ``scale(VY, 8)``, in blocks
* chroma full scale: ``scale(WX, rc)``, ``scale(WY, rc)``
* chroma quarter scale: ``scale(ZX, 3)``, ``scale(ZY, 3)``, in chroma blocks

Both luma columns of the pair use the same vectors. Cb and Cr share the
chroma vectors. Divisions in this section round down.

Luma samples and average
~~~~~~~~~~~~~~~~~~~~~~~~

For each luma column x of the pair, with centre ``p = Y(x, y)`` and offsets
(ox_i, oy_i) and (bx_i, by_i), i = 0..3:

* full-scale samples ``a_i = Y(x + ox_i, y + oy_i)``
* quarter-scale samples ``b_i = M(j + bx_i, q + by_i)``, the same for both columns
* ``full_ok`` when ``|a_i - p| <= TY`` for every i
* ``quarter_ok`` when ``|b_i - p| <= TY`` for every i

Each column compares with its own centre, so ``full_ok`` and ``quarter_ok``
can differ between the two columns of a pair, while m is the pair's.

The average is kept in eighths:

* ``avg8 = 8p`` when m = 0 or full_ok is false
* ``avg8 = sum(a) + sum(b)`` when m = 1, full_ok and quarter_ok
* ``avg8 = 2 sum(a)`` otherwise

Chroma samples and average
~~~~~~~~~~~~~~~~~~~~~~~~~~

Chroma is filtered on even lines only, at chroma line c = y/2 and column kc.
Cb and Cr are filtered separately with the chroma offsets, the pair's mask m
and the threshold TC in place of TY. With (ox_i, oy_i) the rotations of the
chroma full-scale vector and (bx_i, by_i) those of the chroma quarter-scale
vector, the full-scale samples are ``C(kc + ox_i, c + oy_i)`` and the
quarter-scale samples ``MCB`` or ``MCR`` at ``(kc/4 + bx_i, c/4 + by_i)``. The
average follows the luma rules.

Blend
~~~~~

Each filtered value is blended with its centre and kept in 10.4 fixed point::

    v16 = 16p + floor(s * (avg8 - 8p) / 8)

The division rounds toward minus infinity (an arithmetic shift). v16 lies in
0..16368.

Requantizer
~~~~~~~~~~~

Each component (luma, Cb, Cr) is reduced to 10 bits along the line, left to
right, with error feedback from each sample to the next. The error e is 0 at
the first sample of each line. For each sample, with dither d in -4..3::

    t   = v16 + e
    qv  = floor((t + 8 + d) / 16)
    e   = t - 16 qv                        (passed to the next sample)
    out = clamp(qv, 0, 1023)

The error is taken from the unclamped qv and lies in -11..11. Luma is one
chain of 192 samples a line, x0 then x1 of each pair, so the two luma columns
of a pair are chained within one cycle. Cb and Cr are chains of 96 samples,
one step a pair, on even lines.

Statistics packet
-----------------

After the last pixel beat of each output stripe the block sends two beats with
``out_type = 2``:

====== ============== ======================================================
beat   bits           field
====== ============== ======================================================
0      ``[19:0]``     luma samples of the stripe with m = 1
0      ``[39:20]``    luma samples of the stripe whose output differs from p
1      ``[12:0]``     H, the stripe's line count
1      ``[16]``       line-flag error
1      ``[17]``       forced-end error
1      ``[18]``       reserved-type error
1      ``[19]``       misplaced-start error
1      other          zero
====== ============== ======================================================

The counts cover at most 786,432 samples and never wrap. An error is reported
in the packet of the stripe during whose input it was seen. An error seen
between two stripes is reported with the next stripe.

Reset
-----

``rst_n`` is asynchronous from outside. It is synchronised by two flip-flops and
then pipelined by one more to the control registers, so the block enters and
leaves reset on clock edges and the clock must run during reset. The minimum
reset is 8 cycles of ``clk`` with ``rst_n`` low. Reset clears the whole block:
the pending and stripe parameter sets return to their reset values, the store
is empty, no stripe is open, the output FIFO is empty and every beat in flight
is lost.

While the block is in reset ``in_ready`` and ``out_valid`` are low. Their two
port flip-flops are cleared by the synchroniser's output as well as by the
pipelined reset, so they fall one edge before the units enter reset and no
beat crosses a port at the edge at which its unit takes the reset. ``in_ready``
rises at the fourth clock edge after ``rst_n`` rises (the interface notes
count the edges). Datapath registers
(sample windows, SRAM contents, pipeline data) are not reset. Every valid bit
and state register is reset. A few control registers of the row loaders (select
copies, the tail flag, the landing select, line slot and bank, and the pass
bounds) are not: each is loaded during reset or before its first use, so no
output is affected by the power-up contents of any register. The four-state
reset run checks this at the ports.

Throughput
----------

Input runs at one beat a cycle, across stripe boundaries too, while the output
keeps up. Output line y needs input lines up to ``y + RADIUS`` and the luma block
rows up to ``q + 8``, whose last line is ``4q + 35``. An even line also needs
chroma lines up to ``y/2 + RADIUS_CHROMA`` and chroma block rows up to
``y/8 + 3``. The line starts once those rows are stored or, near the end of a
stripe, once the stripe has ended and all its rows are stored. At the end of a
stripe the old stripe drains its last lines while the next stripe fills.

A 3840x2160 frame is 20 stripes of 2160 lines, so it takes
20 x 2160 x 128 = 5,529,600 cycles, 6.5 ms at 850 MHz, or 154 frames a second
against the required 120. The figure ``luma_per_cycle`` is twice the accepted
pixel beats over the cycles in which a pixel beat was offered, and must be at
least 2.0 on back-to-back stripes of 48 lines or more with ``out_ready`` held
high.

The input is stopped (``in_ready`` low) only during reset and when the input
skid buffer is full. The buffer fills only while the line store holds beats
off, which it does in these cases:

* at the first beat of a line, when there is no free slot for the line, its
  chroma line or a block row that it opens
* at the first beat of a stripe while two earlier stripes are still in the
  store, so that two parameter sets are enough
* for one cycle after the beat that completes a line word was expected and
  did not come (see Bank controller)

Units
-----

.. list-table::
   :header-rows: 1
   :widths: 32 68

   * - unit
     - job
   * - ``dbf_unpacker``
     - skid buffer, beat counting and flag checks, parameter registers
   * - ``dbf_line_store``
     - write packing, the luma and chroma pyramids (``dbf_luma_pyramid``,
       ``dbf_chroma_pyramid``), the pass sequencer (``dbf_pass_sequencer``),
       five row loaders (``dbf_stream_loader``) and the bank controller
   * - ``dbf_bank_controller``
     - the eight SRAMs, with a registered choice of one request a cycle for
       each macro
   * - ``dbf_band_detector``
     - mask and pair radius from the block ranges
   * - ``dbf_gather``
     - sample windows, offset generator, two-stage offset select, issue and
       credit
   * - ``dbf_blend``
     - threshold compare, average, blend
   * - ``dbf_requantizer``
     - error feedback, dither, output beats, statistics, output FIFO
   * - ``dbf_sram_256x128``, ``dbf_sram_256x64``
     - macro wrappers with registered inputs and outputs
   * - ``dbf_clock_gate``
     - ICGx1_ASAP7_75t_R, test enable on ``scan_en``
   * - ``dbf_reset_sync``
     - two-flop reset synchroniser

Memories
~~~~~~~~

Lines, chroma lines and block rows are numbered by free-running counts that
run on across stripes, so a stripe can start in any slot. A line of 256 samples
packs into exactly 20 words of 128 bits: sample i sits at bits ``10i+9..10i``
of the line's 2560-bit vector, and word w holds bits ``128w+127..128w``.
Chroma packs pair i (Cb low, Cr high) the same way in 20-bit steps.

.. list-table::
   :header-rows: 1
   :widths: 20 17 51 12

   * - instance
     - macro
     - contents
     - words used
   * - ``u_luma_bank0..3``
     - fakeram_256x128
     - line L in bank L mod 4, slot (L/4) mod 12, word slot*20+w
     - 240
   * - ``u_chroma_bank0..1``
     - fakeram_256x128
     - chroma line C in bank C mod 2, slot (C/2) mod 12, word slot*20+w
     - 240
   * - ``u_quarter_luma``
     - fakeram_256x128
     - block row Q in slot Q mod 20, word slot*9+w: 5 words of means, 4 of
       ranges
     - 180
   * - ``u_quarter_chroma``
     - fakeram_256x64
     - chroma block row P in slot P mod 10, word slot*10+w: 10 words of CbCr
     - 100

Block row words: mean j at bits ``10j+9..10j`` of the 640-bit row (words 0 to
4), range j at bits ``8j+7..8j`` of the 512-bit row (words 5 to 8). Chroma
block row: Cb mean at bits ``20j+9..20j``, Cr at ``20j+19..20j+10`` of the
640-bit row, ten 64-bit words.

The macros have no write mask, so writes are whole words.

Pyramids
~~~~~~~~

The luma pyramid takes each beat as it enters the line store. Two beats give
the sum, minimum and maximum of one block's four samples on the current line,
and one register a block column (64 of 34 bits) collects them over the lines
of the block row so far.

Every line writes its whole block row, with the values that the row would
have if its remaining lines repeated the current one. With S the sum of the
row's earlier lines, L the sum of the current line and p the line's place in
the row (0 to 3), the mean written is ``floor((S + (4-p) L) / 16)``. The range
is taken over the lines so far. The stored row is therefore right whenever
the stripe ends, and a short row at the end of a stripe needs no step of its
own. Each line writes the 9 words of its row, and each write is announced to
the bank controller a cycle ahead.

The chroma pyramid works the same way on even lines, with 32 block columns of
Cb and Cr sums, and writes the 10 words of its chroma block row on every even
line.

A block row counts as written once the words of its fourth line, or of the
stripe's last line, are written. When H is even the last chroma line is line
H-2, so the last chroma block row is closed when the stripe ends on line H-1.

Pass sequencer
~~~~~~~~~~~~~~

The pass sequencer keeps a table of two stripes. An entry holds the stripe's
parameter set, the counts at which its lines, chroma lines, block rows and
chroma block rows start, how many of each are written, and, once the stripe
has ended, H and its error flags. Input events reach the sequencer a cycle
after the beat that caused them.

The passes y = 0 to H-1 of the oldest stripe are formed in turn. The table
entry of the pass is registered first, and the pass is formed from those
registers in the next cycle, so nothing is offered in the cycle after the
sequencer moves to a new pass. Each loader is offered the pass as soon as its
own rows are written, so that it fetches ahead. With q = y/4 and c = y/2:

.. list-table::
   :header-rows: 1
   :widths: 24 46 30

   * - stream
     - offered to its loader once written
     - row that then waits
   * - luma
     - lines up to ``y + RADIUS``
     - none
   * - quarter luma
     - block rows up to ``q + 7``, and the first line of row ``q + 8``
     - row ``q + 8``
   * - range
     - block rows up to ``q + 1``
     - none
   * - chroma (even y)
     - chroma lines up to ``c + RADIUS_CHROMA``
     - none
   * - quarter chroma (even y)
     - chroma block rows up to ``c/4 + 2``, and the first chroma line of row
       ``c/4 + 3``
     - row ``c/4 + 3``

The waiting row of a quarter window switches to the pass only once its block
row is written. After the stripe has ended, the luma and chroma streams are
offered once all the stripe's lines or chroma lines are written, the range
stream once all its block rows are, and the quarter streams once all but the
last block row are, which then waits. Rows past the end of a stripe are
clamped only after the stripe has ended, so a pass that reaches past the last
line waits for the end. The pass descriptor goes to the gather once every row
of the pass is written.

A loader gives up the slots of the rows before the first row of each pass it
takes. A memory has a free slot when fewer rows than it has slots lie between
its oldest release point and its allocation count. Block rows are read by two
loaders (quarter and range), and the one further behind counts. Counts run
modulo twice the slot count, so that a full memory differs from an empty one.
The oldest stripe leaves the table when the gather takes the first pass of
the next stripe, because only then is it done with the older parameter set.

Capacity
~~~~~~~~

Output line y needs lines y-RADIUS to y+RADIUS while the input runs up to line
y+36, so 48 luma slots leave a lead of 47-RADIUS lines. Chroma needs
RADIUS_CHROMA+19 of 24 chroma slots. The lead over the oldest block row in a
window is at most 19 rows at ``RADIUS`` 6, plus one for the stripe boundary,
so 20 block rows are kept. Chroma needs 9 of 10. The line store never writes a
slot that a pass still needs, and stops the input instead.

Row loaders
~~~~~~~~~~~

Each column stream has its own loader, and each row of a loader's window has
its own word store in flip-flops, a ring of three words (two for the range
rows). A row fetches the words of its line that hold the stream's columns, in
order, and they land in consecutive places of the ring, carrying on from the
last word of the previous pass. Every row stores a pass from the same place,
so one read position serves all rows. The position moves on by one column for
each column read out, and after the last column of a pass it jumps to the
first column of the next pass. Each row picks its column out of the ring in
two steps, a coarse chunk and then the fine offset, with its own registered
copy of the select.

Row 0 and the last row fetch the edge lines of the window, and the rows
between fetch consecutive lines, so each distinct line is fetched once a pass.
Rows clamped at the top or bottom of a stripe fetch nothing and repeat the
column of row 0 or of the last row.

A row asks for its next word while it holds or awaits fewer words than its
ring has places, and the request is urgent while it holds at most one. All
rows of a loader cross a word boundary in the same cycle, so up to four rows
and a write meet on one luma bank at once at ``RADIUS`` 6 (five at ``RADIUS``
9), and all 17 quarter rows meet on the quarter luma memory. Three words a row
cover that wait on top of the read latency, and two do not.

A loader holds at most two passes, the one read out as columns and the next,
which it fetches meanwhile. It prepares an offer in two cycles (the rows'
lines, then their slots and banks), and each row switches to the new pass once
every word of its older pass is granted. A row that fetches nothing of the
pass it switched to last waits until it holds no word before it switches,
because the new pass lands a whole pass further on in the ring and would
overwrite the words still held. The loader takes the offer once every row has
switched.

When only the last column of a pass reaches into the pass's last word, that
word's bits go to a tail register of the row instead of the ring, so the first
words of the next pass can be fetched before the pass ends. This applies to
the luma loader at ``RADIUS`` 7 and 8 and the chroma loader at ``RADIUS`` 8
and 9, and to no loader at ``RADIUS`` 6.

The words a row reads per pass follow from the stream's first column bit and
its column count. For luma at ``RADIUS`` 6 the columns start at bit
10 x (32 - 6) = 260 and end at bit 260 + 20 x 102 - 1 = 2299, which are words 2
to 17 of the line, 16 words. The ring holds rows x places x word width
flip-flops. The rest of a loader is its column register (rows x column width),
the select copies (32 a row, 12 for range rows and 16 for quarter chroma
rows), the landing select of the banked loaders (16 a row for luma, 8 for
chroma) and about 30 to 40 flip-flops of control a row. At ``RADIUS`` 6:

.. list-table::
   :header-rows: 1
   :widths: 20 10 14 26 14 16

   * - loader
     - rows
     - ring
     - words a row per pass
     - ring flip-flops
     - all flip-flops
   * - luma
     - 13
     - 3 x 128
     - 16 (words 2 to 17)
     - 4,992
     - about 6,350
   * - quarter luma
     - 17
     - 3 x 128
     - 5 (words 0 to 4)
     - 6,528
     - about 7,730
   * - range
     - 3
     - 2 x 128
     - 4 (words 5 to 8)
     - 768
     - about 950
   * - chroma
     - 7
     - 3 x 128
     - 16 (words 2 to 17)
     - 2,688
     - about 3,370
   * - quarter chroma
     - 7
     - 3 x 64
     - 10 (words 0 to 9)
     - 1,344
     - about 1,820
   * - all five
     - 47
     -
     -
     - 16,320
     - about 20,200

Bank controller
~~~~~~~~~~~~~~~

Each macro takes one request a cycle. The bank controller chooses it from the
requests of the cycle and holds the choice in a register ahead of the macro
wrapper's own input register. A line or block row write is announced a cycle
ahead and always wins, so no read is chosen for that cycle. Among the reads,
urgent rows go first and then the others, each group in row order. On the
quarter luma memory the range rows go ahead of the quarter rows within each
group. A row sees its grant in the cycle after its request and its word three
cycles after the grant. This latency is fixed, so the macros' read valid is
not used, and each row counts its own grants.

The line store announces a line word write whenever it is ready for the beat
that would complete the word, whether or not that beat comes. When the beat
does not come, the line store drops its ready for one cycle, so that the bank
can serve reads while the input is idle.

Bank budget
~~~~~~~~~~~

A line period is 128 cycles. Each distinct line is fetched once a pass, and
consecutive lines sit in consecutive banks, so a luma bank serves at most a
quarter of the window rows (rounded up) and a chroma bank half of them.
Accesses per macro and line period:

.. list-table::
   :header-rows: 1
   :widths: 28 36 36

   * - memory
     - ``RADIUS`` 6
     - ``RADIUS`` 9
   * - luma bank
     - 4 of 13 rows x 16 words + 20 writes = 84
     - 5 of 19 rows x 18 words + 20 writes = 110
   * - chroma bank, even lines
     - 4 of 7 rows x 16 words + 20 writes = 84
     - 5 of 9 rows x 18 words + 20 writes = 110
   * - quarter luma
     - 17 rows x 5 + 3 range rows x 4 + 9 writes = 106
     - 106
   * - quarter chroma, even lines
     - 7 rows x 10 + 10 writes = 80
     - 80

A loader takes the next pass as soon as its own rows are stored and fetches its
first words while the current pass is still issued, so for every memory the
reads needed before the first pair plus the 96 issue cycles fit within 128.
With every row of a pass stored and ``out_ready`` high, a pass inside a stripe
takes 113 cycles at ``RADIUS`` 6, set by the 17-column prefill of the quarter
luma window, up to 114 at 7 and up to 116 at 8 and 9. A stripe turn, from the
first beat of a stripe's last line to the first beat of the next stripe's line
0, takes 114 cycles at every ``RADIUS`` from 6 to 9, because the statistics
entry is issued between the two passes. Every pass fits within the 128-cycle
line period, so ``luma_per_cycle`` stays 2.0 (run R40).

Unit interfaces
~~~~~~~~~~~~~~~

The line store feeds the gather with one pass at a time. A pass descriptor
gives the line y, whether it is the stripe's first and last line, the stripe's
parameter set and, on the last line, H and the stripe's error flags. Five
column streams then run, each a valid/take handshake that moves one column of
every window row at once, in column order:

.. list-table::
   :header-rows: 1
   :widths: 20 24 22 20 14

   * - stream
     - rows
     - column width
     - columns
     - per pass
   * - luma
     - y-RADIUS .. y+RADIUS
     - two samples
     - 32-RADIUS ..
     - 96+RADIUS
   * - quarter luma
     - q-8 .. q+8
     - one mean
     - 0 .. 63
     - 64
   * - range
     - q-1 .. q+1
     - one range
     - 7 .. 56
     - 50
   * - chroma (even y)
     - c-RC .. c+RC
     - one CbCr pair
     - 16-RC ..
     - 96+2 RC
   * - quarter chroma (even y)
     - c/4-3 .. c/4+3
     - one CbCr mean pair
     - 1 .. 30
     - 30

RC stands for ``RADIUS_CHROMA``. A luma column is two adjacent samples, from
columns 32-RADIUS and 33-RADIUS up to 222+RADIUS and 223+RADIUS, so it starts
on an odd column when ``RADIUS`` is odd. The gather issues pair k once every window
holds the columns that pair k needs and the output FIFO has credit. It issues
the statistics entry of a stripe after that stripe's last pair and before any
pair of the next stripe. The FIFO holds 16 beats. A pair takes one credit and
the statistics entry two, and each beat that leaves the FIFO returns one.

Size
----

The plan counted about 18,500 flip-flops and 60,000 to 70,000 cells at
``RADIUS`` 8. The first synthesis of the full RTL at ``RADIUS`` 8 gave 187,164
cells, 42,382 flip-flops and 644 clock gates (26,717 um2 of standard cells).
The row loaders of the line store held 20,000 of the flip-flops, because
every row keeps its own words in flip-flops to cover the bank latency. The sample
windows and select stages of the gather held 13,000.

``RADIUS`` changes only the luma and chroma full-scale windows and their
loaders, so no value from 6 to 9 brings the block near 50,000 cells. We build
at ``RADIUS`` 6, the value nearest the planned size, and take the size of the
loaders as the first place to save area. Counted from the RTL, the five
loaders hold about 20,200 flip-flops at ``RADIUS`` 6, 16,320 of them in the
word rings (see Row loaders). The outline follows the synthesized size (see
Floorplan).

The planned size is therefore 128,000 cells, corrected from the first synthesis
of the frozen RTL: 127,320 cells with 40,003 flip-flops after the later
synthesis runs (R14 onwards), 141,651 logic cells once placed, repaired and
routed (R15). The statement of work's figure of about 50,000 standard cells was
an estimate that this microarchitecture does not reach: ``RADIUS`` moves only
the luma full-scale window, and the row queues of the loaders and the sample
windows of the gather hold the same pixels twice. Merging the row queues into
the windows is area recovery for a later release, not for this one. The die
area is held to the frozen outline, at most 71,104 um2.

RTL freeze
----------

The RTL is frozen with ``RADIUS`` 6. Its synthesis gives 127,694 cells and
40,050 flip-flops. The outline is fixed at a die of 259.20 x 274.32 um with a
core of 254.88 x 270.00 um, 2.16 um inside each edge, which is what the
floorplan script derived from that netlist at 53% starting utilisation. From
here an RTL change needs a reason from a report, a review or a failing test.

One change has been made since. The sign-off's RTL comparison paired 564
registers of the line store's loaders with the wrong RTL bits, because
synthesis removed a constant bit of the two-place pass arrays and renumbered
the rest. The loaders now hold the two places in named registers. Synthesis
then gives 127,328 cells and 40,003 flip-flops, and the outline is unchanged.

Pipeline and timing
-------------------

The period is 1176 ps at SS, 0.63 V, 100 C. After 35 ps of setup uncertainty
and a 5% late derate about 1085 ps remain for logic and wire.

* SRAM inputs and outputs are registered beside the macro, and the bank
  controller registers its choice of request ahead of them. The macros have
  only a typical view (218 ps clock to output, 50 ps setup and hold), derated
  by 10%.
* Offset select is two stages, rows first and then columns. Decoded selects
  are registered and copied, so that no select drives more than about 32 loads.
* No stall spreads through the pipeline. Issue is decided from registered
  window and credit state, and every later stage moves with its valid bit.
* ``in_ready`` and ``out_valid`` come straight from flip-flops. ``in_valid`` and
  ``out_ready`` land in skid registers.
* The requantizer closes its error loop for two luma samples in one cycle.

Port budgets count from the mean clock arrival at the registers:

======================================================= ========= =========
ports                                                   direction delay
======================================================= ========= =========
``in_data``, ``in_type``, input flags, ``in_valid``     input     470 ps
``in_ready``                                            output    590 ps
``out_data``, ``out_type``, output flags, ``out_valid`` output    530 ps
``out_ready``                                           input     470 ps
======================================================= ========= =========

Inputs are driven by BUFx4_ASAP7_75t_R and outputs load 10 fF. Hold is checked
at FF, 0.77 V, 0 C with 8 ps of uncertainty.

Clocking and test
-----------------

There is one clock port, ``clk``. Mode ``func`` times it as ``core_clk``
(1.176 ns) and mode ``shift`` as ``scan_clk`` (10 ns). The two never run
together, so no clock mux or clock groups exist.

* ``scan_en`` is 0 in ``func`` and 1 in ``shift``. It also drives the test
  enable of every clock gate, so that all flip-flops shift.
* Every flip-flop is a scan flip-flop, in 8 chains from ``scan_in[i]`` to
  ``scan_out[i]``, balanced within one flip-flop. Chains are stitched by
  location after placement. Once the clock tree is built, each chain keeps
  its flip-flops but visits them one leaf clock net at a time, so that few
  links see clock skew and shift-mode hold needs few buffers. SDFH has only
  an inverted output, so chains invert. No chain ends on the reset
  synchroniser's first stage. Each ``scan_out`` pin has a buffer of its own,
  added at stitching, since the flow buffers ports while the pins are still
  tied low.
* The order of the flip-flops in a chain is therefore a result of the
  layout. The scan shift check reads it from the final netlist.
* Clock gates take register groups of 16 to 64 flip-flops in most places.
  Some row loader groups are smaller (12 flip-flops for a range row's select
  copies, 4 to 12 for the last column-output group).
* The clock tree uses RVT buffers and is routed on M4 to M7. Its ungated
  trunk, down to the nets that feed leaf buffers and clock gates, has double
  spacing on M5 and M6 at the layers' own width. It is not drawn wider:
  double width (0.048 and 0.064 um) is in neither layer's width table and
  the DRC deck rejects it (run R12). At the next listed width (0.12 um on M5,
  0.16 um on M6) the router needs many repair passes to keep the wires
  rectangular, and the deck still rejects the single-cut vias that it puts
  inside them, since a cut must span the wire it lands on (run R13).
  The plan held the whole tree to M5 and M6.
  With the tree builder's own double-spacing rule on every branch root, the
  64 overlapping gated branches of the luma pyramid's register file did not
  route globally on M5 and M6, M4 to M7 or M2 to M7, so the builder's rules
  are removed and the wider layer range is kept. Each SRAM clock pin has a buffer of
  its own, fed from a branch of the ungated tree that arrives about 40 ps
  ahead of the registers' mean latency. Port registers must lie within
  58.8 ps (5% of the period) of the mean arrival at every corner.

Floorplan
---------

The outline is sized from the scan-swapped netlist at 53% starting
utilisation, with an allowance for hold buffers, and has an aspect between 1:1
and 1.4:1 with the long side west. Both streams enter on the west edge (M4),
input group in the south half and output group in the north half, LSB first,
in port order from south to north. Clock, reset and scan pins are on the south
edge (M5).

The eight macros form a wall on the east side in four columns, one macro of
each column flush with the north edge and one with the south edge, which leaves
a corridor in the middle. From west to east: luma banks 0 and 1, luma banks 2
and 3, chroma banks, quarter memories. Macro pins face west toward the logic.
Channels of about 8 um between columns hold the port registers of each macro.
The logic lies west of the wall in data order from south to north.

Signals use M2 to M7. Rails are on M1 and M2, straps on M5, M6 and M7, and the
block's supply pins on M8 and M9. No M6 strap runs over a macro, so M6
carries the signals that cross the wall westward. The channels between macro
columns keep one M6 strap pair in every 21.6 um, which joins their M5 straps
to the M7 straps above. Without them the channels' rows reached the grid only
along M5 to the corridor, and the static drop at a channel's far end was
15%. The pairs take about 3% of the M6 tracks across the wall.
