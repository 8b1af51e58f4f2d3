Vt mix of R18's final database
==============================

We ran the Vt-mix report on the synthesized netlist that R18 was built from (synthesis kept from
R14), on R18's final database (before the ECO) and on its GDS:

.. code-block:: text

   python3 scripts/vt_mix.py build/flow/results/asap7/dbf/base/1_2_yosys.v \
       /var/cache/dbf-build/noeco/results/asap7/dbf/base/6_final.odb \
       /var/cache/dbf-build/noeco/results/asap7/dbf/base/6_final.gds

The database and the GDS are those of R18's routed block taken through ``finish`` without the
routed-database ECO, the layout that run R20 signed off in part. The three inputs were read in
34 s, with OpenROAD at 2 threads, and no process went over 0.7 GB.

Counts
------

All three inputs pass: there is no SLVT cell, and RVT is well above 30% of the logic instances.
Taps, fill, decap and the eight SRAM macros are counted apart, as are the 2,140,372 via cells
of the GDS.

.. code-block:: text

   vt_mix: ../../var/cache/dbf-build/noeco/results/asap7/dbf/base/6_final.odb (odb, top dbf)
     flavour     count    share
     RVT        135125    94.5%
     LVT          7862     5.5%
     SLVT            0     0.0%
     logic      142987
     tap          9536 excluded
     fill        85558 excluded
     decap      129831 excluded
     macro           8 excluded
     macros: fakeram_256x128 x7, fakeram_256x64 x1
     PASS no SLVT, RVT at least 30% of logic
   ...
   vt_mix: 3 passed, 0 failed

.. list-table::
   :header-rows: 1

   * - cells
     - synthesized netlist
     - R15 final database
     - R18 final database
     - R18 GDS
   * - RVT
     - 112,380 (88.3%)
     - 133,820 (94.5%)
     - 135,125 (94.5%)
     - 135,125 (94.5%)
   * - LVT
     - 14,940 (11.7%)
     - 7,834 (5.5%)
     - 7,862 (5.5%)
     - 7,862 (5.5%)
   * - SLVT
     - 0
     - 0
     - 0
     - 0
   * - logic
     - 127,320
     - 141,654
     - 142,987
     - 142,987
   * - tap, fill, decap
     - none
     - 9,536, 84,126, 130,500
     - 9,536, 85,558, 129,831
     - 9,536, 85,558, 129,831
   * - SRAM macros
     - 8
     - 8
     - 8
     - 8

The R15 column is taken from the record "Vt mix of R15 by unit". R18's database and GDS agree
cell for cell. Against R15, R18 holds 1,333 more logic cells and 28 more LVT cells, so the LVT
share stays at 5.5%.

By unit
-------

Cells are given to units as in the R15 record: a register, latch, clock gate or macro belongs to
the first two levels of its instance path, every other cell to the nearest of these that it
drives or else that drive it, and sub-units under 1% of the logic are counted in their unit. The
``u_gather`` row therefore holds ``u_band_detector`` (7 LVT of 204 cells in the database),
``u_offset_generator`` and the descriptor, entry and stage registers. The rows of ``u_blend``,
``u_requantizer`` and ``u_unpacker`` hold their clock gates.

.. list-table::
   :header-rows: 1

   * - unit
     - LVT, netlist
     - logic, netlist
     - share, netlist
     - LVT, database
     - logic, database
     - share, database
   * - ``u_blend``
     - 1,190
     - 5,813
     - 20.5%
     - 1,010
     - 5,838
     - 17.3%
   * - ``u_gather``
     - 221
     - 2,457
     - 9.0%
     - 105
     - 2,706
     - 3.9%
   * - ``u_gather.u_chroma_quarter_window``
     - 287
     - 4,165
     - 6.9%
     - 75
     - 5,108
     - 1.5%
   * - ``u_gather.u_chroma_window``
     - 276
     - 4,124
     - 6.7%
     - 81
     - 4,547
     - 1.8%
   * - ``u_gather.u_luma_window``
     - 472
     - 6,686
     - 7.1%
     - 120
     - 7,467
     - 1.6%
   * - ``u_gather.u_quarter_window``
     - 1,074
     - 9,592
     - 11.2%
     - 575
     - 10,799
     - 5.3%
   * - ``u_gather.u_record``
     - 1,305
     - 4,951
     - 26.4%
     - 741
     - 5,053
     - 14.7%
   * - ``u_line_store``
     - 305
     - 2,578
     - 11.8%
     - 72
     - 3,120
     - 2.3%
   * - ``u_line_store.u_bank_controller``
     - 420
     - 6,020
     - 7.0%
     - 317
     - 9,201
     - 3.4%
   * - ``u_line_store.u_chroma_loader``
     - 1,313
     - 10,567
     - 12.4%
     - 582
     - 11,606
     - 5.0%
   * - ``u_line_store.u_chroma_pyramid``
     - 480
     - 3,702
     - 13.0%
     - 247
     - 3,837
     - 6.4%
   * - ``u_line_store.u_cquarter_loader``
     - 695
     - 6,266
     - 11.1%
     - 344
     - 6,756
     - 5.1%
   * - ``u_line_store.u_luma_loader``
     - 2,780
     - 23,371
     - 11.9%
     - 1,066
     - 25,007
     - 4.3%
   * - ``u_line_store.u_luma_pyramid``
     - 743
     - 7,004
     - 10.6%
     - 400
     - 7,860
     - 5.1%
   * - ``u_line_store.u_quarter_loader``
     - 2,147
     - 19,568
     - 11.0%
     - 1,307
     - 22,456
     - 5.8%
   * - ``u_line_store.u_range_loader``
     - 282
     - 2,311
     - 12.2%
     - 186
     - 2,539
     - 7.3%
   * - ``u_line_store.u_sequencer``
     - 548
     - 3,621
     - 15.1%
     - 340
     - 3,482
     - 9.8%
   * - ``u_requantizer``
     - 194
     - 1,011
     - 19.2%
     - 170
     - 1,028
     - 16.5%
   * - ``u_requantizer.u_output_fifo``
     - 134
     - 2,740
     - 4.9%
     - 54
     - 2,895
     - 1.9%
   * - ``u_reset_sync``
     - 0
     - 3
     - 0.0%
     - 0
     - 5
     - 0.0%
   * - ``u_unpacker``
     - 31
     - 697
     - 4.4%
     - 27
     - 1,149
     - 2.3%
   * - top level
     - 0
     - 1
     - 0.0%
     - 0
     - 2
     - 0.0%
   * - shared
     - 43
     - 60
     - 71.7%
     - 2
     - 361
     - 0.6%
   * - unassigned
     - 0
     - 12
     - 0.0%
     - 41
     - 165
     - 24.8%
   * - all
     - 14,940
     - 127,320
     - 11.7%
     - 7,862
     - 142,987
     - 5.5%

* In the database, the most LVT cells are in the quarter and luma loaders (1,307 and 1,066) and
  in ``u_blend`` (1,010). The highest LVT shares are in ``u_blend`` (17.3%), in
  ``u_requantizer`` outside its output FIFO (16.5%) and in ``u_gather.u_record`` (14.7%).
* The luma, chroma and chroma-quarter windows and the output FIFO are under 2%, and
  ``u_line_store`` outside its sub-units and the unpacker are at 2.3%.
* Every unit that had LVT cells after synthesis holds fewer of them in the database.
* The 361 shared cells are mostly buffers of the scan-enable tree (236) and of the clock tree
  (80). Two of them are LVT, an AND4x1 and a wire buffer.
* The 165 unassigned cells are 161 dummy loads of the clock tree (all 41 LVT cells of the row),
  which drive nothing and hang on the clock tree alone, three registers that synthesis left
  unnamed and the tie cell of ``out_type[0]``. R15 had 110 such dummy loads (26 LVT).

We also read R18's final Verilog netlist (``6_final.v``) in the same way, through the report's
own reader, and its unit table equals the database's row for row. The composition of the shared
and unassigned rows was counted on that netlist by cell name and master.

Self-test
---------

``python3 scripts/vt_mix.py --self-test`` passes on the unchanged script. Its SLVT and 20% RVT
netlists, the garbled netlist, the file that is no database and the cut dump all fail as
expected.

Not checked
-----------

* The GDS holds no netlist, so it has no unit table. Its counts equal the database's.
* The units come from connectivity alone. The report does not say which LVT cells lie on
  critical paths or where they are placed.
* The ECO has not finished. In its attempts so far it swapped one cell to LVT and added 14
  buffers and 287 hold buffers (record "R19: routed-database ECO of R18"), so the mix after the
  ECO will differ slightly from these counts.
* R18's DEF was not read, and the sign-off was not run.
