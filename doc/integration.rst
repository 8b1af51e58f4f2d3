DBF integration notes
=====================

The chip places two copies of the hardened block ``dbf``, one for the main
picture and one for picture-in-picture. These notes give what a chip team needs
to place them, to connect their supply and clock, and to sign off the paths
around them. The port behaviour is in the DBF interface notes and the function
in the DBF debanding filter specification.

Every figure names its run. The layout and the views are those of run R35, in
which one ``make signoff`` from a clean checkout of commit 2e1cfcb built the
block from synthesis through placement, clock tree, global route, detailed
routing, the routed-database ECO and fill to the GDS, wrote the views with
``make views`` and then signed off the GDS with the project's own checks beside
it. Detailed routing and the ECO's routing both worked on clips of 14
global-route cells, and nothing was continued by hand. The run is recorded in
"R35: make signoff from a clean checkout, the release run".

R35's verdict is SIGNOFF PASS in both modes at every corner, with 28 checks
passed and the checks for frozen files, antenna, rebuilt views, levels, faults
and the figure record not applicable. Every own check passed as well. Figures
are tagged as follows:

* "R35" figures come from the sign-off's own report.
* "R35 read-back" figures were measured on R35's views by the read-back scripts
  (``scripts/views/run.sh``), which ``make signoff`` runs beside the sign-off.
* "R35 own checks" figures come from the scan shift, four-state and floorplan
  checks on R35's final netlist and database, and "Vt mix (R35)" from the Vt
  mix of the same database.
* "R35 views" figures were read from the written view files.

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
     - R35
   * - core
     - 254.88 x 270.00 um, 2.16 um inside each edge
     - R35
   * - LEF class
     - ``BLOCK``, both copies placed ``R0``
     - R35 views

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
(R35 read-back, 433 points, none missing).

The abstract obstructs M1 to M9 and the Vt layers over (0, 0) to
(257.04, 274.067) um. The strips outside it (2.16 um on the east, 0.253 um on
the north) hold no metal in the GDS (R35 read-back). Nothing of the chip may be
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
     - R35 views
   * - VDD
     - 6.56 + 21.6 k
     - R35 views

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
     - 1.17% (8.18 mV)
     - R35
   * - place of the worst drop
     - quarter chroma macro
     - quarter chroma macro
     - R35
   * - left to the chip's grid
     - 1.47%
     - 1.83%
     - R35

The worst drop on both rails is at the macro of
``u_line_store.u_bank_controller.u_quarter_chroma``, near the block's north-east
corner. Power on the workload is 63.04 mW at TT, of which 31.87 mW is the
macros' power from the specification's figure (R35). Both drop and power rest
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
   * - mean arrival at the registers (R35)
     - 594.0
     - 425.8
     - 329.7
   * - earliest and latest register, with derates (R35 read-back)
     - 423.7, 744.5
     - not measured
     - 247.2, 435.3
   * - earliest and latest register, without derates (R35 read-back)
     - 446.0, 709.1
     - not measured
     - 260.3, 414.6
   * - port registers from the mean, worst (R35, limit 58.8)
     - 40.6
     - 26.8
     - 19.6

The models carry the insertion delay with derates, the earliest register as
``min_clock_tree_path`` and the latest as ``max_clock_tree_path`` on ``clk``
(R35 read-back). The chip balances the flops that talk to the block to the
block's mean arrival, since the port budgets count from it. The ``shift``
model carries the same insertion delay as the slow ``func`` model (R35
read-back). The ``clk`` pin load is 12.35 fF in the slow models and 12.58 fF in
the fast ones (R35 views). The worst slew at a register clock pin is 44.7 ps at
TT, against a limit of 60 ps (R35).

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

Within these budgets R35 leaves 294.98 ps at ``in_ready`` for setup at SS and
45.58 ps at ``out_data[26]`` for hold at FF. In ``func`` every ``scan_out`` is
held low by its gate and has no path.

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

The models agree with the block as signed off to 0.0 ps at every port in every
session, and so does their insertion delay (R35 read-back). The read-back
fails a model that is more than 5 ps optimistic or 10 ps pessimistic at any
port. The ``shift`` model at FF came after release 1.0. Written from R37's
layout, a rebuild of release 1.0 with the same router markers and ECO, it
agreed with the block to 0.0 ps at every port too (R37 read-back of that
session alone). We therefore ask no margin of the chip for the copies. The figures at
the ports, counted from the clock edge at ``clk`` with 10 fF on each output,
are those of the block (R35 read-back, worst port of each group, in ``func``
except ``scan_out``, which has arcs in ``shift`` only):

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - figure (ps)
     - SS
     - FF
     - run
   * - ``in_data`` setup, hold
     - -233.6, 478.3
     - -158.0, 284.1
     - R35 read-back
   * - ``in_valid`` setup, hold
     - -11.6, 442.4
     - -37.1, 268.7
     - R35 read-back
   * - ``out_ready`` setup, hold
     - -93.1, 466.7
     - -84.5, 274.4
     - R35 read-back
   * - ``scan_in`` setup, hold
     - -296.5, 461.3
     - -195.4, 277.8
     - R35 read-back
   * - ``in_ready`` clock to output, late and early
     - 860.0, 747.9
     - 459.1, 401.8
     - R35 read-back
   * - ``out_valid`` clock to output, late and early
     - 846.7, 733.6
     - 460.2, 402.9
     - R35 read-back
   * - ``out_data`` clock to output, late and early
     - 829.6, 642.7
     - 441.5, 352.4
     - R35 read-back
   * - ``scan_out`` clock to output, late and early (``shift``)
     - 888.2, 688.6
     - no model
     - R35 read-back

The ``shift`` model's figures at every other port equal the slow ``func``
model's (R35 read-back). The derates account for up to 41.3 ps (``func``
SS), 22.4 ps (``func`` FF) and 42.3 ps (``shift`` SS) of these figures, the
difference from the block timed without them. No port path of the block starts
or ends on a macro, so these figures do not rest on the macros' typical-only
timing.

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

* Each output pin of the models has a capacitance (up to 9.57 fF at
  ``out_data[1]``, 6.22 fF at ``out_valid``) that OpenSTA adds to the outside
  load (R35 views).
* VDD and VSS appear as input pins, not as supply pins.
* The six libraries have names of their own, so one run can read all of them
  without the warning of two libraries of one name (STA-1140).
* The func models have no arc at ``scan_out``. With ``scan_en`` held at 0,
  OpenSTA carries the constant through the AND gates ahead of the
  ``scan_out`` buffers (see Scan) to the ports, and the func libraries
  carry no arc at those pins (R35 views).
* The shift model has arcs at every port but ``rst_n`` and the tied
  ``out_type[0]`` (R35 views). Its session holds
  the SE pins of the scan flops and the ``scan_out`` gates at 1 and leaves the
  SE pins of the clock gates free, so that the clock passes every clock gate as
  it does in shift. The model's arcs at ``scan_en`` (532.1 ps setup, 165.1 ps
  hold, R35 views) come from those free SE pins, so the chip holds
  ``scan_en`` in ``shift`` or budgets it.
* The shift model's figures at ``in_data``, ``in_type`` and the input flags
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
     - R35 own checks
   * - 3 to 7
     - 5,000
     - not inverted
     - R35 own checks

The scan shift simulation traced 40,003 scan flops, none of them off a chain,
and passed all eight chains on R35's final netlist (R35 own checks).

Outside shift each ``scan_out`` should stay low. The flow inserts an AND with
``scan_en`` ahead of each ``scan_out`` port buffer at scan stitching, from
commit 624e793 on, and the final netlist holds all eight gates
(``scan_out_gate_0`` to ``scan_out_gate_7``, R35 views). In the four-state
run on that netlist every ``scan_out`` is known and low from reset on (R35 own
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
     - 135,456 (94.5%)
     - 24.4 uW
     - count Vt mix (R35), leakage R16
   * - LVT
     - 7,876 (5.5%)
     - 10.3 uW
     - count Vt mix (R35), leakage R16
   * - SLVT
     - 0
     - none
     - Vt mix (R35)
   * - SRAM macros (7 of 256x128, 1 of 256x64)
     - 8
     - 1,031 uW, typical model only (estimate)
     - count Vt mix (R35), leakage R16
   * - block
     -
     - 1.066 mW
     - R35 power

The counts are of the 143,332 logic cells of R35's final database, with its
9,536 tap, 85,656 fill and 129,747 decap cells counted apart, and R35's GDS
holds the same counts. The block's leakage of 1.066 mW is R35's and includes
the tap, fill and decap cells. Its split by Vt and the macros' share were
reported for R15's layout (R16) only. No later run splits the leakage, so the
per-Vt and macro figures above are R15's and not R35's.

Layers
------

The block routes signals on M2 to M7. Its grid uses M1 and M2 for rails, M5 to
M9 for straps, and M9 for its supply pins. R35 found no signal wire above M7.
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

R35's layout has 1.566 m of signal wire and no router violation. Its DRC and
LVS were clean and took the macros as their LEF pins. The DRC deck ran on 146
of the die's 728 windows, and its 101,825 markers in 15 rules that stock blocks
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
   buffers any register input with less than 10 ps of hold there (run R41).
#. ``scripts/views/run.sh`` reads the views back, and
   ``scripts/views/run.sh --self-test`` shows that it fails on bad views.

``make signoff`` runs ``make views`` and then the sign-off with the own checks
beside it, and R35's GDS and views were made this way in one invocation of 3 h
59 min 44 s. In R35 detailed routing took 49.7 min at a peak of 36.6 GiB, and
the ECO 58.8 min at 36.8 GiB, without swap. The ECO split 3 of the 11 clock
leaves over 60 ps at SS.

The ECO's routing stopped three times in its first sweep with DRT-1231, on the
SE pins of three scan flops whose scan-enable nets the ECO had not changed.
``make eco`` clears such a net and routes again, and its fourth attempt ended
with no router markers. The cause of the stops has not been found.

Open points
-----------

* The release bars (``signoff run --release``) were judged after R35 on the
  same GDS (R36) and gave SIGNOFF PASS, 29 checks passed, with every figure of
  R35's record matched.
* The margins are thin. Hold is +6.977 ps at FF in both modes, +8.5 ps at SS
  and +14.3 ps at TT. Setup at SS is +6.489 ps, and the worst slew at SS is
  316.7 ps against the limit of 320 ps (R35). The hold and slew figures rest on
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
