R15: detailed route to zero markers, fill and GDS
=================================================

This run routed the global-route database of R14 (flow of commit 973fb84) with ``make route``
and ``make finish``. It is the first complete detailed route of the block. The router's second
pass ran with its step schedule in ``flow/route_steps.tcl``, the same steps that
``flow/route_continue.tcl`` held before. The stop-file check in that file was added while the
run was on and was not used.

Router
------

.. list-table::
   :header-rows: 1

   * - pass and step
     - markers after
     - time
   * - first pass, iteration 0
     - 75,246
     - 37 min
   * - first pass, iteration 1
     - 11,754
     - 49 min
   * - second pass, step 0 (sweep, missing wires only)
     - 9,930
     - 37 min
   * - second pass, step 1 (markers only, clip 7)
     - 364
     - 34 min
   * - second pass, step 2
     - 1
     - under 2 min
   * - second pass, step 3
     - 0
     - under 1 min

.. code-block:: text

   [INFO FLW-0974] route steps: step 1, 364 markers
   [INFO FLW-0974] route steps: step 2, 1 markers
   [INFO FLW-0974] route steps: step 3, 0 markers
   Total wire length = 1550651 um.
   Total number of vias = 1984189.
   [INFO ANT-0002] Found 0 net violations.

The first pass took 97 minutes with a peak of 49.0 GB resident and about 20 GB in swap, and the
second 92 minutes. After iteration 1 the markers lay in the lower layers, as in R11: 3,279
end-of-line keep-out and 703 end-of-line spacing on M2, 1,954 metal spacing on M3, 1,044 shorts
on M2 to M4 and 422 cut spacing on V3 to V5. None was a Rect Only marker, which in R11 sat on
the clock trunk at double width (1,864), so the trunk at its own width with double spacing
routes clean. Most of the wire is on M3 (541 mm), M4 (349 mm), M5 (251 mm) and M2 (246 mm), with
125 mm on M6 and 40 mm on M7.

Final database
--------------

The flow's final report (``6_final``, extracted parasitics):

.. list-table::
   :header-rows: 1

   * - mode
     - setup WNS
     - hold WNS
     - hold TNS
   * - ``func``
     - met
     - -11.4 ps
     - -160.7 ps
   * - ``shift``
     - met
     - -4.1 ps
     - -8.5 ps

The block has 141,651 logic cells (21,873 of them buffers), 26,392 um2 of cell area and 94.5% RVT
cells. The flow's own drop analysis at the slow corner with its default activity (109 mW) gave
27.4 mV (4.35%) on VDD and 29.9 mV (4.74%) on VSS. The finish stage (fill, final report, GDS
merge and the two mode reports) took 18 minutes, and the fakeram macros stay black boxes in the
GDS.

ECO preview
-----------

The ECO stage (``flow/eco.tcl``) was run on this database up to its routing step, in a scratch
copy that writes nothing. It gated the eight scan outputs, repaired 61 slew misses with 88
buffers and nine resizes once scan_en was free of its case analysis, and inserted 405 hold
buffers on 327 endpoints at a margin of 10 ps, which changed 1,009 nets. Its own extraction read
setup +0.7 ps and hold -11.4 ps before the repairs. The ECO's routing and the timing after it
have not been run.
