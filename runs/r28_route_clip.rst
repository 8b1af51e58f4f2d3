R28: detailed routing with 14-cell clips
========================================

The detailed router held 47.8 GB at its peak on this block at 8 threads (R15, R18) and about the
same at 2 and 4 threads (R17), more than the 44 GB that the machine has without swap. R17 found
that the memory follows the clips that the router holds at once (every clip of a batch, a
quarter of the die, with its routing grid) and left the clip size unmeasured. If each clip's grid
reaches beyond the clip by a fixed margin, fewer and larger clips hold less grid for the same
area. R28 measures whether they do; the router's source was not read.

How it was run
--------------

A routing script of the same steps as ``flow/route.tcl`` now has routed R18's global-route database (``5_1_grt.odb`` of the flow
of commit 24577b2, the one R18's route started from) in one session at 8 threads, with clips of
14 global-route cells where the router's own schedule uses 7: the router's two opening sweeps of
the whole die (rip up everything, offsets 0 and -4), then the search-and-repair steps of
``flow/route_steps.tcl`` with their offsets doubled, until no marker was left. It printed its
steps as ``route by clip`` lines; ``flow/route.tcl`` with ``ROUTE_CLIP_SIZE`` 14 builds the same
42 steps (the two lists were compared step by step) and prints them as ``route steps`` lines, and
it also writes the router's marker report every fifth step and checks antennas at the end. The process's
resident and swapped memory was sampled every 10 s (``scripts/diag/sample_memory.sh``; the
sampling stopped from 09:03 to 09:28, and the router's own peak figures cover that gap). The
machine ran nothing else.

.. code-block:: text

   [INFO DRT-0267] cpu time = 05:10:56, elapsed time = 00:40:48, memory = 27761.66 (MB), peak = 30487.12 (MB)
   [INFO FLW-0990] route by clip: step 0 {14 0 3 8 0 8 0.95 1 1}, 48366 markers, 2448 s
   [INFO DRT-0267] cpu time = 05:10:57, elapsed time = 00:40:58, memory = 28831.62 (MB), peak = 33780.91 (MB)
   [INFO FLW-0990] route by clip: step 1 {14 -4 3 8 8 8 0.95 1 1}, 10921 markers, 2459 s
   [INFO FLW-0990] route by clip: step 2 {14 0 8 8 32 16 0.95 0 0}, 497 markers, 962 s
   [INFO FLW-0990] route by clip: step 3 {14 -2 8 8 32 16 0.95 0 0}, 99 markers, 198 s
   [INFO FLW-0990] route by clip: step 4 {14 -4 8 8 32 16 0.95 0 0}, 9 markers, 110 s
   [INFO FLW-0990] route by clip: step 5 {14 -6 8 8 32 16 0.95 0 0}, 4 markers, 8 s
   [INFO FLW-0990] route by clip: step 6 {14 -8 8 8 32 16 0.95 0 0}, 4 markers, 0 s
   [INFO FLW-0990] route by clip: step 7 {14 -10 8 8 32 16 0.95 0 0}, 0 markers, 71 s
   Total wire length = 1568953 um.

Against R18
-----------

R18 routed the same database with the flow of that time: the router's own schedule with clips of
7 for its iterations 0 and 1, then a second session (``route_continue``) that opened with a sweep
adding what was missing and repaired to zero markers. Both ran at 8 threads.

.. list-table::
   :header-rows: 1

   * - 
     - R18, clips of 7
     - R28, clips of 14
   * - first sweep
     - 44.4 min, 76,141 markers
     - 40.8 min, 48,366 markers
   * - second sweep
     - 51.7 min, 12,005 markers
     - 41.0 min, 10,921 markers
   * - memory at 20% of the first sweep
     - 42.0 GB
     - 22.6 GB
   * - peak resident memory
     - 47.8 GB (49.0 GB for the process), with swap in use
     - 33.8 GB, no swap
   * - to zero markers
     - a second session: pin access again (8.2 min), a whole-die sweep (48.3 min, 10,066
       markers), a repair step that visited every clip (47.8 min, 336), then 22, 3, 3, 0
     - repair steps of 16.0 min (497), 3.3 min (99), then 9, 4, 4, 0 within 2 min
   * - whole route
     - 1 h 48 min first pass, about 1 h 50 min second pass
     - 1 h 55 min in one session
   * - wire
     - 1.572 m
     - 1.569 m

The larger clips cut the router's peak by 14 GB, to 33.8 GB, well within the 44 GB that the
machine has without swap, with each whole-die sweep no slower than before; the first sweep left
fewer markers. One session from the global route also drops R18's second pin access and its
extra whole-die sweep, so the route took 1 h 55 min where R18 took about 3 h 38 min in two
passes. R18's later sweeps ran with swap in use, which slowed them, so part of the time saved is
the swap's.

What follows
------------

The flow now routes this way: ``flow/route.tcl`` runs the whole route in one session with
``ROUTE_CLIP_SIZE`` 14 at 8 threads (``ROUTE_CORES``), in the steps run here, and the ECO's
routing uses the same clips
(R29). The route of R28 was not taken further: no ECO, extraction or sign-off ran on it. The
layout signed off in R23 to R26 was routed with clips of 7 before this change.
