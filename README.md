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

The design is **not signed off**. The last complete layout is R15's, routed to
GDS with no router violation, and its whole sign-off (run R16) ended in
SIGNOFF FAIL on four classes: hold at FF (-6.9 ps on 25 endpoints), slew at SS
(181 pins), clock-pin slew at TT (50 pins over 60 ps) and static IR drop (5.9%
and 6.1% against 3%). Each class has since been traced to its cause and fixed
in the stage that makes it, and the block has been rebuilt with the fixes up
to global route (run R18): no overflow, a drop estimate of 1.52% and 1.14% at
the typical corner, every SRAM input at least 28.8 ps of hold at FF, 10 clock
pins over 60 ps at TT on two leaves, and `scan_out` known and low after reset.
R18's detailed routing reached 0 router markers and 0 antenna violations
(12,005 markers after the first pass, then 10,066, 336, 22, 3, 3 and 0 in the
stepped second pass, 3 h 36 min in all beside other runs). The ECO, the GDS
and the whole sign-off of R18 have not run yet. There is one level, so the flat timing of `dbf`
is the level's own timing.

Each figure names its run. Runs R14 to R16 use the RTL of commit 02eafd8 with
the flow of commit 973fb84 (R15's second routing pass ran the step schedule of
commit 686689c), and R16 is the sign-off of R15's GDS. R17 measured the
router's memory on R14's global-route database. R18 uses the same RTL with the
flow of commit 24577b2. Bench figures are from R16's `bench`, `coverage` and
`mutants` checks.

| target | required | measured | source |
| --- | --- | --- | --- |
| core clock at SS 0.63 V 100 C, func | 1.176 ns, setup slack >= 0 | +0.7 ps after routing, at sign-off's extraction (R16); met at global route (R18) | R16, R18 |
| hold at FF, func and shift | slack >= 0 | -6.9 ps on 25 of 81,724 endpoints (R16); -7.8 ps on 5 register endpoints in func at global route, every SRAM input at least +28.8 ps (R18) | R16, R18 |
| input throughput, back-to-back stripes | `luma_per_cycle` >= 2.0 | 2.0000 | R16 `bench` (`test=workload`) |
| longest line pass | <= 128 cycles (113 in the specification) | 113 | R16 `bench` (`test=workload`) |
| function against the model | all bench runs pass | 12 of 12 | R16 `bench` |
| coverage | 90% of lines and branches | 100% and 100% | R16 `coverage` |
| mutants | 26 of 30, 14 of 20 in control | 27 of 30, 20 of 20; the three survivors proved unable to reach the ports | R16 `mutants`, `formal/read_path.sby` |
| size | 128,000 cells (the locked limit, corrected from the statement of work's estimate of 50,000) | 127,320 cells after synthesis, 142,984 at global route | R14, R18 |
| die area | at most 71,104 um2 | 71,104 um2 (259.20 x 274.32 um), core 254.88 x 270.00 um | R18 |
| no SLVT, RVT share | 0 SLVT, RVT >= 30% | 0 SLVT (the platform has none), 94.5% RVT in the GDS (R15) and at global route (R18) | R16 own checks, R18 |
| routing, DRC, LVS | clean | 0 router violations, 0 deck rules over the stock blocks, 0 shorts and 0 opens | R16 |
| clock-pin slew at TT | <= 60 ps | 50 of 40,003 pins over, worst 122.0 ps, after routing (R16); 10 of 40,011 over, worst 66.8 ps, at global route (R18) | R16, R18 |
| slew at every corner | Liberty's and the SDC's limits | 181 pins over 320 ps at SS, worst 374 ps (R16); repaired 20% inside the limit in both modes at global route (R18) | R16, R18 |
| static IR drop | <= 3% per rail | 5.9% on VDD, 6.1% on VSS, at the luma bank macros (R16); estimate 1.52% and 1.14% (R18) | R16, R18 |
| power on the workload | recorded | 62.1 mW at TT, with the macros' power from the specification | R16 |
| scan chains | every chain shifts; `scan_out` known after reset | 8 of 8 chains of 5,000 or 5,001 flops (R16); four-state run passes on R18's global-route netlist | R16, R18 |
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

The statement of work estimated about 50,000 standard cells. This
microarchitecture does not reach it: `RADIUS` moves only the luma full-scale
window, and the loaders' row queues and the gather's sample windows hold the
same pixels twice. The locked limits plan 128,000 cells, corrected from the
first synthesis of the frozen RTL (127,320 cells, 40,003 flip-flops). Merging
the row queues into the windows is area recovery for a later release.

Closed:

- Specification, interface notes, integration notes and design review table,
  with every review case and its covering test or run.
- Bit-exact Python model with its own tests, and the generated vectors.
- Full-size RTL of every unit. The testbench passes all twelve runs in under
  30 s of simulation, including stripes of odd height and of one line.
- Coverage of 100% of lines and branches, and mutants at both bars, in CI. The
  three surviving mutants are each proved unable to change what the ports
  show (`formal/read_path.sby`, in CI).
- SBY proofs of the stream handshakes, the bank controller and the row loaders
  at `RADIUS` 6 and 9, and of the pass sequencer for every stream at both
  radii. The luma stream's proofs run on Z3, which finishes the one at
  `RADIUS` 9 in about 12 minutes where Yices did not finish in 30.
- Detailed routing to zero router violations, fill and a GDS with the fakeram
  macros as black boxes (run R15, [runs/route.png](runs/route.png)).
- Whole sign-off in both modes at every corner on R15's GDS (run R16), with
  `runs/signoff.csv` written by `--record`: routing, drc, lvs and the RTL
  comparison pass.
- Causes of R16's four open classes, each fixed in its stage and judged at
  global route (runs R16 and R18): M6 strap pairs over each macro joining the
  wall's M5 straps to M7, on the same tracks as the channels' pairs; the AND
  with `scan_en` ahead of each `scan_out` at scan stitching; clock gates split
  by location and smaller leaf clusters; the SRAM clock lead set at FF and the
  macro inputs' hold repaired at global route with a 30 ps margin; slew
  repaired inside the limit and again at global route with `scan_en` free.
- The routed-database ECO (`make eco`) is in the chain from `route` to the
  GDS. It repairs slew and timing from its own extraction, splits clock leaves
  over 60 ps at SS, and writes `eco.rpt` with the slack at both corners before
  and after and the cells and nets it changed.
- Own checks: the scan shift simulation of all eight chains in Verilator, the
  four-state reset run, the Vt-mix report (now with LVT by unit,
  [runs/vt_mix_r15.rst](runs/vt_mix_r15.rst)), the floorplan and scan check
  (which fails on a moved macro, a long M6 strap over a macro, missing M6
  joints, an ungated `scan_out` and a wrong top layer), the clock-leaf screen
  and the drop estimate, each seen failing on a bad input.
- Hand-off views of R15's layout (`make views`) and their read-back as a chip
  team would (`make views-check`, record
  [runs/views_r15_readback.rst](runs/views_r15_readback.rst)): abstract, GDS
  and func models pass. The views are written again from the final database
  by `make signoff`, with a shift model from now on.
- Constraints for `func` and `shift`, platform set-up without SLVT, synthesis,
  scan swap and stitching, floorplan, power grid, placement, clock tree with
  scan reorder and SRAM clock branches, and global routing with no overflow.

Open (each is listed in [signoff/pending](signoff/pending) where a check sees it):

- R18's ECO, GDS and whole sign-off. The four classes of R16 stay listed with
  R16's figures until a sign-off of a new GDS reads them again.
- The detailed router needs about 47 GB resident at any thread count (run R17:
  41.0, 41.1 and 42.0 GB at 20% of its first iteration at 2, 4 and 8 threads),
  because it keeps a whole batch of clip workers until the batch ends. This
  machine has about 44 GB without swap, so routing runs at 8 threads with about
  20 GB of swap, and `make signoff` on a machine without swap will stop in
  detailed routing (`route:memory`).
- Two leaves still read over 60 ps at TT at global route (R18), left to the
  ECO's leaf split. The SRAM clock branches chosen at the tree lost up to 50 ps
  of lead by global route on three macros, so hold at the macro inputs rests
  on the 931 buffers of the global-route repair.
- The Liberty models carry no derate and read up to 65 ps optimistic at SS
  against the block's signed-off timing (read-back of R15's views).
- CI takes about 31 minutes against the 20-minute aim, an estimate from the
  times of its parts; the latest rehearsal on a fresh clone with an empty HOME
  (commit ece077c) passed in 38.5 minutes while the router ran beside it. Its
  critical path is the flow through placement (synthesis about 9 minutes,
  placement 19), which runs once; the checks and proofs run beside it and end
  earlier. No repeated work was found to remove.
- The plan's double-width clock trunk cannot be drawn in this kit (runs R12 and
  R13); the trunk has double spacing at the layers' own width.
- `make signoff` has not run end to end in one invocation, and a run from a
  clean checkout has not been made. The sum of its stages' measured times is
  about 6 h 30 min: synthesis about 9 min (CI rehearsals), floorplan to global
  route with its screens 90 min (R18), routing 189 min and finish 18 min (R15),
  views 4 min, sign-off 77 min and own checks 8 min (R16), plus the ECO, which
  has not run to its end.

## Building and testing

The project needs the installed `signoff` command (the sign-off checks),
OpenROAD-flow-scripts in `$FLOW_HOME`, Yosys with `read_slang`, OpenROAD,
Verilator, Icarus Verilog, SBY with Yices, KLayout and Python 3 with NumPy and
pytest. The test command is `make ci`, which `.ci/run` calls.

| command | what it does |
| --- | --- |
| `make ci` | model tests, vector check, bench with coverage and mutants through `signoff`, SBY proofs, own checks and their bad inputs, the flow through placement, the floorplan check and its bad inputs, and `signoff run --early` on the placed database |
| `make cases` | regenerates `tests/cases/` from the model for the top's `RADIUS` |
| `make place`, `cts`, `grt`, `route`, `eco`, `finish` | the flow to each stage; each stage runs again only when the content of its inputs changes. `grt` ends with the clock-leaf screen at TT and the drop estimate, `route` runs the router in two passes with a database between them, and `eco` repairs timing, slew and clock leaves on the routed database before `finish` makes the GDS |
| `make views` | hand-off views in `build/views`: GDS, netlist, SPEF, LEF, Liberty per corner and mode and the written SDC per mode |
| `make views-check`, `make test-views-check` | read the views back as a chip team would, and the same on broken copies |
| `make signoff` | everything from a clean checkout to GDS, then `signoff run` (all checks, both modes, every corner, with `--record`) and the project's own checks on the final database |
| `make formal` | the SBY proofs that CI runs |
| `make fourstate`, `make vt-mix`, `make scan-shift` | the four-state reset run, the Vt-mix report and the scan shift simulation |
| `make place-image`, `make final-image` | redraw `runs/place.png` and `runs/route.png` |

`build/` holds every generated file and is not committed.
