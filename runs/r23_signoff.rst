R23 to R26: whole sign-off of the GDS after the ECO
===================================================

The ECO database of R22 was taken to GDS with the Makefile's finish commands (``do-finish
do-gds`` and the stage reports in both modes, 10.5 min for the GDS), and the hand-off views were
written from it, one session a corner and mode. The whole sign-off then ran on that GDS in both
modes at every corner, twice:

.. code-block:: text

   signoff run signoff/dbf.toml --record -j 8     (R23, 73 min, with a CI rehearsal beside it)
   signoff run signoff/dbf.toml --record -j 14    (R24, with signoff/pending brought up to date)

R23
---

Every check of the design passed. The three failures are rows of ``signoff/pending`` under
which nothing fails any more:

.. code-block:: text

   FAIL  electrical   13 of 14 items passed, 1198 s
           fail pending/slew/*: nothing fails under the pending row dbf:electrical:slew/*: remove the row
   FAIL  slack        36 of 38 items passed, 1218 s
           fail pending/hold/*: nothing fails under the pending row dbf:slack:hold/*: remove the row
           fail pending/setup/func/SS: nothing fails under the pending row dbf:slack:setup/func/SS: remove the row
   FAIL  clocks       10 of 11 items passed, 3280 s
           fail pending/slew/*: nothing fails under the pending row dbf:clocks:slew/*: remove the row
   PASS  ir           2 of 2 items passed, 3621 s
   SIGNOFF FAIL dbf (not signed off): 25 passed; failed: slack, clocks, electrical; not applicable: frozen, antenna, rebuilt, levels, faults, record

The four rows of the classes that the ECO closed (hold, setup at SS, slew and clock-pin slew)
were removed, which leaves only the project's own rows (``clock:trunk_width``,
``route:memory`` and ``flow:make_signoff``), and the sign-off ran again as R24.

R24
---

R24 ran with the configuration of commit 617c4e0 at 14 cores, 85 min, with the early check and
the release run beside it for part of the time:

.. code-block:: text

   PASS  lvs          7 of 7 items passed, 582 s
   PASS  drc          3 of 3 items passed, 1298 s
   PASS  rtl          7 of 7 items passed, 2049 s
   PASS  electrical   13 of 13 items passed, 2729 s
   PASS  slack        36 of 36 items passed, 2747 s
   PASS  ir           2 of 2 items passed, 3031 s
   PASS  clocks       10 of 10 items passed, 4346 s
   PASS  routing      6 of 6 items passed, 5104 s
   SIGNOFF PASS dbf: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Every figure of its ``report.json`` equals R23's, except the RTL simulation's run time, and
``runs/signoff.csv``, written again by ``--record``, is unchanged. The verdict is for this GDS,
which the committed scripts made stage by stage with the ECO's routing continued by hand (record
R22). It is not the verdict of one ``make signoff`` run from a clean checkout.

Figures
-------

.. list-table::
   :header-rows: 1

   * - figure
     - R21 (R18's layout, before the ECO)
     - R23 (after the ECO)
   * - setup at SS (func)
     - -13.9 ps on 1 endpoint
     - +4.9 ps, ``u_gather.quarter_deficit_q[3]`` to the quarter loader's row 11
   * - hold at FF (both modes)
     - -16.1 ps on 20 endpoints
     - +1.1 ps, chroma pyramid into chroma bank 0's read-data register (SI)
   * - hold at SS and TT
     - +3.3 ps at SS, -1.5 ps at TT on 1 endpoint
     - +11.9 ps, +12.8 ps
   * - slew at SS
     - 19 pins over 320 ps, worst 387 ps
     - 0 pins over, worst 317.4 ps (chroma bank 0's read data)
   * - clock-pin slew at TT
     - 10 of 40,003 pins over 60 ps, worst 65.1 ps
     - 0 pins over, worst 45.2 ps
   * - port-register skew at SS, TT, FF (func)
     - 39.4, 25.4 and 18.0 ps
     - 39.7, 25.6 and 18.2 ps (limit 58.8 ps)
   * - mean clock arrival at SS, TT, FF
     - 594.9, 426.9 and 330.9 ps
     - 595.1, 427.0 and 331.0 ps
   * - static drop VDD, VSS
     - 1.53%, 1.17%
     - 1.53% (10.7 mV), 1.17% (8.18 mV), at the quarter chroma macro
   * - power at TT on the workload
     - 63.1 mW
     - 63.1 mW (leakage 1.07 mW, macros 31.9 mW)
   * - routing
     - 0 shorts, 0 opens of 140,649 nets
     - 0 shorts, 0 opens of 140,953 nets, 0 router violations, 1.57 m of wire
   * - DRC, LVS
     - clean
     - clean (258 deck rules on 146 of 728 windows; LVS 0 shorts, 0 opens)
   * - cells
     - 142,987 logic cells
     - 143,291 logic cells, 26,610 um2, 54.4% of the core

R25: the release bars
---------------------

``signoff run signoff/dbf.toml --release -j 6`` ran on the same GDS from the configuration of
commit 617c4e0, started while R24 was still running, with up to 48 GB of swap in use. It took
72 min:

.. code-block:: text

   FAIL  rtl          ... read_slang: yosys had not finished after 15 minutes (patience = 3 triples every time-out)
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF FAIL dbf (not signed off): 28 passed; failed: rtl; not applicable: frozen, antenna, rebuilt, levels, faults

Every other check passed, and ``record`` found the figures within its bounds of
``runs/signoff.csv``. The ``rtl`` check's synthesis of the RTL through ``read_slang`` held about
18 GB while the machine swapped, and it passed in R23 and R24 with the same files, so the failure
is a time-out of that run, not a finding on the design.

R26: the release bars again
---------------------------

``signoff run signoff/dbf.toml --release -j 14`` ran again on the same GDS from the
configuration of commit c561e13 (the same ``signoff/dbf.toml``, limits and ``signoff/pending``
as 617c4e0), with nothing else running on the machine. It took 89 min; the ``read_slang``
synthesis of ``rtl`` held about 20 GB and finished within its time-out:

.. code-block:: text

   PASS  rtl          7 of 7 items passed, 2398 s
   PASS  routing      6 of 6 items passed, 5264 s
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS dbf: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Its figures are R24's (setup +4.859 ps at SS, hold +1.088 ps at FF, power 63.08 mW, 1.5723 m of
wire, 26,610 um2 of cells). The release bars therefore pass on the GDS of R22, which the
committed scripts made stage by stage; it is still not the verdict of one ``make signoff`` run
from a clean checkout.

Own checks on the final database
--------------------------------

Run on ``6_final.v``, ``6_final.odb`` and ``6_final.gds`` while R23 ran:

.. code-block:: text

   fourstate: rst_n low for 8 cycles, outputs judged from cycle 4 to 36
   6 passed, 0 failed                                  (in_ready, out_valid, scan_out known; scan_out low)
   scan_shift: 8 chains, 5097 shift cycles with scan_en high
   8 passed, 0 failed                                  (chains of 5,001 and 5,000 flops, 480 s)
   check_floorplan: ... core 254.88 x 270.00 um, utilisation 54.4%, 8 macros
   check_floorplan: PASS
   check_floorplan: FAIL, net _000682_ is routed on M7 (bad input, M6 as the top layer: fails as it should)
   vt_mix: 3 passed, 0 failed                          (runs/vt_mix_r23.rst)
   views_check: 6 passed, 0 failed                     (runs/views_r23_readback.rst)

Margins and what was not checked
--------------------------------

* The margins are thin: hold at FF is +1.1 ps and the worst slew at SS is 317.4 ps against
  320 ps. Both rest on the sign-off's own extraction, with the macros' typical-only timing
  derated by 10%.
* The DRC deck ran on 146 of the die's 728 windows, as the sign-off draws them; 103,092 markers
  in 15 rules that stock blocks also break were not judged.
* The GDS was made from a database that the ECO's router reached by hand from R19's edit
  database (record R22), not by one ``make signoff`` from a clean checkout. That run has not
  been made (``flow:make_signoff``).
