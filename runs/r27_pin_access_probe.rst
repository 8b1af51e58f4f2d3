R27: where the router's DRT-1231 stops come from
================================================

In R19 the ECO's routing stopped three times with DRT-1231 ("Pin ... does not have access
point") on four nets that the ECO had not changed: ``net12415``, ``scan_enable_0_857``, ``_470``
and ``_166``. ``make eco`` works round it by clearing those nets and routing again (R22), which
costs a partial sweep per attempt. R27 reads the logs of those attempts and the two databases
around the ECO to narrow down the cause. It ran no router.

What the router's logs show
---------------------------

The stops come from the first whole-die sweep, not from pin access. The same session's pin
access had found an access point for every standard-cell pin, and the errors came between 70%
and 100% of the sweep that followed (second attempt of R19, ``flow/eco_route.tcl``):

.. code-block:: text

   #unique  instances     = 492
   #stdCellPinNoAp        = 0
   [INFO DRT-0166] Complete pin access.
   ...
       Completing 80% with 1303 violations.
   [ERROR DRT-1231] Pin u_line_store.u_luma_loader.row\[11\].store\[2\].half\[0\].bits\[23\]$_DFF_P_/SE does not have access point
   [ERROR DRT-1231] Pin u_gather.u_quarter_window.gen_window\[10\].u_column.gen_group\[1\].group_q\[107\]$_DFF_P_/SE does not have access point
       Completing 90% with 1303 violations.
   [ERROR DRT-1231] Pin u_line_store.u_chroma_loader.row\[6\].store\[0\].half\[0\].bits\[0\]$_DFF_P_/SE does not have access point

All four pins belong to SDFHx1 scan flops: three ``SE`` pins and one ``D`` pin
(``u_line_store.u_luma_pyramid.block_column[21].bits[11]``, in the attempt before).

What the databases show
-----------------------

``scripts/diag/pin_neighbours.tcl`` lists, for each of the four pins, its instance's preferred
access points and every cell within 0.3 um of the instance, in R18's routed database
(``5_route.odb``, before the ECO) and in the ECO's edit database (``5_4_eco_edit.odb``), and marks
each neighbour in the edit database against the one before:

.. code-block:: text

   after: u_line_store.u_luma_loader.row\[11\].store\[2\].half\[0\].bits\[23\]$_DFF_P_/SE SDFHx1_ASAP7_75t_R at (82.566, 149.580) R0, 1 preferred access point(s)
       beside u_line_store.u_luma_loader.row\[11\].store\[1\].half\[0\].bits\[27\]$_DFF_P_ SDFHx1_ASAP7_75t_R x 81.486 to 82.836 same
       beside clkbuf_3_5__f_u_line_store.u_luma_loader.row\[11\].store\[1\].half\[0\].gated_clk BUFx8_ASAP7_75t_R x 83.322 to 83.970 same
       beside hold23970 BUFx2_ASAP7_75t_R x 82.566 to 82.836 same

The edit database lists 89 neighbours of the four instances, fillers and decaps included: all 89
are marked ``same``, none ``moved`` or ``new``.

Each instance keeps its place, its master and its one preferred access point through the ECO, and
no cell beside it, in its row or the rows above and below, was added, moved or resized. The ECO's
placement is therefore not the cause. Each pin has a single preferred access point, so any
change that makes the router reject that one point leaves the pin with none.

Conclusion and what is left open
--------------------------------

The stops arise inside the router's sweep, on pins whose one access point pin access had
accepted in the same session, with the placement around them unchanged. The same message on a
pin that pin access had given a valid access point is reported for OpenROAD in its issue 6344
(closed); whether that is the same cause here was not established, since that needs the
router's debug output on one of these clips. The cause stays open in the README, and ``make
eco`` keeps clearing such nets and routing again.
