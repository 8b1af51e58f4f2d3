DBF design review
=================

The plan was reviewed against the statement of work before any design work,
by working concrete cases through it. A second review of the plan added three
more cases, and a third, after the first full sign-off (R16), two more (the last
two rows). Each row gives the failing case as found,
its severity, the fix now in the specification, and the test or run that
covers it. Severity high is a missed target or a malfunction, medium a costly
change later, low a wrong figure in the plan.

.. list-table::
   :header-rows: 1
   :widths: 34 7 34 25

   * - failing case
     - sev.
     - fix
     - covered by
   * - Back-to-back 2160-line stripes with the input stopped for the 36-line
       drain give 1.967 luma a cycle, hidden by a figure counted inside one
       stripe.
     - high
     - The next stripe fills while the old one drains. Slots follow
       free-running counts, each stripe has its own parameter set, and the
       figure counts every cycle in which a pixel beat was offered.
     - bench run ``test=workload`` (three back-to-back stripes,
       ``FIGURE luma_per_cycle`` at least 2.0)
   * - Output line 4k started before the pyramid wrote block row k+8, and the
       last rows of a stripe were never written (H = 4 had none).
     - high
     - A pass starts only when its last block row is stored. Every line
       writes its block row as if the row's remaining lines repeated it, so
       the row is complete whenever the stripe ends.
     - bench runs ``test=short`` (H = 4, 8, 36) and ``test=odd`` (H = 5 and 1)
   * - The quarter luma window needed 34 reads before its first pair, so a
       line took 130 to 145 cycles and the input throttled.
     - high
     - Loaders take the next pass as soon as its rows are stored and fetch its
       first words during the current pass.
     - bench figure ``line_pass_max`` at most 128
   * - Output FIFO pointers behind a clock gate enabled by valid never saw
       reset after power-up.
     - high
     - Resets act through D, valid bits and control state are never gated,
       and the minimum reset is 8 cycles.
     - bench run ``test=reset``, the four-state Icarus run after reset
   * - The top of a stripe at RADIUS 9 fetched line 0 ten times, 236 accesses
       in one bank a line.
     - medium
     - Each distinct line is fetched once a pass, and clamped rows repeat the
       edge line's columns.
     - bench figure ``line_pass_max`` over the first and last lines of every
       stripe, SBY row-loader proofs
   * - H = 540 leaves a chroma block row of 2 lines that was never written.
     - medium
     - Every chroma line writes its block row with the missing lines repeated,
       and the last row is closed at the stripe end, also when the stripe
       ends on an odd line.
     - bench runs ``test=h540`` and ``test=short``
   * - RADIUS 6 with ``out_ready`` low let the input overwrite block rows still
       in a window.
     - medium
     - 20 luma and 10 chroma block row slots, and the store stops the input
       rather than write a slot that a pass still needs.
     - bench run ``test=backpressure,ready=stall``
   * - The bottom-up count gave 60,000 to 70,000 cells and 13,000 um2 against
       the planned 50,000, and SRAM hold would add thousands of buffers.
     - high
     - The first synthesis sets RADIUS and the outline, sized after the scan
       swap with a hold allowance. SRAM clocks run about 40 ps early.
     - first-synthesis record R01 in runs/
   * - A four-column wall at 165 x 223 um leaves the logic at 64 to 73% after
       growth.
     - high
     - Aspect about 1.05 and 8 um channels.
     - placement records R04 to R06 in runs/
   * - Only M6 crosses the macro wall westward, 670 to 800 nets a band against
       about 980 tracks.
     - medium
     - No M6 straps over the macros, one strap pair in 21.6 um in the channels
       for the supply (about 3% of the tracks), and the corridor kept as a
       routing channel.
     - floorplan record R02 and global-route record R10 in runs/ (no overflow);
       channel straps from run R13
   * - Chroma banks were given 82% where 5 rows and 20 writes make 86%.
     - low
     - Budget corrected.
     - SBY bank-controller proofs
   * - The statistics packet took no FIFO credit, so a stalled output lost or
       overwrote a beat at a stripe boundary.
     - high
     - The gather issues the statistics entry after the stripe's last pair and
       before the next stripe, and it takes two credits.
     - bench runs ``test=backpressure,ready=random,seed=1``,
       ``test=backpressure,ready=stall`` and
       ``test=sweep,ready=random,gaps=10,seed=4``
   * - A 2160-line stripe followed by 4-line stripes kept three parameter sets
       live, and six short stripes overfilled the chroma block rows.
     - high
     - The first beat of a stripe waits while two earlier stripes are still in
       the store, and the store never writes a slot still needed.
     - bench runs ``test=short`` and ``test=sweep`` (16 back-to-back 8-line
       stripes, also with random ``out_ready``)
   * - One word per row loader cannot refill 17 quarter rows within a line,
       and the select registers were not counted.
     - high
     - A ring of three words per row (two for the range rows). The size was
       recounted at the first synthesis, which set RADIUS to 6.
     - bench figure ``line_pass_max``, records R01 and R06 in runs/
   * - The router held 49 GB resident, plus 20 GB of swap made by hand, at 8
       threads. A machine without swap has about 44 GB. If the memory is per
       thread, at most five threads fit and routing takes 8/5 as long; if it
       is mostly shared, no thread count fits.
     - high
     - The router's peak memory is measured on one iteration at 2, 4 and 8
       threads, which splits shared from per-thread memory, and the thread
       count is pinned from it. If the shared part alone does not fit, routing
       stays as it is and the item is listed with its figures. The shared
       part did not fit (R17); it follows the clips the router holds at once,
       and clips of 14 global-route cells instead of 7 bring the peak to
       33.8 GB for the route and 34.2 GB for the ECO's routing at 8 threads,
       without swap.
     - router memory records R17, R28 and R29 in runs/
   * - A leaf that meets 60 ps of clock-pin slew only by its drive fails on a
       long leaf wire. Nine clock pins of about 0.6 fF each are far below a
       BUFx8's load, so the 122 ps came from the wire.
     - medium
     - Clock gates whose registers spread are split by location, leaf
       clusters are smaller, and every clock pin is read at TT with the global
       route's parasitics before detailed routing, then at sign-off.
     - clock screen in the global-route record R18 (10 pins over 60 ps), and
       the whole sign-off R21 of R18's layout before its ECO (10 pins,
       worst 65.1 ps, against 50 and 122.0 ps in R16). The ECO splits the
       leaves that remain over 60 ps at SS (record R22), and the sign-off R23
       of its GDS reads 0 pins over, worst 45.2 ps
