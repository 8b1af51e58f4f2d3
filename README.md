# DBF video debanding filter

DBF removes banding from one decoded 10-bit 4:2:0 video path. It takes stripes
256 luma pixels wide on a valid/ready stream, filters the centre 192 columns
with randomly placed full- and quarter-scale samples, requantizes the result
with error feedback and dither, and returns it on a second stream with a
statistics packet after each stripe. It is one flat hardened block, `dbf`, in
ASAP7 with RVT and LVT cells only, clocked at 850 MHz, with eight SRAM macros.

![Final routed layout of run R41, drawn from its final DEF: logic west, the eight SRAM macros east in four columns with the channels and the corridor between them](runs/route.png)

The specification is [doc/spec.rst](doc/spec.rst), the port behaviour
[doc/interface.rst](doc/interface.rst), the integration notes
[doc/integration.rst](doc/integration.rst) and the review of the plan
[doc/design_review.rst](doc/design_review.rst). Run records are in
[runs/](runs/), with the table of runs in [runs/runs.csv](runs/runs.csv).

## Status

The block is **signed off** at commit fbe0772 (layout of run R41, with
`signoff/pending` emptied by the commit that records R41), which holds
the reset-entry repair of commit 91274f7: `in_ready` and `out_valid` fall at
the third edge after `rst_n` falls, one edge before the units enter reset, so
no beat crosses either port while the logic behind it is in reset. Later
commits change documents, run records, diagnostic scripts and comments only.

The layout comes from two runs in one build folder. R39, one `make signoff`
of 91274f7 from an empty build folder on a machine of 15 cores and 47 GiB
without swap, built it from synthesis to GDS in 3 h 42 min and failed the
sign-off on one path only: hold at FF, -2.9 ps, from `in_data[7]` to the
unpacker's skid register ([runs/r39_make_signoff.rst](runs/r39_make_signoff.rst)).
The routed-database ECO had read that path 12.7 ps better than the sign-off,
because it chose the register from which the port budgets count before it
read its parasitics and with both corners loaded. Commit fbe0772 adds a
port-hold stage after the ECO that judges the input-port paths at FF as the
sign-off does; on R39's ECO database it added eight buffers and routed them to
zero router markers. R41 is `make signoff` of fbe0772 in the same build
folder: `make` redid only what follows the new stage (fill and GDS, views,
every proof beside them), since every earlier stage's inputs are unchanged.
Its sign-off passed every check of the design but gave SIGNOFF FAIL on the two
rows that `signoff/pending` still held for R39's miss ("nothing fails under
the pending row: remove the row"). With the rows removed, the same `signoff
run signoff/dbf.toml --record -j 6` on the same GDS and views gave
**SIGNOFF PASS** in both modes at every corner, 28 checks passed and frozen, antenna, rebuilt, levels, faults and the figure record not applicable. The own checks of
the `make signoff` run passed, one at a time (scan shift, four-state, Vt mix,
views read-back, floorplan check and its bad input). The sign-off phase
peaked at 30.3 GiB used on the machine, with no swap
([runs/r41_port_hold.rst](runs/r41_port_hold.rst)). No single invocation
from an empty build folder has been run at fbe0772.

Release 1.0 (commit d909e77, made from run R35 of commit 2e1cfcb) is the
earlier signed-off layout. Its RTL lowers `in_ready` and `out_valid` one edge
later, so one beat can still move on each stream at the edge at which the
units enter reset. R39 and R41 are a new run from the RTL, not an ECO of
release 1.0's layout; no ECO or metal-change script of release 1.0 is needed
by them.

Every figure below is R41's, from its `report.json`, `port_hold.rpt` and own
checks, with R35's (release 1.0) in parentheses where it helps. The layout up
to the ECO is R39's, so its routing and ECO figures are in R39's record. Bench
figures are from R41's `bench`, `coverage` and `mutants` checks. Earlier runs
are listed in [runs/runs.csv](runs/runs.csv) with their records.

| target | required | measured | source |
| --- | --- | --- | --- |
| core clock at SS 0.63 V 100 C, func | 1.176 ns, setup slack >= 0 | +39.2 ps (R35: +6.5 ps) | R41 |
| hold at every corner, func and shift | slack >= 0 | +3.9 ps at FF, +16.4 ps at TT, +10.4 ps at SS (R39: -2.9, +1.6 and +4.9 ps; R35: +7.0, +14.3 and +8.5 ps) | R41 |
| input throughput, back-to-back stripes of 48 lines or more | `luma_per_cycle` >= 2.0 | 2.0000 | R41 `bench` (`test=workload`) |
| longest line pass | <= 128 cycles (113 at `RADIUS` 6 in the specification) | 113 | R41 `bench` (`test=workload`) |
| function against the model | all bench runs pass | 12 of 12; gate-level runs on the synthesized and final netlists pass | R41 `bench`, `gatesim` |
| coverage | 90% of lines and branches | 100% and 100% | R41 `coverage` |
| mutants | 26 of 30, 14 of 20 in control | 27 of 30, 20 of 20 | R41 `mutants` |
| size | 128,000 cells (the locked limit, corrected from the statement of work's estimate of 50,000) | 127,313 cells after synthesis, 142,140 placed cells in the layout | R41 |
| die area | at most 71,104 um2 | 71,104 um2 (259.20 x 274.32 um), core 254.88 x 270.00 um | R41 |
| no SLVT, RVT share | 0 SLVT, RVT >= 30% | 0 SLVT (the platform has none); `vt_mix` passes on the synthesized netlist, the final database and the GDS (LVT 5.4% of logic cells) | R41 Vt mix |
| routing, DRC, LVS | clean | 0 router violations, 0 DRC violations, LVS clean; 1.552 m of wire | R41 |
| clock-pin slew at TT | <= 60 ps | worst 44.9 ps | R41 |
| port registers from the mean arrival | <= 58.8 ps in `func`, <= 500 ps in `shift` (the sign-off's limits) | 49.5 ps in `func` at SS; 52.8 ps in `shift` at SS | R41 |
| static IR drop | <= 3% per rail | 1.53% (10.7 mV) worst rail | R41 |
| power on the workload | recorded | 63.1 mW at TT, with the macros' power from the specification | R41 |
| scan chains | every chain shifts; `scan_out` known after reset | 8 of 8 chains of 5,000 or 5,001 flops shift on the final netlist; four-state run passes | R41 own checks |
| hand-off views | written from the final database and read back | the read-back check passes 7 of 7 (min and max models per corner and mode, within 0.0 ps of the block at every port, `shift` at FF included) | R41 own checks |
| sign-off in both modes | SIGNOFF PASS from one `make signoff` run | **SIGNOFF PASS**, 28 checks passed, on the second sign-off run of R41 on the same GDS (the first failed only on two stale rows of `signoff/pending`) | R41 |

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

Two changes after release 1.0: the loaders' run-time wraps are written without
`/` and `%` (commit 2aa9015, same registers and function, with `land_slot`
exact on every encoding from 91274f7), and the reset-entry repair of
`in_ready` and `out_valid` (91274f7), which the specification's reset test
asks for. Synthesis gives 127,313 cells (40,003 flip-flops) and the outline is
unchanged.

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
  because it split clock leaves after its hold repair. It now splits them
  first, and in R35 it took hold at FF from -11.6 to +7.0 ps with 329 hold
  buffers.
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
  [runs/r31_route_threads.rst](runs/r31_route_threads.rst)). The signed-off
  layout of R35 was routed this way, on clips of 14 at 14 threads, with the
  ECO's routing on the same settings.
- Clock trunk: double spacing on M5 and M6 at the layers' own width, as the
  plan's Clock section asks. Double width, which the plan first asked, is in
  neither layer's width table (R12, R13); the specification's clocking
  section keeps the facts.
- Constraints for `func` and `shift`, platform set-up without SLVT, synthesis,
  scan swap and stitching, floorplan, power grid, placement, clock tree with
  scan reorder and SRAM clock branches, global routing with no overflow and
  detailed routing to zero router violations.

- One `make signoff` run from a clean checkout in one invocation (R35): the
  flow, the views, every proof beside the flow, then the whole sign-off with
  the own checks beside it, SIGNOFF PASS and every own check passing. Its
  stages, summed from `build/flow/stage_times.txt` (peak resident memory of
  the largest call; the sign-off's row gives the machine's use):

  | stage | time | peak memory |
  | --- | --- | --- |
  | synthesis | 6.3 min | 9.7 GiB |
  | floorplan, placement and its report | 16.6 min | 4.1 GiB |
  | clock tree, shift hold and two stage reports | 8.5 min | 3.1 GiB |
  | global route and two stage reports | 34.3 min | 5.4 GiB |
  | detailed routing at 14 threads | 49.7 min | 36.6 GiB |
  | ECO with its two extractions and four routing attempts | 58.8 min (27.4 of it in three attempts stopped by DRT-1231) | 36.8 GiB |
  | fill, final database and GDS | 1.8 min | 1.3 GiB |
  | views, three sessions | 7.4 min | 3.5 GiB |
  | sign-off at `-j 8`, own checks beside it | 56.3 min | 46.8 GiB used on the machine, up to 7.1 GiB swap |
  | all | 3 h 59 min 44 s | |

  The proofs passed 27 of 27 in 13.1 min beside the flow. Global route,
  detailed routing and the ECO repeated R33's router markers and R34's ECO
  exactly. A run with `--record` writes its figures to `runs/signoff.csv`
  without comparing them, so its record check is not applicable and it cannot
  carry the release bars too; `make release` runs them after it on the same
  GDS (see Release 1.0).

- Hold from the input ports at FF (R39's miss, -2.9 ps on `in_data[7]`): the
  port-hold stage (`make port-hold`, `flow/port_hold.tcl`) loads the fast
  corner alone and reads the ECO's extraction before the constraints, so that
  the register from which the port budgets count is the one that the
  sign-off chooses. It buffers every register input that an input port
  reaches with less than 10 ps of hold, routes the changed nets, extracts and
  checks again, and its check fails on a miss (seen failing on R39's ECO
  database, -2.876865 ps). In R41 it found 7 such inputs, added 8 buffers,
  routed them to 0 markers in 29.2 min and read +10.34 ps as the worst
  input-port hold at FF; the sign-off's worst hold at FF is +3.9 ps
  ([runs/r41_port_hold.rst](runs/r41_port_hold.rst)).
- The sign-off phase within memory and without swap: at `-j 6` with the own
  checks after it, R41's sign-off peaked at 30,992 MiB used on the machine
  (the `routing` check at 16,849 MiB, the sign-off's own process 15,264,
  `timing` 9,860), with no swap on the machine, and its second run on the same
  GDS, with the own checks beside it, at 30,734 MiB. R39's peaked at
  30,142 MiB.

Open ([signoff/pending](signoff/pending) is empty):

- The routed-database ECO still chooses the port budgets' reference register
  before it reads its parasitics and with both corners loaded
  (`flow/eco.tcl` is unchanged, since changing it reruns the ECO), so its own
  hold figures for port paths, and `eco.rpt`'s, are about 12.7 ps optimistic
  at FF on this layout. The port-hold stage judges the input ports only;
  hold on the output ports' paths is judged by the sign-off alone (in R41 at FF the output ports' worst hold is
  +65.0 ps, `scan_out[3]` in `shift`, and the input ports' +10.3 ps).
- `flow/port_hold_route.tcl` repeats the routing steps of `flow/eco_route.tcl`
  and the unblocking of `flow/eco_unblock.tcl`, and `flow/port_hold.tcl` the
  ECO's clearing of changed nets. One shared file would change the ECO's
  inputs and so rerun it (60 min in R39); it is left for the next run from the
  routed database.
- R41 is not one invocation from an empty build folder: its stages up to the
  ECO are R39's, made from the same inputs in the same build folder. A clean
  `make signoff` of fbe0772 has not been run.

- Release 1.1's area recovery (goal: at most 110,000 cells after synthesis,
  against release 1.0's 127,328) has no lever yet that passes the bench and
  saves 2,000 cells (R38, [runs/r38_area_levers.rst](runs/r38_area_levers.rst)).
  Two words a row on the quarter memories save 6,207 cells at unit synthesis
  but make the pass 126 cycles, within the plan's 128-cycle rule but over the
  113 cycles that the bench holds as the specified pass period. The phased
  luma and chroma loaders keep 113 but save about 750 cells. The
  specification, its review and the RTL are unchanged for release 1.1 so far.
- The global route takes 57.4 min (R39) to 65.7 min (R37) on a machine of this
  kind, 36.1 min of it in `flow/post_global_route.tcl` in R37, whose slew and
  SRAM-input hold repairs have not been split by time. No run-time cut was
  made.

- The cause of the router's stops on pins without an access point (DRT-1231,
  R19) on nets that the ECO did not touch was not found. R27 narrowed it down:
  pin access in the same session had found an access point for every pin, the
  stops came inside the router's first sweep, and each of the four scan flops
  kept its place, its one preferred access point and all 89 cells beside it
  through the ECO ([runs/r27_pin_access_probe.rst](runs/r27_pin_access_probe.rst)).
  `make eco` works round them by clearing those nets and routing again, which
  costs a partial sweep each. In R33 and R35 the ECO's routing stopped three
  times, each time on the SE pin of a scan flop on a scan-enable net
  (the same three pins in the same order), which cost 26.8 and 27.4 min, and
  39.1 min in R37 on a slower machine of the same kind. In R39 it stopped once,
  on `scan_enable_0_994`, which cost 14.2 min.
- Thin margins: hold +3.9 ps at FF (the scan input of
  `u_quarter_loader.row[15].skipped`), and port registers 52.8 ps from the
  mean against 58.8 ps (R41). Hold at FF is the class that R33 missed by 0.105 ps
  and R39 by 2.9 ps. The ECO's repair margin is 10 ps, and its reading of the
  FF hold on internal paths (+3.9 ps after R39's ECO) matched the sign-off's.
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
  flow passed 27 of 27 in 12.9 min, `quarter_radius6` the longest at 597 s,
  and in R35 in 13.1 min.

## Release 1.0

Release 1.0 is the commit that records run R35: `make signoff` from a clean
checkout of commit 2e1cfcb gave SIGNOFF PASS with every own check passing,
and the figures of that commit's README and integration notes are that run's. The
commit changes no source, constraint or flow file from 2e1cfcb. It adds the
run's record, `runs/signoff.csv` as the run wrote it, the layout picture
redrawn from the run's final DEF, these notes, and an empty
`signoff/pending`.

The release bars were judged on the same GDS right after it (run R36: `make
release`, that is `signoff run signoff/dbf.toml --release -j 8`, in the same
clone with `signoff/pending` emptied as in this commit, the machine to
itself). R36 gave **SIGNOFF PASS**, 29 checks passed and 5 not applicable
(frozen, antenna, rebuilt, levels, faults), with the record check comparing
20 of 20 figures against the `runs/signoff.csv` that R35 wrote, in 56 min
31 s. Each of its figures equals R35's.

To rebuild the release from this commit:

1. Clone the repository with the specification's sign-off limits beside it,
   link or make an empty `build/` folder, and run `make signoff` (about 4 h
   on 15 cores and 48 GB, with detailed routing at 14 threads and up to
   38 GiB resident). The run repeats exactly at the pinned thread counts:
   R33 and R35 gave the same router markers, and R34 and R35 the same ECO.
   This commit's sign-off phase needs swap: R35 ran the sign-off at `-j 8`
   with the own checks beside it and reached 46.8 GiB used and 7.1 GiB of
   swap, mostly in the rtl check's read of the loaders' 32-bit dividers
   (about 25 GB), so a machine of 48 GB needs at least 8 GB of swap for it.
2. Run `make release` on the GDS that it made (about an hour at `-j 8`).
3. Take the hand-off from `build/views`: the GDS with the SRAM macros as
   empty cells that the chip must merge, the final netlist, its SPEF, the
   abstract LEF, a min and a max Liberty model in `func` at SS and at FF and
   in `shift` at SS, and the written SDC of each session. doc/integration.rst
   says how to place and sign off two copies.

## Building and testing

The project needs the installed `signoff` command (the sign-off checks),
OpenROAD-flow-scripts in `$FLOW_HOME`, Yosys with `read_slang`, OpenROAD,
Verilator, Icarus Verilog, SBY with Yices, KLayout and Python 3 with NumPy and
pytest. The test command is `make ci`, which `.ci/run` calls.

| command | what it does |
| --- | --- |
| `make ci` | model tests, vector check, bench with coverage and mutants through `signoff`, the short SBY proofs, own checks and their bad inputs, the flow through global placement with the chains stitched, the floorplan and scan check and its bad inputs, and `signoff run --early`, both on the database of global placement |
| `make cases` | regenerates `tests/cases/` from the model for the top's `RADIUS` |
| `make place`, `cts`, `grt`, `route`, `eco`, `port-hold`, `finish` | the flow to each stage; each stage runs again only when the content of its inputs changes. `route` runs the router in one session, step by step, on clips of 14 global-route cells, `eco` repairs timing, slew and clock leaves on the routed database, and `port-hold` judges hold from the input ports at FF as the sign-off does and buffers what is short of 10 ps (R41), before `finish` makes the GDS |
| `make views` | hand-off views in `build/views`: GDS, netlist, SPEF, LEF, a min and a max Liberty model per corner and mode and the written SDC per mode |
| `make views-check`, `make test-views-check` | read the views back as a chip team would, and the same on broken copies |
| `make signoff` | everything from a clean checkout to GDS and views with every SBY proof beside the flow, then `signoff run` at `-j 6` (all checks, both modes, every corner, with `--record`), then the project's own checks on the final database one at a time; `build/signoff_steps.txt` has each step's status and `build/flow/stage_times.txt` each flow call's time and peak memory. It needs 15 cores and 48 GB, and no swap: in R39 the machine peaked at 39.2 GiB during detailed routing and 29.4 GiB during the sign-off, and in R41 at 30.3 GiB during the sign-off, with no swap on the machine. The port-hold stage added 29.2 min in R41. It takes 4 h (R35, with the machine to itself) to 5 h 25 min (R39: 3 h 42 min to the GDS, 18 min of views, 62 min of sign-off, 23 min of own checks) |
| `make release` | `signoff run --release` on the GDS that `make signoff` made, judged against the `runs/signoff.csv` that it wrote |
| `make grt-screens` | the clock-leaf screen at TT and the drop estimate on the global route, by hand |
| `make formal` | every SBY proof, four at a time |
| `make fourstate`, `make vt-mix`, `make scan-shift` | the four-state reset run, the Vt-mix report and the scan shift simulation |
| `make place-image`, `make final-image` | redraw `runs/place.png` and `runs/route.png` |

`build/` holds every generated file and is not committed.
