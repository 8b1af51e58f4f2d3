R21: whole sign-off of R18's GDS before the ECO
===============================================

The ECO of R19 had no routed database yet, so the whole sign-off ran on R18's routed block taken
through ``finish`` unchanged, the GDS of R20, in both modes at every corner:

.. code-block:: text

   signoff run signoff/dbf.toml -D stage=6_noeco --record -j 6 --out build/signoff_noeco_whole

It took 57 min with the ECO's router and the views read-back beside it for most of that time, and wrote
``runs/signoff.csv``. The configuration and ``signoff/pending`` were those of commit b1563a0.

.. code-block:: text

   FAIL  slack        31 of 36 items passed, 1908 s
           fail setup/func/SS: -0.0139 ns (at least 0), u_gather.quarter_deficit_q[3]$_SDFF_PP0_/QN to u_line_store.u_quarter_loader.row[11].coarse[16]$_DFF_P_/D; 1 of 81887 endpoints miss, by 0.0139 ns in all
           fail hold/func/FF: -0.016076 ns (at least 0), u_line_store.packer_half[0].luma_bits[0]$_DFFE_PP_/QN to u_line_store.u_bank_controller.u_luma_bank1.write_data_q[0]$_DFF_P_/D; 20 of 81886 endpoints miss, by 0.08285 ns in all
   OPEN  electrical   11 of 13 items passed, 1865 s
           fail slew/func/SS: 19 pins over; worst u_line_store.u_bank_controller.u_chroma_bank0.read_data[81]$_DFF_P_/D 0.3865 ns (at most 0.32)
   OPEN  clocks       8 of 10 items passed, 2518 s
           fail slew/func/TT: 65.082 ps (at most 60), u_line_store.u_bank_controller.u_luma_bank1.write_data_q[1]$_DFF_P_/CLK; 10 of 40003 pins over
   FAIL  ir           2 of 3 items passed, 2626 s
           fail pending/drop/*: nothing fails under the pending row dbf:ir:drop/*: remove the row
   PASS  routing      6 of 6 items passed, 3411 s
   PASS  drc          3 of 3 items passed, 2782 s
   PASS  lvs          7 of 7 items passed, 469 s
   PASS  rtl          7 of 7 items passed, 3256 s
   SIGNOFF FAIL dbf (not signed off): 24 passed; failed: ir, slack; open: clocks, electrical; not applicable: frozen, antenna, rebuilt, levels, faults, record

Every figure of R20's groups came out the same. The two failures that are not misses of the
design are rows of ``signoff/pending``: the drop row, under which nothing fails now (1.53% and
1.17%), and the missing row for the setup miss, which R16 did not have. Both rows have been
brought up to date since, so that the same results read as open.

.. list-table::
   :header-rows: 1

   * - figure
     - R16 (R15's layout)
     - R21 (R18's layout, before the ECO)
   * - verdict
     - SIGNOFF FAIL, with rtl, routing, drc and lvs failing only on stale pending rows
     - SIGNOFF FAIL, 24 passed, with ir failing only on a stale pending row
   * - setup at SS, hold at FF
     - +0.7 ps, -6.9 ps on 25 endpoints
     - -13.9 ps on 1 endpoint, -16.1 ps on 20 endpoints
   * - slew at SS, clock pins over 60 ps at TT
     - 181 pins, 50 pins
     - 19 pins, 10 pins
   * - static drop VDD, VSS
     - 5.9%, 6.1%
     - 1.53%, 1.17%
   * - power at TT on the workload
     - 62.1 mW
     - 63.1 mW
   * - routing, DRC, LVS
     - clean
     - clean (0 shorts, 0 opens of 140,649 signal nets, 258 deck rules)
   * - RTL comparison
     - registers paired wrongly before the named pass registers
     - 40,139 of 40,167 registers' next states proved, 47 of 47 outputs, 64 random runs
       with no difference
   * - wire
     - 1.55 m
     - 1.57 m

Own checks on the same final database, at low priority beside the sign-off:

.. code-block:: text

   fourstate: 6 passed, 0 failed   (scan_out known and low from reset on; 69 s)
   scan_shift: 8 passed, 0 failed  (chains of 5,001, 5,001, 5,001 and five of 5,000 flops; 403 s)
   check_floorplan: PASS            (core 254.88 x 270.00 um, utilisation 54.3%, 8 macros)
   check_floorplan: FAIL, net _000682_ is routed on M7   (bad input: top layer set to M6, as expected)

The Vt-mix report of this database is in the record "Vt mix of R18's
final database".
