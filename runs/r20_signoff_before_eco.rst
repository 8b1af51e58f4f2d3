R20: sign-off of R18's routed block before the ECO
==================================================

While the ECO of R19 was being diagnosed, R18's ``routed.odb`` went through ``finish`` unchanged
(in a scratch build folder, 18 min) and the sign-off ran on that GDS for the groups that the
closure's classes touch:

.. code-block:: text

   signoff run signoff/dbf.toml -D stage=6_noeco --only ir,power,clocks,electrical,slack -j 4 --out build/signoff_noeco

It is not the block's sign-off, since the ECO changes timing, slew and clock leaves, but the
ECO does not touch the power grid, so the drop figures stand for the final layout too.

.. code-block:: text

   FAIL  ir           2 of 3 items passed, 1613 s
           fail pending/drop/*: nothing fails under the pending row dbf:ir:drop/*: remove the row
   drop/VDD pass 1.5303 % (at most 3), 10.7 mV at u_line_store.u_bank_controller.u_quarter_chroma.u_macro (248.68, 251.328)
   drop/VSS pass 1.1689 % (at most 3), 8.18 mV at u_line_store.u_bank_controller.u_quarter_chroma.u_macro (248.68, 250.944)
   OPEN  clocks       8 of 10 items passed, 1538 s
           fail slew/func/TT: 65.082 ps (at most 60), u_line_store.u_bank_controller.u_luma_bank1.write_data_q[1]$_DFF_P_/CLK; 10 of 40003 pins over
   OPEN  electrical   11 of 13 items passed, 1065 s
           fail slew/func/SS: 19 pins over; worst u_line_store.u_bank_controller.u_chroma_bank0.read_data[81]$_DFF_P_/D 0.3865 ns (at most 0.32)
   FAIL  slack        31 of 36 items passed, 1068 s
           fail setup/func/SS: -0.0139 ns (at least 0), u_gather.quarter_deficit_q[3]$_SDFF_PP0_/QN to u_line_store.u_quarter_loader.row[11].coarse[16]$_DFF_P_/D; 1 of 81887 endpoints miss
           fail hold/func/FF: -0.016076 ns (at least 0), u_line_store.packer_half[0].luma_bits[0]$_DFFE_PP_/QN to u_line_store.u_bank_controller.u_luma_bank1.write_data_q[0]$_DFF_P_/D; 20 of 81886 endpoints miss, by 0.08285 ns in all
   PASS  power        3 of 3 items passed, 844 s

.. list-table::
   :header-rows: 1

   * - figure
     - R16 (R15's layout)
     - R20 (R18's layout, before the ECO)
   * - static drop, VDD and VSS
     - 5.9% and 6.1%, at luma banks 0 and 1
     - 1.53% and 1.17%, at the quarter chroma macro
   * - clock pins over 60 ps at TT
     - 50 of 40,003, worst 122.0 ps
     - 10 of 40,003, worst 65.1 ps
   * - slew over 320 ps at SS
     - 181 pins, worst 374 ps
     - 19 pins, worst 387 ps, all at chroma bank 0 read-data registers
   * - setup at SS
     - +0.7 ps
     - -13.9 ps on 1 endpoint
   * - hold at FF
     - -6.9 ps on 25 endpoints, into the luma macros' write-data pins
     - -16.1 ps on 20 endpoints, into luma bank 1's write-data registers (macro inputs met)
   * - power at TT on the workload
     - 62.1 mW
     - 63.1 mW

The drop matches the flow's own estimate at global route (1.52% and 1.14%), so the class is
closed by the grid change of R18. Hold at the macros' inputs is met. The hold misses moved one
stage back, to the register ahead of luma bank 1's write-data register, and the ECO's own
extraction read the same worst slack (-16.1 ps at FF, -13.9 ps setup at SS) as the sign-off.
The slew misses are on chroma bank 0's read-data nets, which the macro's output pins drive
straight to the read-data registers.

Not run here: the function, logic, layout-deck and project groups, which the whole sign-off of
the final GDS runs.
