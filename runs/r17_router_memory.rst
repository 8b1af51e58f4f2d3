R17: detailed router memory at 2, 4 and 8 threads
=================================================

The detailed router held 49 GB resident at 8 threads in R15 and ran only with about 20 GB of
swap on a 48 GB machine. To split its memory into a shared and a per-thread part, we ran the
flow's own detailed-route step again on R15's global-route database (``5_1_grt.odb`` of commit
973fb84) at 2 and 4 threads, in scratch folders, and sampled the process's resident memory every
10 s. Each run was stopped once the router reported 20% of its first iteration, since both
runs had shown the trend by then and a whole iteration at 2 threads would take over two hours.
The 8-thread figures are from R15's own log of the same step on the same database.

.. list-table::
   :header-rows: 1

   * - threads
     - pin access
     - after track assignment
     - iteration 0 at 10%
     - iteration 0 at 20%
     - peak
   * - 2
     - 33.7 min, 3.1 GB
     - 6.7 GB
     - 11.9 min, 23.6 GB
     - 22.9 min, 41.0 GB
     - not reached (stopped)
   * - 4
     - 16.1 min, 3.1 GB
     - 6.6 GB
     - 5.6 min, 24.0 GB
     - 11.4 min, 41.1 GB
     - not reached (stopped)
   * - 8 (R15)
     - 7.9 min, 3.1 GB
     - 7.1 GB
     - 2.7 min, 24.7 GB
     - 5.1 min, 42.0 GB
     - 47.8 GB in iteration 0 (49.0 GB for the process)

.. code-block:: text

   [INFO ORD-0030] Using 2 thread(s).
       Completing 10% with 0 violations.
       elapsed time = 00:11:56, memory = 23571.46 (MB).
       Completing 20% with 0 violations.
       elapsed time = 00:22:51, memory = 40996.38 (MB).
   [INFO ORD-0030] Using 4 thread(s).
       Completing 10% with 0 violations.
       elapsed time = 00:05:37, memory = 24039.03 (MB).
       Completing 20% with 0 violations.
       elapsed time = 00:11:24, memory = 41138.29 (MB).

Where the memory goes
---------------------

The router's own log gives the stages. Pin access and the guides take about 3.5 GB, track
assignment brings it to 7 GB, and the first iteration then grows with its progress, at the same
rate whatever the thread count. It reports no violation until between 20% and 30%, where the
first quarter of the clip workers is committed (15,357 violations at 30% in R15). The router
keeps every worker of a batch, with its routing grid, until the whole batch ends, and a batch is
one of four interleaved sets of clips over the die. The memory therefore follows the area of a
batch, not the number of threads: the per-thread part is under 0.2 GB a thread, and the shared
part is 41 GB at 20% and about 47 GB at the peak.

Decision
--------

No thread count brings the router under the 44 GB that the machine has without swap, so the
thread count stays at 8, where the time is shortest (first pass 97 min, second pass 92 min in
R15). Routing keeps its two passes as they are. The item stands in ``signoff/pending`` under
``route:memory`` with these figures, and ``make signoff`` on a machine without swap will stop in
detailed routing. Neither the global-route settings nor the clip size was changed to try to
shrink the batches; a larger clip lowers the overlap between clips but was not measured.
