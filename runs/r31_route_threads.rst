R31 and R32 route: detailed routing and the ECO's routing at 14 threads
=======================================================================

R28 routed R18's global-route database on clips of 14 global-route cells at 8 threads in
1 h 55 min, with the router's threads 7.6 cores busy on average and a peak of 33.8 GB. R17 had
measured under 0.2 GB for each added thread. The Makefile now gives the router and the ECO's
routing 14 threads, which leaves one core to the rest of the machine, and R31 measures that
setting before the one-invocation ``make signoff`` relies on it.

The run used ``flow/route.tcl`` of commit 09b507d, unchanged, on the same ``5_1_grt.odb`` as
R28 (the global route of R18, flow of commit 24577b2), through the flow's ``run`` target with
``NUM_CORES=14``, ``ROUTE_CLIP_SIZE=14`` and ``DETAILED_ROUTE_END_ITERATION=64``, in a scratch
work folder, with the machine otherwise idle. ``scripts/diag/sample_memory.sh`` sampled the
router every 10 s.

Results
-------

.. code-block:: text

   [INFO DRT-0267] cpu time = 04:13:21, elapsed time = 00:19:49, memory = 28451.49 (MB), peak = 33555.21 (MB)
   [INFO DRT-0267] cpu time = 03:51:57, elapsed time = 00:18:09, memory = 29858.22 (MB), peak = 37597.77 (MB)
   [INFO DRT-0199]   Number of violations = 0.
   [INFO DRT-0198] Complete detail routing.
   Total wire length = 1565385 um.
   Total number of vias = 1913306.
   [INFO ANT-0002] Found 0 net violations.
   route 3275.09 s 38500112 KB

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - figure
     - R28, 8 threads
     - R31, 14 threads
   * - first and second sweep
     - 40.8 and 41.0 min
     - 19.8 and 18.2 min
   * - markers after each step
     - 48,366, 10,921, 497, 99, 9, 4, 4, 0
     - the same
   * - whole session
     - 1 h 55 min
     - 54.6 min
   * - peak memory
     - 33.8 GB
     - 37.6 GB (router), 38.5 GB (process), no swap
   * - wire and vias
     - 1,565,385 um, 1,913,306 vias
     - the same, on every layer
   * - antenna violations
     - 0
     - 0

The sweeps kept 12.8 of the 14 threads busy, and the session took 47% of R28's time. Memory
rose by 3.8 GB, within the 42 GB that leaves the machine room without swap. The markers after
every step, the wire on every layer and the via count equal R28's. The two databases differ in
size by 4 KB, which was not traced; R28 ran a script of the same steps, not ``flow/route.tcl``
itself.

R32: the ECO's routing
----------------------

R32 ran ``flow/eco_route.tcl`` of the same commit at 14 threads on R19's edit database, as R29
had at 8 threads, in a scratch work folder with the machine otherwise idle.

.. code-block:: text

   [INFO DRT-0267] cpu time = 01:20:02, elapsed time = 00:06:35, memory = 29646.96 (MB), peak = 36225.16 (MB)
   [INFO DRT-0267] cpu time = 01:30:15, elapsed time = 00:07:30, memory = 30775.23 (MB), peak = 37907.95 (MB)
   [INFO DRT-0199]   Number of violations = 0.
   Total wire length = 1572113 um.
   Total number of vias = 2008236.
   eco_route 1287.39 s 38817744 KB

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - figure
     - R29, 8 threads
     - R32, 14 threads
   * - markers after each step
     - 952, 374, 1, 1, 0
     - the same
   * - whole session
     - 52 min
     - 21.5 min
   * - peak memory
     - 34.2 GB
     - 37.9 GB, no swap
   * - wire and vias
     - 1,572,113 um, 2,008,236 vias
     - the same

Not measured
------------

* Neither database was taken through extraction, finish or sign-off.
* The ECO's edits themselves (``flow/eco.tcl``) and its two extractions were not run again at
  14 threads.
