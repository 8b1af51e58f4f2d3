DBF integration notes
=====================

The chip places two copies of the hardened block ``dbf``, one for the main
picture and one for picture-in-picture. These notes give what a chip team needs
to place them, to connect their supply and clock, and to sign off the paths
around them. The port behaviour is in the DBF interface notes and the function
in the DBF debanding filter specification.

Every figure names its run. The layout and the views are those of run R41,
made with the flow of commit fbe0772. Its stages from synthesis to the
routed-database ECO come from one ``make signoff`` of the same inputs from an
empty build folder (run R39). In the same folder, ``make port-hold`` then ran
the port-hold stage, and ``make signoff`` made fill, the GDS and the views and
signed off the GDS with the project's own checks beside it. Later commits
change no RTL, constraint or flow step. Detailed routing and the ECO's routing
worked on clips of 14 global-route cells, and no routing was continued by hand.
The run is recorded in "R41: port-hold stage on R39's layout, and its
sign-off".

R41's verdict is SIGNOFF PASS in both modes at every corner, with 28 checks
passed and the checks for frozen files, antenna, rebuilt views, levels, faults
and the figure record not applicable. Every own check passed as well. Figures
are tagged as follows:

* "R41" figures come from the sign-off's own report, or from the
  per-endpoint timing tables that the sign-off wrote for each mode and corner
  into its report folder.
* "R41 read-back" figures were measured on R41's views by the read-back scripts
  (``scripts/views/run.sh``), which ``make signoff`` runs beside the sign-off.
* "R41 own checks" figures come from the scan shift, four-state and floorplan
  checks on R41's final netlist and database, and "Vt mix (R41)" from the Vt
  mix of the same database.
* "R41 views" figures were read from the written view files.

Per-Vt leakage is still that of run R16, the whole sign-off of R15's layout,
because no later run has split the leakage by Vt.

Views
-----

``make views`` writes the views to ``build/views``, one OpenROAD session per
corner and mode:

.. list-table::
   :header-rows: 1
   :widths: 26 74

   * - file
     - contents
   * - ``dbf.gds``
     - layout, with the SRAM macros as empty cells (see Layout)
   * - ``dbf.lef``
     - abstract: outline, pins, obstructions
   * - ``dbf.v``, ``dbf.spef``
     - final netlist and its extracted parasitics
   * - ``dbf_slow_min.lib``, ``dbf_slow_max.lib``
     - min and max timing models in ``func`` at SS (0.63 V, 100 C)
   * - ``dbf_fast_min.lib``, ``dbf_fast_max.lib``
     - min and max timing models in ``func`` at FF (0.77 V, 0 C)
   * - ``dbf_shift_slow_min.lib``, ``dbf_shift_slow_max.lib``
     - min and max timing models in ``shift`` at SS
   * - ``dbf_shift_fast_min.lib``, ``dbf_shift_fast_max.lib``
     - min and max timing models in ``shift`` at FF
   * - ``dbf_func_slow.sdc``, ``dbf_func_fast.sdc``, ``dbf_shift_slow.sdc``,
       ``dbf_shift_fast.sdc``
     - the SDC of each session as the tool wrote it

The written SDCs give the port delays against an internal register's clock pin
(``-reference_pin``), so they serve the block's own timing only. The chip
should take the budgets from Port budgets below.

Outline and pins
----------------

.. list-table::
   :header-rows: 1
   :widths: 40 40 20

   * - item
     - value
     - run
   * - outline (die)
     - 259.20 x 274.32 um, origin at the lower left
     - R41
   * - core
     - 254.88 x 270.00 um, 2.16 um inside each edge
     - R41
   * - LEF class
     - ``BLOCK``, both copies placed ``R0``
     - R41 views

Every signal pin is a 0.192 um deep, 0.024 um wide shape on the edge, on the
kit's M4 or M5 track (0.012 um plus a multiple of 0.048 um from the block's
origin).

.. list-table::
   :header-rows: 1
   :widths: 14 8 46 32

   * - edge
     - layer
     - pins, in order
     - position (um)
   * - west
     - M4
     - ``in_data[0]`` to ``[39]``, ``in_type[0..1]``, ``in_line_end``,
       ``in_stripe_start``, ``in_stripe_end``, ``in_valid``, ``in_ready``
     - y = 2.832 to 133.104, pitch 2.832
   * - west
     - M4
     - ``out_data[0]`` to ``[39]``, ``out_type[0..1]``, ``out_line_end``,
       ``out_stripe_start``, ``out_stripe_end``, ``out_valid``, ``out_ready``
     - y = 139.968 to 270.240, pitch 2.832
   * - south
     - M5
     - ``clk``, ``rst_n``, ``scan_en``, ``scan_in[0..7]``, ``scan_out[0..7]``
     - x = 48.144 to 120.144, about 4.0 apart

We place each copy with its origin on a multiple of 0.048 um in both axes, so
that its pins sit on the chip's M4 and M5 tracks. OpenROAD's detailed router
finds a planar access point on every pin of both copies placed this way
(R41 read-back, 433 points, none missing).

The abstract obstructs M1 to M9 and the Vt layers over (0, 0) to
(257.04, 273.641) um. The strips outside it (2.16 um on the east, 0.679 um on
the north) hold no metal in the GDS (R41 read-back). Nothing of the chip may be
routed over the block.

Power
-----

VDD and VSS are pins on M9 only. Each is 12 straps, 1.6 um wide, 21.6 um apart,
from y = 2.151 to 272.169 um:

.. list-table::
   :header-rows: 1
   :widths: 20 50 30

   * - pin
     - x of the strap's west side (um), k = 0 to 11
     - run
   * - VSS
     - 3.36 + 21.6 k
     - R41 views
   * - VDD
     - 6.56 + 21.6 k
     - R41 views

Inside the block the rails are on M1 and M2 and the straps on M5, M6, M7, M8
(east-west, 1.6 um at 21.6 um) and M9. The chip's grid meets the block only on
M9, so we require:

* The chip's M9 straps run exactly over the block's M9 pins, with the same
  width and pitch. The block's x origin is chosen so that 3.36 um from it falls
  on a chip VSS strap, and the two copies (both ``R0``) are therefore a
  multiple of 21.6 um apart in x.
* The chip's M8 straps stop at the block's edge and meet the M9 straps outside
  it.
* The pins end 2.151 um inside the south and north edges, and the M9
  obstruction covers that gap on the south side and most of it on the north.
  A chip strap that joins a pin across the edge therefore overlaps the
  obstruction, though the GDS has no M9 there. This has not been tried in a
  chip run.

The supply budget is 3% static drop on each rail. The block's own drop, with
ideal supplies on its M9 pins, leaves the rest of the budget to the chip's grid
between the supplies and those pins:

.. list-table::
   :header-rows: 1
   :widths: 30 25 25 20

   * - figure
     - VDD
     - VSS
     - run
   * - static drop, ideal supplies on the M9 pins
     - 1.53% (10.7 mV)
     - 1.17% (8.17 mV)
     - R41
   * - place of the worst drop
     - quarter chroma macro
     - quarter chroma macro
     - R41
   * - left to the chip's grid
     - 1.47%
     - 1.83%
     - R41

The worst drop on both rails is at the macro of
``u_line_store.u_bank_controller.u_quarter_chroma``, near the block's north-east
corner. Power on the workload is 63.12 mW at TT, of which 31.79 mW is the
macros' power from the specification's figure (R41). Both drop and power rest
on that macro figure and are estimates.

Clock
-----

``clk`` is the only clock port. Mode ``func`` runs it at 1.176 ns (850 MHz) and
mode ``shift`` at 10 ns (100 MHz). The two never run together.

.. list-table::
   :header-rows: 1
   :widths: 46 18 18 18

   * - insertion delay from ``clk`` (ps)
     - SS
     - TT
     - FF
   * - mean arrival at the registers (R41)
     - 580.5
     - 416.5
     - 323.0
   * - earliest and latest register, with derates (R41 read-back)
     - 408.8, 669.8
     - not measured
     - 236.5, 402.2
   * - earliest and latest register, without derates (R41 read-back)
     - 430.3, 637.9
     - not measured
     - 249.0, 383.1
   * - port registers from the mean, worst, ``func`` (R41, limit 58.8)
     - 49.5
     - 33.8
     - 25.5
   * - port registers from the mean, worst, ``shift`` (R41, limit 500)
     - 52.8
     - 36.0
     - 27.1

The models carry the insertion delay with derates, the earliest register as
``min_clock_tree_path`` and the latest as ``max_clock_tree_path`` on ``clk``
(R41 read-back). The chip balances the flops that talk to the block to the
block's mean arrival, since the port budgets count from it. The ``shift``
models carry the same insertion delay as the ``func`` models of their corner
(R41 read-back). The ``clk`` pin load is 12.40 fF in the slow models and
12.63 fF in the fast ones (R41 views). The worst slew at a register clock pin
is 44.9 ps at TT, against a limit of 60 ps (R41).

Port budgets
------------

The block is built to these budgets (constraints of mode ``func``). Each delay
counts from the mean clock arrival at the block's registers. An input delay is
the time that the chip may use before the pin, and an output delay the time
that the chip needs after it.

.. list-table::
   :header-rows: 1
   :widths: 50 15 15 20

   * - ports
     - direction
     - max (ps)
     - min (ps)
   * - ``in_data``, ``in_type``, input flags, ``in_valid``
     - input
     - 470
     - 0
   * - ``out_ready``
     - input
     - 470
     - 0
   * - ``in_ready``
     - output
     - 590
     - 0
   * - ``out_data``, ``out_type``, output flags, ``out_valid``
     - output
     - 530
     - 0
   * - ``scan_in``, ``scan_out``
     - input, output
     - 471
     - 0

Inputs are driven by BUFx4_ASAP7_75t_R and outputs load 10 fF. Setup
uncertainty is 35 ps and hold uncertainty 8 ps. In mode ``shift`` every stream
and scan port has 4000 ps. ``rst_n`` is bounded to 1 ns from the pin and has
no hold check. ``out_type[0]`` is tied low, since the types in use are 0 and 2.

Within these budgets the block leaves the following slack at its worst port of
each group (R41, ``func``; ``scan_out`` in ``shift``, since in ``func`` every
``scan_out`` is held low by its gate and has no path):

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - ports
     - setup at SS (ps)
     - hold at FF (ps)
   * - ``in_data``
     - 300.4 (``in_data[8]``)
     - 10.3 (``in_data[11]``)
   * - ``in_type``
     - 331.2 (``in_type[1]``)
     - 20.2 (``in_type[1]``)
   * - input flags
     - 301.0 (``in_line_end``)
     - 21.0 (``in_stripe_start``)
   * - ``in_valid``
     - 242.9
     - 28.6
   * - ``out_ready``
     - 196.6
     - 46.6
   * - ``scan_in``
     - 371.2 (``scan_in[4]``)
     - 11.5 (``scan_in[7]``)
   * - ``in_ready``
     - 339.3
     - 80.2
   * - ``out_data``
     - 312.8 (``out_data[36]``)
     - 66.2 (``out_data[13]``)
   * - ``out_type``
     - 386.7 (``out_type[1]``)
     - 83.0 (``out_type[1]``)
   * - output flags
     - 298.1 (``out_line_end``)
     - 85.6 (``out_stripe_end``)
   * - ``out_valid``
     - 346.1
     - 104.3
   * - ``scan_out`` (``shift``)
     - 5655.6 (``scan_out[7]``)
     - 65.0 (``scan_out[3]``)

The input-port hold figures include the buffers that the port-hold stage puts
ahead of register inputs with less than 10 ps of hold at FF.

Timing models
-------------

The chip times the copies with Liberty models, a min and a max library for
each corner and mode. Every library holds the cell ``dbf`` and is named after
its file (``dbf_slow_min`` in ``dbf_slow_min.lib``):

.. list-table::
   :header-rows: 1
   :widths: 44 16 40

   * - files, min and max
     - mode, corner
     - used for
   * - ``dbf_slow_min.lib``, ``dbf_slow_max.lib``
     - ``func``, SS
     - setup and hold at the slow corner
   * - ``dbf_fast_min.lib``, ``dbf_fast_max.lib``
     - ``func``, FF
     - setup and hold at the fast corner
   * - ``dbf_shift_slow_min.lib``, ``dbf_shift_slow_max.lib``
     - ``shift``, SS
     - setup in scan shift
   * - ``dbf_shift_fast_min.lib``, ``dbf_shift_fast_max.lib``
     - ``shift``, FF
     - hold in scan shift, on the scan ports

The models give the block as signed off, with its derates (5% on cells and
wires, 10% on the macros). Each view session writes the nominal model of
OpenSTA's ``write_timing_model``, times every port of the block with the
derates, and makes both libraries from the two (``flow/model_bounds.py``):

* The max library's clock-to-output arcs give the block's latest arrival at
  each output, and the min library's its earliest, for a rising and a falling
  output alike.
* Both libraries hold the same setup and hold arcs, each the block's derated
  margin at the input, worst over the registers behind it. A tool gets the
  same check from either library.
* Both hold the same clock tree paths on ``clk``, the earliest register clock
  as ``min_clock_tree_path`` and the latest as ``max_clock_tree_path``.

The clock-to-output tables are exact at 10 fF outside the pin, to which
OpenSTA adds the pin's own capacitance. Away from that load they keep the
nominal driver's slope, scaled by the cell derate (1.05 in the max library,
0.95 in the min library), and the output transitions are the nominal ones. The
block has no path from an input to an output, so the models have no
combinational arc.

A chip run reads both libraries of each corner, in OpenSTA or in OpenROAD:

.. code-block:: tcl

   define_corners slow fast
   read_liberty -corner slow -min dbf_slow_min.lib
   read_liberty -corner slow -max dbf_slow_max.lib
   read_liberty -corner fast -min dbf_fast_min.lib
   read_liberty -corner fast -max dbf_fast_max.lib

With one corner, ``read_liberty -min`` and ``read_liberty -max`` do the same.
OpenSTA takes the late arcs and setup checks from the max library and the
early arcs and hold checks from the min library. The arcs already hold the
block's derates, so the chip's own cell derates must not reach the copies
(``set_timing_derate -cell_delay -late 1.0 [get_lib_cells */dbf]``, and the
same for ``-early``), or the block is derated twice.

The models agree with the block as signed off to 0.0 ps at every port in each
of the four sessions, ``shift`` at FF included, and so does their insertion
delay (R41 read-back). The read-back fails a model that is more than 5 ps
optimistic or 10 ps pessimistic at any port. We therefore ask no margin of the
chip for the copies. The figures at the ports, counted from the clock edge at
``clk`` with 10 fF on each output, are those of the block (R41 read-back, worst
port of each group, in ``func`` except ``scan_out``, which has arcs in
``shift`` only):

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - figure (ps)
     - SS
     - FF
     - run
   * - ``in_data`` setup, hold
     - -241.9, 493.7
     - -145.5, 279.9
     - R41 read-back
   * - ``in_type`` setup, hold
     - -260.7, 418.4
     - -178.9, 266.6
     - R41 read-back
   * - input flags setup, hold
     - -229.9, 418.7
     - -163.7, 265.7
     - R41 read-back
   * - ``in_valid`` setup, hold
     - -182.1, 449.0
     - -135.7, 260.7
     - R41 read-back
   * - ``out_ready`` setup, hold
     - -124.8, 412.7
     - -96.9, 239.5
     - R41 read-back
   * - ``scan_in`` setup, hold
     - -301.5, 459.4
     - -193.8, 275.4
     - R41 read-back
   * - ``in_ready`` clock to output, late and early
     - 800.4, 684.7
     - 436.0, 380.8
     - R41 read-back
   * - ``out_valid`` clock to output, late and early
     - 853.7, 736.1
     - 461.8, 404.9
     - R41 read-back
   * - ``out_data`` clock to output, late and early
     - 887.3, 661.8
     - 469.5, 366.8
     - R41 read-back
   * - ``out_type`` clock to output, late and early
     - 813.1, 704.6
     - 436.5, 383.6
     - R41 read-back
   * - output flags clock to output, late and early
     - 901.6, 708.6
     - 473.1, 386.2
     - R41 read-back
   * - ``scan_out`` clock to output, late and early (``shift``)
     - 898.5, 662.8
     - 500.9, 365.7
     - R41 read-back

The ``shift`` models' figures at every other port equal the ``func`` models'
of the same corner (R41 read-back). The derates account for up to 42.9 ps
(``func`` and ``shift`` at SS), 22.5 ps (``func`` at FF) and 23.9 ps
(``shift`` at FF) of these figures, the difference from the block timed
without them. No port path of the block starts or ends on a macro, so these
figures do not rest on the macros' typical-only timing.

The models still leave out:

* The slew at the input pins. The figures were timed with ideal transitions
  at the ports, so a slow chip driver adds delay inside the block that no arc
  carries.
* The func constraint on ``rst_n`` (1 ns from the pin, no hold check). The
  ``rst_n`` setup arc is the derated check at the first flop of the reset
  synchroniser, and the chip bounds the reset path itself.
* Power, and slew and load limits, so chip power and electrical checks need
  the block's netlist and parasitics.
* A TT model.

Further points for a chip run:

* Each output pin of the models has a capacitance (up to 8.30 fF at
  ``in_ready``, 0.81 fF at ``out_data[22]``, 0.22 fF at ``out_valid``) that
  OpenSTA adds to the outside load (R41 views).
* VDD and VSS appear as input pins, not as supply pins.
* The six libraries have names of their own, so one run can read all of them
  without the warning of two libraries of one name (STA-1140).
* The func models have no arc at ``scan_out``. With ``scan_en`` held at 0,
  OpenSTA carries the constant through the AND gates ahead of the
  ``scan_out`` buffers (see Scan) to the ports, and the func libraries
  carry no arc at those pins (R41 views).
* The shift models have arcs at every port but ``rst_n`` and the tied
  ``out_type[0]`` (R41 views). Each session holds
  the SE pins of the scan flops and the ``scan_out`` gates at 1 and leaves the
  SE pins of the clock gates free, so that the clock passes every clock gate as
  it does in shift. The models' arcs at ``scan_en`` (setup 524.5 ps and hold
  193.3 ps at SS, 310.8 ps and 134.3 ps at FF, the worse of rise and fall, R41
  views) come from those free SE pins, so the chip holds ``scan_en`` in
  ``shift`` or budgets it.
* The shift models' figures at ``in_data``, ``in_type`` and the input flags
  come from the scan flops' D check without a condition and are the func
  figures, which shift does not need.

Reset
-----

``rst_n`` is active low and asynchronous from outside. The block synchronises
it with two flip-flops and one more stage, so ``clk`` must run during reset.
The minimum reset is 8 cycles of ``clk`` with ``rst_n`` low. ``in_ready`` rises
at the fourth clock edge after ``rst_n`` rises (DBF interface notes, Reset). In
``shift`` the chip holds ``rst_n`` high. One reset may serve both copies.

Scan
----

Every flip-flop is a scan flip-flop, in eight chains from ``scan_in[i]`` to
``scan_out[i]``. ``scan_en`` is 1 in ``shift`` and 0 in ``func``, and it also
drives the test enable of every clock gate, so that all flip-flops shift. The
shift clock is 100 MHz. SDFH has only an inverted output, so a chain of odd
length returns its input inverted.

.. list-table::
   :header-rows: 1
   :widths: 20 30 30 20

   * - chains
     - flip-flops each
     - at ``scan_out``
     - run
   * - 0, 1, 2
     - 5,001
     - inverted
     - R41 own checks
   * - 3 to 7
     - 5,000
     - not inverted
     - R41 own checks

The scan shift simulation traced 40,003 scan flops, none of them off a chain,
and passed all eight chains on R41's final netlist (R41 own checks).

Outside shift each ``scan_out`` should stay low. The flow inserts an AND with
``scan_en`` ahead of each ``scan_out`` port buffer at scan stitching, from
commit 624e793 on, and the final netlist holds all eight gates
(``scan_out_gate_0`` to ``scan_out_gate_7``, R41 views). In the four-state
run on that netlist every ``scan_out`` is known and low from reset on (R41 own
checks).

Vt mix and leakage
------------------

.. list-table::
   :header-rows: 1
   :widths: 34 20 22 24

   * - cells
     - count
     - leakage at TT
     - run
   * - RVT
     - 134,483 (94.6%)
     - 24.4 uW
     - count Vt mix (R41), leakage R16
   * - LVT
     - 7,657 (5.4%)
     - 10.3 uW
     - count Vt mix (R41), leakage R16
   * - SLVT
     - 0
     - none
     - Vt mix (R41)
   * - SRAM macros (7 of 256x128, 1 of 256x64)
     - 8
     - 1,031 uW, typical model only (estimate)
     - count Vt mix (R41), leakage R16
   * - block
     -
     - 1.066 mW
     - R41 power

The counts are of the 142,140 logic cells of R41's final database, with its
9,536 tap, 85,101 fill and 130,033 decap cells counted apart, and R41's GDS
holds the same counts. The block's leakage of 1.066 mW is R41's and includes
the tap, fill and decap cells. Its split by Vt and the macros' share were
reported for R15's layout (R16) only. No later run splits the leakage, so the
per-Vt and macro figures above are R15's and not R41's.

Layers
------

The block routes signals on M2 to M7. Its grid uses M1 and M2 for rails, M5 to
M9 for straps, and M9 for its supply pins. R41 found no signal wire above M7.
The block still leaves no layer to the chip over its outline, because its own
M8 and M9 straps run across it and the abstract obstructs every metal. Chip
wires go around the copies, and the chip's supply meets them on M9 as above.

Layout
------

The GDS holds the standard cells and all routing. The eight SRAM instances
(``fakeram_256x128`` seven times, ``fakeram_256x64`` once) are cells with no
layout, so the chip merges the SRAM layouts into those cells before its own
DRC and LVS. The layer numbers are those of the kit's KLayout technology (for
example M4 at 40/0, its pins at 40/251 and its labels at 40/2).

R41's layout has 1.552 m of signal wire and no router violation. Its DRC and
LVS were clean and took the macros as their LEF pins. The DRC deck ran on 146
of the die's 728 windows, and its 103,444 markers in 16 rules that stock blocks
also break were not judged.

Rebuilding the views
--------------------

From a clean checkout:

#. ``make platform`` runs ``flow/setup_platform.sh`` and builds the kit copy
   in ``build/platform/asap7`` with RVT and LVT cells only (no SLVT).
#. ``make views`` runs the flow from synthesis through the routed-database ECO
   to the GDS and writes the views. Detailed routing and the ECO's routing work
   on clips of 14 global-route cells (``ROUTE_CLIP_SIZE``) at 14 threads. The
   ECO splits the worst clock leaves before its repairs, so that hold is
   repaired against the launch clocks of the split tree. A port-hold stage
   after the ECO judges the paths from the input ports at FF as the sign-off
   does (the fast corner alone, parasitics read before the constraints) and
   buffers any register input with less than 10 ps of hold there.
#. ``scripts/views/run.sh`` reads the views back, and
   ``scripts/views/run.sh --self-test`` shows that it fails on bad views.

``make signoff`` runs ``make views`` and then the sign-off with the own checks
beside it. Its time and memory are given in "DBF video debanding filter",
Building and testing.

The ECO's routing can stop in its first sweep with DRT-1231 on pins of nets
that the ECO did not change, and the port-hold stage routes in the same way.
Each stage then clears such a net and routes again, up to four attempts. The
cause of the stops has not been found.

Open points
-----------

* The release bars (``signoff run --release``) have not been judged on R41's
  layout.
* The margins are thin. Hold is +3.9 ps at FF in both modes, +10.4 ps at SS and
  +16.4 ps at TT. Setup at SS is +39.2 ps, and the worst slew at SS is
  315.6 ps against the limit of 320 ps (R41). The hold and slew figures rest on
  the sign-off's own extraction, with the macros' typical-only timing derated
  by 10%.
* The models' clock-to-output arcs equal the block's figures at 10 fF outside
  the pin only. At other loads they follow the driver's nominal slope scaled
  by the cell derate, which has not been compared with the block.
* There is no TT model. In ``shift`` the chip holds ``scan_en`` or budgets
  it.
* No chip-level run has read the views. The M9 joining at the block's edges,
  orientations other than ``R0`` and abutment of the two copies are not
  checked.
