R29: the ECO's routing with 14-cell clips
=========================================

R22 routed the ECO's edit database of R19 to zero markers with the router's own clips of 7, in
99 min at 12 threads with 47.7 GB peak resident and up to 35 GB of swap. After R28, the ECO's
routing (``flow/eco_route.tcl``) uses the clips of ``ROUTE_CLIP_SIZE``, 14. R29 routes the same
edit database (R19's edits with the four nets of the DRT-1231 stops cleared, as R22 started
from) with the committed ``flow/eco_route.tcl`` and ``flow/route_steps.tcl`` at 8 threads
(``ROUTE_CORES``), in a scratch folder, with the machine to itself, and then runs the ECO's
extraction (``flow/eco_extract.tcl``, label ``after``) on the result. Memory was sampled every
10 s with ``scripts/diag/sample_memory.sh``.

.. code-block:: text

   [INFO DRT-0267] cpu time = 02:00:58, elapsed time = 00:16:22, memory = 29116.48 (MB), peak = 32902.03 (MB)
   [INFO FLW-0974] route steps: step 0 {14 0 3 8 0 8 0.95 3 1}, 952 markers, 982 s
   [INFO DRT-0267] cpu time = 02:10:54, elapsed time = 00:17:38, memory = 29763.80 (MB), peak = 34237.16 (MB)
   [INFO FLW-0974] route steps: step 1 {14 0 8 8 32 16 0.95 0 0}, 374 markers, 1059 s
   [INFO FLW-0974] route steps: step 2 {14 -2 8 8 32 16 0.95 0 0}, 1 markers, 202 s
   [INFO FLW-0974] route steps: step 3 {14 -4 8 8 32 16 0.95 0 0}, 1 markers, 0 s
   [INFO FLW-0974] route steps: step 4 {14 -6 8 8 32 16 0.95 0 0}, 0 markers, 35 s
   [INFO ANT-0002] Found 0 net violations.
   [INFO ANT-0001] Found 0 pin violations.

No pin stopped the router. The ECO's extraction of the routed result (``eco.rpt``):

.. code-block:: text

   after, slow corner, setup:   core_clk   4.8
   after, slow corner, hold:    core_clk  12.3
   after, fast corner, setup:   core_clk 375.8
   after, fast corner, hold:    core_clk   1.8

.. list-table::
   :header-rows: 1

   * - 
     - R22, clips of 7, 12 threads
     - R29, clips of 14, 8 threads
   * - pin access
     - 6 min
     - 12.2 min
   * - sweep adding what is missing (step 0)
     - 45.4 min, 1,864 markers
     - 16.4 min, 952 markers
   * - first repair step (step 1)
     - 40.9 min, 783 markers
     - 17.6 min, 374 markers
   * - later steps
     - 15, 1, 0 markers in 4 min
     - 1, 1, 0 markers in 4 min
   * - whole session
     - 99 min
     - 52 min
   * - peak resident memory
     - 47.7 GB, up to 35 GB of swap
     - 34.2 GB, no swap
   * - slack after, ECO extraction (SS setup, SS hold, FF hold)
     - +4.9, +11.9, +1.1 ps
     - +4.8, +12.3, +1.8 ps
   * - wire
     - 1.572 m
     - 1.572 m

The ECO's routing fits in the machine without swap and takes half the time, with the same slack
within 0.7 ps. R22 ran with swap, which slowed its sweeps, so the clip size and the swap both
account for the time saved; the thread counts differ too. The R29 database was not taken to GDS
or signed off: the signed-off layout stays R22's. The ECO's edits themselves (``flow/eco.tcl``)
and the DRT-1231 work-round were not run again here.
