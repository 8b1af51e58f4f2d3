R18: full rerun to global route with the closure fixes
======================================================

This run rebuilt the block from the floorplan to global route (``make grt``, synthesis kept from
R14) with the flow of commit 24577b2. Its changes, each aimed at one class of R16's misses:

- M6 strap pairs over each macro, 10.8 um apart on the tracks of the channel pairs, which are
  now kept one in 10.8 um (static drop at the macros).
- An AND with ``scan_en`` ahead of each ``scan_out`` port buffer at scan stitching (four-state
  ``scan_out``).
- Clock gates whose sinks spread over 60 um split by location, leaf clusters of 16 sinks within
  20 um (were 24 within 40), and the SRAM clock lead set to 40 ps at FF (clock-pin slew, hold).
- Slew repaired 20% inside the limit, again at global route with ``scan_en`` free (slew at SS),
  and the SRAM inputs' hold repaired at global route with a 30 ps margin (hold at FF).

Results
-------

.. list-table::
   :header-rows: 1

   * - stage
     - figure
   * - placement
     - 127,577 cells, 24,882 um2, 51.5% of the core; 8 scan output gates; chains 5,001 and 5,000
   * - clock tree
     - 128 of 681 gates split into 162 more; 1,057 slew buffers and 3,191 hold buffers; setup
       and hold met at placement parasitics; 141,165 cells, 26,444 um2
   * - global route
     - no overflow (M6 18.1% used, M2 38.5%, M3 43.4%); 1.89 m of wire; setup met, hold
       -7.8 ps in ``func`` (TNS -24.2 ps) and met in ``shift``; 142,984 cells, 26,587 um2,
       94.5% RVT
   * - SRAM input hold at global route
     - 564 macro input endpoints under the 30 ps margin, 931 buffers; every macro input then
       at least 28.8 ps
   * - clock screen at TT (global-route parasitics)
     - worst 66.8 ps; 10 of 40,011 clock pins over 60 ps, on two leaves
   * - static drop estimate at TT (global route)
     - VDD 1.52%, VSS 1.14%, both at the quarter chroma macro

.. code-block:: text

   [INFO FLW-0964] clock gate split: 128 of 681 gates spread over 60 um, 162 copies added
   [INFO FLW-0965] u_line_store.u_bank_controller.u_luma_bank1.u_macro: clock lead 48.9 ps at FF, worst input hold slack 58.5 ps
   [INFO FLW-0965] u_line_store.u_bank_controller.u_luma_bank3.u_macro: clock lead -3.2 ps at FF, worst input hold slack 30.1 ps
   [INFO FLW-0965] u_line_store.u_bank_controller.u_quarter_chroma.u_macro: clock lead -9.2 ps at FF, worst input hold slack 29.9 ps
   clock_leaves: build/flow/results/asap7/dbf/base/5_1_grt.odb, 5_1_grt_fast.spef parasitics at TT, 40011 clock pins, worst 66.8 ps, 10 over 60 ps on 2 leaf nets
   ir_estimate: VDD worst 1.52% (10.6 mV at u_line_store.u_bank_controller.u_quarter_chroma.u_macro), worst at a macro 1.52%, 137119 instances
   ir_estimate: VSS worst 1.14% (8.0 mV at u_line_store.u_bank_controller.u_quarter_chroma.u_macro), worst at a macro 1.14%, 137119 instances

The drop maps show the worst drop in each 2 um bin, VDD left and VSS right, green for none and
red for 3% or more; each macro is one point at its origin. They are drawn by
``scripts/drop_map.py`` from the estimate's voltage files, for R15's global-route database with
the old grid (``runs/r15_drop_map.png``) and for R18's (``runs/r18_drop_map.png``):

.. image:: r18_drop_map.png

Reading the results
-------------------

The macro grid's M6 pairs took no routing capacity that global route missed: M6 is 18.1% used
and no layer overflows. With the pairs, the estimate's drop at the macros fell from 5.8% and
6.0% (R15's layout, same estimate, which sign-off confirmed at 5.9% and 6.1%) to 1.5% and 1.1%.

The SRAM clock branches came out at 35 to 44 ps of lead at FF on the placement estimate for
seven macros, but at global route three of them (chroma bank 0, luma bank 3 and the quarter
chroma memory) lead by 12.7, -3.2 and -9.2 ps, because the branch nets chosen at the tree were
longer once routed. The 30 ps hold repair at global route covers them with buffers on the macro
inputs, so the lead alone is not yet the fix for hold that the plan meant it to be.

The clock screen still shows two leaves over 60 ps. One is a register-tree leaf of five sinks
spread over 48 um (20.9 fF of wire), the other a leaf behind a split write-data gate of luma
bank 1 with ten sinks in 22 x 9 um but 15 fF of wire, so its buffer sits away from its sinks.
Both are left to the ECO, which splits leaves over 60 ps at SS. A tree-stage fix for such
leaves was not run in this pass.

The hold miss of -7.8 ps in ``func`` (five endpoints under zero) is on register-to-register
paths into the luma bank write-data registers, such as ``packer_half[0].luma_bits[0]`` to
``u_luma_bank1.write_data_q[0]``. It is left to the ECO's hold repair on the routed block.

Detailed route
--------------

``make route`` then routed this database with the same two passes as R15, at 8 threads, with
about 20 GB of swap and, for part of the time, a CI rehearsal and other checks beside it.

.. list-table::
   :header-rows: 1

   * - pass and step
     - markers after
   * - first pass, iteration 0
     - 76,141
   * - first pass, iteration 1
     - 12,005 (1 h 48 min for the pass, 48.9 GB peak)
   * - second pass, steps 0 to 5
     - 10,066, 336, 22, 3, 3, 0 (about 1 h 48 min)

.. code-block:: text

   [INFO FLW-0974] route steps: step 5, 0 markers
   Total wire length = 1571606 um.
   Total number of vias = 2005523.
   [INFO ANT-0002] Found 0 net violations.

The routed database (``routed.odb``) has not yet been through the ECO, the finish or a sign-off.
