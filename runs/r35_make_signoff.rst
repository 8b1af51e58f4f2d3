R35: make signoff from a clean checkout, the release run
=========================================================

R35 is the second run of the whole chain in one invocation, and the first that passes: a fresh
clone of commit 2e1cfcb, ``build/`` a link to a new, empty folder, and ``make signoff`` started
once in the background (00:03:55 UTC) with nothing else on the machine. A sampler wrote the
machine's used memory and swap every 10 s beside it, and GNU time wrote each flow call's wall
time and peak resident memory to ``build/flow/stage_times.txt``. The run ended by itself at
04:03:39 UTC, after **3 h 59 min 44 s** (R33: 3 h 58 min 40 s).

Verdict: **SIGNOFF PASS** in both modes at every corner, 28 checks passed, and every one of the
project's own checks passed. The release bars, run next on the same GDS (R36, see Release
bars), gave SIGNOFF PASS too, 29 checks passed.

Commit 2e1cfcb differs from R33's 849e9fb in two places only: the ECO splits the clock leaves
before its repairs, and ``make signoff`` gives the scan shift the final netlist (both described
in the record "R33: one make signoff run from a clean checkout", section Causes and fixes).

Steps and stage times
---------------------

``build/signoff_steps.txt``:

.. code-block:: text

   start 2026-12-28T00:03:55Z
   formal 0
   formal done 2026-12-28T00:17:00Z
   flow_and_views 0
   flow_and_views done 2026-12-28T03:07:22Z
   scan_shift 0
   fourstate 0
   vt_mix 0
   views_check 0
   floorplan 0
   floorplan_bad_input 0
   own checks done 2026-12-28T03:20:06Z
   signoff 0
   signoff done 2026-12-28T04:03:39Z
   end 2026-12-28T04:03:39Z

Each stage sums its flow calls from ``build/flow/stage_times.txt``; memory is the largest peak
resident size among them (GiB).

.. list-table::
   :header-rows: 1
   :widths: 40 16 14 30

   * - stage
     - time
     - peak
     - R33
   * - synthesis
     - 6.3 min
     - 9.7
     - 6.1 min
   * - floorplan
     - 1.2 min
     - 1.6
     - 1.1 min
   * - placement and its report
     - 15.4 min
     - 4.1
     - 15.2 min
   * - clock tree, shift hold, two stage reports
     - 8.5 min
     - 3.1
     - 8.1 min
   * - global route, two stage reports
     - 34.3 min
     - 5.4
     - 36.9 min
   * - detailed routing, 14 threads
     - 49.7 min
     - 36.6
     - 50.5 min
   * - ECO: extraction, edits, four routing attempts, extraction
     - 58.8 min
     - 36.8
     - 59.0 min
   * - fill, final database, GDS
     - 1.8 min
     - 1.3
     - 1.8 min
   * - views, three sessions
     - 7.4 min
     - 3.5
     - 7.5 min
   * - sign-off at ``-j 8``, own checks beside it
     - 56.3 min
     - (machine: 46.8 GiB used, up to 7.1 GiB swap)
     - 52.2 min

The proofs ran beside the flow: ``make formal`` passed 27 of 27 in 13.1 min. The flow and views
were done after 3 h 3.5 min. The own checks took 12.7 min beside the sign-off, whose longest
check was ``routing`` (55.3 min).

Memory: the router peaked at 36.6 GiB and the ECO's routing at 36.8 GiB, with the machine at
37.4 GiB used and no swap during both. The machine's largest use, 46.8 GiB, came at 03:10,
when the sign-off's RTL synthesis and timing sessions ran with the scan shift's compilation
beside them; swap reached 7.1 GiB a minute later and the run went on.

Detailed routing and the ECO
----------------------------

Global route, detailed routing and the ECO repeated R33 and R34 exactly: the same router
markers after every step (48366, 10921, 497, 99, 9, 4, 4, 0), and the same ECO as R34 on R33's
routed database.

``eco.rpt``, in ``func``, from the ECO's own extraction of each database (ps):

.. list-table::
   :header-rows: 1

   * - figure
     - before
     - after
     - R33 after
   * - setup at the slow corner
     - -5.9
     - +6.5
     - +6.5
   * - hold at the slow corner
     - +4.2
     - +8.5
     - +9.4
   * - setup at the fast corner
     - +379.0
     - +365.9
     - +366.0
   * - hold at the fast corner
     - -11.6
     - **+7.0**
     - -0.1

Edits: three of the 11 clock leaves over 60 ps at SS split first (the eight SRAM clock leaves
have one sink each and were left), then 13 slew buffers, one cell to LVT for setup, and 329
hold buffers; 345 cells added and one resized, 654 nets changed, 309 of them routed before and
cleared. The routing of the edits stopped three times inside its first sweep with DRT-1231, on
the SE pins of three scan flops on scan-enable nets that the ECO had not changed
(``scan_enable_0_1485``, ``_286`` and ``_706``, as in R33 and R34). ``make eco`` cleared each
net and started again, which cost 27.4 min; the fourth attempt ended clean:

.. code-block:: text

   [INFO FLW-0974] route steps: step 0 {14 0 3 8 0 8 0.95 3 1}, 1107 markers, 381 s
   [INFO FLW-0974] route steps: step 1 {14 0 8 8 32 16 0.95 0 0}, 394 markers, 452 s
   [INFO FLW-0974] route steps: step 2 {14 -2 8 8 32 16 0.95 0 0}, 0 markers, 80 s

Sign-off
--------

``signoff run signoff/dbf.toml --record -j 8`` (signoff 1.6d):

.. code-block:: text

   PASS  slack        36 of 36 items passed, 1140 s
   PASS  electrical   13 of 13 items passed, 1132 s
   PASS  clocks       10 of 10 items passed, 2136 s
   PASS  ir           2 of 2 items passed, 2532 s
   PASS  routing      6 of 6 items passed, 3316 s
   PASS  drc          3 of 3 items passed, 1491 s
   PASS  lvs          7 of 7 items passed, 1298 s
   N/A   record       18 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS dbf: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Against R33 and against R23, the whole sign-off of the GDS made stage by stage (figures from
each run's ``report.json``):

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - figure
     - R23
     - R33
     - R35
   * - setup at SS, ``func`` (ps)
     - +4.9
     - +6.5
     - +6.5
   * - hold at FF, both modes (ps)
     - +1.1
     - **-0.105**
     - +7.0
   * - hold at TT, SS (ps)
     - +12.8, +11.9
     - +14.2, +9.4
     - +14.3, +8.5
   * - worst slew at SS (ps, limit 320)
     - 317.4
     - 316.5
     - 316.7
   * - clock-pin slew at TT (ps, limit 60)
     - 45.2
     - 44.7
     - 44.7
   * - port registers from the mean at SS (ps, limit 58.8)
     - 39.7
     - 40.6
     - 40.6
   * - static drop VDD, VSS
     - 1.53%, 1.17%
     - 1.53%, 1.17%
     - 1.53%, 1.17%
   * - power on the workload at TT (mW)
     - 63.08
     - 63.04
     - 63.04
   * - logic cells in the GDS
     - 143,291
     - 143,280
     - 143,332
   * - wire (m), vias
     - 1.572, 2,010,972
     - 1.566, 1,916,358
     - 1.566, 1,916,718
   * - router violations, DRC, LVS
     - 0, clean, clean
     - 0, clean, clean
     - 0, clean, clean

The worst hold path at FF is now ``u_line_store.packer_half[0].luma_bits[22]`` into the luma bank
1 write data register, +7.0 ps in both modes; R33's failing path into the chroma bank 1 read
data SI pin is no longer the worst. The worst slew is still at the D pin of
``u_chroma_bank0.read_data[49]``, 3.3 ps under the limit. ``runs/signoff.csv`` holds the 18
figures as this run wrote them.

Own checks
----------

All ran beside the sign-off on the run's final database and netlist, and all passed:

* Scan shift on ``6_final.v``: 40,003 scan flops traced, none off a chain; 8 of 8 chains pass
  (chains 0 to 2 of 5,001 flops, inverted; 3 to 7 of 5,000, not inverted).
* Four-state reset run on ``6_final.v``: ``in_ready``, ``out_valid`` and ``scan_out`` known,
  the two handshakes low in reset, ``in_ready`` rises after it.
* Vt mix of the synthesized netlist, the final database and the GDS: 0 SLVT, RVT 135,456 of
  143,332 logic cells (94.5%), LVT 7,876 (5.5%); 9,536 taps, 85,656 fills and 129,747 decaps
  counted apart. By unit, the highest LVT shares are ``u_blend`` (17.3%), ``u_requantizer``
  (16.5%) and ``u_gather.u_record`` (14.7%).
* Views read-back: 6 of 6 checks pass. The func model at SS agrees with the signed-off block to
  0.0 ps of optimism and 0.0 ps of pessimism at every port; ``out_valid``'s clock to output is
  846.7 ps late with 10 fF; 433 planar access points on the pins, none missing.
* Floorplan and scan check on ``6_final.odb``, and its bad input, which fails as it should.

Release bars
------------

R36 is ``make release`` (``signoff run signoff/dbf.toml --release -j 8``) in the same clone, on
R35's GDS, judged against the ``runs/signoff.csv`` that R35 wrote, with ``signoff/pending``
emptied as in the release commit and nothing else on the machine. It ran from 04:03:53 to
05:00:24 UTC (56 min 31 s); its longest check was again ``routing`` (55.1 min):

.. code-block:: text

   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS dbf: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Its figures line equals R35's.

Not checked
-----------

* The four long proofs of the pass sequencer ran in this run (``make formal``) but stay out of
  CI.
* The cause of the DRT-1231 stops was not looked for again; they repeat on the same three pins
  in every run from this routed database.
* No chip-level run has read the views.
