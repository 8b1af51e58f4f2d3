# DBF video debanding filter

DBF removes banding from one decoded 10-bit 4:2:0 video path. It takes stripes
256 luma pixels wide on a valid/ready stream, filters the centre 192 columns
with randomly placed full- and quarter-scale samples, requantizes the result
with error feedback and dither, and returns it on a second stream with a
statistics packet after each stripe. It is one flat hardened block, `dbf`, in
ASAP7 with RVT and LVT cells only, clocked at 850 MHz, with eight SRAM macros.

![Final routed layout of the make signoff run R33, drawn from its final DEF: logic west, the eight SRAM macros east in four columns with the channels and the corridor between them](runs/route.png)

The specification is [doc/spec.rst](doc/spec.rst), the port behaviour
[doc/interface.rst](doc/interface.rst), the integration notes
[doc/integration.rst](doc/integration.rst) and the review of the plan
[doc/design_review.rst](doc/design_review.rst). Run records are in
[runs/](runs/), with the table of runs in [runs/runs.csv](runs/runs.csv).

## Status

The block is **not signed off**, and release 1.0 is not made. The first
`make signoff` run from a clean checkout (run R33, commit 849e9fb, a fresh
clone with an empty build folder) ran to its end in one invocation in 3 h 59
min, and gave SIGNOFF FAIL on one class: hold at FF, by 0.105 ps on one
endpoint of 81,886, in both modes. Every other sign-off check passed (27 of
28 applicable). Of the project's own checks, the scan shift could not run as
`make signoff` called it (on the filled database, whose fillers, decaps and
taps have no model); it passed all eight chains when run by hand on the same
run's final netlist. The other own checks passed, and the views read back 6
of 6 with the min and max models 0.0 ps from the block
([runs/r33_make_signoff.rst](runs/r33_make_signoff.rst)).

Both causes are fixed for the next run. The hold miss came from the ECO: it
repaired hold first and split three clock leaves after, and the split copy
of `clkbuf_5_31_0_clk_regs` clocked the launching register 11.1 ps earlier
than the repair had seen, which spent its 10 ps margin. The ECO now splits
the leaves before it repairs. On R33's routed database (R34) it added 329
hold buffers where R33 had 277, and the sign-off's slack, electrical and
clocks checks, run alone on the result, pass: hold +7.0 ps at FF, setup
+6.5 ps at SS. `make signoff` now gives the scan shift the final netlist. Release 1.0
needs the next `make signoff` run from an empty folder (see Open).

Before the chain ran in one invocation, the GDS of R22, made by the same
scripts stage by stage with detailed routing on clips of 7 global-route cells,
gave SIGNOFF PASS in both modes at every corner (R24), also with the release
bars (R26), with hold at FF +1.1 ps on a path that launches through the same
split clock net.

Each figure names its run. R33 is commit 849e9fb end to end: the RTL frozen
at 3edda0f with the loaders' change, the flow with routing and the ECO's
routing at 14 threads on clips of 14, the final report without the stock
drop analysis, and the views as min and max libraries. R34 is the ECO of
commit 2d1f3c8 on R33's routed database. R18 is the RTL of commit
02eafd8 with the flow of commit 24577b2 to the routed database; R19 and R22
are its ECO with the flow of commit d4d4799; R23, R24 and R26 are whole
sign-offs of R22's GDS (configurations of commits 46c9557, 617c4e0 and
c561e13). R28 to R32 measured routing and the views with the flows of commits
5221348, 09b507d and d87d1a9 (see their records). Bench figures are from
R33's `bench`, `coverage` and `mutants` checks, which equal R23's.

| target | required | measured | source |
| --- | --- | --- | --- |
| core clock at SS 0.63 V 100 C, func | 1.176 ns, setup slack >= 0 | +6.5 ps (R23: +4.9 ps) | R33 |
| hold at every corner, func and shift | slack >= 0 | **-0.105 ps at FF on 1 of 81,886 endpoints**; +14.2 ps at TT, +9.4 ps at SS (R23: +1.1, +12.8 and +11.9 ps) | R33 |
| input throughput, back-to-back stripes | `luma_per_cycle` >= 2.0 | 2.0000 | R33 `bench` (`test=workload`) |
| longest line pass | <= 128 cycles (113 in the specification) | 113 | R33 `bench` (`test=workload`) |
| function against the model | all bench runs pass | 12 of 12; gate-level runs on the synthesized and final netlists pass | R33 `bench`, `gatesim` |
| coverage | 90% of lines and branches | 100% and 100% | R33 `coverage` |
| mutants | 26 of 30, 14 of 20 in control | 27 of 30, 20 of 20; the three survivors proved unable to reach the ports | R33 `mutants`, `formal/read_path.sby` |
| size | 128,000 cells (the locked limit, corrected from the statement of work's estimate of 50,000) | 127,320 cells after synthesis, 143,280 logic cells in the GDS | R33 |
| die area | at most 71,104 um2 | 71,104 um2 (259.20 x 274.32 um), core 254.88 x 270.00 um | R33 |
| no SLVT, RVT share | 0 SLVT, RVT >= 30% | 0 SLVT (the platform has none), 94.5% RVT of logic cells in the final database and the GDS | R33 Vt mix |
| routing, DRC, LVS | clean | 0 router violations, 0 shorts, 0 opens of 140,942 signal nets; DRC deck clean; LVS clean; 1.566 m of wire | R33 |
| clock-pin slew at TT | <= 60 ps | 0 of 40,003 pins over, worst 44.7 ps | R33 |
| slew at every corner | Liberty's and the SDC's limits | 0 pins over; worst 316.5 ps at SS against 320 ps | R33 |
| static IR drop | <= 3% per rail | 1.53% on VDD (10.7 mV), 1.17% on VSS (8.18 mV), at the quarter chroma macro | R33 |
| power on the workload | recorded | 63.0 mW at TT, with the macros' power from the specification | R33 |
| scan chains | every chain shifts; `scan_out` known after reset | 8 of 8 chains of 5,000 or 5,001 flops shift (run by hand on the final netlist: the run's own call failed, see above); four-state run passes with `scan_out` low | R33 own checks |
| hand-off views | written from the final database and read back; models within 5 ps of the signed-off block | 6 of 6 read-back checks pass; min and max models within 0.0 ps of the block at every port in `func` at SS and FF and in `shift` | R33 own checks |
| sign-off in both modes | SIGNOFF PASS from one `make signoff` run from a clean checkout | **SIGNOFF FAIL** on hold at FF (R33); R22's GDS, made stage by stage, gave SIGNOFF PASS (R24) and passed the release bars (R26) | R33, R24, R26 |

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
  misses ([runs/r23_signoff.rst](runs/r23_signoff.rst)). In the one-invocation
  run R33 the same ECO left hold at FF 0.105 ps short on one endpoint,
  because it split clock leaves after its hold repair; it now splits them
  first (see Status).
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

- Release 1.0 needs one `make signoff` run from a clean checkout that passes
  (`flow:make_signoff`). R33 measured the chain in one invocation, with the
  proofs beside the flow and the own checks beside the sign-off:

  | stage | time | peak memory |
  | --- | --- | --- |
  | synthesis | 6.1 min | 9.7 GiB |
  | floorplan, placement and its report | 16.3 min | 4.1 GiB |
  | clock tree, shift hold and two stage reports | 8.1 min | 3.1 GiB |
  | global route and two stage reports | 36.9 min | 5.4 GiB |
  | detailed routing at 14 threads | 50.5 min | 37.0 GiB |
  | ECO with its two extractions and four routing attempts | 59.0 min (26.8 of it in three attempts stopped by DRT-1231) | 36.4 GiB |
  | fill, final database and GDS | 1.8 min | 1.3 GiB |
  | views, three sessions | 7.5 min | 3.5 GiB |
  | sign-off at `-j 8`, own checks beside it | 52.2 min | 46.5 GiB used on the machine, 2.8 GiB swap |
  | all | 3 h 59 min | |

  A run with `--record` writes its figures to `runs/signoff.csv` without
  comparing them, so its record check is not applicable and it cannot carry
  the release bars too. `make release` runs them after `make signoff` on the
  same GDS (about 90 min, R26).
- The cause of the router's stops on pins without an access point (DRT-1231,
  R19) on nets that the ECO did not touch was not found. R27 narrowed it down:
  pin access in the same session had found an access point for every pin, the
  stops came inside the router's first sweep, and each of the four scan flops
  kept its place, its one preferred access point and all 89 cells beside it
  through the ECO ([runs/r27_pin_access_probe.rst](runs/r27_pin_access_probe.rst)).
  `make eco` works round them by clearing those nets and routing again, which
  costs a partial sweep each. In R33 the ECO's routing stopped three times,
  each time on the SE pin of a scan flop on a scan-enable net, which cost
  26.8 min.
- Thin margins: slew 316.5 ps against 320 ps at SS (R33; 317.4 ps in R23).
  Hold at FF is the class that R33 missed by 0.105 ps (see Status).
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
  induction failure with no reachable trace. In R33, `make formal` beside the
  flow passed 27 of 27 in 12.9 min, `quarter_radius6` the longest at 597 s.

## Release 1.0

Release 1.0 is not made. It is to be the first commit at which one `make
signoff` run from a clean checkout gives SIGNOFF PASS with every own check
passing, and the README's figures are to come from that run. The one run so
far (R33) failed on hold at FF by 0.105 ps and on its own call of the scan
shift, both fixed since (see Status). Since that run writes
`runs/signoff.csv` with `--record`, the release bars are judged after it by
`make release` on the same GDS. The hand-off (`make views` into
`build/views`) holds the GDS with the SRAM macros as empty cells that the
chip must merge, the final netlist, its SPEF, the abstract LEF, a min and a
max Liberty model in `func` at SS and at FF and in `shift` at SS, and the
written SDC of each session; doc/integration.rst says how to place and sign
off two copies. On R22's GDS, made stage by stage, `signoff run
signoff/dbf.toml --release` gave SIGNOFF PASS, 29 checks passed and 5 not
applicable, in 89 min at `-j 14` (R26, configuration of commit c561e13, the
machine to itself). Its first run (R25, beside R24 while the machine was
swapping) had failed on `rtl` alone, because that check's `read_slang`
synthesis had not finished within its 15-minute time-out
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
