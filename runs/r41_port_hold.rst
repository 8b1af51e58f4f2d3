R41: port-hold stage on R39's layout, and its sign-off
======================================================

R39 (``make signoff`` of commit 91274f7) failed sign-off on one path: hold at FF, -2.9 ps, from
``in_data[7]`` to ``u_unpacker.skid_beat[7]`` in ``func`` and ``shift``. R41 finds why the
routed-database ECO did not see it, adds a scripted stage after the ECO that repairs it on the
routed database, and runs the rest of ``make signoff`` on the result (commit fbe0772). The RTL,
the constraints and every stage up to the ECO are R39's; ``make`` redid only the new stage and
what follows it.

Cause
-----

The port budgets count from the register nearest the mean clock arrival, which the SDC's
``at_mean_arrival`` chooses when it is sourced. Three sessions of ``scripts/diag/port_reference.tcl`` on
R39's final database, each reading the sign-off's own parasitics (``SS.spef`` and ``FF.spef``),
gave the hold slack of ``in_data[7]`` at FF:

.. list-table::
   :header-rows: 1
   :widths: 50 30 20

   * - session
     - reference register chosen
     - slack (ps)
   * - fast corner alone, parasitics read before the SDC (as the sign-off does)
     - ``u_gather.u_luma_window ... group_q[102]``
     - -2.88
   * - both corners, parasitics read before the SDC
     - ``u_line_store.u_bank_controller.u_luma_bank0.address_q[0]``
     - -1.51
   * - both corners, SDC sourced before the parasitics (as the ECO does)
     - ``u_line_store.u_chroma_loader.row[0] ... bits[0]``
     - +9.78

The first repeats the sign-off's figure to the hundredth of a picosecond. The ECO (``flow/eco.tcl``)
sources the SDC before it reads its extraction, so its reference register is chosen on clock
wires without parasitics, and at FF that register arrives 12.7 ps earlier than the sign-off's.
Its hold repair with a 10 ps margin therefore left the input-port paths about 10 ps short of
where it read them.

The stage
---------

``make port-hold`` (``flow/port_hold.tcl``, ``flow/port_hold_route.tcl``) runs after the ECO:

#. Edit, with the fast corner alone (``CORNERS=fast``): the ECO's extraction is read before the
   SDC, so the reference is chosen as the sign-off chooses it. Each register input that an input
   port reaches with less than ``HOLD_SLACK_MARGIN`` (10 ps) of hold gets a ``BUFx2`` beside it,
   in up to four rounds; new cells are the only ones that move.
#. Route the changed nets (the ECO's route steps, with its unblocking of DRT-1231 stops).
#. Extract in a session of its own, and check again as in the edit. The check fails on any
   input-port hold miss; on R39's ECO database (the bad input) it fails with
   "``u_unpacker.skid_beat[7]$_DFF_P_/D`` misses hold at FF by 2.876865 ps".

On R39's ECO database (``port_hold.rpt``):

.. code-block:: text

   edit: port budgets count from u_gather.u_luma_window.gen_window[0].u_column.gen_group[1].group_q[102]$_DFF_P_/CLK
   round 1: 7 register inputs reached from an input port with less than 10 ps of hold at FF
        -2.88 ps  u_unpacker.skid_beat[7]$_DFF_P_/D
         0.06 ps  u_unpacker.skid_beat[6]$_DFF_P_/D
         0.34 ps  u_unpacker.skid_beat[4]$_DFF_P_/D
         1.12 ps  u_unpacker.skid_beat[5]$_DFF_P_/D
         7.62 ps  u_unpacker.skid_beat[3]$_DFF_P_/D
         8.34 ps  u_unpacker.skid_beat[10]$_DFF_P_/D
         9.71 ps  u_line_store.u_quarter_loader.row[4].store[0].half[1].bits[61]$_DFF_P_/SI
   round 2: 1 register inputs reached from an input port with less than 10 ps of hold at FF
         8.46 ps  u_unpacker.skid_beat[7]$_DFF_P_/D
   round 3: 0 register inputs reached from an input port with less than 10 ps of hold at FF
   buffers added: 8 (BUFx2_ASAP7_75t_R)
   nets changed 15, of them routed before and cleared 7
   routed again: 0 router markers left
   check after routing: 0 register inputs reached from an input port with less than 10 ps of hold at FF

The worst input-port hold at FF after routing, in the check's session, was +10.34 ps. Routing
took two steps (8 markers, then 0) and did not stop on DRT-1231. The input paths have 196 ps of
setup or more at SS (R39), so the buffers cost no setup that binds. Stage time 29.2 min: edit
2.8 min, routing 19.6 min at 36.9 GiB peak, extraction 5.0 min, check 1.9 min.

Sign-off
--------

``make signoff`` started once at 00:42:01 UTC in the project's checkout at commit fbe0772,
with ``build/`` holding R39's run, on the same machine (15 cores, 47 GiB, no swap). Every stage
up to the ECO had the same inputs and was not run again; ``make`` ran fill, the final database
and GDS (the port-hold stage had been run by ``make port-hold`` just before, 21:42 to 22:14 UTC
of the day before, in the same folder), the views in 16.9 min (fill and GDS 2.5 min), and ``make formal`` beside them
(27 of 27 in 23.9 min). The CI rehearsal of fbe0772 ran beside it until 01:09.
``scripts/diag/sample_tree.py`` sampled the machine every 5 s.

``signoff run signoff/dbf.toml --record -j 6`` (signoff 1.6d) then took 52.2 min (01:01:27 to
01:53:37) and every check of the design passed, but the verdict was SIGNOFF FAIL on the two rows
that ``signoff/pending`` still held for R39's miss:

.. code-block:: text

   FAIL  slack        36 of 38 items passed, 1236 s
           fail pending/hold/func/FF: nothing fails under the pending row dbf:slack:hold/func/FF: remove the row
           fail pending/hold/shift/FF: nothing fails under the pending row dbf:slack:hold/shift/FF: remove the row
   SIGNOFF FAIL dbf (not signed off): 27 passed; failed: slack; not applicable: frozen, antenna, rebuilt, levels, faults, record

The two rows were removed (``signoff/pending`` is empty) and the same command was run again on the
same GDS and views at 01:55:42, with the own checks of the ``make signoff`` run beside it:

.. code-block:: text

   N/A   record       18 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS dbf: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

It took 57.7 min (01:55:42 to 02:53:20), every check passing. Its 96 figures equal the first run's, except the RTL simulation's
run time (30.6 s against 23.4 s).

Figures from its ``report.json``, against R39 and R35 (release 1.0):

.. list-table::
   :header-rows: 1
   :widths: 46 18 18 18

   * - figure
     - R41
     - R39
     - R35
   * - setup at SS, ``func`` (ps)
     - +39.2
     - +39.2
     - +6.5
   * - hold at FF, TT, SS (ps, both modes)
     - +3.9, +16.4, +10.4
     - -2.9, +1.6, +4.9
     - +7.0, +14.3, +8.5
   * - clock-pin slew at TT (ps, limit 60)
     - 44.9
     - 44.9
     - 44.7
   * - port registers from the mean at SS (ps; limits 58.8 in ``func``, 500 in ``shift``)
     - 52.8 in ``shift``, 49.5 in ``func``
     - 52.8
     - 40.6
   * - static IR drop, worst rail
     - 1.53% (10.7 mV)
     - 1.53% (10.7 mV)
     - 1.53%
   * - power on the workload at TT (mW)
     - 63.1
     - 63.1
     - 63.0
   * - cells after synthesis; placed
     - 127,313; 142,140
     - 127,313; 142,132
     - 127,320
   * - wire (m), vias
     - 1.552, 1,905,657
     - 1.552, 1,905,625
     - 1.566
   * - router violations, DRC
     - 0, 0
     - 0, 0
     - 0, 0
   * - mutants, control mutants, coverage
     - 27 of 30, 20 of 20, 100%
     - the same
     - the same

Hold by kind of path, from the sign-off's endpoint tables (``timing/MODE/CORNER/sta.tsv``, ps):

.. list-table::
   :header-rows: 1
   :widths: 22 26 26 26

   * - mode, corner
     - from an input port
     - to an output port
     - between registers
   * - ``func`` FF
     - +10.3 (``in_data[11]``)
     - +66.2 (``out_data[13]``)
     - +3.9 (SI of ``u_quarter_loader.row[15].skipped``)
   * - ``func`` TT
     - +20.2 (``in_data[4]``)
     - +93.3 (``out_data[9]``)
     - +16.4
   * - ``func`` SS
     - +33.2 (``in_data[4]``)
     - +140.7 (``out_data[8]``)
     - +10.4
   * - ``shift`` FF
     - +10.3 (``in_data[11]``)
     - +65.0 (``scan_out[3]``)
     - +3.9

The input-port figure at FF equals the port-hold stage's own check (+10.34 ps), and the
register-to-register figure equals the ECO's reading after its repair (+3.8 ps in R39's
``eco.rpt``, +3.9 ps in the port-hold stage's extraction).

Own checks, one at a time after the first sign-off run (``build/signoff_steps.txt``):
``scan_shift`` passed all eight chains (three of 5,001 flops, five of 5,000, 40,003 scan flops,
none off a chain), ``fourstate`` passed on the final netlist, ``vt_mix`` passed on the
synthesized netlist, the final database and the GDS (LVT 5.4% of 142,140 logic cells, no SLVT),
the views read-back passed 7 of 7 (models within 0.0 ps of the signed-off block at every port,
the ``shift`` model at FF included), the floorplan check passed on the final database
(utilisation 54.3%, chains of 5,001 and 5,000 flops), and its bad input failed as it should.
The own checks ended at 02:12:19, and the whole ``make signoff`` took 1 h 30 min 18 s.

Memory
------

The machine has no swap, so none was used. From the sampler of the ``make signoff`` run (MiB):

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - phase
     - peak used (MiB)
     - at
   * - fill, GDS, views and proofs (the CI rehearsal beside them)
     - 10,173
     - 00:45:39
   * - first sign-off run at ``-j 6``
     - 30,992
     - 01:50:29
   * - second sign-off run at ``-j 6``, own checks beside it until 02:12
     - 30,734
     - 02:47:49

Largest checks of the first sign-off run (sums of their processes): ``routing`` 16,849, the
sign-off's own process 15,264, ``timing`` 9,860, ``activity`` 5,200, ``grid`` 4,485,
``gatesim`` 3,672; ``rtl`` 968. Own checks: ``scan_shift`` 3,135. The sign-off phase stays within
42 GiB with no swap on this machine.

``runs/signoff.csv`` written by ``--record`` is not committed: it still holds R35's figures,
against which the release bars of release 1.0 are judged. The release bars were not run on R41.
