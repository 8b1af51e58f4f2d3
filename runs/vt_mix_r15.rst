Vt mix of R15 by unit
=====================

The Vt-mix report now also shows where the LVT cells of ``dbf`` sit, unit by unit. We ran it on
the synthesized netlist that R15 was built from, on R15's final database and on its GDS:

.. code-block:: text

   python3 scripts/vt_mix.py build/flow/results/asap7/dbf/base/1_2_yosys.v \
       /var/cache/r15/6_final.odb build/flow/results/asap7/dbf/base/6_final.gds

The database is a stable copy of R15's ``6_final.odb``, because a later flow run is rewriting
the results folder. The GDS in that folder is still R15's (written on 26 December at 09:26).
The three inputs were read in 30 s, with OpenROAD at 2 threads, and no process went over
0.7 GB.

Counts
------

All three inputs pass: there is no SLVT cell, and RVT is well above 30% of the logic instances.
Taps, fill, decap and the eight SRAM macros are counted apart, as are the 2,118,386 via cells
of the GDS.

.. code-block:: text

   vt_mix: ../../var/cache/r15/6_final.odb (odb, top dbf)
     flavour     count    share
     RVT        133820    94.5%
     LVT          7834     5.5%
     SLVT            0     0.0%
     logic      141654
     tap          9536 excluded
     fill        84126 excluded
     decap      130500 excluded
     macro           8 excluded
     macros: fakeram_256x128 x7, fakeram_256x64 x1
     PASS no SLVT, RVT at least 30% of logic
   ...
   vt_mix: 3 passed, 0 failed

.. list-table::
   :header-rows: 1

   * - cells
     - synthesized netlist
     - final database
     - GDS
   * - RVT
     - 112,380 (88.3%)
     - 133,820 (94.5%)
     - 133,820 (94.5%)
   * - LVT
     - 14,940 (11.7%)
     - 7,834 (5.5%)
     - 7,834 (5.5%)
   * - SLVT
     - 0
     - 0
     - 0
   * - logic
     - 127,320
     - 141,654
     - 141,654
   * - tap, fill, decap
     - none
     - 9,536, 84,126, 130,500
     - 9,536, 84,126, 130,500
   * - SRAM macros
     - 8
     - 8
     - 8

The database and the GDS agree cell for cell. Synthesis mapped 14,940 LVT cells and the final
database holds 7,834, while the logic grew by 14,334 cells, so the LVT share fell from 11.7% to
5.5%.

By unit
-------

A register, latch, clock gate or macro belongs to the first two levels of its instance path,
for example ``u_line_store.u_chroma_loader``. Every other cell takes the units of the nearest of
these that it drives, or, when it drives none, of the nearest that drive it. The walk is not
limited in depth, because the datapath cones run up to 15 cells deep. A cell whose nearest
registers lie in several sub-units of one unit is counted in that unit, a cell whose registers
lie in several units is shared, and a cell that reaches none is unassigned. Sub-units under 1%
of the logic are counted in their unit. The ``u_gather`` row therefore holds
``u_band_detector`` (7 LVT of 203 cells in the database), ``u_offset_generator`` and the
descriptor, entry and stage registers. The rows of ``u_blend``, ``u_requantizer`` and
``u_unpacker`` hold their clock gates.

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
     - 1,009
     - 5,821
     - 17.3%
   * - ``u_gather``
     - 221
     - 2,457
     - 9.0%
     - 102
     - 2,751
     - 3.7%
   * - ``u_gather.u_chroma_quarter_window``
     - 287
     - 4,165
     - 6.9%
     - 86
     - 4,570
     - 1.9%
   * - ``u_gather.u_chroma_window``
     - 276
     - 4,124
     - 6.7%
     - 68
     - 4,498
     - 1.5%
   * - ``u_gather.u_luma_window``
     - 472
     - 6,686
     - 7.1%
     - 121
     - 7,384
     - 1.6%
   * - ``u_gather.u_quarter_window``
     - 1,074
     - 9,592
     - 11.2%
     - 573
     - 10,906
     - 5.3%
   * - ``u_gather.u_record``
     - 1,305
     - 4,951
     - 26.4%
     - 744
     - 4,965
     - 15.0%
   * - ``u_line_store``
     - 305
     - 2,578
     - 11.8%
     - 69
     - 3,065
     - 2.3%
   * - ``u_line_store.u_bank_controller``
     - 420
     - 6,020
     - 7.0%
     - 308
     - 9,448
     - 3.3%
   * - ``u_line_store.u_chroma_loader``
     - 1,313
     - 10,567
     - 12.4%
     - 566
     - 11,438
     - 4.9%
   * - ``u_line_store.u_chroma_pyramid``
     - 480
     - 3,702
     - 13.0%
     - 245
     - 3,813
     - 6.4%
   * - ``u_line_store.u_cquarter_loader``
     - 695
     - 6,266
     - 11.1%
     - 366
     - 6,730
     - 5.4%
   * - ``u_line_store.u_luma_loader``
     - 2,780
     - 23,371
     - 11.9%
     - 1,027
     - 24,758
     - 4.1%
   * - ``u_line_store.u_luma_pyramid``
     - 743
     - 7,004
     - 10.6%
     - 446
     - 7,803
     - 5.7%
   * - ``u_line_store.u_quarter_loader``
     - 2,147
     - 19,568
     - 11.0%
     - 1,301
     - 22,222
     - 5.9%
   * - ``u_line_store.u_range_loader``
     - 282
     - 2,311
     - 12.2%
     - 193
     - 2,560
     - 7.5%
   * - ``u_line_store.u_sequencer``
     - 548
     - 3,621
     - 15.1%
     - 336
     - 3,463
     - 9.7%
   * - ``u_requantizer``
     - 194
     - 1,011
     - 19.2%
     - 169
     - 1,019
     - 16.6%
   * - ``u_requantizer.u_output_fifo``
     - 134
     - 2,740
     - 4.9%
     - 54
     - 2,870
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
     - 23
     - 1,101
     - 2.1%
   * - top level
     - 0
     - 1
     - 0.0%
     - 0
     - 1
     - 0.0%
   * - shared
     - 43
     - 60
     - 71.7%
     - 2
     - 349
     - 0.6%
   * - unassigned
     - 0
     - 12
     - 0.0%
     - 26
     - 114
     - 22.8%
   * - all
     - 14,940
     - 127,320
     - 11.7%
     - 7,834
     - 141,654
     - 5.5%

* In the database, the highest LVT shares are in ``u_blend`` (17.3%), in ``u_requantizer``
  outside its output FIFO (16.6%) and in ``u_gather.u_record`` (15.0%). The most LVT cells are
  in the quarter and luma loaders (1,301 and 1,027) and in ``u_blend`` (1,009).
* The luma, chroma and chroma-quarter windows, the output FIFO and the unpacker are at or under
  2.1%.
* Every unit that had LVT cells after synthesis holds fewer of them in the database.
* The 349 shared cells are mostly buffers of the scan-enable tree (232) and of the clock tree
  (75), and only 2 of them are LVT.
* The 114 unassigned cells are 110 dummy loads of the clock tree (26 of them LVT), which drive
  nothing and hang on the clock tree alone, three registers that synthesis left unnamed and the
  tie cell of ``out_type[0]``.

We also read R15's final Verilog netlist (``6_final.v``) in the same way, and its unit table
equals the database's row for row.

Self-test
---------

``python3 scripts/vt_mix.py --self-test`` passes. It keeps the three earlier cases, in which the
SLVT and 20% RVT netlists fail. A small flat netlist was added, with an expected unit table that
covers a cone two cells deep, a cell feeding two sub-units of one unit, a shared cell, the
fall-back to the driving register, a macro as driver and as load, an ``assign``, an unnamed
register and an input port on a macro pin. The netlist is also written as a database with its
nets, and the database reader must give the same table. The fold of a sub-unit under 1% is
tested on its own. A missing file, a netlist with a garbled pin, a file that is no database and
a database dump one net short all fail. We put 14 faults into the new code by hand (walk
direction, fall-back, grouping, fold, pin directions, the dump's completeness check), and each
now makes the self-test fail. Four of them passed at first, and the ``assign``, input-port,
fold and sub-unit name cases were added for them.

Not checked
-----------

* The GDS holds no netlist, so it has no unit table. Its counts equal the database's.
* The units come from connectivity alone. The report does not say which LVT cells lie on
  critical paths or where they are placed.
* We did not look into which steps of the flow removed or swapped LVT cells after synthesis.
* R15's DEF was not read, and the sign-off was not run.
