# DBF video debanding filter

DBF removes banding from one decoded 10-bit 4:2:0 video path. It takes stripes
256 luma pixels wide on a valid/ready stream, filters the centre 192 columns
with randomly placed full- and quarter-scale samples, requantizes the result
with error feedback and dither, and returns it on a second stream with a
statistics packet after each stripe. It is one flat hardened block, `dbf`, in
ASAP7 with RVT and LVT cells only, clocked at 850 MHz, with eight SRAM macros.

![Final routed layout after the ECO (runs R22 and R23): logic west, the eight SRAM macros east in four columns with the channels and the corridor between them](runs/route.png)

The specification is [doc/spec.rst](doc/spec.rst), the port behaviour
[doc/interface.rst](doc/interface.rst), the integration notes
[doc/integration.rst](doc/integration.rst) and the review of the plan
[doc/design_review.rst](doc/design_review.rst). Run records are in
[runs/](runs/), with the table of runs in [runs/runs.csv](runs/runs.csv).

## Status

The layout after its routed-database ECO gives SIGNOFF PASS in both modes at
every corner (run R24), also with the release bars (R26), but the block is
**not signed off**: that needs one `make signoff` run from a clean checkout,
which has not been made (about 4 h 35 min of run time on this machine, see
Open). The GDS that passed was made by the same scripts stage by stage, before
detailed routing moved to clips of 14 global-route cells (R28, R29), which
brought the router within the machine's memory without swap; a layout routed
that way has not been through the ECO's edits or sign-off.

R18's routed block went through the ECO (R22: 287 hold buffers, 14 slew
buffers, one cell to LVT, three clock leaves split, routed again to zero
router markers), then to GDS. The whole sign-off of that GDS (R23) passed
every check of the design and failed only on four rows of `signoff/pending`
under which nothing failed any more. With those rows removed, the same GDS
was signed off again (R24): SIGNOFF PASS, 28 checks passed and 6 not
applicable, in 85 min at `-j 14`, with every figure equal to R23's. The
project's own checks pass on the final database, and the hand-off views
written from it read back 6 of 6.

Each figure names its run. R18 is the RTL of commit 02eafd8 with the flow of
commit 24577b2 to the routed database. R19 and R22 are its ECO with the flow
of commit d4d4799 (R22 routed the ECO's edit database of R19 to the end, at
12 threads, with four nets cleared that the router had stopped on). R23 and
R24 are whole sign-offs of the final GDS, R23 with the configuration of
commit 46c9557 and R24 with that of commit 617c4e0, whose `signoff/pending`
holds only the project's own rows; R26, the run with the release bars, used
the configuration of commit c561e13. The own checks and the views ran on the
same database. R28 and R29 measured routing on 14-cell clips with the flow of
commit 5221348 (R28 with a script of the same steps, see its record). R30
read back the min and max timing models that the view sessions of commit
d87d1a9 write from the same final database. R31 routed R18's global route
with `flow/route.tcl` of commit 09b507d at 14 threads, and R32 routed R19's
ECO edits with `flow/eco_route.tcl` of the same commit. Bench figures are from R24's `bench`, `coverage` and `mutants`
checks, which equal R23's.

| target | required | measured | source |
| --- | --- | --- | --- |
| core clock at SS 0.63 V 100 C, func | 1.176 ns, setup slack >= 0 | +4.9 ps (R21 before the ECO: -13.9 ps on 1 endpoint) | R23 |
| hold at every corner, func and shift | slack >= 0 | +1.1 ps at FF, +12.8 ps at TT, +11.9 ps at SS (R21: -16.1 ps at FF on 20 endpoints) | R23 |
| input throughput, back-to-back stripes | `luma_per_cycle` >= 2.0 | 2.0000 | R24 `bench` (`test=workload`) |
| longest line pass | <= 128 cycles (113 in the specification) | 113 | R24 `bench` (`test=workload`) |
| function against the model | all bench runs pass | 12 of 12; gate-level runs on the synthesized and final netlists pass | R24 `bench`, `gatesim` |
| coverage | 90% of lines and branches | 100% and 100% | R24 `coverage` |
| mutants | 26 of 30, 14 of 20 in control | 27 of 30, 20 of 20; the three survivors proved unable to reach the ports | R24 `mutants`, `formal/read_path.sby` |
| size | 128,000 cells (the locked limit, corrected from the statement of work's estimate of 50,000) | 127,320 cells after synthesis, 143,291 logic cells in the GDS | R14, R23 |
| die area | at most 71,104 um2 | 71,104 um2 (259.20 x 274.32 um), core 254.88 x 270.00 um | R23 |
| no SLVT, RVT share | 0 SLVT, RVT >= 30% | 0 SLVT (the platform has none), 94.5% RVT of logic cells in the final database and the GDS | Vt mix of the final database (R23) |
| routing, DRC, LVS | clean | 0 router violations, 0 shorts, 0 opens of 140,953 signal nets; DRC deck clean over 258 rules; LVS 0 shorts, 0 opens; 1.57 m of wire | R23 |
| clock-pin slew at TT | <= 60 ps | 0 of 40,003 pins over, worst 45.2 ps (R21: 10 over, worst 65.1 ps) | R23 |
| slew at every corner | Liberty's and the SDC's limits | 0 pins over; worst 317.4 ps at SS against 320 ps (R21: 19 pins over) | R23 |
| static IR drop | <= 3% per rail | 1.53% on VDD (10.7 mV), 1.17% on VSS (8.18 mV), at the quarter chroma macro (R16: 5.9% and 6.1%) | R23 |
| power on the workload | recorded | 63.1 mW at TT, with the macros' power from the specification | R23 |
| scan chains | every chain shifts; `scan_out` known after reset | 8 of 8 chains of 5,000 or 5,001 flops; four-state run passes with `scan_out` low | R23 own checks |
| hand-off views | written from the final database and read back; models within 5 ps of the signed-off block | 6 of 6 read-back checks pass; min and max models within 0.0 ps of the signed-off block at every port in `func` at SS and FF and in `shift` (R23's single models: up to 63.5, 33.2 and 67.3 ps optimistic) | R30 read-back |
| sign-off in both modes | SIGNOFF PASS from one `make signoff` run from a clean checkout | SIGNOFF PASS on the final GDS (R23 failed only on four stale pending rows), also with the release bars (R26); `make signoff` from a clean checkout not run | R23, R24, R26 |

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
  radii: `make formal` passed 27 of 27 in 18.2 min, four at a time with the
  machine otherwise lightly loaded. CI runs the 23 proofs that took under 4
  min each (about 6 min together). The four long ones run in `make formal`
  and beside the flow in `make signoff`: the pass sequencer's
  `quarter_radius6` (1,043 s), `luma_radius9` (745 s), `quarter_radius9`
  (573 s) and `luma_radius6` (536 s). The luma proofs run on Z3, and
  `quarter_radius6` on Yices with `--nounroll` (13 to 18 min where the
  default took 18 to 30 beside it).
- Static IR drop (R16's worst class): M6 strap pairs over each macro join the
  wall's M5 straps to M7. Sign-off reads 1.53% and 1.17% (R20, R23), as the
  flow's own estimate at global route had (R18).
- `scan_out` after reset: the AND with `scan_en` ahead of each `scan_out` at
  scan stitching; the four-state run passes on the final netlist (R23 own
  checks).
- Hold at the SRAM inputs: the lead set at FF and the macro inputs repaired at
  global route with a 30 ps margin (R18), and no macro input misses hold at
  any corner (R21, R23).
- Setup at SS, hold at FF, slew at SS and clock-pin slew at TT, the four
  classes left after detailed routing (R21), by the routed-database ECO
  ([runs/r22_eco.rst](runs/r22_eco.rst)). `make eco` extracts the routed block
  in a session of its own (extraction in the editing session rewrote every
  wire, R19), repairs from that extraction, clears the nets whose pins the
  router cannot reach (DRT-1231) and routes again, up to four attempts, and
  writes `eco.rpt` with the slack before and after. Sign-off of the result
  (R23): +4.9 ps setup at SS, +1.1 ps hold at FF, 0 slew and 0 clock-pin
  misses ([runs/r23_signoff.rst](runs/r23_signoff.rst)).
- Whole sign-off of the final GDS (R23, R24) with `runs/signoff.csv` written
  by `--record`; every check of the design passes. With the release bars
  (`--release`, R26) the same GDS gives SIGNOFF PASS, 29 checks passed.
- Own checks on the final database: scan shift of all eight chains, the
  four-state reset run, the Vt-mix report
  ([runs/vt_mix_r23.rst](runs/vt_mix_r23.rst)), the floorplan and scan check
  and its bad input. Each own check has been seen failing on a bad input.
- Hand-off views of the final database and their read-back as a chip team
  would, 6 of 6 ([runs/views_r23_readback.rst](runs/views_r23_readback.rst)).
  The timing models are a min and a max library per corner and mode, made
  from the block's own derated timing by `flow/model_bounds.py`. They agree
  with the signed-off block to 0.0 ps at every port, where R23's single
  models were up to 67.3 ps optimistic, so the chip keeps no margin of its
  own; the read-back fails a model more than 5 ps optimistic
  ([runs/r30_views_bounds.rst](runs/r30_views_bounds.rst)).
  The `shift` model now has the scan arcs: its view session holds `scan_en`
  at the pins that it selects and leaves the clock gates' SE pins free, since
  OpenSTA drops a clock gate's clock arcs with SE held at 1
  ([runs/views_r18_readback.rst](runs/views_r18_readback.rst)). The self-test
  breaks the views in 10 ways and each check fails as it should.
- Router memory (`route:memory`, listed since R17): the router holds every
  clip of a quarter of the die until that quarter ends, so with its own clips of 7
  global-route cells it needed about 47 GB at any thread count (R17), more
  than the 44 GB that the machine has without swap. The flow now routes in
  one session on clips of 14 (`ROUTE_CLIP_SIZE`), at the 8 threads pinned
  before. From R18's global route it reached zero markers in 1 h 55 min with
  33.8 GB peak and no swap, against 47.8 GB with swap and about 3 h 38 min in
  two passes (R28, [runs/r28_route_clip.rst](runs/r28_route_clip.rst)). The
  ECO's routing of R19's edits took 52 min with 34.2 GB peak and no swap
  against 99 min, 47.7 GB and swap in R22, with the same slack within 0.7 ps
  (R29, [runs/r29_eco_route_clip.rst](runs/r29_eco_route_clip.rst)). At the
  14 threads that the Makefile now pins, the same route took 54.6 min with
  37.6 GB peak and no swap, with the same markers after every step and the
  same wire and vias as at 8 threads (R31), and the ECO's routing took
  21.5 min with 37.9 GB, again with the same markers, wire and vias (R32,
  [runs/r31_route_threads.rst](runs/r31_route_threads.rst)). None of these
  databases was taken further; the signed-off layout was routed with clips of
  7.
- Clock trunk: double spacing on M5 and M6 at the layers' own width, as the
  plan's Clock section asks. Double width, which the plan first asked, is in
  neither layer's width table (R12, R13); the specification's clocking
  section keeps the facts.
- Constraints for `func` and `shift`, platform set-up without SLVT, synthesis,
  scan swap and stitching, floorplan, power grid, placement, clock tree with
  scan reorder and SRAM clock branches, global routing with no overflow and
  detailed routing to zero router violations.

Open (each is listed in [signoff/pending](signoff/pending)):

- `make signoff` has not run end to end in one invocation from a clean
  checkout (`flow:make_signoff`), so the block is not signed off and release
  1.0 is not made. The chain was cut for that run: the router and the ECO's
  routing run at 14 threads, the flow's final report writes the database,
  netlist and SPEF without the stock drop analysis and images (the GDS is
  unchanged, by `strmcmp`), the final stage reports and the global-route
  screens, which gated nothing, are left out, the proofs run beside the flow
  and the own checks (each under 4 GB) beside the sign-off. The measured
  stage times below sum to about 4 h 35 min.

  | stage | time | source |
  | --- | --- | --- |
  | synthesis | 8 min | R18 flow logs |
  | floorplan, placement and its report | 21 min | R18 flow logs |
  | clock tree, shift hold and two stage reports | 11 min | R18 flow logs |
  | global route and two stage reports | 52 min | R18 flow logs |
  | detailed routing | 55 min at 14 threads (115 at 8) | R31 (R28) |
  | ECO with its two extractions | about 38 min with 21.5 of routing at 14 threads (68 with 52 at 8) | R32 (R29) |
  | fill, final database and GDS | 3 min | measured on R22's ECO database |
  | views, three sessions | 13 min | R30 |
  | sign-off at `-j 8`, own checks beside it | 73 min | R23 |

  A run with `--record` writes its figures to `runs/signoff.csv` without
  comparing them, so its record check is not applicable and it cannot carry
  the release bars too. `make release` runs them after `make signoff` on the
  same GDS (about 90 min).
- The cause of the router's stops on pins without an access point (DRT-1231,
  R19) on nets that the ECO did not touch was not found. R27 narrowed it down:
  pin access in the same session had found an access point for every pin, the
  stops came inside the router's first sweep, and each of the four scan flops
  kept its place, its one preferred access point and all 89 cells beside it
  through the ECO ([runs/r27_pin_access_probe.rst](runs/r27_pin_access_probe.rst)).
  `make eco` works round them by clearing those nets and routing again, which
  costs a partial sweep each.
- Thin margins in the final layout: hold +1.1 ps at FF and slew 317.4 ps
  against 320 ps at SS (R23).
- CI took 20 min 45 s in a rehearsal of commit 09b507d on a fresh clone with
  an empty HOME and the machine otherwise idle, against the 20-minute aim
  (30 to 39 min before). Its critical path is the flow to global placement
  (synthesis 7.0 min, floorplan 1.2 min, global placement with the chains
  stitched 9.6 min), then the floorplan and scan check and `--early` on that
  database (about 3 min). Before legalisation the floorplan check does not
  judge the macro keep-outs, which global placement leaves a few cells inside,
  and nothing of the resizing or detailed placement is checked in CI; `make
  signoff` judges them on the final database. The bench lane ends after
  about 15 min and the 23 short proofs after about 6. The first rehearsal of
  this change (commit 0038dd8) failed after 9 min: once the short proofs had
  ended, a free job slot let synthesis's three steps start side by side, so
  every call of the flow now runs with one job.
- The pass sequencer's four long proofs stay out of CI. The model that they
  read is the same from run to run, so their spread in time (13 to 30 min for
  `quarter_radius6`) comes from the load beside one large induction step.
  Each group of its assertions closes in under 2 min when the other groups
  are taken from the cycle before, but that needs an added assumption on the
  design's state and was not adopted. ABC's PDR had not finished it after 40
  min. On a deliberately broken free-slot count the proof fails in 2 s, as an
  induction failure with no reachable trace.

## Release 1.0

Release 1.0 is not made. It is to be the first commit at which one `make
signoff` run from a clean checkout gives SIGNOFF PASS with every own check
passing, and the README's figures are to come from that run. Since that run
writes `runs/signoff.csv` with `--record`, the release bars are judged after
it by `make release` on the same GDS. The candidate is the layout of R22 to
R24: its hand-off (`make views` into `build/views`) holds the GDS with the
SRAM macros as empty cells that the chip must merge, the final netlist, its
SPEF, the abstract LEF, a min and a max Liberty model in `func` at SS and at
FF and in `shift` at SS (R30), and the written SDC of each session;
doc/integration.rst says how to place and sign off two copies. `signoff run
signoff/dbf.toml --release` on that GDS gives SIGNOFF PASS, 29 checks passed
and 5 not applicable, in 89 min at `-j 14` (R26, configuration of commit
c561e13, the machine to itself). Its first run (R25, beside R24 while the
machine was swapping) had failed on `rtl` alone, because that check's
`read_slang` synthesis had not finished within its 15-minute time-out
([runs/r23_signoff.rst](runs/r23_signoff.rst)).

## Building and testing

The project needs the installed `signoff` command (the sign-off checks),
OpenROAD-flow-scripts in `$FLOW_HOME`, Yosys with `read_slang`, OpenROAD,
Verilator, Icarus Verilog, SBY with Yices, KLayout and Python 3 with NumPy and
pytest. The test command is `make ci`, which `.ci/run` calls.

| command | what it does |
| --- | --- |
| `make ci` | model tests, vector check, bench with coverage and mutants through `signoff`, the short SBY proofs, own checks and their bad inputs, the flow through global placement with the chains stitched, the floorplan and scan check and its bad inputs, and `signoff run --early`, both on the database of global placement |
| `make cases` | regenerates `tests/cases/` from the model for the top's `RADIUS` |
| `make place`, `cts`, `grt`, `route`, `eco`, `finish` | the flow to each stage; each stage runs again only when the content of its inputs changes. `route` runs the router in one session, step by step, on clips of 14 global-route cells, and `eco` repairs timing, slew and clock leaves on the routed database before `finish` makes the GDS |
| `make views` | hand-off views in `build/views`: GDS, netlist, SPEF, LEF, a min and a max Liberty model per corner and mode and the written SDC per mode |
| `make views-check`, `make test-views-check` | read the views back as a chip team would, and the same on broken copies |
| `make signoff` | everything from a clean checkout to GDS and views with every SBY proof beside the flow, then `signoff run` (all checks, both modes, every corner, with `--record`) with the project's own checks on the final database beside it; `build/signoff_steps.txt` has each step's status and `build/flow/stage_times.txt` each flow call's time and peak memory |
| `make release` | `signoff run --release` on the GDS that `make signoff` made, judged against the `runs/signoff.csv` that it wrote |
| `make grt-screens` | the clock-leaf screen at TT and the drop estimate on the global route, by hand |
| `make formal` | every SBY proof, four at a time |
| `make fourstate`, `make vt-mix`, `make scan-shift` | the four-state reset run, the Vt-mix report and the scan shift simulation |
| `make place-image`, `make final-image` | redraw `runs/place.png` and `runs/route.png` |

`build/` holds every generated file and is not committed.
