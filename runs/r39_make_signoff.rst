R39: make signoff of the reset-entry repair
===========================================

R39 lays out the RTL with the reset-entry repair (commit 91274f7) in a new run from the RTL, not
as an ECO of release 1.0. The repair clears the ``in_ready`` and ``out_valid`` flip-flops from
the reset synchroniser's output as well as from the unit's pipelined copy, so both ports are low
from the third edge after ``rst_n`` falls and no beat crosses a port at the edge at which the
unpacker or the output FIFO takes its reset. The release timing is unchanged: ``in_ready`` is
high from edge 4 after ``rst_n`` rises. The same commit makes the loaders' ``land_slot`` wrap a
compare-and-subtract, equal to release 1.0's modulo on every encoding (R37 had found the unused
encoding 3 differing).

Before the layout:

* Bench with the specification's reset test judged from the fourth edge after the fall: on the
  RTL before the repair, ``test=reset,seed=3`` fails ("in_ready 1 and out_valid 0 in cycle 4 of
  reset"), 11 of 12 runs pass; after it, 12 of 12 pass with ``luma_per_cycle`` 2.0000 and
  ``line_pass_max`` 113.
* Handshake proofs: the port reset leads the unit's reset by one edge, as at the top, and a new
  assertion in each proof says that the port is low whenever the unit's reset is high. Both
  proofs fail at once on the RTL before the repair (``unpacker_handshake.sv`` line 122 at step
  5, ``requantizer_handshake.sv`` line 132 at step 9) and pass after it, with their cover tasks.
* CI rehearsal of 91274f7 on a fresh clone with an empty HOME, beside this run's synthesis and
  placement: rc 0 in 19 min 36 s; coverage 100% of lines and branches, mutants 27 of 30 and 20
  of 20, 23 short proofs, the floorplan check and ``--early`` on the global placement.

The run
-------

``make signoff`` started once at 15:11:52 UTC in the project's checkout at commit 91274f7, with
``build/`` a link to a new, empty folder, on a machine of 15 cores and 47 GiB with no swap. The
CI rehearsal, the pass-period runs of R40 (two processes) and the layout picture ran beside it;
nothing else did. ``scripts/diag/sample_tree.py`` sampled the machine's memory and every process
over 50 MB every 5 s until ``make`` ended. Later commits of the session change documents, run
records and ``scripts/diag`` only.

Each stage sums its flow calls from ``build/flow/stage_times.txt``; memory is the largest peak
resident size among them (GiB).

.. list-table::
   :header-rows: 1
   :widths: 40 16 12 16 16

   * - stage
     - time
     - peak
     - R35
     - R37
   * - synthesis
     - 4.2 min
     - 1.0
     - 6.3 min
     - 8.2 min
   * - floorplan
     - 1.3 min
     - 1.6
     - 1.2 min
     - 1.5 min
   * - placement and its report
     - 18.9 min
     - 4.1
     - 15.4 min
     - 20.3 min
   * - clock tree, shift hold, two stage reports
     - 10.3 min
     - 3.0
     - 8.5 min
     - 11.3 min
   * - global route, two stage reports
     - 57.4 min
     - 5.2
     - 34.3 min
     - 65.7 min
   * - detailed routing, 14 threads
     - 66.4 min
     - 37.5
     - 49.7 min
     - 78.8 min
   * - ECO: extraction, edits, two routing attempts, extraction
     - 60.0 min (14.2 in the attempt stopped by DRT-1231)
     - 36.6
     - 58.8 min (27.4)
     - 78.7 min (39.1)
   * - fill, final database, GDS
     - 0.3 min
     - 0.9
     - 1.8 min
     - 2.3 min
   * - synthesis to GDS, wall clock
     - 3 h 42.0 min
     -
     - 2 h 56.0 min
     - 4 h 26.8 min

``make formal`` passed 27 of 27 beside the flow in 17.0 min.

Global route had no overflow on any layer, with setup and hold met at its own estimate (worst
negative slack 0) and 141,940 logic cells. Detailed routing reached zero markers in seven steps
(48905, 10397, 408, 77, 1, 1, 0). Synthesis gave 127,321 cells (release 1.0: 127,328).

The ECO, in ``func`` from its own extraction (ps):

.. list-table::
   :header-rows: 1

   * - figure
     - before
     - after
     - R35 after
   * - setup at the slow corner
     - +40.4
     - +39.2
     - +6.5
   * - hold at the slow corner
     - +11.2
     - +10.4
     - +8.5
   * - setup at the fast corner
     - +414.1
     - +414.0
     - +365.9
   * - hold at the fast corner
     - -0.5
     - **+3.8**
     - +7.0

Edits: two of the ten clock leaves over 60 ps at SS split first (the eight SRAM clock leaves
have one sink each and were left), six slew buffers and 181 hold buffers; 189 cells added, 369
nets changed, 180 of them routed before and cleared. The routing of the edits stopped once with
DRT-1231 on an SE pin of a scan flop (``scan_enable_0_994``, at a flop of the output FIFO), a
net that the ECO had not changed; ``make eco`` cleared it and the second attempt ended clean:

.. code-block:: text

   [INFO FLW-0974] route steps: step 0 {14 0 3 8 0 8 0.95 3 1}, 469 markers, 550 s
   [INFO FLW-0974] route steps: step 1 {14 0 8 8 32 16 0.95 0 0}, 167 markers, 596 s
   [INFO FLW-0974] route steps: step 2 {14 -2 8 8 32 16 0.95 0 0}, 6 markers, 105 s
   [INFO FLW-0974] route steps: step 3 {14 -4 8 8 32 16 0.95 0 0}, 0 markers, 4 s

Synthesis now takes 4.2 min and 1.0 GiB where R35 took 6.3 min and 9.7 GiB, since the loaders'
wraps no longer carry ``/`` and ``%`` (commit 2aa9015).

Sign-off
--------

The views took 18.0 min in four sessions, and the flow and views were done at 19:12:22. Then
``signoff run signoff/dbf.toml --record -j 6`` (signoff 1.6d) took 61.9 min:

.. code-block:: text

   FAIL  slack        34 of 36 items passed, 1623 s
           fail hold/func/FF: -0.002877 ns (at least 0), in_data[7] to u_unpacker.skid_beat[7]$_DFF_P_/D; 1 of 81892 endpoints miss, by 0.002877 ns in all
           fail hold/shift/FF: -0.002877 ns (at least 0), in_data[7] to u_unpacker.skid_beat[7]$_DFF_P_/D; 1 of 81892 endpoints miss, by 0.002877 ns in all
   SIGNOFF FAIL dbf (not signed off): 27 passed; failed: slack; not applicable: frozen, antenna, rebuilt, levels, faults, record

Every other check passed, ``rtl``, ``equiv``, ``routing``, ``drc`` and ``lvs`` among them.
Figures from its ``report.json``, against R35 (release 1.0):

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - figure
     - R39
     - R35
   * - setup at SS, ``func`` (ps)
     - +39.2
     - +6.5
   * - hold at FF, TT, SS (ps, both modes)
     - **-2.9**, +1.6, +4.9
     - +7.0, +14.3, +8.5
   * - clock-pin slew at TT (ps, limit 60)
     - 44.9
     - 44.7
   * - port registers from the mean (ps, limit 58.8)
     - 52.8
     - 40.6
   * - static IR drop, worst rail
     - 1.53% (10.7 mV)
     - 1.53%
   * - power on the workload at TT (mW)
     - 63.1
     - 63.0
   * - cells after synthesis, in the layout
     - 127,313; 142,132 placed
     - 127,320
   * - wire (m), vias
     - 1.552, 1,905,625
     - 1.566
   * - router violations, DRC
     - 0, 0
     - 0, 0
   * - mutants, control mutants, coverage
     - 27 of 30, 20 of 20, 100%
     - the same

The hold miss is an input port path at FF. The input delay counts from the mean clock arrival,
which the sign-off takes at a luma window register (301.7 ps), while the unpacker's skid register
sits on a gated branch that arrives at 346.3 ps, 44.6 ps later. With the minimum input delay of
0 and 56.0 ps through the port buffer, the path needs 58.9 ps. The ECO read +3.8 ps as its worst
hold at FF and did not repair this endpoint; why its estimate of this port path differs from the
sign-off's by 6.7 ps was not found in this run. A scripted ECO round on the routed database that
adds hold delay on that input (and checks its neighbours ``in_data[6]``, which follows in the
report) is the next step. Both items stand in ``signoff/pending``.

The own checks ran one at a time after the sign-off: ``scan_shift`` passed all eight chains
(5,000 or 5,001 flops each), and ``fourstate`` and ``vt_mix`` passed; the others are given in
``build/signoff_steps.txt`` and in the README.

Memory
------

The machine has no swap, so none was used. Largest use of the machine, from the sampler:

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - phase
     - peak used (MiB)
     - at
   * - whole run (detailed routing)
     - 39,173
     - 17:34:38
   * - sign-off phase at ``-j 6``
     - 30,142
     - 20:05:55
   * - own checks, one at a time
     - 5,979
     - 20:19:36

Largest checks of the sign-off (sums of their processes, MiB): ``routing`` 16,850, the sign-off's
own process 14,908, ``timing`` 11,599, ``activity`` 5,268, ``grid`` 4,484, ``gatesim`` 3,687;
``rtl`` 951. Own checks: ``scan_shift`` 5,158, ``views_check`` 1,903, ``fourstate`` 1,327,
``vt_mix`` 837. So the sign-off phase stays within 42 GiB with no swap on this machine, and its
verdict is the layout's own: every check ran to its end, and the one failed check is a real
miss that the reports show.

``runs/signoff.csv`` written by ``--record`` is not committed: it still holds R35's figures,
against which the release bars of release 1.0 are judged.
