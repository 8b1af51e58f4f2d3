# DBF video debanding filter

DBF removes banding from one decoded 10-bit 4:2:0 video path. It takes stripes
256 luma pixels wide on a valid/ready stream, filters the centre 192 columns
with randomly placed full- and quarter-scale samples, requantizes the result
with error feedback and dither, and returns it on a second stream with a
statistics packet after each stripe. It is one flat hardened block, `dbf`, in
ASAP7 with RVT and LVT cells only, clocked at 850 MHz, with eight SRAM macros.

![Routed layout of run R18: logic west, the eight SRAM macros east in four columns with the channels and the corridor between them](runs/route.png)

The specification is [doc/spec.rst](doc/spec.rst), the port behaviour
[doc/interface.rst](doc/interface.rst) and the review of the plan
[doc/design_review.rst](doc/design_review.rst). Run records are in
[runs/](runs/), with the table of runs in [runs/runs.csv](runs/runs.csv).

## Status

The design is **not signed off**. The latest complete layout is R18's, routed
with no router violation and taken to GDS without its routed-database ECO. Its
whole sign-off (run R21) ends in SIGNOFF FAIL on four classes: hold at FF
(-16.1 ps on 20 endpoints), setup at SS (-13.9 ps on one endpoint), slew at SS
(19 pins) and clock-pin slew at TT (10 pins, worst 65.1 ps). Static IR drop,
R16's worst class, now passes at 1.53% and 1.17%, and `scan_out` is known and
low after reset on the final netlist. The ECO that repairs the four remaining
classes (run R19) reads the same figures as the sign-off from its own
extraction and makes its edits (287 hold buffers, 14 slew buffers, one cell to
LVT, three clock leaves split), but its router stopped twice on pins without an
access point on nets that it had not touched (DRT-1231). With those nets
cleared, its last attempt ran the whole first sweep (1,864 markers) and was
stopped for time in its first repair step. There is one level, so the flat
timing of `dbf` is the level's own timing.

Each figure names its run. Runs R14 to R16 use the RTL of commit 02eafd8 with
the flow of commit 973fb84 (R15's second routing pass ran the step schedule of
commit 686689c), and R16 is the sign-off of R15's GDS. R17 measured the
router's memory on R14's global-route database. R18 uses the same RTL with the
flow of commit 24577b2, R19 is its ECO with the flow of commit b1563a0, and R20
and R21 are sign-offs of R18's GDS before the ECO (R21 whole, with
`--record`, from the files of commit b1563a0). Bench figures are from R21's `bench`,
`coverage` and `mutants` checks.

| target | required | measured | source |
| --- | --- | --- | --- |
| core clock at SS 0.63 V 100 C, func | 1.176 ns, setup slack >= 0 | -13.9 ps on 1 of 81,887 endpoints; the ECO recovers +6.2 ps on it with one LVT swap (R19, not routed) | R21 |
| hold at FF, func and shift | slack >= 0 | -16.1 ps on 20 of 81,886 endpoints, into luma bank 1's write-data registers; every SRAM input met (R16 missed 25 of them) | R21 |
| input throughput, back-to-back stripes | `luma_per_cycle` >= 2.0 | 2.0000 | R21 `bench` (`test=workload`) |
| longest line pass | <= 128 cycles (113 in the specification) | 113 | R21 `bench` (`test=workload`) |
| function against the model | all bench runs pass | 12 of 12; gate-level runs on the synthesized and final netlists pass | R21 `bench`, `gatesim` |
| coverage | 90% of lines and branches | 100% and 100% | R21 `coverage` |
| mutants | 26 of 30, 14 of 20 in control | 27 of 30, 20 of 20; the three survivors proved unable to reach the ports | R21 `mutants`, `formal/read_path.sby` |
| size | 128,000 cells (the locked limit, corrected from the statement of work's estimate of 50,000) | 127,320 cells after synthesis, 142,987 logic cells in the GDS | R14, R18 |
| die area | at most 71,104 um2 | 71,104 um2 (259.20 x 274.32 um), core 254.88 x 270.00 um | R21 |
| no SLVT, RVT share | 0 SLVT, RVT >= 30% | 0 SLVT (the platform has none), 94.5% RVT of logic cells in the final database and the GDS | R18 Vt-mix report |
| routing, DRC, LVS | clean | 0 rule violations, 0 shorts, 0 opens of 140,649 signal nets; DRC deck clean over 258 rules; LVS 0 shorts, 0 opens; 1.57 m of wire | R21 |
| clock-pin slew at TT | <= 60 ps | 10 of 40,003 pins over, worst 65.1 ps (R16: 50, worst 122.0 ps) | R21 |
| slew at every corner | Liberty's and the SDC's limits | 19 pins over 320 ps at SS, worst 387 ps, on chroma bank 0's read-data nets (R16: 181) | R21 |
| static IR drop | <= 3% per rail | 1.53% on VDD (10.7 mV), 1.17% on VSS (8.18 mV), at the quarter chroma macro (R16: 5.9% and 6.1%) | R21, R20 |
| power on the workload | recorded | 63.1 mW at TT, with the macros' power from the specification | R21 |
| scan chains | every chain shifts; `scan_out` known after reset | 8 of 8 chains of 5,000 or 5,001 flops; four-state run passes with `scan_out` low | R21 own checks |
| sign-off in both modes | SIGNOFF PASS | SIGNOFF FAIL: slack, electrical, clocks open | R21 |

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
- Static IR drop (R16's worst class): M6 strap pairs over each macro join the
  wall's M5 straps to M7. Sign-off reads 1.53% and 1.17% (R20, R21), as the
  flow's own estimate at global route had (R18).
- `scan_out` after reset: the AND with `scan_en` ahead of each `scan_out` at
  scan stitching; the four-state run passes on the final netlist (R21 own
  checks).
- Hold at the SRAM inputs: the lead set at FF and the macro inputs repaired at
  global route with a 30 ps margin. No macro input misses hold at any corner
  (R21).
- Whole sign-off of R18's GDS before the ECO (run R21), with
  `runs/signoff.csv` written by `--record`: 24 checks pass, among them
  routing, drc, lvs, rtl, equiv, gatesim, mutants, crossings, grid, ir and
  power. Its verdict was SIGNOFF FAIL, on the four open classes and on two
  stale pending rows (the drop row, under which nothing failed, and no row yet
  for setup); signoff/pending has been brought up to date since, so the same
  results would now read SIGNOFF OPEN. That has not been run.
- Own checks on that final database: scan shift of all eight chains, the
  four-state reset run, the Vt-mix report
  ([runs/vt_mix_r18.rst](runs/vt_mix_r18.rst)), the floorplan and scan check
  and its bad input. Each own check has been seen failing on a bad input.
- Hand-off views of R18's layout before the ECO and their read-back as a chip
  team would ([runs/views_r18_readback.rst](runs/views_r18_readback.rst)),
  with the `shift` model now written.
- Constraints for `func` and `shift`, platform set-up without SLVT, synthesis,
  scan swap and stitching, floorplan, power grid, placement, clock tree with
  scan reorder and SRAM clock branches, global routing with no overflow and
  detailed routing to zero router violations.

Open (each is listed in [signoff/pending](signoff/pending) where a check sees it):

- The ECO on R18's routed block (run R19) has not finished, so the four
  timing and slew classes stay open with R21's figures. Its first two
  attempts found that `extract_parasitics` rewrites every routed wire of the
  database it runs on (the router then saw 3,065,341 markers by 30% of its
  first sweep), and extraction now runs in a session of its own. Its router
  then stopped with DRT-1231 on one pin and, after that net was cleared, on
  three more (all on nets that the ECO did not touch). `make eco` now clears
  such nets and routes again, up to four attempts. The last attempt ran its
  whole first sweep without a stop (1,864 markers, 50 min, 47.8 GB peak) and
  was stopped for time in its first repair step.
- Hold at FF: -16.1 ps on 20 endpoints into luma bank 1's write-data
  registers (R21). The ECO adds 287 hold buffers for it.
- Setup at SS: -13.9 ps on one endpoint in the quarter loader (R21). The ECO
  recovers it with one cell swapped to LVT.
- Slew at SS: 19 pins on chroma bank 0's read-data nets, driven straight by
  the macro's output pins (R21). The ECO buffers them.
- Clock-pin slew at TT: 10 pins on two leaves, worst 65.1 ps (R21). The ECO
  splits three leaves.
- The detailed router needs about 47 GB resident at any thread count (run R17:
  41.0, 41.1 and 42.0 GB at 20% of its first iteration at 2, 4 and 8 threads),
  because it keeps a whole batch of clip workers until the batch ends. The
  ECO's router held 44 to 46 GB (R19). This machine has about 44 GB without
  swap, so routing runs at 8 threads with swap, and `make signoff` on a
  machine without swap will stop in detailed routing (`route:memory`).
- `make signoff` has not run end to end in one invocation, and a run from a
  clean checkout has not been made. The sum of its stages' measured times is
  about 8 h: synthesis 9 min, floorplan to global route with its screens
  90 min (R18), routing 189 min (R15), the ECO about 80 min when its router
  runs through (R19, estimate), finish 18 min, views 4 min, sign-off 77 min
  (R16) and own checks 10 min (R21). That does not fit the time that one run
  on this machine has.
- The views read-back fails on the `shift` model, which has no arcs at
  `scan_in` and `scan_out` because OpenSTA keeps no rising CLK to GCLK arc in
  the clock gates with `scan_en` at 1 (R18 read-back). The Liberty models
  carry no derate and read up to 63.5 ps optimistic at SS.
- CI takes about 31 minutes against the 20-minute aim; the latest rehearsal
  on a fresh clone with an empty HOME (commit b1563a0) passed in 32.2 minutes
  while the ECO's router ran beside it. Its critical path is the flow through
  placement (synthesis about 9 minutes, placement 19), which runs once; the
  checks and proofs run beside it and end earlier. No repeated work was found
  to remove.
- The plan's double-width clock trunk cannot be drawn in this kit (runs R12 and
  R13); the trunk has double spacing at the layers' own width.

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
