R37: the sign-off phase within the machine's memory
====================================================

R35's ``make signoff`` passed with swap: during its sign-off phase the machine reached 46.8 GiB
used and 7.1 GiB of swap, with the sign-off at ``-j 8`` and the own checks beside it. A clean
checkout of d909e77 on another machine of the same kind, with 48,327 MB and no swap, lost a
18.6 GB ``yosys`` process to the kernel's OOM killer five minutes into its sign-off. This record
measures where the memory goes, removes its cause, sets a schedule that stays within 42 GiB
without swap, and shows it on a final database.

The flow
--------

A fresh clone of d909e77, ``build/`` a link to a new empty folder, and ``make views`` started
once at 14:42 UTC on a machine of the same kind (15 cores, 47 GiB, no swap until a 24 GiB swap
file was added for the work beside it). Other work shared the machine throughout: unit
syntheses, benches and proofs of the area work, and the measurements below, so its times are
upper bounds. Times and peaks from ``build/flow/stage_times.txt`` (GiB):

.. list-table::
   :header-rows: 1
   :widths: 40 16 12 16 16

   * - stage
     - time
     - peak
     - R35
     - other machine
   * - synthesis
     - 8.2 min
     - 9.8
     - 6.3 min
     - 10.3 min
   * - floorplan
     - 1.5 min
     - 1.6
     - 1.2 min
     -
   * - placement and its report
     - 20.3 min
     - 4.1
     - 15.4 min
     - 21.2 min
   * - clock tree, shift hold, two stage reports
     - 11.3 min
     - 3.0
     - 8.5 min
     - about 13 min
   * - global route, two stage reports
     - 65.7 min
     - 5.4
     - 34.3 min
     - 65.6 min
   * - detailed routing, 14 threads
     - 78.8 min
     - 37.5
     - 49.7 min
     - 74.5 min
   * - ECO, with three routing attempts stopped by DRT-1231
     - 78.7 min (39.1 in the stopped attempts)
     - 36.9
     - 58.8 min (27.4)
     -
   * - fill, final database, GDS
     - 2.3 min
     - 1.3
     - 1.8 min
     -
   * - synthesis to GDS
     - 4 h 26.8 min
     -
     - 2 h 56.0 min
     - 

The global route's time is not in its two stage reports (2.3 and 1.6 min) but in the stage's own
script: pin access 9.6 min, the global route 2.1 min, the flow's repairs 11.7 min, and
``flow/post_global_route.tcl`` 36.1 min (the slew repair with ``scan_en`` free, and the SRAM
input hold repair, whose false path to every other hold endpoint names about 120,000 pins).
Cutting that step changes the database, so it was left as it is here; its split is the next
measurement.

Memory of each check
--------------------

``scripts/diag/sample_tree.py`` recorded the machine's used memory and swap and every process
over 50 MB every 2 s, and sums the processes by the sign-off check whose folder they run in.
The function and logic checks were run first on R37's placed database (``signoff run --only
function,logic -D stage=3_place -j 4``), while the flow ran its clock tree and global route:

.. list-table::
   :header-rows: 1
   :widths: 30 18 52

   * - check
     - peak (GiB)
     - largest process
   * - rtl
     - 27.6
     - ``yosys`` reading the RTL for the comparison, 27.6; then the sign-off's own process,
       25.5, for about 19 min
   * - mutants
     - 6.3
     - ``yosys`` of one mutant's proof
   * - gatesim
     - 3.7
     - compilers of the netlist simulation
   * - netlist, crossings
     - 2.2
     - ``yosys``, ``openroad``
   * - coverage, bench
     - 1.5
     - simulation

The rtl check took 30.7 min. Its read of the RTL expands each run-time ``/`` and ``%`` of an
``int`` into a full 32-bit divider before any optimization: the stream loaders held 249 such
cells (luma 66, quarter luma 73, chroma 48, quarter chroma 37, range 25). The sign-off's read
sequence, applied by hand to the luma loader alone, gives 2,086,498 gates in 6.8 GB and 112 s.
With the loader's wraps written as shifts, masks and a compare (commit 2aa9015), the same read
gives 49,688 gates in 0.16 GB and 5 s, with the same 6,469 flip-flops, and the whole design's
read takes 0.9 GB and 35 s instead of about 25 GB and 12 min. No other ``/`` or ``%`` remains
in the design's read. The change keeps every register: the bench gives the same figures
(``luma_per_cycle`` 2.0000, longest line pass 113), formal-ci passes 23 of 23, the flow's
synthesis gives 127,636 cells and 40,003 flip-flops against d909e77's 127,328 and 40,003, and
the loaders alone come within 21 cells of before.

Schedule
--------

``make signoff`` now runs the sign-off at ``-j 6`` and the own checks one at a time after it,
instead of ``-j 8`` with the own checks beside it. The flow keeps its thread counts, since the
routed result depends on them.

The sign-off phase on R37's final database
-------------------------------------------

R37's flow went on to the GDS with the same router markers after every step as R35 (48366,
10921, 497, 99, 9, 4, 4, 0) and the same ECO: the same three DRT-1231 stops on the SE pins of
scan flops on ``scan_enable_0_1485``, ``_286`` and ``_706``, then 1107, 394 and 0 markers. The
views of d909e77 were not written. The clone was then moved to commit f646e35 (the loaders'
wraps, the new schedule and the ``shift`` model at FF), the swap file was switched off, and
``make -o signoff-views signoff-run`` ran the sign-off exactly as ``make signoff`` does, with the
sampler beside it. The database is release 1.0's and the RTL f646e35's; the two differ only in
how the loaders write their wraps, which the rtl check compares register by register.

The sign-off ran from 19:10:10 to 20:08:26 UTC (58 min 16 s; R35: 56.3 min at ``-j 8``), its
figures equal to R35's (setup +6.5 ps, hold +7.0 ps, 63.04 mW, 1.566 m of wire). Memory stayed
far below the machine's 47 GiB, with no swap (none was configured). The
machine's largest use was 28.3 GiB at 20:00:47 UTC, 50.6 min into the run, when the routing
check's tiles ran beside the last timing sessions. Peaks by check, each summed over its
processes at one sample (the sign-off's own process, which holds the timing data and the rtl
comparison, is counted apart; several checks ran at once, so the rows do not add up to the
machine's peak):

.. list-table::
   :header-rows: 1
   :widths: 34 16 16

   * - check or process
     - peak (GiB)
     - time (s)
   * - routing
     - 16.5
     - 3,478
   * - the sign-off's own process
     - 15.5
     - 
   * - timing sessions (slack, electrical, clocks, corners, sdc, constrained, exceptions)
     - 11.4
     - 1,178 to 1,870
   * - workload simulation for power
     - 5.0
     - 
   * - grid
     - 4.6
     - 150
   * - gatesim
     - 3.6
     - 1,300
   * - power, ir
     - 2.9
     - 1,189, 1,886
   * - drc
     - 2.1
     - 3,113
   * - crossings
     - 1.8
     - 718
   * - coverage, bench, netlist
     - 1.5
     - 274, 150
   * - placement, mutants
     - 1.3
     - 95, 3,104
   * - rtl
     - 1.0
     - 3,189
   * - parasitics
     - 0.9
     - 1,181
   * - other (the shift model's view session)
     - 2.9
     - 
   * - views read-back (its timing, alone)
     - 1.9
     - 

The rtl check's read now takes 1.0 GiB, against 27.6 GiB on release 1.0's RTL. Nothing else
ran on the machine but one session of the ``shift`` model at FF and its read-back (19:23 to
19:29 UTC, at most 2.9 and 1.9 GiB, rows "other" and "views read-back"), which are in the
machine's figures.

The verdict was not the same as R35's:

.. code-block:: text

   SIGNOFF FAIL dbf (not signed off): 27 passed; failed: rtl; not applicable: frozen, antenna,
   rebuilt, levels, faults, record
   FAIL  rtl          5 of 6 items passed, 3189 s
           fail registers: 44 of 40167 registers' next states differ from the RTL:
           u_line_store.u_chroma_loader.row[0].land_slot[0], ... and 39 more

The rtl check found 44 registers whose next state differs from the RTL: ``land_slot[0]`` of every
row of the four three-word loaders. The database's netlist was synthesized from release 1.0's
RTL, which advanced ``land_slot`` as ``(land_slot + 1) % 3``; commit 2aa9015 writes it as "0 after
2, else plus one". The two agree on the slots 0 to 2 that the loaders use, and differ on the
unused encoding 3 (1 against 0), which the check compares because it starts both designs from
matching, not reachable, states. A netlist synthesized from the new RTL matches it, so a
``make signoff`` of the current commit is not affected, but this run does not show the same
verdict on release 1.0's database. A compare-and-subtract wrap, as the other wraps of the
commit use, would agree on every encoding. Every other check passed.

The own checks were not run after this sign-off, and the full set of views was not written.
Measured earlier one at a time, each own check holds under 4 GB (scan shift 3.2 GB, four-state
3.1 GB, views read-back 2.0 GB, floorplan 1.3 GB, Vt mix 0.7 GB). The ``shift`` model at FF was
read back alone: 0.0 ps of optimism and pessimism at every port against the block in ``shift``
at FF.
