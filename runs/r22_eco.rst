R22: the ECO of R18 routed to the end
======================================

R22 routes the ECO database of R19 to the end. The database is the one that R19's last attempt
started from: the ECO's edits (287 hold buffers, 14 slew buffers, one cell to LVT, three clock
leaves split) with the wires of 278 changed nets cleared, and the wires of the four untouched
nets on which the router had stopped with DRT-1231 (``net12415``, ``scan_enable_0_857``,
``_470`` and ``_166``) cleared as well. The router ran ``flow/eco_route.tcl`` in a session of
its own, as ``make eco`` does, at 12 threads with the machine to itself, and the ECO's
extraction then ran on the routed database (``flow/eco_extract.tcl``, label ``after``).

Routing
-------

No pin stopped the router this time. Its first sweep found the same 1,864 markers as R19's
last attempt at 8 threads, and the repair steps took them to zero:

.. code-block:: text

   [INFO DRT-0267] cpu time = 04:18:39, elapsed time = 00:45:24, memory = 43357.36 (MB), peak = 47749.21 (MB)
   [INFO FLW-0974] route steps: step 0, 1864 markers
   [INFO FLW-0974] route steps: step 1, 783 markers
   [INFO FLW-0974] route steps: step 2, 15 markers
   [INFO FLW-0974] route steps: step 3, 1 markers
   [INFO FLW-0974] route steps: step 4, 0 markers
   [INFO ANT-0002] Found 0 net violations.
   [INFO ANT-0001] Found 0 pin violations.

.. list-table::
   :header-rows: 1

   * - step
     - markers after
     - time
   * - pin access
     - (3,182 pins, 490 patterns)
     - 6 min
   * - 0, whole die
     - 1,864
     - 45 min
   * - 1, repair at offset 0
     - 783
     - 41 min
   * - 2 to 4
     - 15, 1, 0
     - 4 min

The whole session took 99 min (00:33 to 02:12), with 47.7 GB peak resident and up to 35 GB of
swap in use. The first repair step visits every clip of the die and takes about as long as the
sweep, as in R18's second routing pass (48 min). Twelve threads did not shorten the sweep
against R19's 50 min at 8, because the router was swapping and ran at 6 to 11 cores' worth.

Slack before and after
----------------------

From ``eco.rpt``, in ``func``, at the ECO's own extraction of each database:

.. list-table::
   :header-rows: 1

   * - corner and check
     - before (R18 routed)
     - after (R22)
   * - SS setup
     - -13.9 ps
     - +4.9 ps
   * - SS hold
     - +3.3 ps
     - +11.9 ps
   * - FF setup
     - +376.7 ps
     - +376.5 ps
   * - FF hold
     - -16.1 ps
     - +1.1 ps

.. code-block:: text

   cells added 304, resized 1, moved only 0; nets changed 582, of them routed before and cleared 278
   routed again: 0 router markers left

The four nets cleared after DRT-1231 were cleared in R19's attempts, so this run's ``eco.rpt``
does not list them. ``flow/eco_unblock.tcl`` now adds a line to ``eco.rpt`` for the nets that
it clears.

How the run was made
--------------------

The run continued R19 by hand from the ECO's edit database in the build folder, with
``flow/eco_route.tcl`` and ``flow/eco_extract.tcl`` called as the Makefile's ECO recipe calls
them, but at 12 threads where ``ROUTE_CORES`` is 8. The GDS was then made from this database by
the Makefile's finish commands (run R23). ``make eco`` from a clean build folder would make the
same edits and, if the router stops on the same pins, clear the same nets over two more
attempts. That has not been run, and its time is estimated in the README.

Not checked here: the slack in ``shift``, the slew and clock-pin figures, and the other corners.
The sign-off of the GDS (R23) judges those.
