R15 views: read-back as a chip team would
=========================================

We read the hand-off views of run R15 (``build/views``, written by ``make views`` from R15's final
database) back with the tools that the chip will use, through ``scripts/views/run.sh`` on the
work tree that adds it. Sign-off figures quoted here are from run R16.

* The abstract and both ``func`` models were read in OpenROAD 26Q2 with the kit's tech, cell and
  SRAM LEFs, under a wrapper that places two copies (``u_main`` and ``u_pip``) sharing ``clk``,
  ``rst_n`` and ``scan_en``. The detailed router's pin access ran on the two copies placed 21.6 um
  apart.
* The GDS was read in KLayout 0.30 (Python module) against the LEF, with the layer map of the
  kit's KLayout technology.
* Each model was timed in OpenSTA 3.1.0 in a one-copy wrapper, and the block from ``dbf.v``,
  ``dbf.spef`` and the kit's Liberty of the corner with the written SDC of the same session. Both
  sides time every port against the clock edge at ``clk`` with no outside delay, and the block
  is timed once with its SDC's derates (as signed off) and once without.

R15's views have no ``shift`` model. ``flow/write_views.tcl`` now writes one in the ``shift``
session. We ran that session and the slow ``func`` session with ``openroad`` directly on stable
copies of R15's final database and SPEF, into a scratch folder. The ``func`` session wrote
``dbf_slow.lib``, ``dbf.lef`` and ``dbf_func_slow.sdc`` byte for byte as in R15's views, and
the ``shift`` session wrote ``dbf_shift_slow.lib`` (library ``dbf_shift_slow``) and an SDC equal
to R15's. The ``shift`` figures below come from that model.

Results
-------

.. code-block:: text

   views_check: views FAIL, missing or empty in /work/main/build/views: dbf_shift_slow.lib
   views_check: abstract and func models in a two-copy wrapper PASS
   views_check: GDS against the abstract PASS
   views_check: func model at slow PASS
   views_check: func model at fast PASS
   views_check: shift model at slow FAIL, no timing tables (logs in ...)
   views_check: 4 passed, 2 failed

.. list-table::
   :header-rows: 1
   :widths: 28 56 16

   * - check
     - found
     - result
   * - outline
     - LEF ``SIZE 259.2 BY 274.32``, class ``BLOCK``, origin (0, 0). The GDS top cell ``dbf``
       spans (0, 0) to (259.2, 274.32) um, as does its die-area shape
     - pass
   * - signal pins
     - 113, one shape each, all in the netlist and in both models with the same direction.
       The west edge holds M4 pins from ``in_data[0]`` at y = 2.832 um to ``out_ready`` at
       270.240 um in port order, the input group in the south half. The south edge holds M5
       pins from ``clk`` at x = 48.144 um to ``scan_out[7]`` at 120.144 um
     - pass
   * - supply pins
     - VDD and VSS, 12 shapes each, all on M9
     - pass
   * - obstructions
     - M1 to M9 and the four Vt layers, each (0, 0) to (257.04, 273.259) um, covering the core
     - pass
   * - GDS pins and labels
     - 137 LEF pin shapes found exactly on the pin layers, 115 labels each on its own pin, no
       other pin shape or label
     - pass
   * - GDS cover
     - no metal of M1 to M9 outside the obstruction and the pins, so the 865.3 um2 of the
       outline outside the obstruction (2.16 um east, 1.06 um north) is empty
     - pass
   * - pin access
     - 433 planar access points on the pins of ``dbf``, no pin without
     - pass
   * - port arcs in the wrapper
     - 876 timed (110 ports, two copies, two corners, early and late, with ``rst_n`` late
       only)
     - pass
   * - SRAM cells in the GDS
     - ``fakeram_256x128`` and ``fakeram_256x64`` are empty (black boxes)
     - note

Models against the block
------------------------

Figures are in ps from the clock edge at ``clk``, with 10 fF on each output, for the worst port of
each group. "Block" is the block as signed off (5% derates, 10% on the macros), "nominal" the
block without derates, and the optimism is the model's slack less the block's.

.. list-table::
   :header-rows: 1
   :widths: 28 12 12 12 12 12 12

   * - figure
     - model SS
     - block SS
     - nominal SS
     - model FF
     - block FF
     - nominal FF
   * - ``in_data`` setup
     - -246.9
     - -206.6
     - -246.9
     - -177.2
     - -154.9
     - -177.2
   * - ``in_data`` hold
     - 372.9
     - 412.7
     - 372.9
     - 238.9
     - 261.2
     - 238.9
   * - ``in_valid`` setup
     - -96.8
     - -63.2
     - -96.8
     - -100.8
     - -81.9
     - -100.8
   * - ``out_ready`` hold
     - 395.4
     - 432.3
     - 395.4
     - 240.6
     - 261.4
     - 240.6
   * - ``in_ready`` clock to output, late
     - 808.6
     - 850.4
     - 809.9
     - 426.4
     - 449.1
     - 427.7
   * - ``out_valid`` clock to output, late
     - 804.7
     - 849.5
     - 809.1
     - 435.0
     - 463.4
     - 441.3
   * - ``out_valid`` clock to output, early
     - 796.3
     - 736.7
     - 775.5
     - 432.2
     - 405.0
     - 426.3
   * - ``out_data`` clock to output, early
     - 768.7
     - 703.3
     - 740.3
     - 413.0
     - 379.3
     - 399.3
   * - rising clock at the registers, earliest and latest
     - 461.2, 641.1
     - 438.2, 673.2
     - 461.2, 641.1
     - 268.6, 378.8
     - 255.2, 397.8
     - 268.6, 378.8

.. code-block:: text

   views_timing: tolerance 65.4 ps, the model's largest optimism against the signed-off block;
   29.9 ps at most from the block without derates                              (func, slow)
   views_timing: tolerance 33.6 ps, the model's largest optimism against the signed-off block;
   14.3 ps at most from the block without derates                              (func, fast)

The models are exact for the block without derates at every input (0.0 ps) and in the clock
tree paths, so ``write_timing_model`` leaves the SDC's derates out. Their clock-to-output arcs
serve early and late alike, which puts the early figures up to 29.9 ps above the block's even
without derates. Against the block as signed off, the models are optimistic by up to 65.4 ps at
SS (``out_data[33]``, early) and 33.6 ps at FF, and on the late side by 45 ps at SS. The
tolerance that we state is therefore 70 ps at SS and 35 ps at FF, and the check fails a model
that is optimistic by more than 70 ps or that differs by more than 40 ps from the block without
derates. No port path of the block starts or ends on a macro, so these figures do not rest on
the macros' typical-only timing.

The output pins of the models carry a capacitance (6.0 fF at ``out_valid``, up to 8.8 fF) that
OpenSTA adds to the outside load, so ``out_valid`` reads 804.7 ps in a chip run with 10 fF
where the table gives 785.3 ps at 10 fF. The figure of 757 ps quoted for the slow model is its
first table entry, at 1.44 fF.

In ``shift`` the model has arcs only at ``in_valid``, ``out_ready``, ``in_ready``,
``out_type[1]``, the output flags and ``out_valid``, which agree with the block as in ``func``
(64.4 ps at most). The block's own ``shift`` timing has no path at all from ``in_data``,
``in_type``, the input flags and ``scan_in``, or to ``out_data`` and ``scan_out``, and the check
fails on those 101 ports. Run with the scratch ``shift`` model in place, the read-back ends on
5 passed and 1 failed:

.. code-block:: text

   views_timing: rising clock at the registers, ps: model 480.9 to 613.7, block 456.8 to 644.4
   as signed off and 480.9 to 613.7 without derates
   views_timing: FAIL, in_data (40 ports): a budget in the SDC but no max path in the block's
   own timing, such as in_data[0]
   views_timing: FAIL, scan_in (8 ports): a budget in the SDC but no max path in the block's own
   timing, such as scan_in[0]
   views_timing: FAIL, scan_out (8 ports): a budget in the SDC but no max path in the block's
   own timing, such as scan_out[0]

The cause is the clock gate under ``scan_en`` = 1. OpenSTA then disables the rising CLK to
GCLK arc of ICGx1_ASAP7_75t_R as constant and keeps only the conditional falling one, so every
flip-flop behind a gate loses its clock edge. A case of two scan flip-flops behind one ICGx1
shows the same, and ``check_setup`` on the block with the ``shift`` SDC counts 57,058
unconstrained endpoints (36,329 of them SI pins). For the same reason the model's clock tree
paths (480.9 to 613.7 ps) cover only the ungated registers. The ``shift`` model cannot stand for
the scan ports until the ``shift`` constraints or the gate's model change.

Bad inputs
----------

``scripts/views/run.sh --self-test`` writes bad copies of R15's views and passes only when each
check fails on them with the expected lines:

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - bad input
     - failure seen
   * - LEF with ``in_data[5]`` moved north, ``in_data[9]`` 20 um in, outline 1 um wider, a VDD
       shape on M8 and no M3 obstruction
     - OpenROAD: ``in_data[6] is out of order``, ``in_data[5] is in the wrong half``,
       ``in_data[9] is not on the west edge``, ``outline is 260.200 x 274.320 um``, ``VDD has a
       shape on M8``, ``no obstruction on M3``, and pin access stops on ``u_main/in_data[9]``
       (DRT-0073). KLayout: outline, missing pin shapes and M3 metal outside the abstract
   * - LEF cut inside a port
     - OpenROAD discards the LEF (ODB-0292), and KLayout stops with ``ends inside PORT``
   * - LEF with a ``PROPERTY`` statement
     - KLayout ``cannot read 'PROPERTY dbf_note 1 ;'``
   * - GDS with an M2 box beyond the east edge, the ``out_valid`` label 5 um north and no
       ``scan_in[3]`` pin shape
     - ``the top cell spans (0,0;261,274.32) um``, ``out_valid: a label ... lies off its LEF pin
       shapes``, ``scan_in[3]: no M5 pin shape``, ``1 M2 shapes ... outside the LEF``
   * - no GDS
     - ``cannot run: no file``
   * - slow model with ``out_valid`` 50 ps later and no setup arc at ``in_valid``
     - ``out_valid`` is 45.6 ps (late) and 70.9 ps (early) off the block without derates and
       109.6 ps optimistic, and ``in_valid`` has a max path in the block but no arc in the model
   * - block table cut short
     - ``cannot run: ... cannot read``

A missing tool, view or file, an unread line, or a step whose log lacks its own PASS line is a
failure in every mode.

Not checked
-----------

* No chip-level run has read the views. The chip's M9 straps meeting the pins across the
  block's edges, orientations other than ``R0``, abutment of the copies and the chip's DRC and
  LVS with the SRAM layouts merged were not tried.
* There is no TT model, and the models carry no power and no slew or load limits.
* The models hold one library name, ``dbf``, for both corners, so OpenSTA warns (STA-1140) when
  one run reads both. They list VDD and VSS as input pins.
* R15's ``scan_out`` has no gate with ``scan_en`` (the flow adds it at stitching from commit
  624e793 on), and the misses of R16 (hold at FF, slew, clock-pin slew, static drop) are in the
  views as they are.
