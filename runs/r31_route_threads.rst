R31 route: detailed routing at 14 threads
=========================================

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

Not measured
------------

* The ECO's routing at 14 threads. R29 took 52 min at 8 threads, and with the same gain it
  would take about 25.
* The routed database was not taken through the ECO, finish or sign-off.
