# DBF video debanding filter

DBF removes banding from one decoded 10-bit 4:2:0 video path. It takes stripes
256 luma pixels wide on a valid/ready stream, filters the centre 192 columns
with randomly placed full- and quarter-scale samples, requantizes the result
with error feedback and dither, and returns it on a second stream with a
statistics packet after each stripe. It is one flat hardened block, `dbf`, in
ASAP7 with RVT and LVT cells only, clocked at 850 MHz, with eight SRAM macros.

![Placed layout of run R08: logic west, the macro wall east with its corridor](runs/place.png)

The specification is [doc/spec.rst](doc/spec.rst), the port behaviour
[doc/interface.rst](doc/interface.rst) and the review of the plan
[doc/design_review.rst](doc/design_review.rst). Run records are in
[runs/](runs/), with the table of runs in [runs/runs.csv](runs/runs.csv).

## Status

The design is **not signed off**. The block is routed to GDS with no router
violation (run R15), and the whole sign-off has run on it in both modes at
every corner (run R16): routing, drc, lvs and the RTL comparison now pass,
as do 20 other checks. Four misses are open, each listed in
[signoff/pending](signoff/pending) with its figure: hold at FF (-6.9 ps on 25
endpoints), slew at SS (181 pins), clock-pin slew at TT (50 pins over 60 ps)
and static IR drop (5.9% and 6.1% against 3%). The routed-database ECO stage
that repairs hold and slew and gates `scan_out` is written and has run only up
to its routing step. There is one level, so the flat timing of `dbf` is the
level's own timing.

Each figure names its run. Runs R14 and R15 use the RTL of commit 02eafd8
with the flow of commit 973fb84 (R15's second routing pass ran the step
schedule that commit 686689c keeps in `flow/route_steps.tcl`), and R16 is the
sign-off of R15's GDS from the work tree of commit 686689c. Bench figures are
from R16's `bench`, `coverage` and `mutants` checks.

| target | required | measured | source |
| --- | --- | --- | --- |
| core clock at SS 0.63 V 100 C, func | 1.176 ns, setup slack >= 0 | +0.7 ps after routing, at sign-off's extraction | R16 |
| hold at FF, func and shift | slack >= 0 | -6.9 ps on 25 of 81,724 endpoints (luma bank write data into the macro) | R16 |
| input throughput, back-to-back stripes | `luma_per_cycle` >= 2.0 | 2.0000 | R16 `bench` (`test=workload`) |
| longest line pass | <= 128 cycles (113 in the specification) | 113 | R16 `bench` (`test=workload`) |
| function against the model | all bench runs pass | 12 of 12 | R16 `bench` |
| coverage | 90% of lines and branches | 100% and 100% | R16 `coverage` |
| mutants | 26 of 30, 14 of 20 in control | 27 of 30, 20 of 20 | R16 `mutants` |
| size | about 50,000 cells | 127,320 cells after synthesis, 141,654 placed | R16 |
| outline | aspect 1 to 1.4, long side west, 53% start | die 259.20 x 274.32 um, core 254.88 x 270.00 um, 54.1% final | R16 |
| no SLVT, RVT share | 0 SLVT, RVT >= 30% | 0 SLVT (the platform has none), 94.5% RVT in the GDS | R16 own checks |
| routing, DRC, LVS | clean | 0 router violations, 0 deck rules over the stock blocks, 0 shorts and 0 opens | R16 |
| clock-pin slew at TT | <= 60 ps | 50 of 40,003 pins over, worst 122.0 ps | R16 |
| slew at every corner | Liberty's and the SDC's limits | 181 pins over 320 ps at SS, worst 374 ps; met at TT and FF | R16 |
| static IR drop | <= 3% per rail | 5.9% on VDD, 6.1% on VSS, at the luma bank macros | R16 |
| power on the workload | recorded | 62.1 mW at TT, with the macros' power from the specification | R16 |
| scan chains on the final netlist | every chain shifts | 8 of 8 chains of 5,000 or 5,001 flops | R16 own checks |
| sign-off in both modes | SIGNOFF PASS | SIGNOFF FAIL: slack, electrical, ir, clocks open | R16 |

## RTL freeze

The RTL is frozen at commit 3edda0f with `RADIUS` 6: 127,694 cells after
synthesis (40,050 flip-flops), and an outline of 259.20 x 274.32 um (core
254.88 x 270.00 um) typed into `flow/floorplan.mk`. From here an RTL change
needs a reason from a report, a review or a failing test.

One change since: the line store's loaders hold their two pass places in
named registers instead of an array, since synthesis renumbered the array's
bits and the sign-off's RTL comparison of run R12 then paired 564 registers
wrongly. Synthesis now gives 127,328 cells (40,003 flip-flops); the outline
is unchanged. The bench, coverage and mutants pass on the changed RTL.

Closed:

- Specification, interface notes and design review table, with every review
  case and its covering test.
- Bit-exact Python model with its own tests, and the generated vectors.
- Full-size RTL of every unit. The testbench passes all twelve runs in under
  30 s of simulation, including stripes of odd height and of one line.
- Coverage of 100% of lines and branches, and mutants at both bars, in CI.
- SBY proofs of the stream handshakes, the bank controller and the row loaders
  at `RADIUS` 6 and 9, and of the pass sequencer for every stream at both radii
  but one (below).
- Detailed routing to zero router violations, fill and a GDS with the fakeram
  macros as black boxes (run R15, [runs/route.png](runs/route.png)). The
  router runs in two passes with a database between them, the second step by
  step. It needs about 49 GB resident plus 20 GB of swap and 3 h 9 min on
  this flat block.
- Whole sign-off runs in both modes at every corner, on the first routing pass
  (run R12) and on the complete route (run R16), with `runs/signoff.csv`
  written by `--record`. In R16 routing, drc, lvs and the RTL comparison pass.
- On R16's database the scan shift simulation passes all eight chains in
  Verilator, the Vt-mix report passes on the synthesized netlist, the final
  database and the GDS, and the floorplan and scan check passes.
- Hand-off views of R15's layout (`make views`, one session per corner and
  mode): GDS, abstract LEF, netlist, SPEF, Liberty timing models at the slow
  and fast corners in `func` (clock to `out_valid` 757 ps slow, 415 ps fast)
  and the written SDC of each session. They are not yet judged by a chip-level
  run.
- The floorplan and scan check runs on routed databases too, and fails on a
  lowered top layer, a moved macro and an M6 strap over a macro.
- Constraints for `func` and `shift`, platform set-up without SLVT, synthesis,
  scan swap and stitching, floorplan, power grid, placement, clock tree with
  scan reorder and SRAM clock branches, and global routing with no overflow.

Open (each is listed in [signoff/pending](signoff/pending) where a check sees it):

- The block is about 2.6 times the planned 50,000 cells. The row loaders of
  the line store hold most of the flip-flops. The locked limits plan 100,000
  cells, which differs from the statement of work.
- The pass sequencer's proof for the luma stream at `RADIUS` 9 has not finished
  within 30 minutes with Yices (k-induction) or ABC's PDR, so it is out of CI.
- Mutants are caught above the bar (27 of 30). The three survivors change
  nothing that a test of the ports can see, or were not reached by ten
  stimulus variants.
- CI takes about 28 to 32 minutes against the 20-minute aim (rehearsals on a
  fresh clone).
- Hold at FF misses by 6.9 ps on 25 endpoints, from the luma bank write-data
  registers into the macro (R16). 181 pins miss the slew limit at SS, and the
  four-state run finds every `scan_out` unknown after reset, since the chains
  end on flip-flops without reset. The ECO stage (`make eco`) repairs hold and
  slew and gates `scan_out` with `scan_en`. A preview on R15's database
  inserted 405 hold buffers and 88 slew buffers and changed 1,009 nets; its
  routing, and a GDS from it, have not run, so it is not yet part of the chain
  to the GDS.
- 50 clock pins exceed the 60 ps slew limit at TT (worst 122.0 ps), and the
  static drop is 5.9% on VDD and 6.1% on VSS at the luma bank macros (R16).
  The ECO stage addresses neither. Most clock-pin misses sit on six small leaf
  buffers of the chroma loader's row-5 gated clocks. Over each macro the M5
  straps reach M7 through only three cut arrays, since the floorplan keeps
  M6 off the macro wall. Neither fix has been made.
- The plan's double-width clock trunk cannot be drawn in this kit (runs R12 and
  R13); the trunk has double spacing at the layers' own width.
- `make signoff` has not run end to end in one invocation. The sum of its
  stages' measured times is about 6 h 15 min: synthesis to global route
  76 min (R14), routing 189 min and finish 18 min (R15), hand-off views 4 min,
  sign-off 77 min and own checks 8 min (R16).

## Building and testing

The project needs the installed `signoff` command (the sign-off checks),
OpenROAD-flow-scripts in `$FLOW_HOME`, Yosys with `read_slang`, OpenROAD,
Verilator, Icarus Verilog, SBY with Yices, KLayout and Python 3 with NumPy and
pytest. The test command is `make ci`, which `.ci/run` calls.

| command | what it does |
| --- | --- |
| `make ci` | model tests, vector check, bench with coverage and mutants through `signoff`, SBY proofs, own checks and their bad inputs, the flow through placement, the floorplan check and its bad inputs, and `signoff run --early` on the placed database |
| `make cases` | regenerates `tests/cases/` from the model for the top's `RADIUS` |
| `make place`, `cts`, `grt`, `route`, `eco`, `finish` | the flow to each stage; each stage runs again only when the content of its inputs changes. `route` runs the router in two passes with a database between them, and `eco` repairs timing and ports on the routed database |
| `make views` | hand-off views in `build/views`: GDS, netlist, SPEF, LEF, Liberty per corner and the written SDC per mode |
| `make signoff` | everything from a clean checkout to GDS, then `signoff run` (all checks, both modes, every corner, with `--record`) and the project's own checks on the final database |
| `make formal` | the SBY proofs that CI runs |
| `make fourstate`, `make vt-mix`, `make scan-shift` | the four-state reset run, the Vt-mix report and the scan shift simulation |
| `make place-image`, `make final-image` | redraw `runs/place.png` and `runs/route.png` |

`build/` holds every generated file and is not committed.
