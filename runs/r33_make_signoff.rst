R33: one ``make signoff`` run from a clean checkout
=====================================================

R33 is the first run of the whole chain in one invocation: a fresh clone of commit 849e9fb,
``build/`` a link to a new, empty folder, and ``make signoff`` started once in the background
(17:55:41 UTC) with nothing else heavy on the machine. A sampler wrote the machine's used memory
and swap every 10 s beside it, and GNU time wrote each flow call's wall time and peak resident
memory to ``build/flow/stage_times.txt``. The run ended by itself at 21:54:21 UTC, after
**3 h 58 min 40 s**, against the estimate of about 4 h 35 min.

Verdict: **not signed off**. The sign-off failed on one class, hold at FF, by 0.105 ps on one
endpoint, and one of the project's own checks, the scan shift, could not run as ``make signoff``
called it. Every other check of the sign-off and every other own check passed.

Steps and stage times
---------------------

``build/signoff_steps.txt``:

.. code-block:: text

   start 2026-12-27T17:55:41Z
   formal 0
   formal done 2026-12-27T18:08:35Z
   flow_and_views 0
   flow_and_views done 2026-12-27T21:02:10Z
   scan_shift 2
   fourstate 0
   vt_mix 0
   views_check 0
   floorplan 0
   floorplan_bad_input 0
   own checks done 2026-12-27T21:10:14Z
   signoff 1
   signoff done 2026-12-27T21:54:21Z
   end 2026-12-27T21:54:21Z

Each stage sums its flow calls from ``build/flow/stage_times.txt``; memory is the largest peak
resident size among them (GiB).

.. list-table::
   :header-rows: 1
   :widths: 34 16 14 36

   * - stage
     - time
     - peak
     - estimate before the run, source
   * - synthesis
     - 6.1 min
     - 9.7
     - 8 min, R18
   * - floorplan
     - 1.1 min
     - 1.6
     - with placement
   * - placement and its report
     - 15.2 min
     - 4.1
     - 21 min with the floorplan, R18
   * - clock tree, shift hold, two stage reports
     - 8.1 min
     - 3.1
     - 11 min, R18
   * - global route, two stage reports
     - 36.9 min
     - 5.4
     - 52 min, R18
   * - detailed routing, 14 threads
     - 50.5 min
     - 37.0
     - 55 min, R31
   * - ECO: extraction, edits, four routing attempts, extraction
     - 59.0 min
     - 36.4
     - about 38 min, R32
   * - fill, final database, GDS
     - 1.8 min
     - 1.3
     - 3 min
   * - views, three sessions
     - 7.5 min
     - 3.5
     - 13 min, R30
   * - sign-off at ``-j 8``, own checks beside it
     - 52.2 min
     - (machine: 46.5 GiB used, 2.8 GiB swap)
     - 73 min, R23

The proofs ran beside the flow: ``make formal`` passed 27 of 27 in 12.9 min; the longest were
the pass sequencer's ``quarter_radius6`` (597 s), ``luma_radius9`` (538 s), ``luma_radius6``
(396 s) and ``quarter_radius9`` (348 s). The flow and views were done after 3 h 6.5 min. The
own checks took 8 min beside the sign-off.

Memory: the router peaked at 37.0 GiB and the ECO's routing at 36.4 GiB, under the 42 GB
bound set for 14 threads, with no swap in use during routing. The machine's largest use,
46.5 GiB with up to 2.8 GiB of swap, came at 21:05 to 21:07, when the sign-off's RTL synthesis
(24.8 GiB resident) ran with its timing sessions and the own checks beside it.

Detailed routing
----------------

Global route gave the same figures as R18 (no overflow; setup met, hold -7.8 ps in ``func``
before the ECO). Detailed routing on clips of 14 at 14 threads gave the same markers after
every step as R31 and R28:

.. code-block:: text

   [INFO FLW-0974] route steps: step 0 {14 0 3 8 0 8 0.95 1 1}, 48366 markers, 1092 s
   [INFO FLW-0974] route steps: step 1 {14 -4 3 8 8 8 0.95 1 1}, 10921 markers, 997 s
   [INFO FLW-0974] route steps: step 2 {14 0 8 8 32 16 0.95 0 0}, 497 markers, 415 s
   [INFO FLW-0974] route steps: step 3 {14 -2 8 8 32 16 0.95 0 0}, 99 markers, 87 s
   [INFO FLW-0974] route steps: step 4 {14 -4 8 8 32 16 0.95 0 0}, 9 markers, 72 s
   [INFO FLW-0974] route steps: step 5 {14 -6 8 8 32 16 0.95 0 0}, 4 markers, 3 s
   [INFO FLW-0974] route steps: step 6 {14 -8 8 8 32 16 0.95 0 0}, 4 markers, 0 s
   [INFO FLW-0974] route steps: step 7 {14 -10 8 8 32 16 0.95 0 0}, 0 markers, 31 s
   [INFO ANT-0002] Found 0 net violations.

The ECO
-------

``eco.rpt``, in ``func``, from the ECO's own extraction of each database (ps):

.. list-table::
   :header-rows: 1

   * - figure
     - before
     - after
   * - setup at the slow corner
     - -5.9
     - +6.5
   * - hold at the slow corner
     - +4.2
     - +9.4
   * - setup at the fast corner
     - +379.0
     - +366.0
   * - hold at the fast corner
     - -11.6
     - **-0.1**

Edits: 13 slew buffers (``repair_design``, with ``scan_en`` free), one cell to LVT for setup,
277 hold buffers (326 endpoints under zero at FF before), and three of the 11 clock leaves over
60 ps at SS split (the eight SRAM clock leaves have one sink each and were left). 293 cells were
added and one resized; 559 nets changed, 266 of them routed before and cleared.

Routing of the edits: the first three attempts each stopped inside the first sweep with
DRT-1231 on a scan flop's SE pin, on scan-enable nets that the ECO had not changed, and
``make eco`` cleared that net and started again, as it is written to do:

.. code-block:: text

   [ERROR DRT-1231] Pin u_line_store.u_quarter_loader.row\[8\].coarse\[21\]$_DFF_P_/SE does not have access point
   [INFO FLW-0985] eco unblock: scan_enable_0_1485 cleared for ...
   [ERROR DRT-1231] Pin u_line_store.u_chroma_loader.row\[2\].store\[0\].half\[0\].bits\[34\]$_DFF_P_/SE does not have access point
   [INFO FLW-0985] eco unblock: scan_enable_0_286 cleared for ...
   [ERROR DRT-1231] Pin u_gather.u_chroma_quarter_window.u_stage.gen_group\[1\].group_q\[94\]$_DFF_P_/SE does not have access point
   [INFO FLW-0985] eco unblock: scan_enable_0_706 cleared for ...
   [INFO FLW-0974] route steps: step 0 {14 0 3 8 0 8 0.95 3 1}, 1048 markers, 392 s
   [INFO FLW-0974] route steps: step 1 {14 0 8 8 32 16 0.95 0 0}, 392 markers, 446 s
   [INFO FLW-0974] route steps: step 2 {14 -2 8 8 32 16 0.95 0 0}, 0 markers, 87 s

The three stopped attempts took 26.8 min of the ECO's 59 min (406, 500 and 700 s), which is
why the ECO took 21 min longer than estimated. Their cause is still not known (see the README).

Sign-off
--------

``signoff run signoff/dbf.toml --record -j 8``, 52 min:

.. code-block:: text

   FAIL  slack        34 of 36 items passed, 832 s
           fail hold/func/FF: -0.000105 ns (at least 0), u_line_store.u_chroma_pyramid.result_pair[1]$_DFFE_PP_/QN to u_line_store.u_bank_controller.u_chroma_bank1.read_data[42]$_DFF_P_/SI; 1 of 81886 endpoints miss, by 0.000105 ns in all
           fail hold/shift/FF: (the same endpoint)
   PASS  gatesim      24 of 24 items passed, 979 s
   PASS  lvs          7 of 7 items passed, 1016 s
   PASS  drc          3 of 3 items passed, 1469 s
   PASS  power        3 of 3 items passed, 1500 s
   PASS  mutants      2 of 2 items passed, 1513 s
   PASS  rtl          7 of 7 items passed, 1829 s
   PASS  clocks       10 of 10 items passed, 1906 s
   PASS  macros       11 of 11 items passed, 1906 s
   PASS  ir           2 of 2 items passed, 2202 s
   PASS  routing      6 of 6 items passed, 3071 s
   N/A   record       18 figures were written to runs/signoff.csv, not compared
   SIGNOFF FAIL dbf (not signed off): 27 passed; failed: slack; not applicable: frozen, antenna, rebuilt, levels, faults, record

Every other check passed (lock, size, structure, placement, design, grid, bench, coverage,
equiv, parasitics, electrical, corners, crossings, exceptions, constrained, sdc, goals).
``runs/signoff.csv`` is the file that this run's ``--record`` wrote.

Against R23
-----------

R23 is the sign-off of R22's GDS, which the same scripts made stage by stage with routing on
clips of 7.

.. list-table::
   :header-rows: 1

   * - figure
     - R23
     - R33
   * - setup at SS (func)
     - +4.9 ps
     - +6.5 ps, the same path (``u_gather.quarter_deficit_q[3]`` to the quarter loader's row 11)
   * - hold at FF (both modes)
     - +1.1 ps
     - **-0.105 ps**, 1 of 81,886 endpoints (chroma pyramid into chroma bank 1's read-data register, SI)
   * - hold at SS and TT
     - +11.9 ps, +12.8 ps
     - +9.4 ps, +14.2 ps
   * - slew at SS
     - 0 pins over, worst 317.4 ps of 320
     - 0 pins over, worst 316.5 ps (chroma bank 0's read data)
   * - clock-pin slew at TT
     - 0 of 40,003 over 60 ps, worst 45.2 ps
     - 0 over, worst 44.7 ps
   * - port-register skew at SS (limit 58.8 ps)
     - 39.7 ps
     - 40.6 ps
   * - static drop VDD, VSS
     - 1.53%, 1.17%
     - 1.53% (10.7 mV), 1.17% (8.18 mV)
   * - power at TT on the workload
     - 63.08 mW
     - 63.04 mW (leakage 1.07 mW)
   * - routing
     - 1.572 m, 2,010,972 vias, 0 violations
     - 1.566 m, 1,916,358 vias, 0 violations, 0 opens of 140,942 nets
   * - cells
     - 143,291 logic cells, 26,610 um2
     - 143,280 logic cells, 26,609 um2, 54.4% of the core
   * - Vt mix, final database
     - 94.5% RVT, 0 SLVT
     - 94.5% RVT (135,404), 5.5% LVT (7,876), 0 SLVT

Own checks
----------

.. code-block:: text

   scan_shift: trace: cannot read .../build/scan_shift/netlist.v: no model for DECAPx10_ASAP7_75t_L, ... FILLER_ASAP7_75t_R, ... TAPCELL_ASAP7_75t_R
   fourstate: 6 passed, 0 failed (in_ready, out_valid and scan_out known; in_ready low in reset, rises after)
   vt_mix: PASS no SLVT, RVT at least 30% of logic (synthesis netlist 88.3%, final database and GDS 94.5%)
   views_check: 6 passed, 0 failed; min and max models 0.0 ps from the signed-off block at every port (func SS and FF, shift SS)
   check_floorplan: PASS
   floorplan bad input: the check fails on the broken copy, as it should

The scan shift failed to run, not on the design: ``make signoff`` gave it the final database,
which the check writes out as a netlist with every filler, decap and tap cell in it, and those
have no model. Before this run the check had only been run on ``6_final.v`` (R23) and on
databases without fill. The same check, run by hand on this run's ``6_final.v`` after the run
ended, passed: all 8 chains (three of 5,001 flops, five of 5,000) shifted the pattern out, in
5.4 min. ``make signoff`` now gives it ``6_final.v``; this run's failure stands.

Cause of the hold miss
----------------------

The path launches from ``result_pair[1]``, whose clock comes through
``clkbuf_5_31_0_clk_regs``, one of the three clock nets that the ECO split. A short timing
session at FF with the flow's extraction of each database (``routed.odb`` with the ECO's
``before`` SPEF, and ``6_final.odb`` with ``6_final.spef``) gives:

.. list-table::
   :header-rows: 1

   * - figure
     - before the ECO
     - final
   * - launch clock at ``result_pair[1]/CLK``, early
     - 329.0 ps
     - 317.9 ps
   * - capture clock at ``read_data[42]/CLK``, early
     - 357.2 ps
     - 357.9 ps
   * - hold slack of the path
     - -1.4 ps
     - -0.105 ps

``clkbuf_5_31_0_clk_regs`` drove five loads (23.1 fF); after the split it drives two and its
copy drives three, and the leaf buffer behind the copy switches in 20.8 ps against 46.1 ps
before. The launch clock came 11.1 ps earlier. The ECO repaired hold first (its table ends at
+10.0 ps with the 10 ps margin, two hold buffers on this path) and split the leaves after, so
the repair never saw the earlier launch, and the margin was spent. R23's worst hold path
(+1.1 ps, ``result_pair[11]`` into chroma bank 0) launches through the same split net. The ECO
now splits the leaves before it repairs, so that setup and hold are repaired with the clock
arrivals that the split gives; R34 is that change on this run's routed database.

R34: the ECO with the leaves split first
----------------------------------------

R34 ran ``make eco`` of commit 2d1f3c8, whose ``flow/eco.tcl`` splits the clock leaves before
its repairs, on R33's routed database in R33's build folder, with the machine otherwise idle
after R33 had ended. It found the same 11 leaves over 60 ps and split the same three, then
repaired with the split clocks: 13 slew buffers, the same cell to LVT for setup, and 329 hold
buffers where R33 had 277 (370 endpoints under zero at FF before the hold repair, against 326),
whose table again ended at +10.0 ps. 345 cells were added and one resized; 654 nets changed,
309 of them routed before and cleared. Its routing stopped on the same three SE pins in the
same order as R33's, and the fourth attempt reached zero markers (1107, 394, 0). The ECO took
61.5 min (21.3 of them in the stopped attempts) with 36.5 GiB peak.

``eco.rpt``, ECO's own extraction, ``func`` (ps):

.. list-table::
   :header-rows: 1

   * - figure
     - before
     - R33 after
     - R34 after
   * - setup at the slow corner
     - -5.9
     - +6.5
     - +6.5
   * - hold at the slow corner
     - +4.2
     - +9.4
     - +8.5
   * - setup at the fast corner
     - +379.0
     - +366.0
     - +365.9
   * - hold at the fast corner
     - -11.6
     - -0.1
     - **+7.0**

In R33 this extraction gave the same hold at FF as the sign-off to 0.01 ps.

The ECO's database was then taken through ``make finish``, and three of the sign-off's checks
ran on that GDS alone (``signoff run signoff/dbf.toml --only slack,electrical,clocks``, its own
output folder; a partial run, so no sign-off):

.. code-block:: text

   PASS  electrical   13 of 13 items passed, 494 s
   PASS  slack        36 of 36 items passed, 497 s
   PASS  clocks       10 of 10 items passed, 826 s
   figures: period_ns=1.176 setup_slack_ns=0.006489 hold_slack_ns=0.006977
   SIGNOFF PARTIAL dbf (not signed off): 3 passed; not run: lock, design, ...

Hold is +7.0 ps at FF, +14.3 ps at TT and +8.5 ps at SS in both modes, setup +6.5 ps at SS,
the worst slew 316.7 ps at SS against 320 ps (from the check's timing reports), and the
worst clock-pin slew at TT 44.7 ps, as in R33. R34's
layout is not signed off: the other checks were not run on it, and the release needs the whole
chain again in one ``make signoff`` run from an empty folder.
