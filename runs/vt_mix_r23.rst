Vt mix of the final database (R23)
==================================

We ran the Vt-mix report on the synthesized netlist, on the final database after the
routed-database ECO (R22) and on the GDS that run R23 signed off:

.. code-block:: text

   python3 scripts/vt_mix.py build/flow/results/asap7/dbf/base/1_2_yosys.v \
       build/flow/results/asap7/dbf/base/6_final.odb build/flow/results/asap7/dbf/base/6_final.gds

All three inputs pass: there is no SLVT cell, and RVT is 88.3% of the logic instances after
synthesis and 94.5% in the layout. Taps, fill, decap, the eight SRAM macros and the GDS's via
cells are counted apart.

.. code-block:: text

   vt_mix: build/flow/results/asap7/dbf/base/6_final.odb (odb, top dbf)
     flavour     count    share
     RVT        135414    94.5%
     LVT          7877     5.5%
     SLVT            0     0.0%
     logic      143291
     tap          9536 excluded
     fill        85659 excluded
     decap      129754 excluded
     macro           8 excluded
     macros: fakeram_256x128 x7, fakeram_256x64 x1
     PASS no SLVT, RVT at least 30% of logic
   ...
   vt_mix: 3 passed, 0 failed

.. list-table::
   :header-rows: 1

   * - cells
     - synthesized netlist
     - R18 final database (before the ECO)
     - final database (R22, R23)
     - final GDS (R23)
   * - RVT
     - 112,380 (88.3%)
     - 135,125 (94.5%)
     - 135,414 (94.5%)
     - 135,414 (94.5%)
   * - LVT
     - 14,940 (11.7%)
     - 7,862 (5.5%)
     - 7,877 (5.5%)
     - 7,877 (5.5%)
   * - SLVT
     - 0
     - 0
     - 0
     - 0
   * - logic
     - 127,320
     - 142,987
     - 143,291
     - 143,291
   * - tap, fill, decap
     - none
     - 9,536, 85,558, 129,831
     - 9,536, 85,659, 129,754
     - 9,536, 85,659, 129,754
   * - SRAM macros
     - 8
     - 8
     - 8
     - 8

The ECO added 304 logic cells (287 hold buffers, 14 slew buffers, 3 clock buffers) and swapped
one cell to LVT. The database and the GDS agree cell for cell.

LVT by unit
-----------

Units are assigned as in the R18 record. The largest LVT counts and shares in the final
database:

.. list-table::
   :header-rows: 1

   * - unit
     - LVT
     - logic
     - share
   * - ``u_line_store.u_quarter_loader``
     - 1,308
     - 22,472
     - 5.8%
   * - ``u_line_store.u_luma_loader``
     - 1,066
     - 25,045
     - 4.3%
   * - ``u_blend``
     - 1,010
     - 5,838
     - 17.3%
   * - ``u_gather.u_record``
     - 741
     - 5,054
     - 14.7%
   * - ``u_line_store.u_chroma_loader``
     - 583
     - 11,673
     - 5.0%
   * - ``u_gather.u_quarter_window``
     - 575
     - 10,804
     - 5.3%
   * - ``u_requantizer``
     - 170
     - 1,028
     - 16.5%
   * - all units
     - 7,877
     - 143,291
     - 5.5%

Against R18's final database, the quarter loader, the chroma loader, the bank controller and
the luma pyramid each hold one to twelve more LVT cells. Every other unit row is unchanged in its
LVT count. The 41 unassigned LVT cells are the clock tree's dummy loads, as in R18.

Not checked: the GDS holds no netlist, so it has no unit table, and the report does not say
which LVT cells lie on critical paths.
