R18 views: read-back as a chip team would
=========================================

We read R18's views back with the tools that the chip will use, through ``scripts/views/run.sh``
at 2 threads. The views were written by ``flow/write_views.tcl``, one session per corner and mode
as ``make views`` runs it, from R18's final database (before the ECO), which is R18's routed
block taken through ``finish`` without the routed-database ECO. They lie in a
scratch folder, and their ``dbf.gds``, ``dbf.v`` and ``dbf.spef`` are byte
for byte the final GDS, netlist and SPEF of that database. Sign-off figures quoted here are from
run R20, which signed off this GDS for the drop, power, clock, electrical and slack groups.

* The abstract and both ``func`` models were read in OpenROAD 26Q2 with the kit's tech, cell and
  SRAM LEFs, under the wrapper of the R15 record that places two copies (``u_main`` and
  ``u_pip``) 21.6 um apart sharing ``clk``, ``rst_n`` and ``scan_en``, and the detailed router's
  pin access ran on both copies.
* The GDS was read in KLayout 0.30.12 (Python module) against the LEF, with the layer map of the
  kit's KLayout technology.
* Each model was timed in OpenSTA 3.1.0 in a one-copy wrapper, and the block from ``dbf.v``,
  ``dbf.spef`` and the kit's Liberty of the corner with the written SDC of the same session,
  once with the SDC's derates (as signed off) and once without.

Unlike R15's, these views hold the ``shift`` model (``dbf_shift_slow.lib``, library
``dbf_shift_slow``), so all three sessions were read from the views themselves. The read-back
took 7 min 51 s, and no process went over 1.9 GB.

Results
-------

.. code-block:: text

   views_check: views PASS
   views_abstract: FAIL, u_main/scan_out[0] has no max arc at the slow corner
   ...
   views_check: abstract and func models in a two-copy wrapper FAIL, see .../abstract.log
   views_check: GDS against the abstract PASS
   views_timing: FAIL, scan_out (8 ports): a budget in the SDC but no max path in the block's
   own timing, such as scan_out[0]
   views_check: func model at slow FAIL, see .../timing/func_slow/compare.log
   views_check: func model at fast FAIL, see .../timing/func_fast/compare.log
   views_check: shift model at slow FAIL, see .../timing/shift_slow/compare.log
   views_check: 2 passed, 4 failed

The abstract check fails on 64 lines, one for each ``scan_out`` pin of both copies at both
corners, early and late, and the two ``func`` timing checks fail on ``scan_out`` alone (max and
min). Every other figure of these three checks is within its limits. The ``shift`` check fails
on 101 ports, as for R15 (see The ``shift`` model below).

The cause is the AND with ``scan_en`` that the flow now places ahead of each ``scan_out`` port
buffer at scan stitching. R18's final netlist holds all eight gates (``scan_out_gate_0`` to
``scan_out_gate_7``, AND2x2_ASAP7_75t_R). In ``func`` the SDC holds ``scan_en`` at 0, and
OpenSTA propagates that constant through the gates to the ports, as ``report_disabled_edges`` on
``dbf.v`` with ``dbf_func_slow.sdc`` shows:

.. code-block:: text

   scan_enable_buffer_0_1879/Y scan_out_gate_0/B constant Y=0 B=0
   scan_out_buffer_0 A Y constant A=0
   scan_out_buffer_0/Y scan_out[0] constant scan_out[0]=0 Y=0

Neither the block nor the models therefore have a ``func`` path to ``scan_out``, while the
``func`` SDC still gives ``scan_out`` an output budget of 471 ps and the two checks, written on
R15's views without the gates, expected an arc there.

The two checks now treat each ``scan_out`` as constant in ``func``, as they treat
``out_type[0]`` (``scripts/views/abstract.tcl`` and ``scripts/views/compare.py``). Read back
again on the same views, with the same tools and threads (7 min 6 s):

.. code-block:: text

   views_check: views PASS
   views_check: abstract and func models in a two-copy wrapper PASS
   views_check: GDS against the abstract PASS
   views_check: func model at slow PASS
   views_check: func model at fast PASS
   views_check: shift model at slow FAIL, see .../timing/shift_slow/compare.log
   views_check: 5 passed, 1 failed

The self-test (``--self-test``), which breaks copies of the views and expects each check to
fail on them, passed 9 of 9 with the changed checks (2 min 51 s), so the ``func`` model checks
still fail a model that is 50 ps late and a block table that is cut.

The tables below are from the first read-back. The second gave the same figures, less the
``scan_out`` misses.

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
     - 113, one shape each, at the same places as in R15's views. The west edge holds M4 pins
       from ``in_data[0]`` at y = 2.832 um to ``out_ready`` at 270.240 um, and the south edge
       M5 pins from ``clk`` at x = 48.144 um to ``scan_out[7]`` at 120.144 um
     - pass
   * - supply pins
     - VDD and VSS, 12 shapes each, all on M9, as in R15's views
     - pass
   * - obstructions
     - M1 to M9 and the four Vt layers, each (0, 0) to (257.04, 274.067) um. R15's reached
       273.259 um in y
     - pass
   * - GDS pins and labels
     - 137 LEF pin shapes found exactly on the pin layers, 115 labels each on its own pin, no
       other pin shape or label
     - pass
   * - GDS cover
     - no metal of M1 to M9 outside the obstruction and the pins, so the 657.6 um2 of the
       outline outside the obstruction (2.16 um east, 0.253 um north) is empty
     - pass
   * - pin access
     - 433 planar access points on the pins of ``dbf``, no pin without
     - pass
   * - port arcs in the wrapper
     - 812 timed. The 64 arcs of ``scan_out`` (8 ports, two copies, two corners, early and
       late) are missing, since ``scan_out`` is constant in ``func``
     - fail
   * - SRAM cells in the GDS
     - ``fakeram_256x128`` and ``fakeram_256x64`` are empty (black boxes)
     - note

Models against the block
------------------------

Figures are in ps from the clock edge at ``clk``, with 10 fF on each output, for the port of each
group where the model is most optimistic. "Block" is the block as signed off (5% derates, 10% on
the macros), "nominal" the block without derates, and the optimism is the model's slack less the
block's.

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
     - -282.5
     - -241.1
     - -282.5
     - -184.1
     - -162.2
     - -184.1
   * - ``in_data`` hold
     - 390.5
     - 430.9
     - 390.5
     - 241.0
     - 263.2
     - 241.0
   * - ``in_valid`` setup
     - -69.8
     - -31.0
     - -69.8
     - -70.6
     - -49.2
     - -70.6
   * - ``in_valid`` hold
     - 423.9
     - 461.7
     - 423.9
     - 257.3
     - 277.8
     - 257.3
   * - ``out_ready`` setup
     - -150.2
     - -118.9
     - -150.2
     - -115.5
     - -98.0
     - -115.5
   * - ``out_ready`` hold
     - 454.3
     - 489.3
     - 454.3
     - 266.8
     - 286.4
     - 266.8
   * - ``in_ready`` clock to output, late
     - 816.0
     - 857.4
     - 816.6
     - 434.9
     - 457.2
     - 435.5
   * - ``in_ready`` clock to output, early
     - 809.0
     - 745.5
     - 784.7
     - 433.4
     - 400.2
     - 421.3
   * - ``out_valid`` clock to output, late
     - 804.3
     - 849.2
     - 808.8
     - 433.7
     - 462.3
     - 440.3
   * - ``out_valid`` clock to output, early
     - 793.8
     - 736.0
     - 774.8
     - 430.9
     - 404.8
     - 426.1
   * - ``out_data`` clock to output, late
     - 793.2
     - 835.3
     - 795.5
     - 406.2
     - 432.4
     - 411.9
   * - ``out_data`` clock to output, early
     - 792.2
     - 729.8
     - 768.2
     - 392.0
     - 359.7
     - 378.6
   * - rising clock at the registers, earliest and latest
     - 446.0, 707.5
     - 423.7, 742.9
     - 446.0, 707.5
     - 260.6, 414.2
     - 247.5, 434.9
     - 260.6, 414.2

.. code-block:: text

   views_timing: tolerance 63.5 ps, the model's largest optimism against the signed-off block;
   27.6 ps at most from the block without derates                              (func, slow)
   views_timing: tolerance 33.2 ps, the model's largest optimism against the signed-off block;
   13.4 ps at most from the block without derates                              (func, fast)

As for R15, the models are exact for the block without derates at every input (0.0 ps) and in
the clock tree paths, and their single clock-to-output arc puts the early figures up to 27.6 ps
above the block's without derates. Against the block as signed off, the models are optimistic
by up to 63.5 ps at SS and 33.2 ps at FF, both at ``in_ready`` early, by up to 44.9 ps on the
late side at SS (``out_valid``) and by up to 41.4 ps at the inputs. The tolerance that we state
stays at 70 ps at SS and 35 ps at FF, and the check still fails a model that is optimistic by
more than 70 ps or that differs by more than 40 ps from the block without derates. The FF figure
is now within 1.8 ps of its tolerance. No port path of the block starts or ends on a macro, so
none of these figures rests on the macros' typical-only timing and none is an estimate.

The output pins of the models carry a capacitance (6.3 fF at ``out_valid``, up to 9.8 fF at
``out_data[1]``) that OpenSTA adds to the outside load, so ``out_valid`` reads 804.3 ps in the
wrapper with 10 fF. The ``clk`` pin load is 12.2 fF in the slow model and 12.4 fF in the fast
one.

The ``shift`` model
-------------------

The ``shift`` model has arcs only at ``in_valid``, ``out_ready``, ``in_ready``, ``out_type[1]``,
the output flags and ``out_valid``. Its figures there equal the slow ``func`` model's and agree
with the block in ``shift`` as in ``func`` (63.5 ps optimism and 24.2 ps from the block without
derates at most). Its clock tree paths run from 455.1 to 605.4 ps, as the block's without
derates (432.4 to 635.7 ps as signed off).

The block's own ``shift`` timing has no path at all from ``in_data``, ``in_type``, the input
flags and ``scan_in``, or to ``out_data`` and ``scan_out``, so the check fails on the same 101
ports as R15's scratch model:

.. code-block:: text

   views_timing: FAIL, in_data (40 ports): a budget in the SDC but no max path in the block's
   own timing, such as in_data[0]
   views_timing: FAIL, scan_in (8 ports): a budget in the SDC but no max path in the block's own
   timing, such as scan_in[0]
   views_timing: FAIL, scan_out (8 ports): a budget in the SDC but no max path in the block's
   own timing, such as scan_out[0]

The cause is unchanged from R15. With ``scan_en`` at 1, ``report_disabled_edges`` on R18's final
netlist with the ``shift`` SDC lists both CLK to GCLK arcs of all 843 ICGx1_ASAP7_75t_R clock
gates as disabled by a constant (``constant SE=1``), and ``check_setup`` counts 57,058
unconstrained endpoints. Every flip-flop behind a gate loses its clock edge, and the model's
clock tree paths cover only the ungated registers. The ``shift`` model therefore stands for the
stream handshake ports, not for the scan ports or the data buses, until the ``shift``
constraints or the gate's model change.

Bad inputs
----------

``scripts/views/run.sh --views /var/cache/dbf-build/views_r20 --self-test`` writes the same bad
copies as in the R15 record, now from R18's views, and passes 9 of 9. Each check failed on its
bad copy with the expected lines: moved pins, a wrong outline, a VDD shape on M8 and a missing M3 obstruction in
the LEF, a LEF cut inside a port and a LEF with a ``PROPERTY`` statement, a GDS with metal beyond
the edge, a moved label and a missing pin shape, no GDS, a slow model with ``out_valid`` 50 ps
late and no setup arc at ``in_valid``, and a block table cut short.

Not checked
-----------

* No chip-level run has read the views. The chip's M9 straps meeting the pins across the
  block's edges, orientations other than ``R0``, abutment of the copies and the chip's DRC and
  LVS with the SRAM layouts merged were not tried.
* There is no TT model, and the models carry no power and no slew or load limits.
* Both ``func`` models name their library ``dbf``, so OpenSTA warns (STA-1140) when one run
  reads both. All three models list VDD and VSS as input pins.
* The layout has not been through the ECO, so R20's misses (setup -13.9 ps on one endpoint at
  SS, hold -16.1 ps on 20 endpoints at FF, 19 slew misses at SS and 10 clock pins over 60 ps at
  TT) are in the views as they are.
* The four-state behaviour of the gated ``scan_out`` after reset was not simulated here. The
  constant above is OpenSTA's case analysis in ``func`` only.
* The whole sign-off of this GDS (R21) was running while the views were read, and none of its
  results is used here.

The ``shift`` model, written again
----------------------------------

We changed the ``shift`` constraints for the view sessions only and wrote the views again from
R18's final database (before the ECO), one session per corner and mode as ``make views`` runs
them, at 2 threads. When ``::dbf_timing_view`` is set, ``constraints/shift.sdc`` no longer holds
the ``scan_en`` port at 1. It follows the port's net through its buffers and holds every pin
beyond them at 1, except the SE pins of the clock gates, which are left free. OpenSTA then passes
the clock through each ICGx1_ASAP7_75t_R, as the gate does in shift silicon, where SE at 1 makes
it transparent. In R18's final netlist the tree holds 2,198 buffers and no inverter, and the held
pins are the SE pins of 40,003 scan flops and the B pins of the eight ``scan_out_gate_*`` ANDs
(40,011 pins). Outside the view sessions the port constant stays, and ``write_sdc`` in OpenSTA
of the flow's ``shift`` SDC on the same netlist gives the same file before and after the change.
The three sessions took 1 min 53 s to 2 min 7 s each, and none went over 3.5 GB.

The written ``dbf_shift_slow.sdc`` now carries the 40,011 pin constants (4.2 MB). The model side
of ``scripts/views/timing.tcl`` applies only the case analysis on ports, since its one-copy
wrapper has no pins inside the block. ``report_disabled_edges`` on ``dbf.v`` with the written
SDC lists no CLK to GCLK arc, where the earlier ``shift`` SDC disabled 1,686 of them:

.. code-block:: text

   before
   u_blend.g_chroma[0].u_lane.u_average_gate.u_icg CLK GCLK constant SE=1
   u_blend.g_chroma[0].u_lane.u_average_gate.u_icg CLK GCLK when: !ENA*!SE constant SE=1
   after
   scan_enable_buffer_0_0/Y u_line_store.u_bank_controller.u_quarter_chroma.address_q[0]$_DFF_P_/SE constant SE=1
   scan_enable_buffer_0_1879/Y scan_out_gate_0/B constant B=1
   scan_out_gate_0 B Y constant B=1

We had expected that ``in_data``, ``in_type`` and the input flags might reach no register once SE
selects SI in every scan flop. They still do. Besides their D checks conditioned on ``!SE``, the
kit's SDFH cells carry a D setup and hold check without a condition, and OpenSTA keeps it with SE
at 1. These ports are therefore timed to D pins in ``shift`` as in ``func`` (``in_data[36]`` at
``u_unpacker.head_beat[36]$_DFF_P_/D``), in the block and in the model alike, so
``scripts/views/compare.py`` needs no list of constant ports for ``shift``.

The self-test gained a bad ``shift`` model (``break_views.py shift-liberty``), with
``scan_out[0]`` 50 ps late and no setup arc at ``scan_in[0]``, since none of the earlier bad
copies touched that model.

Results
~~~~~~~

The read-back of the new views, with the same tools at 2 threads, took 10 min 11 s while the
routed-database ECO ran on the machine, and no process went over 1.9 GB:

.. code-block:: text

   views_check: views PASS
   views_check: abstract and func models in a two-copy wrapper PASS
   views_check: GDS against the abstract PASS
   views_check: func model at slow PASS
   views_check: func model at fast PASS
   views_timing: tolerance 67.3 ps, the model's largest optimism against the signed-off block;
   30.2 ps at most from the block without derates                             (shift, slow)
   views_timing: PASS, every budgeted port timed in both, within 70 ps of the signed-off block
   and 40 ps of the block without derates
   views_check: shift model at slow PASS
   views_check: 6 passed, 0 failed

The self-test passed 10 of 10 (6 min 49 s). The new case failed as expected:

.. code-block:: text

   views_timing: FAIL, scan_out (1 port): the model's max figure differs from the block without
   derates, worst scan_out[0] by -49.5 ps (limit 40 ps)
   views_timing: FAIL, scan_in (1 port): a max path in the block but no arc in the model, such
   as scan_in[0]
   views_check: shift model, scan_out[0] 50 ps late and scan_in[0] without setup PASS
   views_check: 10 passed, 0 failed

The ``func`` views of this pass match the earlier ones. Both Liberty models and the LEF are the
same byte for byte, and the two ``func`` SDCs hold the same lines, two of them in another order.

.. list-table:: The ``shift`` model at SS, before and after
   :header-rows: 1
   :widths: 44 28 28

   * - item
     - before
     - after
   * - arcs at ``scan_in``
     - none
     - setup and hold, 8 ports
   * - arcs at ``scan_out``
     - none
     - clock to output, 8 ports
   * - arcs at ``out_data``
     - none
     - clock to output, 40 ports
   * - arcs at ``in_data``, ``in_type`` and the input flags
     - none
     - setup and hold, 45 ports
   * - arcs at ``scan_en``
     - none
     - setup and hold (clock gates' SE)
   * - clock tree paths of the model
     - 455.1 to 605.4 ps
     - 446.0 to 707.5 ps
   * - CLK to GCLK arcs disabled in the block
     - 1,686 (843 gates)
     - none
   * - unconstrained endpoints in the block
     - 57,058
     - 843
   * - ``shift`` check
     - fail, 101 ports without a path
     - pass
   * - largest optimism against the signed-off block
     - 63.5 ps (``in_ready`` early)
     - 67.3 ps (``scan_out[3]`` early)
   * - largest difference from the block without derates
     - 24.2 ps
     - 30.2 ps
   * - tolerance and accuracy limit
     - 70 ps and 40 ps
     - 70 ps and 40 ps

Every other ``shift`` figure now equals the slow ``func`` one. The scan ports read as follows, in
ps from the clock edge at ``clk`` with 10 fF on each output:

.. list-table::
   :header-rows: 1
   :widths: 34 14 13 13 13 13

   * - figure
     - worst port
     - model
     - block
     - nominal
     - optimism
   * - ``scan_in`` setup
     - ``scan_in[4]``
     - -354.2
     - -315.3
     - -354.2
     - 38.9
   * - ``scan_in`` hold
     - ``scan_in[6]``
     - 390.4
     - 429.8
     - 390.4
     - 39.3
   * - ``scan_out`` clock to output, late
     - ``scan_out[6]``
     - 853.2
     - 896.4
     - 853.7
     - 43.2
   * - ``scan_out`` clock to output, early
     - ``scan_out[3]``
     - 770.7
     - 703.4
     - 740.4
     - 67.3

Still open
~~~~~~~~~~

* ``scan_out`` early is optimistic by 67.3 ps, 2.7 ps inside the 70 ps tolerance. Of this,
  30.2 ps is the difference from the block without derates that the model's single
  clock-to-output arc leaves, as for ``in_ready`` in ``func``.
* The 843 unconstrained endpoints are the clock gates' SE pins, since ``scan_en`` has no input
  delay in ``shift``. The model's ``scan_en`` arcs (setup 474.2 ps, hold 127.2 ps, worst of rise
  and fall) come from the same pins, so a chip run has to hold ``scan_en`` or budget it.
* The ``in_data``, ``in_type`` and input flag figures of the ``shift`` model come from the
  unconditioned D check and are the ``func`` figures, which shift does not need.
* The flow's own ``shift`` reports still hold the port and so still drop the flops behind the
  gates. Only the views changed, and the sign-off was not touched.
* There is still no ``shift`` model at FF, and no chip-level run has read the new model.
