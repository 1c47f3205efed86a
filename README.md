# Froghopper-JTX

Froghopper-JTX is the protobuf-to-JSON transcoder of an RPC gateway SmartNIC.
It takes field records from the packet parser on four 256-bit record streams
and returns one JSON object per message on four 256-bit AXI4-Stream text
streams, at one record and 32 text bytes a cycle per stream. The block is
eight placements of one hardened lane partition (`jtx_lane`, six 256x128
SRAMs each) around a spine of shared logic (`jtx_top`), built in ASAP7 at
1.0625 GHz (941 ps).

![Placed lane](doc/images/jtx_lane_place.png)

The picture shows the placed lane (276 x 140 um, commit `86053ff`): the
descriptor SRAMs (grey) at the west end, the four text banks at the east end
and the ports along the north edge. Cells are coloured by unit: ingress blue,
descriptor table orange, decimal green, base64 red, escape purple, token
assembly brown, packer pink, scatter olive, ring cyan, egress light orange.
The picture is drawn by `make images` (`scripts/layout_image.py`).

![Routed lane](doc/images/jtx_lane_route.png)

The routed lane (run lane-16: the lane rebuilt from an empty build folder,
through the ECO stage of commit `1b79b6a` and the final stage of commit
`949d183`), drawn from its routed database by the lane's image rule
(`make -f flow/flow.mk lane-image`, `scripts/layout_dump.tcl` and
`scripts/layout_image.py`) at commit `949d183`: cells by unit in the colours
above, SRAMs grey; wires and fillers are not drawn.

![Placed top](doc/images/jtx_top_place.png)

The placed top (run top-b15, 1169 x 375 um): the eight lanes as grey blocks in
two rows of four, and the 70 um spine between them, with ingress at the west
end (blue), the descriptor broadcast (orange), the four stations (green) in
their columns and egress at the east end (red). Repeaters and port buffers
are the grey dots. The 10.8 um columns at the die's west and east edges hold
the port buffers.

![Routed top](doc/images/jtx_top_route.png)

The routed top (run top-b23, built with the flow of commit `4d4f566` against
lane-16's views), drawn the same way from its routed database by the top's
image rule (`make -f flow/flow.mk FLOW_BLOCK=jtx_top image`) at commit
`5d511ba`; the clock stage's gated branches and hold buffers and the global
route's slew buffers add the grey dots in the spine.

## Status

The block is **not signed off**: the lane was, on run lane-16, whose
database no longer exists; its rebuild, lane-17, fails the electrical
check; the top is not. RTL,
testbenches, reference model, protocol models, constraints and the flow from
RTL to GDS exist for both levels. Each run named here has its row in
`runs/runs.csv` and its record in `runs/`.

**Lane: SIGNOFF PASS** on run lane-16 (commit `af013af`;
`runs/lane_signoff.rst`, Lane-16), with each SRAM counted at 6 mW in the
power and IR checks (`power.macro_mw`). `signoff run signoff/jtx_lane.toml
-j 10 --record`, whole, in `func` and `shift` at SS, TT and FF: 28 checks
pass, among them setup +15.4 ps at SS, hold +4.2 ps at SS, +0.75 ps at TT and
+0.34 ps at FF, clock slew 51.3 ps at TT against 60, port skew 33.2 ps at SS
against 47.05, power 75.78 mW on the workload, static IR drop 0.56% on VDD
and 0.49% on VSS against the lane's 1% share, routing, DRC (84 of 420
windows), LVS traced to pins, equivalence and gate-level simulation. Its
figures are in `runs/signoff.csv`.

**Lane-17: SIGNOFF FAIL** on electrical alone, 3 slew pins over 320 ps at SS
(worst `hold10062/A`, 376 ps, behind a `BUFx2`), and on `record`, whose
figures are lane-16's (`runs/lane_signoff.rst`, Lane-17). Lane-17 is the lane
rebuilt from the same RTL and flow as lane-16 in an empty build folder at 12
threads (commit `b4eca37`; `runs/lane_back_end.rst`, Lane-17), since
lane-16's build folder was lost with the machine that held it. Its other 27
checks pass: setup +8.6 ps at SS, hold +3.2 ps at FF, clock slew 49.0 ps at
TT, port skew 32.3 ps at SS, IR 0.56% and 0.54%, routing, DRC (84 of 420
windows), LVS traced to pins. Both misses have rows in `signoff/pending`. The
top's current build (top-b24) holds lane-17, as the lanes' views come from
the build folder.

Lane-16 is the lane rebuilt from its RTL in an empty build folder with the
committed flow at 12 threads (`make -f flow/flow.mk NUM_CORES=12 lane-final
lane-views`). The first rebuild, lane-15, failed sign-off's electrical check
on clock gates' `SE` pins on `scan_en`, which the ECO round's slew repair
had taken for a constant; the round now frees the port while it repairs
(commit `1b79b6a`). A partial sign-off of lane-16 then failed hold at TT by
0.67 ps, a corner that the flow's stages did not load; the final stage now
loads it and its hold swaps take every endpoint under a 2 ps floor (commit
`af013af`; `runs/lane_back_end.rst`, Lane-15 and Lane-16). The lane's
earlier pass, lane-14 (commit `866c21c`), was not reproduced by the rebuild:
the flow's placement does not repeat from run to run (see Open items).

**Top: not signed off.** The top's RTL has changed since its last layout:
`jtx_fifo` reads only the tag bit of the entry behind the head (commit
`b4eca37`), which takes the top's synthesis to 37,620 cells, buffers and ties
aside, against the size check's 42,000 (`signoff --only size`: PASS; 42,858
on the RTL of commit `c1c2364`). On that RTL the function checks pass: lock,
design, bench (14 runs, `config_pairing` among them), coverage and mutants
(`runs/top_signoff.rst`, The tag read behind the head).
No layout of this RTL has finished yet: run top-b24 (this RTL, top flow of
`4d4f566`, lane-17's views) was built through global route, with placed
setup -11.8 ps on 48,470 cells (top-b23: -5.7 ps on 53,209), the clock
stage's setup -91.1 ps and hold -6.3 ps (top-b23: -129.0 and -13.8 ps), and
the global route's setup -23.9 ps (TNS -88.7 ps) and hold +7.6 ps with no
overflow (top-b23: -21.2 ps, TNS -109.7 ps, +1.7 ps)
(`runs/top_back_end.rst`, Top-b24). Its detailed route was not started, as
it takes over two hours at the top and could not end in the session; no
layout of this RTL has been detail-routed, streamed or judged by the layout
checks.

The last finished layout of the top is run top-b23, of the RTL of commit
`c1c2364`: the station change, the new grid and lane-16 inside (commit
`5d511ba`, top flow of `4d4f566`, at 14 threads; `runs/top_back_end.rst`,
Top-b23). Its figures below are of that RTL and layout. It routed with no
router violations after seventeen iterations. It was judged by `--only` runs that
together name every check (`runs/top_signoff.rst`, Sign-off runs on top-b23)
and by the project's flat measurements; no whole run was made on it, since
one takes about five hours at the top. Passed: bench (14
runs, `config_pairing` among them), design, coverage, mutants, equivalence,
RTL match, structure, gate-level simulation (22 of 22), crossings,
placement, macros, grid, parasitics, corners, power, SDC, constrained paths,
exceptions and levels (lane-16's own whole run). Size failed on its
synthesis (42,858 cells). Open on their rows in `signoff/pending`, each with
its figure:

- setup -37.0 ps at SS (24 endpoints, on `u_egress2`'s FIFO read select and
  the slew buffers that routing lengthened), hold -37.6 ps at SS, -32.7 ps at
  TT, -34.1 ps at FF (51, 117 and 261 endpoints, on the spine's gated
  branches): routing moved the global route's -21.2 ps and +1.7 ps, and the
  top has no repair after detailed routing;
- electrical slew: 32, 13 and 19 pins over 320 ps at SS, TT and FF (top-b15:
  252, 32, 29);
- clocks: port skew 55.1 ps at SS against 47.05 (TT and FF met), clock slew
  88.6 ps at TT against 60 (19 pins);
- clock insertion 810.8 ps against 595 and skew 174.5 ps against 100 over
  both levels, 99 of 1,118 lane port bounds over at SS (none at FF), flat
  timing misses in the spine alone (`make measure MEASURE_FROM=flow`);
- IR drop: VSS 2.17% against 2% (VDD 1.86% passes), with each SRAM at
  6 mW; the top draws 683.0 mW on the workload.

Routing and DRC have no result on top-b23, and its LVS pass rests on the
run's log line alone: see the table below.

Top-b23 carries every change made since top-b15's whole sign-off run:

- The stations pair a config half 0 only with the half 1 of its own index
  that follows it (commit `c1c2364`, after RTL freeze, for the top bench's
  `config_pairing` run, which fails on the frozen RTL). It changes the top's
  RTL only.
- The lane's power and IR checks count each SRAM at 6 mW (commit `fc728ce`).
  Top-b15's 2.40% and 2.49% rest on the lanes' earlier 57.3 mW, with each
  SRAM at its Liberty power (about 3.0 mW).
- The top's grid (commit `14e326e`): M7 straps of 0.288 um every 2.7 um and
  an M8 and M9 mesh of 1.6 um straps every 5.4 um.
- The top's clock stage calls hold repair until it stops gaining, and its
  global route routes the worst 5% of nets by slack first, on layers chosen
  by resistance, keeps setup repair's buffers and repairs slew with
  `scan_en` freed (commit `5662af3`); it also repairs hold to its 10 ps
  margin and aims slew repair 30% under the limit (commit `4d4f566`).

Function figures come from CI trials of `make test` on clean clones, the
latest of commit `5d511ba` (19 minutes); earlier trials took 15 to 30
minutes.

Placement figures are at the slow corner with ideal clocks, scan flops,
clock gates, 5% derates and 30 ps of setup uncertainty; tree and route
figures load the slow and fast corners with propagated clocks. Each row
gives the latest run that measured it; earlier runs are in `runs/`.

| Target | Limit | Measured | Run | State |
|---|---|---|---|---|
| Lane text rate, egress always ready | at least 30 bytes/cycle | 31.20 | lane bench, workload | met |
| Block egress rate, four streams | at least 120 bytes/cycle | 126.08 | top bench, workload | met |
| Latency, record to last byte, no contention | 36 cycles | worst 29 (top bench), 24 (lane bench) | bench assertions | met in every run |
| Lane placed timing (func, SS) | WNS no worse than -47 ps at placement | +15.6 ps, hold -39.9 ps before the tree | lane-15 | met |
| Top placed timing (func, SS) | WNS no worse than -47 ps at placement | top-b24 (RTL of `b4eca37`): -11.8 ps, TNS -37.2 ps, hold +16.2 ps; top-b23: -5.7 ps, TNS -6.8 ps, hold +16.9 ps | top-b24, top-b23 (top-b22 the same) | met |
| Lane routed, after the ECO stage and the final stage's swaps, extracted | setup and hold met at SS, TT and FF | setup +15.4 ps, hold +0.3 ps, no slew pin over; 0 router violations | lane-16 | met |
| Lane sign-off, whole run (`func`, `shift`; SS, TT, FF) | SIGNOFF PASS | lane-17: SIGNOFF FAIL on electrical (3 slew pins at SS, 376 ps) and record (lane-16's figures), 27 checks pass; lane-16: SIGNOFF PASS, 28 checks (setup +15.4 ps at SS, hold +0.34 ps at FF, +0.75 ps at TT, clock slew 51.3 ps at TT); lane-15: electrical FAIL (3 to 4 `SE` pins on `scan_en`, 0.341 ns at FF), slack and clocks pass (run `--only`); lane-14: SIGNOFF PASS | lane-16, lane-15, lane-14, `runs/lane_signoff.rst`, `runs/lane_back_end.rst` | met on lane-16 (commit `af013af`) |
| Lane power (workload, TT) | no limit | 75.78 mW a lane with each SRAM at 6 mW | lane-16 sign-off | recorded |
| Static IR drop in the lane | at most 1% | 0.56% VDD (3.9 mV), 0.49% VSS (3.44 mV), each SRAM at 6 mW | lane-16 sign-off | met |
| Top clock tree and global route | setup and hold met, no overflow | top-b24: clock stage setup -91.1 ps, hold -6.3 ps after three hold calls; global route setup -23.9 ps (TNS -88.7 ps), hold +7.6 ps, no overflow. top-b23: clock stage setup -129.0 ps, hold -13.8 ps after three hold calls; global route setup -21.2 ps (TNS -0.11 ns), hold +1.7 ps, no overflow (top-b22 the same; top-b21: -4.0 ps, -19.7 ps) | top-b24, top-b23, top-b21, `runs/top_back_end.rst` | overflow and hold met, setup missed |
| Top routed, after the final stage's swaps, extracted | setup and hold met at SS and FF | top-b23: setup -37.0 ps (TNS -0.38 ns), hold -37.6 ps (TNS -3.16 ns), 34 slew pins over 320 ps; 0 router violations (top-b21: -2.5 ps, -31.6 ps, 409 pins) | top-b23, `runs/top_back_end.rst` | missed |
| Top sign-off, whole run (`func`, `shift`; SS, TT, FF) | SIGNOFF PASS | top-b23: no whole run; `--only` runs: 20 checks pass, size fails (42,858 cells; the RTL of `b4eca37` passes it with 37,620), open on their pending rows: slack (setup -37.0 ps at SS, hold -37.6 ps at SS), clocks (port skew 55.1 ps at SS, clock slew 88.6 ps at TT), electrical (32 slew pins at SS), IR (VSS 2.17%); routing, DRC and LVS as below. Top-b15 (commit `4fc6741`, before the station change): whole run, SIGNOFF FAIL on `record` alone | top-b23, top-b15, `runs/top_signoff.rst` | open |
| Top routing, DRC and LVS at sign-off | pass | top-b23: `--only routing,drc,lvs`, third try: LVS passed, traced to pins (its log line; the report was lost with the build folder); routing and DRC had not reported when the session ended (two earlier tries were stopped by the machine running out of memory). Top-b15: routing, DRC on 890 of 4,446 windows and LVS traced to pins passed | top-b23, top-b15, `runs/top_signoff.rst` | open on top-b23 |
| Clock insertion, top port to every sink | at most 595 ps at SS | 810.8 ps at a `u_station3` FIFO register (spine 636 to 811 ps, lanes 658 to 754 ps) | `make measure-clock`, top-b23 with lane-16, flat, extracted | missed |
| Clock skew over both levels | at most 100 ps | 174.5 ps at SS | the same | missed |
| Static IR drop at the top | at most 2% | top-b23 (each SRAM at 6 mW, each lane at 75.78 mW, grid of `14e326e`): VDD 1.86% (13.0 mV), VSS 2.17% (15.2 mV), both at `u_lane6`'s supply terminal; the top draws 683.0 mW on the workload. Top-b15: 2.40% VDD, 2.49% VSS with the SRAMs at Liberty power | `signoff --only ir` on top-b23 and top-b15 | VDD met, VSS missed |
| Flat timing and per-port report on extracted parasitics | setup and hold met; budgets met | top-b23 with lane-16: func SS setup -37.0 ps, hold -37.6 ps, both in the spine alone; +15.4 ps and +4.2 ps inside each lane, every lane edge met; FF hold -34.1 ps (spine), +0.3 ps inside each lane; 99 of 1,118 port bounds over at SS, none at FF | `make measure MEASURE_FROM=flow`, `runs/top_signoff.rst` | missed |
| Lane utilization, outline | 48%, near 2:1 | 49.0%, 1.96:1 | `make measure` on lane-5 | met |
| SLVT share | at most 32% of cells at each level | lane 4.1%, top 2.2% (final databases) | `make measure` on lane-5, top-b13 | met |
| Channels between lanes | at most 12 um | 10.15 um (final top) | `make measure` on top-b13 | met |
| Lane cells | planned 48,000; synthesis may hold 1.5 times | 64,958 synthesized | `signoff --only size` | met |
| Top cells | planned 28,000; synthesis may hold 1.5 times | 37,620 synthesized, buffers and ties aside (commit `b4eca37`); 42,858 on the RTL of `c1c2364` (top-b23), 37,336 before the station change | `signoff --only size` on the synthesis of `b4eca37` | met |
| Coverage | 90% of lines and branches | lane 100% / 99.2%, top 100% / 99.3% | `signoff --only coverage`, in CI at both levels | met |
| Mutants | 85% of 30, 70% of 20 in control | lane and top 30/30 and 18/20 | `signoff --only mutants` | met |
| Scan shift through every chain, final netlists | every chain shifts | top-b15: 8 chains of 11,193 to 14,444 flops (96,152 flops); lane-16: 4 chains, 10,101 flops, none out of place; not run on top-b23 | `make scan-shift-top` on top-b15 with lane-11, `make scan-shift-lane` on lane-16 | met on top-b15; top-b23 not run |

`signoff/pending` lists the misses that the project's own scripts measure.

### Open items

- Lane-17 leaves three slew pins over 320 ps (`runs/lane_back_end.rst`,
  Lane-17). The ECO round's slew repair left 9 misses before its reroute and
  4 after it, and the final stage's slew pass only swaps a driver's flavor;
  no step after the round's detailed route resizes or buffers a driver. The
  patch stage (`FINAL_FROM=patch`, see below) is the flow's place for that
  and was not run on lane-17.
- The top has no repair after detailed routing. Routing moves its timing
  from the global route's estimate (top-b23: setup by 98 ps, hold by 46 ps;
  top-b21: 41 ps and 15 ps), and the final stage's threshold swaps recover
  setup (to -37.0 ps on top-b23) but hardly hold. An ECO round that routes
  every net again took about six hours on top-b15e and stays off
  (`ECO_ROUNDS` 0; its hook `flow/jtx_top/eco.tcl` runs with `ECO_ROUNDS=1`
  at commit `b3045c1` or later). The patch stage (`flow/lib/patch.tcl`,
  `FINAL_FROM=patch`), which reroutes only the touched nets, did not finish
  on the lane in three tries (lane-10: the router passes over the whole
  block with the kept wires and stops with `DRT-1231` on untouched pins, one
  at a time), and is unused at both levels. The global route's slew margin
  (commit `4d4f566`) did cut the routed slew misses from 524 pins (top-b21)
  to 36 (top-b23).
- Top-b23's worst setup path is new: `u_egress2`'s FIFO read select drives
  five `BUFx24` stages from slew and load repair, two of which take 123 and
  155 ps on their routed wires. The descriptor broadcast's paths into
  station 3's config FIFO, worst on top-b21, are no longer the worst.
- Clock insertion and skew over both levels miss (810.8 ps against 595,
  174.5 ps against 100, top-b23 with lane-16). The lane's tree takes about
  300 to 390 ps from its `clk` pin where 240 were planned, and the top's
  trunk 360 ps where 280 were planned. Probes point at the next trees, none
  routed: clock gates that drive their registers (lane: natural latest
  register 363 to 266 ps; top: the gates' lead over their registers 83 to 39
  ps), and an SLVT trunk on M7 (277 to 285 ps on its wire model)
  (`runs/lane_back_end.rst`, Gates that drive their registers;
  `runs/top_back_end.rst`, Clock gates that drive their registers, Trunk to
  the lanes).
- The top's hold misses come from the tree's balance: on top-b23's worst
  hold path the capturing register's gated branch reaches it 200 ps after
  the launching register's at SS. The clock stage and the global route
  buffer them to the margin, and routing takes about 46 ps of it back.
- The top's figures in `runs/signoff.csv` come from the `--record` run of
  timing, power and IR on top-b23, a partial run; it wrote no wire length,
  which only the routing check gives.
- `make signoff` has not been run from a clean checkout: at 12 threads it
  would take about 14 hours (two detailed routes of 1 to 3 hours, the lane's
  ECO round, two whole sign-off runs, the top's about 5 hours).
- The flow's placement does not repeat from run to run at the same thread
  count and inputs: the lane's placed setup read +19.3 ps (lane-12), +12.5
  ps (lane-13) and +15.6 ps (lane-15) from the same RTL and
  placement flow. So a rebuild need not reproduce a recorded lane; the cause
  was not traced.
- The lane's hold margin is thin: +0.34 ps at FF and +0.75 ps at TT on
  lane-16, both on scan paths. The ECO round's route moves those paths' hold
  by 15 to 20 ps after the round's repair to its 10 ps margin, and the final
  stage's threshold swaps recover it. Inside the flat top the lanes' hold
  read 4 to 6 ps worse than the lane alone on earlier lanes, and flat timing
  of the top with lane-14 or lane-16 has not been run.
- The spine unit bench (`tests/unit/spine/run.sh`, outside CI) fails its
  `reset` run with `readies rose apart after reset` and `ready 0000 or tvalid
  1111 high inside reset`, at the frozen RTL as well as after the station
  change; the top bench's `reset` run passes. The unit bench's reset
  expectations were not brought up to date with the reset tree of commit
  `fc2dffb`, and the cause was not traced further.
- The specification's latency section says that a record right behind a
  long token waits at most 3 cycles. With the packer's hold of a third piece
  (the budget's step at edge 20) it can wait 4, and a string split at
  `ESC_BYTES` below 16 adds one, which would exceed the 4 cycles in hand.
  This was found by reading the derivation; no bench case for it was run.
- The lane tree's delay buffers share names with their nets, and OpenSTA
  would drop those nets' parasitics from the SPEF. The ECO stage renames
  them before its first extraction, and the final stage checks again;
  `flow/jtx_lane/cts.tcl` still creates them so.
- Top scan chain k takes its spine segment from the spine flops of lane
  column k / 2, so that it ends beside lane k's scan pins. The segments are
  unequal (about 1,100 flops in the three western columns, 4,340 in the
  eastern one), so the longest top chain has 14,444 flops.
- Mutant survivors: lane `slot_is_bytes` stuck at 1 (two mutants) and top
  `present != 0` stuck at 1 are unobservable under the source rules; the
  top's slice 4 upper flag is equivalent at `ESC_BYTES` = 16.
- `ESC_BYTES` is 16. The plan asked for the value nearest 24,000 lane cells
  (8), but at 8 and at 12 the lane workload gives 27.66 bytes a cycle,
  below the goal of 30, so the goal decides.
- The top's hand-off views (`make top-views`) were written from top-b14's
  global route only, to try the target; `make signoff` writes them from the
  final top.
- The lanes stand on a 0.432 um grid, which pin access to their `clk` pins
  needs (`DRT-0073` otherwise). Ten rows along each lane row's edge belong to
  no region, so that repeaters dropped over a lane can be legalised.
- The top scan shift simulation takes 40 minutes (Verilator build), so it runs
  in `make signoff`, not in CI.
- The ECO stage's closing timing (setup +5.4 ps on lane-7) read 8.8 ps better
  than a fresh session on the same extraction (-3.4 ps), which the final
  stage's threshold swaps then mended; the cause was not traced.

## RTL freeze

RTL freeze is declared on the RTL of commit `fc2dffb`, and the layouts of
runs lane-5 to lane-16, top-b13, top-b14 and top-b15 are built from it (the
lane's RTL has not changed since). From here on, a change under `rtl/` needs
a reason from a report, a review or a failing test, written in its commit.

Two changes have been made since, both in the stations and `jtx_fifo` (top
only). The first is commit `c1c2364`. Its reason is the top bench's `config_pairing` run
(commit `77ccb0c`): after a lone config half 0, a station paired it with the
half 0 of the next write, and the next write's half 1 went in alone, so a
message of streams 1 to 3 printed a key made of two entries. The run fails
on the frozen RTL and passes on the changed one. Runs top-b20 to top-b23 are
built from it; top-b21 and top-b23 are routed, and top-b23 was judged by
`--only` sign-off runs. The change gave `jtx_fifo` a full-width read of the
entry behind the head, of which the stations use one bit, and took the top's
synthesis to 42,858 cells, over its bar of 42,000. The second, commit
`b4eca37`, has the size check's failure as its reason: `jtx_fifo` reads only
the tag bit of the entry behind the head, and the count is 37,620. The
pairing rule is unchanged, and `config_pairing` passes on it.

The first full pass (both levels routed, streamed to GDS, whole sign-off runs,
flat timing) was read for RTL changes, and none was found to be called for:

- The top's worst setup paths miss by the clock, not the logic: on extracted
  parasitics the data path into station 3's config FIFO gates takes 774 ps of
  the 911 that the period leaves, and the gate's clock comes 257 ps before the
  launching register's (`runs/top_signoff.rst`). The fix is in the tree.
- The top's hold misses come from the tree's balance (gated against ungated
  branches, and at FF against SS).
- The lane's setup (-40.9 ps) and hold (-3.0 ps) misses were routing's cost
  on paths that met at global route, with no repair after detailed routing;
  the ECO stage and the final stage's threshold swaps met both on lane-7 and
  lane-9 (`runs/lane_back_end.rst`).
- The top's gate-level simulation failed in the bench, which judged the lanes'
  assertions before reset had reached them. The bench was changed, not the RTL
  (commit `734d84b`).

## Documents

| File | Contents |
|---|---|
| `doc/spec.rst` | the specification: data flow, pipelines, ring, spine, budgets, floorplan, clocking, power, scan |
| `doc/interface.rst` | ports, record and descriptor layouts, text format, ordering and reset rules |
| `doc/design_review.rst` | review findings, fixes and the tests that cover them |
| `doc/integration.rst` | views, pins, port budgets, reset, power feed and scan for chip integration |
| `runs/` | run table and a record of each run that decided something |

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file; SRAMs and clock gates behind `jtx_sram_256x128` and `jtx_clock_gate` |
| `tb/` | lane and top testbenches, the overwrite model of `fakeram_256x128`, the clock-gate model |
| `model/` | reference model and vector generators (Python), protocol models (Murphi) |
| `tests/cases/` | generated vectors, each file naming its generator |
| `tests/unit/` | unit benches of the RTL owners |
| `tests/fourstate/` | four-state reset simulation (Icarus) |
| `constraints/` | SDC by level and mode (`func`, `shift`) |
| `flow/` | Yosys and OpenROAD scripts: `flow/lib` shared, `flow/jtx_lane` and `flow/jtx_top` per block |
| `scripts/` | floorplan and scan target check, scan shift simulation, flat timing and the project's own checks, CI make targets |
| `signoff/` | sign-off configuration of each level, with the locked limits |
| `designs/` | source lists and bench runs of each level |

## Tools

The project runs on the installed tools of the chip machine image and needs
no download:

- `signoff`, the project's sign-off command. Only SIGNOFF PASS at every level
  is signed off.
- Yosys with `read_slang`, OpenROAD and OpenSTA, OpenROAD-flow-scripts'
  ASAP7 platform in `$FLOW_HOME` (read in place)
- Verilator 5 and Icarus Verilog 13
- Python 3.11 (standard library only), Tcl, `jq`
- `rumur` (Debian package) for `make model`, which CI does not run

## Commands

| Command | What it does |
|---|---|
| `make test` | the CI checks (`.ci/run` calls it) |
| `make bench-lane`, `make bench-top` | the two testbenches in Verilator |
| `make fourstate` | the four-state reset simulation |
| `make cases` | regenerates every vector file |
| `make model` | the Murphi protocol models (needs `rumur`) |
| `make lane-place`, `make top-place` | flow through placement |
| `make lane-eco` | lane through the ECO stage after detailed routing |
| `make lane-final`, `make lane-views` | lane to GDS, and its hand-off views |
| `make signoff` | both levels to GDS, `signoff` at each, then the project's own checks |
| `make measure` | flat timing, lane port budgets, clock, SLVT, outline and channel checks |
| `make scan-shift` | scan shift simulation through every chain |
| `make flow-counts` | synthesis cell counts by unit at both levels |

`build/` holds every output. Each flow stage saves a database and reruns
only when the content of its inputs changes.
