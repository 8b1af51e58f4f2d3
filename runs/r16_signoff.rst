R16: whole sign-off on the first complete route
===============================================

This run is ``signoff run signoff/dbf.toml --record -j 8`` on the work tree that became commit
686689c, on the GDS and database of run R15. Every check ran, in both modes (``func`` and
``shift``) at every corner, in 77 minutes. It rewrote ``runs/signoff.csv``.

.. code-block:: text

   SIGNOFF FAIL dbf (not signed off): 20 passed; failed: rtl, routing, drc, lvs, slack,
   electrical; open: ir, clocks; not applicable: frozen, antenna, rebuilt, levels, faults, record

Four of the six failed checks (rtl, routing, drc and lvs) failed only on their stale pending rows
(``nothing fails under the pending row ...: remove the row``), so the rows are removed. The
routing check found 0 violations, 0 shorts and 0 of 139,271 nets open. The deck ran its 258
rules with no rule over the stock blocks' markers, and the GDS holds every wire, via and cell
of the database. LVS found 0 shorts, 0 opens and every port label. The ``rtl`` check proved
all 47 outputs, 40,139 of 40,167 registers' next states, every clock and reset, and the 1,048
macro inputs equal to the RTL, so the named pass registers removed R12's naming shift.

Misses
------

.. list-table::
   :header-rows: 1

   * - check
     - R12 (first routing pass)
     - R16
   * - setup at SS
     - -7.0 ps, 1 endpoint
     - met (+0.7 ps)
   * - hold at FF, both modes
     - -11.6 ps, 74 endpoints
     - -6.9 ps, 25 endpoints (65.5 ps in all), luma bank write data into the macro
   * - hold at TT
     - -2.6 ps, 10 endpoints
     - met
   * - slew at SS
     - 162 pins, worst 483 ps (scan-enable tree)
     - 181 pins, worst 374 ps (a scan-in pin and a read-data register)
   * - slew at FF
     - 6 pins on two leaf clock buffers
     - met
   * - clock-pin slew at TT
     - 53 pins, worst 126.9 ps
     - 50 pins, worst 122.0 ps
   * - static drop
     - 15.3% on both rails, in the macro channels
     - 5.9% on VDD, 6.1% on VSS, at the luma bank 0 and 1 macros
   * - scan output buffers
     - 7 ports without
     - met
   * - router markers, deck rules, LVS shorts
     - 11,518, 16 rules, 484
     - 0, 0, 0

Power on the workload (``test=workload``) is 62.1 mW at TT, of which sign-off lists 36.7 mW internal, 12.2 mW switching
and 1.07 mW leakage, with the macros' power from the specification. Port-register skew is at
most 37 ps against 58.8 ps at every corner.

The worst drop moved from the channels between the macro columns (R12) onto the macros
themselves, at (174.5, 44.1) and (174.5, 230.1) um. A query of the final database over luma
bank 0 (166.2 to 182.9 um by 2.2 to 86.2 um) shows why. Each rail's 109 or 110 M4 pin shapes
reach three M5 straps through 327 or 330 cuts, but those straps reach M7 through only three
M5-M6 and three M6-M7 cut arrays, since the floorplan keeps M6 off the macro wall. The macro's
current runs along M5 to those few joints.

The clock-pin slew misses were traced in OpenROAD on the same database and TT parasitics. 43
of the 50 pins hang on six BUFx8 leaf buffers of the chroma loader's row-5 gated clocks, each
with 8 or 9 sinks, 4 on a leaf of the gather's descriptor clock, 2 on leaves of the unpacker's
head clock, and the worst (122.0 ps) on a BUFx12 leaf of the register tree with 9 sinks. So the leaves are small, and their wires have
not been measured yet.

Own checks on the same database
-------------------------------

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - scan shift (``scripts/scan_shift/run.sh`` on ``6_final.v``)
     - 8 of 8 chains pass (5,001 or 5,000 flops, 5,097 cycles), 337 s to compile and 1 s to
       simulate in Verilator, 3.2 GB
   * - Vt mix (synthesized netlist, final database, GDS)
     - 3 passed: no SLVT, 88.3% RVT after synthesis, 94.5% in the database and the GDS
   * - floorplan and scan check on ``6_final.odb``
     - PASS, 54.1% utilisation, chains of 5,001 and 5,000 flops; its bad input (top layer
       lowered to M6) fails as it should
   * - four-state reset run on ``6_final.v``
     - 5 passed, 1 failed: ``FAIL scan_out known: xxxxxxxx in cycle 4``

The ECO stage (``flow/eco.tcl``) addresses the hold, slew and ``scan_out`` misses and has been
run only up to its routing step (run R15). The clock-pin slew and the static drop need
changes before routing.
