R23 views: read-back of the final views
=======================================

We read back the hand-off views of the final database, which is R18's routed block with the
routed-database ECO routed to the end (R22) and taken to GDS (R23). The views were written into
``build/views`` by ``flow/write_views.tcl``, one session per corner and mode as ``make views``
runs it, and the ``shift`` model by the view-session constraints described in the run record
"R18 views: read-back as a chip team would" (section The ``shift`` model, written again). The
views' ``dbf.gds``, ``dbf.v`` and ``dbf.spef`` are byte for byte the GDS, netlist and SPEF of the
final database, and ``dbf.lef`` is byte for byte R18's.

The read-back ran through ``scripts/views/run.sh`` with the same checks and tools as for R18's
views:

* The abstract and both ``func`` models were read in OpenROAD 26Q2 with the kit's tech, cell and
  SRAM LEFs under the two-copy wrapper (``u_main`` and ``u_pip``), and the detailed router's pin
  access ran on both copies.
* The GDS was read in KLayout 0.30.12 (Python module) against the LEF, with the layer map of the
  kit's KLayout technology.
* Each model was timed in OpenSTA 3.1.0 in a one-copy wrapper, and the block from ``dbf.v``,
  ``dbf.spef`` and the kit's Liberty of the corner with the written SDC of the same session,
  once with the SDC's derates (as signed off) and once without.

The read-back took 7 min 48 s while the sign-off R23 ran on the machine.

Results
-------

.. code-block:: text

   views_check: views PASS
   views_check: abstract and func models in a two-copy wrapper PASS
   views_check: GDS against the abstract PASS
   views_timing: tolerance 63.5 ps, the model's largest optimism against the signed-off block;
   27.6 ps at most from the block without derates                              (func, slow)
   views_check: func model at slow PASS
   views_timing: tolerance 33.2 ps, the model's largest optimism against the signed-off block;
   13.4 ps at most from the block without derates                              (func, fast)
   views_check: func model at fast PASS
   views_timing: tolerance 67.3 ps, the model's largest optimism against the signed-off block;
   30.2 ps at most from the block without derates                             (shift, slow)
   views_check: shift model at slow PASS
   views_check: 6 passed, 0 failed

.. list-table::
   :header-rows: 1
   :widths: 28 56 16

   * - check
     - found
     - result
   * - outline
     - LEF ``SIZE 259.2 BY 274.32``, class ``BLOCK``, origin (0, 0). The GDS top cell and its
       die-area shape match it
     - pass
   * - signal pins
     - 113, one shape each, on the planned edge and layer and in order
     - pass
   * - supply pins
     - VDD and VSS, 12 shapes each, all on M9
     - pass
   * - obstructions
     - M1 to M9 and the four Vt layers, each (0, 0) to (257.040, 274.067) um
     - pass
   * - GDS pins and labels
     - 137 LEF pin shapes matched in the GDS, 115 labels
     - pass
   * - GDS cover
     - the 657.6 um2 of the outline outside the obstruction holds no metal of M1 to M9
     - pass
   * - pin access
     - 433 planar and 0 via access points on the pins of ``dbf``, no pin without
     - pass
   * - port arcs in the wrapper
     - 812 timed in two copies at two corners. ``scan_out`` is constant in ``func``
     - pass
   * - SRAM cells in the GDS
     - ``fakeram_256x128`` and ``fakeram_256x64`` are empty (black boxes)
     - note

Models against the block
------------------------

Figures are in ps from the clock edge at ``clk``, with 10 fF on each output. "Block" is the
block as signed off (5% derates, 10% on the macros), "nominal" the block without derates, and
the optimism is the model's slack less the block's. The worst of each session:

.. list-table::
   :header-rows: 1
   :widths: 16 16 24 20 24

   * - session
     - largest optimism
     - at
     - largest difference from nominal
     - at
   * - ``func`` SS
     - 63.5
     - ``in_ready``, clock to output, early
     - 27.6
     - ``out_data[34]``, early
   * - ``func`` FF
     - 33.2
     - ``in_ready``, clock to output, early
     - 13.4
     - ``out_data[10]``, early
   * - ``shift`` SS
     - 67.3
     - ``scan_out[3]``, clock to output, early
     - 30.2
     - ``scan_out[3]``, early

As for R18's views, the models are exact for the block without derates at every input (0.0 ps)
and in the clock tree paths, and the differences from nominal all lie on the single
clock-to-output arc. On the late side the models are optimistic by up to 44.9 ps at SS and
28.6 ps at FF (``out_valid``), and at the inputs by up to 41.4 ps at SS (``in_data[36]`` and
``in_type[0]`` setup) and 22.5 ps at FF (``in_type[0]`` setup). Every ``shift`` figure at a port
that the ``func`` model also has equals the slow ``func`` figure. The scan ports read:

.. list-table::
   :header-rows: 1
   :widths: 30 16 12 12 12 12

   * - figure
     - worst port
     - model
     - block
     - nominal
     - optimism
   * - ``scan_in`` setup, SS
     - ``scan_in[4]``
     - -354.1
     - -315.2
     - -354.1
     - 38.8
   * - ``scan_in`` hold, SS
     - ``scan_in[6]``
     - 390.4
     - 429.8
     - 390.4
     - 39.3
   * - ``scan_in`` setup, FF (``func``)
     - ``scan_in[6]``
     - -217.1
     - -195.9
     - -217.1
     - 21.2
   * - ``scan_in`` hold, FF (``func``)
     - ``scan_in[6]``
     - 249.1
     - 270.8
     - 249.1
     - 21.7
   * - ``scan_out`` clock to output, late, SS (``shift``)
     - ``scan_out[6]``
     - 853.3
     - 896.5
     - 853.8
     - 43.2
   * - ``scan_out`` clock to output, early, SS (``shift``)
     - ``scan_out[3]``
     - 770.6
     - 703.3
     - 740.3
     - 67.3

.. code-block:: text

   views_timing: rising clock at the registers, ps: model 446.1 to 708.0, block 423.8 to 743.4
   as signed off and 446.1 to 708.0 without derates                      (func and shift, slow)
   views_timing: rising clock at the registers, ps: model 260.6 to 414.7, block 247.5 to 435.4
   as signed off and 260.6 to 414.7 without derates                                (func, fast)
   views_timing: PASS, every budgeted port timed in both, within 70 ps of the signed-off block
   and 40 ps of the block without derates

The tolerance that we state stays at 70 ps at SS and 35 ps at FF. It covers the ``shift`` model
with 2.7 ps to spare, the slow ``func`` model with 6.5 ps and the fast one with 1.8 ps. The
check fails a model that is optimistic by more than 70 ps or that differs by more than 40 ps
from the block without derates. No port path in the block's tables starts or ends on a macro,
so none of these figures rests on the macros' typical-only timing.

Against R18's views
-------------------

R18's column is the read-back of R18's views with the ``shift`` model written again.

.. list-table::
   :header-rows: 1
   :widths: 46 27 27

   * - item
     - R18's views
     - R23's views
   * - database
     - R18's final database, before the ECO
     - final database, after the ECO
   * - read-back
     - 6 passed, 0 failed
     - 6 passed, 0 failed
   * - largest optimism, ``func`` SS, ``func`` FF, ``shift`` SS
     - 63.5, 33.2, 67.3 ps
     - 63.5, 33.2, 67.3 ps
   * - largest difference from nominal, same order
     - 27.6, 13.4, 30.2 ps
     - 27.6, 13.4, 30.2 ps
   * - ``out_ready`` setup at SS, model and block
     - -150.2, -118.9 ps
     - -127.1, -94.7 ps
   * - ``out_ready`` hold at SS, model and block
     - 454.3, 489.3 ps
     - 432.1, 468.3 ps
   * - ``out_ready`` setup and hold at FF, model
     - -115.5, 266.8 ps
     - -103.9, 255.6 ps
   * - rising clock at the registers at SS, as signed off
     - 423.7 to 742.9 ps
     - 423.8 to 743.4 ps
   * - same, without derates
     - 446.0 to 707.5 ps
     - 446.1 to 708.0 ps
   * - rising clock at the registers at FF, as signed off
     - 247.5 to 434.9 ps
     - 247.5 to 435.4 ps
   * - same, without derates
     - 260.6 to 414.2 ps
     - 260.6 to 414.7 ps
   * - slow model, ``clk`` to ``out_valid`` with 10 fF
     - 804.3 ps
     - 804.5 ps

The ECO lengthened the path from ``out_ready`` by about 23 ps at SS and 12 ps at FF, in the
model and the block alike, so its optimism grew by only 1.1 ps (32.4 ps on setup and 36.1 ps on
hold at SS). Every other port figure moved by 0.5 ps or less, apart from ``in_data`` hold at SS
(390.5 to 388.4 ps in the model). The abstract is unchanged. The written models carry the same
pin capacitances as R18's (``clk`` 12.2 fF in the slow model and 12.4 fF in the fast one,
6.3 fF at ``out_valid``, 9.8 fF at ``out_data[1]``), and the ``shift`` model's arcs at
``scan_en`` read 475.3 ps setup and 127.2 ps hold (worst of rise and fall, against 474.2 and
127.2 ps in R18's). These last figures were read from the written models, not from the
read-back.

Self-test
---------

``scripts/views/run.sh --views build/views --self-test`` on these views passed 10 of 10 in
5 min 35 s, after its two bad-model cases were folded into one shell function:

.. code-block:: text

   views_check: model, out_valid 50 ps late and in_valid without setup PASS
   views_check: model, cut block table PASS
   views_check: shift model, scan_out[0] 50 ps late and scan_in[0] without setup PASS
   views_check: 10 passed, 0 failed

Not checked
-----------

* No chip-level run has read the views. The chip's M9 straps meeting the pins across the
  block's edges, orientations other than ``R0``, abutment of the copies and the chip's DRC and
  LVS with the SRAM layouts merged were not tried.
* There is no TT model and no ``shift`` model at FF, and the models carry no power and no slew
  or load limits.
* Both ``func`` models name their library ``dbf``, so OpenSTA warns (STA-1140) when one run
  reads both. All three models list VDD and VSS as input pins.
* In ``shift`` the clock gates' SE pins are left free, and the ``shift`` model's ``scan_en``
  arcs come from them. A chip run has to hold ``scan_en`` or budget it.
* The ``in_data``, ``in_type`` and input flag figures of the ``shift`` model come from the
  unconditioned D check of the scan flops and equal the ``func`` figures, which shift does not
  need.
* Outside the view sessions the ``shift`` constraints still hold the ``scan_en`` port at 1.
  Only the views' sessions differ.
