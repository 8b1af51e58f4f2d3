R19: routed-database ECO of R18
===============================

The ECO (``make eco``) ran for the first time on a whole routed block, R18's ``routed.odb``
(0 router markers). It reads the block's own extraction at both corners, repairs slew with
``scan_en`` free, setup with a 5 ps margin and hold with a 10 ps margin, splits clock leaves over
60 ps at SS, legalizes only the new and resized cells, clears the wires of every net on their
pins and routes again.

First attempts
--------------

The edits were the same in every attempt, since the ECO is deterministic:

.. code-block:: text

   [INFO RSZ-0038] Inserted 14 buffers in 14 nets.
   [INFO RSZ-0051] Resized 1 instances: 0 up, 0 up match, 0 down, 1 VT
   [INFO RSZ-0032] Inserted 287 hold buffers.
   [INFO FLW-0984] clock leaves: 11 leaf nets over 60.0 ps at the slow corner, 3 split
   [INFO FLW-0981] 582 nets changed, 278 routed nets cleared

In the first attempt the router ran in the ECO's own session. Its first sweep reported 3,065,341
markers at 30% of the die and the process held 78 GB (46.6 GB resident, 31.2 GB in swap), where
the second routing pass of R18 had reported 3,518 at the same point. It was stopped there. In the
second attempt the router ran in a session of its own on the database that the ECO wrote, and
reported the same 3,065,341 markers at 30%, so the cause was in the database, not in the
session.

Diagnosis
---------

We compared the ECO's database with ``routed.odb`` object by object. Fill and decap cells
differed at 1,159 places, 304 cells were new and one was swapped to LVT, and 255 nets had other
guides, all near the edits. The routed wires, however, differed on every net sampled (2,806 of
2,806, every 50th net): on net ``_000049_`` the wire's length field fell from 71 to 34 and its
opcode count from 33 to 7. ``extract_parasitics`` alone, run on ``routed.odb`` in a scratch
session, made the same change to that net. As a control, the router's first sweep on the
unchanged ``routed.odb`` reported 0 markers at 30%.

Fix
---

Extraction no longer runs in a session that writes a database. ``flow/eco_extract.tcl``
extracts the routed block, writes the SPEF and records the slack, once before the edits and once
after routing. ``flow/eco.tcl`` reads that SPEF, makes the edits and writes
``5_4_eco_edit.odb``, and ``flow/eco_route.tcl`` routes it in the second pass's steps.

Result
------

With extraction moved out, the first sweep reported 421 markers at 30% of the die, but at 40%
the router stopped:

.. code-block:: text

   [ERROR DRT-1231] Pin u_line_store.u_luma_pyramid.block_column\[21\].bits\[11\]$_DFF_P_/D does not have access point
   Error: eco_route.tcl, 14 DRT-1231

The pin's net (``net12415``, 62 pins) was untouched by the ECO, its neighbours in the row were
the same cells and fill as in ``routed.odb``, and its wire and guides were unchanged.
``flow/eco_unblock.tcl`` now reads the router's log, clears the wire of each net so named and
writes the ECO database again, and ``make eco`` routes again, up to four attempts. The second
attempt ran its sweep to 90% (1,303 markers) and stopped on three ``SE`` pins of scan
flip-flops, on nets of the scan-enable tree that the ECO had not touched either
(``scan_enable_0_857``, ``_470`` and ``_166``). With those nets cleared, the third attempt
was stopped for time at 40% of its sweep with 436 markers, and the fourth, on the same database
with the machine to itself, ran its whole first sweep without a stop: 1,864 markers after
50 min, 47.8 GB peak resident. It was stopped for time 7 min into the first repair step, so the
ECO has no routed database yet.

.. code-block:: text

   Completing 100% with 1658 violations.
   elapsed time = 00:50:04, memory = 43630.32 (MB).
   [INFO DRT-0267] cpu time = 03:54:44, elapsed time = 00:50:06, memory = 43818.30 (MB), peak = 47812.98 (MB)
   [INFO FLW-0974] route steps: step 0, 1864 markers

.. list-table::
   :header-rows: 1

   * - attempt
     - router session
     - first sweep
     - end
   * - 1
     - the ECO's own, with the extraction loaded
     - 3,065,341 markers at 30%, 78 GB
     - stopped by hand
   * - 2
     - own session, same database
     - 3,065,341 markers at 30%
     - stopped by hand
   * - 3
     - own session, extraction in a session of its own
     - 421 markers at 30%, 46 GB
     - DRT-1231 at 40% (1 pin)
   * - 4
     - one net cleared
     - 1,303 markers at 90%
     - DRT-1231 (3 pins)
   * - 5
     - four nets cleared
     - 436 markers at 40%
     - stopped for time
   * - 6
     - four nets cleared, machine to itself
     - 1,864 markers after the whole sweep, 47.8 GB
     - stopped for time in the first repair step

Each sweep took about 40 min to 70 min, longer while sign-off runs shared the machine and the
router swapped (up to 38 GB of swap). The cause of the missing access points was not found.

Not done: the ECO's routed database, its slack after routing (``eco.rpt`` holds only the slack
before), and a GDS and sign-off from it. The ECO's own extraction read the same worst slack as
the sign-off of the block before the ECO (-13.9 ps setup at SS, -16.1 ps hold at FF, run R20),
which supports its repairs, but that is not a result after routing.

Run R22 later routed this ECO database to the end from the same edit database (record "R22: the
ECO of R18 routed to the end").
