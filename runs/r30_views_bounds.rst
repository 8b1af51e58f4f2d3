R30 views: min and max timing models from the block's derated timing
====================================================================

The hand-off models of R23 were optimistic against the block as signed off by up to 63.5 ps
(``func`` at SS), 33.2 ps (FF) and 67.3 ps (``shift`` at SS), and the integration notes asked
the chip for 70 ps of margin. There were two causes. OpenSTA's ``write_timing_model`` sets the
SDC's derates aside while it builds a model, so no arc carried the block's 5% on cells and wires
or the 10% on the macros. It also gives each clocked output one arc, from the late arrival,
which the chip then used for early paths too (27.6 ps from the block's early figure at SS even
without derates).

Each view session of ``flow/write_views.tcl`` now writes the nominal model to the flow's objects,
reads the SPEF again, times every port of the block with the SDC's derates against the clock at
``clk``, and hands both to ``flow/model_bounds.py``. The generator writes a min and a max
library per session: clock-to-output arcs at the block's earliest and latest arrival (exact at
10 fF outside the pin, with the nominal slope scaled by the cell derate), setup and hold arcs at
the derated margins and the clock tree paths at the derated earliest and latest register clock,
the last two the same in both libraries. The read-back (``scripts/views``) now times the model
from ``read_liberty -min`` and ``-max`` and fails a port that is more than 5 ps optimistic or
10 ps pessimistic against the signed-off block.

The sessions ran on the final database of R22 and R23, the layout that was signed off in R24 and
R26. Two hazards came up on the way:

* After ``write_timing_model`` the output port nets had lost their parasitics, and clock to
  output read 30 to 43 ps short at SS (``out_valid`` 818.9 ps instead of 849.5 ps). The session
  reads the SPEF again before it times the block.
* The ``func`` constraints bound ``rst_n`` from the pin with a maximum delay, which is no
  register check. The session drops that bound to time ``rst_n`` to its flop.

Today's models against the 5 ps bound
-------------------------------------

The read-back of R23's models with the optimism limit at 5 ps failed in every session, with 22
failing port groups in ``func`` at SS and at FF and 24 in ``shift``. The worst lines:

.. code-block:: text

   views_timing: FAIL, in_ready (1 port): the model's min figure is optimistic against the
   signed-off block, worst in_ready by 63.5 ps (limit 5 ps)                       (func, SS)
   views_timing: FAIL, out_data (40 ports): the model's min figure is optimistic against the
   signed-off block, worst out_data[34] by 62.4 ps (limit 5 ps)                   (func, SS)
   views_timing: FAIL, in_ready (1 port): the model's min figure is optimistic against the
   signed-off block, worst in_ready by 33.2 ps (limit 5 ps)                       (func, FF)

New models
----------

.. code-block:: text

   views_timing: largest optimism 0.0 ps (out_data[12], max) and largest pessimism 0.0 ps
   (in_data[38], min) against the signed-off block; 41.4 ps at most from the block without
   derates                                                                         (func, SS)
   views_timing: PASS, every budgeted port timed in both, at most 5 ps optimistic and 10 ps
   pessimistic against the signed-off block
   views_check: 6 passed, 0 failed

.. list-table::
   :header-rows: 1
   :widths: 20 20 20 20 20

   * - session
     - R23 largest optimism
     - R30 largest optimism
     - R30 largest pessimism
     - R30 insertion delay, model and block
   * - ``func`` SS
     - 63.5 ps
     - 0.0 ps
     - 0.0 ps
     - 423.8 to 743.4 ps, both
   * - ``func`` FF
     - 33.2 ps
     - 0.0 ps
     - 0.0 ps
     - 247.5 to 435.4 ps, both
   * - ``shift`` SS
     - 67.3 ps
     - 0.0 ps
     - 0.0 ps
     - 423.8 to 743.4 ps, both

The largest difference at any port is 0.001 ps, which is rounding. The nominal models equal
R23's hand-off models apart from their library names, and the abstract and the three written
SDC files are byte for byte R23's. The view sessions took 266 s (3.7 GB peak), 243 s and 230 s
at 4 threads, against 1 to 2 min before. The read-back took 7 min and its self-test passed
10 of 10 in 5 min 45 s, each check failing on its broken copy: three outputs 50 ps off in the
max and min libraries, ``in_valid`` without setup, the early clock tree path 50 ps short, a cut
block table and, in ``shift``, two ``scan_out`` arcs 50 ps off and ``scan_in[0]`` without setup.

Not checked
-----------

* The ``rst_n`` setup arc and the ``shift`` model's ``scan_en`` arcs are derated but not read
  back, since the read-back leaves those ports out.
* Loads other than 10 fF outside an output and input slews other than ideal were not timed.
* No chip-level run has read the models. A chip run must keep its own cell derates off the
  copies, or the block is derated twice (``out_valid`` at SS read 891.9 ps instead of 849.5 ps
  with a 5% derate left on).
