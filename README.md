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

The routed lane (run lane-14, signed off with each SRAM at 6 mW: lane-13's
placement, tree and route through the ECO stage with the lane's hook of
commit `866c21c`), drawn from its routed database by the lane's image rule
(`make -f flow/flow.mk lane-image`, `scripts/layout_dump.tcl` and
`scripts/layout_image.py`) at commit `866c21c`: cells by unit in the colours
above, SRAMs grey; wires and fillers are not drawn.

![Placed top](doc/images/jtx_top_place.png)

The placed top (run top-b15, 1169 x 375 um): the eight lanes as grey blocks in
two rows of four, and the 70 um spine between them, with ingress at the west
end (blue), the descriptor broadcast (orange), the four stations (green) in
their columns and egress at the east end (red). Repeaters and port buffers
are the grey dots. The 10.8 um columns at the die's west and east edges hold
the port buffers.

![Routed top](doc/images/jtx_top_route.png)

The routed top (run top-b15), drawn the same way from its routed database by
the top's image rule at commit `3369738`; the clock stage's gated branches and
hold buffers add the grey dots in the spine.

## Status

The block is not signed off: the lane is, the top is not. RTL,
testbenches, reference model, protocol models, constraints and the flow from
RTL to GDS exist for both levels.

Two changes since the last signed-off layouts call for new ones at both
levels:

- The stations now pair a config half 0 only with the half 1 of its own
  index that follows it (commit `c1c2364`, after RTL freeze, for the top
  bench's `config_pairing` run, which fails on the frozen RTL). It changes
  the top's RTL only.
- The lane's power and IR checks now count each SRAM at 6 mW (commit
  `fc728ce`, `power.macro_mw`). Before, they took the SRAM's Liberty power
  alone, about 3.0 mW, so lane-11's 57.3 mW and top-b15's 2.40% and 2.49%
  rest on about half the SRAM current that the specification counts.

**Lane: SIGNOFF PASS on run lane-14, with each SRAM at 6 mW** (commit
`866c21c`; `runs/lane_signoff.rst`, Lane-14: SIGNOFF PASS with each SRAM at
6 mW). `signoff run signoff/jtx_lane.toml -j 8 --record` whole, in `func`
and `shift` at SS, TT and FF: 28 checks pass, among them setup +21.6 ps at
SS, hold +14.9 ps at SS, +7.8 ps at TT and +0.6 ps at FF, clock slew 43.2
ps at TT against 60, power 75.67 mW on the workload, static IR drop 0.53% on
VDD and 0.45% on VSS against the lane's 1% share, routing, DRC (84 of 420
windows), LVS traced to pins, equivalence and gate-level simulation. Its
figures are in `runs/signoff.csv`. The lane's grid is unchanged.

Lane-14 was built in this checkout's build folder from the lane's RTL at 12
threads (run lane-13: placement, tree with hold repair called again while it
gains, global route and detailed route, commit `6f05aa0`), then through the
ECO round with the lane's hook of commit `866c21c` and the final stage's
threshold swaps (`runs/lane_back_end.rst`, Lane-13 and Lane-14). Lane-13's
own round and whole sign-off had failed on clock slew alone (197.4 ps at TT
on 60 pins behind the slot-1 gate's leaf buffers, then 61.0 ps on two pins
of one leaf net driven by a `BUFx24` SLVT). The hook now moves leaf clock
buffers that lie more than 10 um from their registers to the middle of them,
and splits a leaf whose driver is already the largest and in the middle,
for register clock pins over 60 ps at the slow corner (`ECO_CLOCK_SLEW`).
The final stage's hold swaps repeat while they swap (commit `5a96e21`). The
hold margin at FF is 0.6 ps, and a rebuild from a clean checkout routes
again at the thread count it is given and need not reproduce lane-14 (see
Open items).

The lane's earlier pass, SIGNOFF PASS on run lane-11 (commit `a21e021`;
`runs/lane_signoff.rst`, Lane-11: SIGNOFF PASS), counted each SRAM at its
Liberty power. Everything below that names lane-11 or top-b15 is of the RTL
of `fc2dffb` and the SRAMs at their Liberty power.

The top's grid is rebuilt for the new SRAM current (commit `14e326e`): M7
straps of 0.288 um every 2.7 um and an M8 and M9 mesh of 1.6 um straps every
5.4 um, on a probe that took the flow's drop estimate from 5.27% to 3.05%,
about 1.85% at sign-off by scaling (`runs/top_back_end.rst`, Station pairing
and the grid for 6 mW SRAMs). The top's clock stage now calls hold repair
until it stops gaining, and the top's ECO round is off by default
(`ECO_ROUNDS` 0). The round's hook (`flow/jtx_top/eco.tcl`) stays in the
tree and runs with `ECO_ROUNDS=1` at commit `b3045c1` or later. The patch
stage (`flow/lib/patch.tcl`) stays unused as before.

The top's global route now routes the worst 5% of nets by slack first, on
layers chosen by resistance, keeps setup repair's buffers and repairs slew
with `scan_en` freed (commit `5662af3`; previews top-b20p and top-b20q,
`runs/top_back_end.rst`). Run top-b20, against lane-13's views before its
leaf-buffer moves, read at global route setup -25.8 ps (TNS -0.20 ns), hold
-40.7 ps (no hold repair there), one slew pin over and no overflow, against
top-b15's -154.1 ps and -127.3 ps, and was not routed.

**Top: not signed off.** Run top-b21 is the top rebuilt from its
floorplan against lane-14's views with the committed flow
(`make -f flow/flow.mk NUM_CORES=12 top-final`, from 17:33 UTC;
`runs/top_back_end.rst`, Top-b21). At global route it reads setup -4.0 ps
(TNS -0.005 ns), hold -19.7 ps (no hold repair there), one slew pin over and
no overflow (top-b20: -25.8 ps and -40.7 ps). Its detailed route ended
with no violations after thirteen iterations in 2 hours 48 minutes. At this
commit it has no timing on extracted parasitics and no sign-off run. The top's IR drop
with each SRAM at 6 mW is therefore still only the flow's estimate, and
`signoff/pending` still holds top-b15's rows.

The top is now run top-b15 (`runs/top_back_end.rst`, B15): the flow of
top-b14 (spine gates split into copies of at most 40 registers, registers
beside other tree loads on leaf buffers of their own, the balancing chains
ahead of the gates; M7 straps every 5.4 um and 2.0 um M8 and M9 straps; scan
segments by lane column) rebuilt from its floorplan against lane-11's views at
12 threads. It places and routes globally without overflow, and its detailed
route ended with no violations after nine iterations in 3 hours 54 minutes.
On the flow's extraction it reads setup WNS -79.9 ps (TNS -5.66 ns) and hold
-115.5 ps, with 253 slew pins over 320 ps; top-b13, which held lane-5, read
-167.1 ps and -183.4 ps. The scan shift simulation of its final netlists passes on
the chains by lane column. The top's final stage now swaps threshold flavors
before it writes the database (run top-b15s: setup TNS -5.66 to -2.29 ns,
hold -115.5 to -112.3 ps, slew pins 253 to 187, on the flow's extraction).
An ECO probe on top-b15 had found hold repair on the routed top stopping near
-99 ps. That stop is the repair command's own: it ends a call after the first
buffer that it takes back (`RSZ-0064`), and a second call on the same
extraction reaches the margin (`runs/top_back_end.rst`, Hold repair to
completion). An ECO round whose hook calls hold repair until it stops
gaining, before every net is routed again, was then run on top-b15.
On top-b15's extraction that round's setup repair left -79.9 ps, and its
second hold repair call reached +10.0 ps, with 27,340 cells new or resized
(run top-b15e, commit `5c591f6`). Its detailed route ended its first
iteration after 87 minutes with 43,595 violations (top-b15's: 56 minutes,
29,493), so the rest would have run past the working session, and it was
stopped: top-b15e has no routed figures. Two earlier starts of the
round were stopped: with a 20 ps hold margin it added 45,967 cells and its
incremental global route, which followed the removal of every wire, was still
maze routing after 50 minutes; the hook now ends that route ahead of the
wire removal (19 s).
Sign-off's slack and electrical checks on top-b15s confirm the gains (setup
endpoints 247 to 103, hold at SS -115.5 to -108.1 ps, slew pins at SS 252 to
182; `runs/top_signoff.rst`, Top-b15s). Top-b14 itself (lane-9's views) reached global
route only: its detailed route did not end within its session.

Every routed figure of the top below is top-b15's (flow of commit
`5a56823`) or top-b15s's (final stage of commit `de1cbbd`).

Two probes point at the top's next changes (`runs/top_back_end.rst`). Clock
gates whose enables miss setup, given a chain of buffers ahead of their clock
pin within what their registers' launch paths allow, take setup after repair
from -75.2 to -20.6 ps on top-b15's extraction, with hold at the margin (Clock
gate skew on the routed top), but the skew delays the gates' registers too. A trial of the clock stage with gates that drive
their registers, an SLVT trunk and repeated hold repair (top-b16t, not kept)
ended the clock stage at -54.5 ps and +2.5 ps, but read -110.3 ps at global
route, where the record FIFO of station 3 came 138 ps before its launching
register: the spine is still balanced by short chains of `BUFx2` on placement
estimates that routing does not keep. Holding clock nets to M5 and above made
that worse (top-b17t, -239.8 ps at global route). Gate skew applied in the
clock stage of the committed tree, with repeated hold repair (top-b18t), gave
the top's best global route (-47.2 ps, TNS -0.98 ns, hold -35.0 ps), but its
latest spine register came 222 ps later than top-b15's, against a skew
target of 100 ps that is already missed, so it is not in the flow.

The whole `signoff` run at the top on top-b15 (commit `4fc6741`,
`runs/top_signoff.rst`, Whole run on top-b15) reached a verdict, the first at
the top: SIGNOFF FAIL on `record` alone, since the top had no recorded row
of figures; 25 checks pass, DRC and routing among them, and slack, clocks,
electrical and IR are open on their pending rows. Top-b13's two whole runs
did not end (the second was stopped by the out-of-memory killer during DRC).
Flat timing, the lane port budgets in all eight contexts, flat clock
insertion and skew, and the level figures have been measured on both levels'
extracted parasitics (`make measure`, same record), last on top-b15 with
lane-11 (the flow's extraction of each level).

RTL freeze is declared on the RTL of commit `fc2dffb`; one change has been
made since, in the stations (see RTL freeze below).

Function figures come from CI trials of `make test` on clean clones of commits
`734d84b` (19 minutes beside the top's sign-off run and a lane trial),
`cc6fdde` (26 minutes beside the top's DRC), `5f8dc82` (19 minutes beside
the lane's ECO stage), `4bafc93` (16 minutes), `8dd1ed3` (19 minutes,
beside the lane's patch stage, which it pushed out of memory) and `fb95053`
(17 minutes, beside the flat measurements), `faf6557` (20 minutes, beside
the top's detailed route of top-b14), `48d50b3` (21 minutes, the same),
`4f6f63e` (18 minutes, beside top-b15's global placement), `2563165` (19
minutes, beside top-b15's detailed route), `0904140` (26 minutes, beside the
whole sign-off run of top-b15), `426b364` (22 minutes, beside top-b15e's
ECO repair), `c6e2d75` (30 minutes, beside top-b15e's detailed route) and
`aad1a59` (21 minutes) and `866c21c` (17 minutes, beside the top's global route). Placement figures are at the slow corner with ideal clocks,
scan flops, clock gates, 5% derates and 30 ps of setup uncertainty; tree and
route figures load the slow and fast corners with propagated clocks. Each run
named below has its row in `runs/runs.csv`.

| Target | Limit | Measured | Run | State |
|---|---|---|---|---|
| Lane text rate, egress always ready | at least 30 bytes/cycle | 31.20 | lane bench, workload | met |
| Block egress rate, four streams | at least 120 bytes/cycle | 126.08 | top bench, workload | met |
| Latency, record to last byte, no contention | 36 cycles | worst 29 (top bench), 24 (lane bench) | bench assertions | met in every run |
| Lane placed timing (func, SS) | WNS no worse than -47 ps at placement | +13.3 ps | lane-1 | met |
| Top placed timing (func, SS) | WNS no worse than -47 ps at placement | -15.4 ps, TNS -68 ps, hold +10.5 ps | top-b8 (committed floorplan, lane views from its global route) | met |
| Lane after clock tree and global route | setup and hold met | WNS -3.4 ps, hold +5.0 ps, no overflow | lane-2 | hold met, setup missed at global route |
| Lane routed, extracted (flow's final stage) | setup and hold met at SS and FF | WNS -40.9 ps, TNS -233 ps, hold -3.0 ps; 0 router violations | lane-5 | missed |
| Lane after the ECO stage and the final stage's threshold swaps, extracted | setup and hold met at SS and FF | lane-7 and lane-8: WNS +8.6 ps, hold +5.7 ps, 4 slew pins over 320 ps (clock gates' `SE` on `scan_en`); lane-9 (with the lane's ECO edits and hold swaps): WNS +17.1 ps, hold +4.6 ps, `SE` pins mended, 44 slew pins over behind two repair buffers; lane-11 (slew repaired down to 30% below the limit, clock-path hold swaps): WNS +15.0 ps, hold +0.1 ps, no slew pin over; lane-14 (lane-13's route; leaf clock buffers moved or split): WNS +21.6 ps, hold +0.6 ps, no slew pin over, worst register clock pin 47.2 ps at the slow corner; 0 router violations in each | lane-7, lane-8, lane-9, lane-11, lane-14 | met on lane-11 and lane-14 |
| Lane routing, DRC and LVS after the fixed ECO stage | pass | pass, run alone on lane-8 and in the whole runs on lane-9 and lane-11 (DRC on 84 of 420 windows) | lane-8, lane-9, lane-11, `runs/lane_signoff.rst` | met |
| Top clock tree and global route | setup and hold met, no overflow | top-b13: clock stage WNS -209.2 ps, hold -141.3 ps after 18,863 hold buffers; global route no overflow, WNS -301.2 ps, hold -158.4 ps. top-b14 (new clock stage, lane-9's views): clock stage WNS -106.6 ps, hold -112.0 ps after 7,959 hold buffers; global route no overflow, WNS -126.8 ps, hold -120.1 ps. top-b15 (the same flow, lane-11's views): clock stage WNS -92.5 ps, hold -85.0 ps after 17,074 hold buffers; global route no overflow, WNS -154.1 ps, hold -127.3 ps | top-b13, top-b14, top-b15 | overflow met, timing missed |
| Clock insertion, top port to every sink | at most 595 ps at SS | top-b15 with lane-11: 827.8 ps at a `u_station3` FIFO register (spine 669 to 828 ps, lanes 678 to 786 ps); top-b13 with lane-11: 846.9 ps | `make measure-clock` on top-b15 and top-b13 with lane-11, flat, extracted | missed |
| Clock skew over both levels | at most 100 ps | top-b15 with lane-11: 159.3 ps at SS (`u_reset` column register at 668.5 ps to the `u_station3` FIFO register at 827.8 ps); top-b13 with lane-11: 261.8 ps | `make measure-clock` on top-b15 and top-b13 with lane-11, flat, extracted | missed |
| Static IR drop at the top | at most 2% | top-b15 (the specification's 50 um bumps, M7 every 5.4 um, 2.0 um mesh): 2.40% VDD, 2.49% VSS (sign-off), where the flow's own estimate reads 5.27% and 5.50%. top-b13 (40 um bumps, M7 every 10.8 um, 1.6 um mesh): 3.29% VDD, 3.26% VSS (sign-off), flow estimate 7.0% and 7.2%; both with the lanes' SRAMs at their Liberty power. The grid of commit `14e326e` (M7 0.288 um every 2.7 um, 1.6 um mesh every 5.4 um) reads 3.05% on the flow's estimate, about 1.85% at sign-off by scaling, not measured | `signoff --only ir` on top-b15, top-b13 sign-off, `runs/top_signoff.rst`; `make probe-ir`, `runs/top_back_end.rst` | missed; new grid not yet routed |
| Lane utilization, outline | 48%, near 2:1 | 49.0% on the final lane, 1.96:1 | `make measure` on lane-5 | met |
| SLVT share | at most 32% of cells at each level | lane 4.1%, top 2.2% (final databases) | `make measure` on lane-5, top-b13 | met |
| Channels between lanes | at most 12 um | 10.15 um (final top) | `make measure` on top-b13 | met |
| Lane cells | planned 48,000; synthesis may hold 1.5 times | 64,958 synthesized | `signoff --only size` | met |
| Top cells | planned 28,000; synthesis may hold 1.5 times | 41,764 synthesized, 236 below the bar | `signoff --only size` | met, little margin |
| Coverage | 90% of lines and branches | lane 100% / 99.2%, top 100% / 99.3% | `signoff --only coverage`, in CI at both levels | met |
| Mutants | 85% of 30, 70% of 20 in control | lane and top 30/30 and 18/20 | `signoff --only mutants` | met |
| Scan shift through every chain, final netlists | every chain shifts | top-b15: 8 chains of 11,193 to 14,444 flops through the spine segments by lane column and the lanes (96,152 flops, none out of place); top-b13: 8 chains of 12,019 flops; lane 4 chains, 10,101 flops | `make scan-shift-top` on top-b15 with lane-11 and on top-b13 with lane-5, `make scan-shift-lane` on lane-5, lane-7, lane-9, lane-11 and lane-14 | met |
| Lane sign-off, whole run (`func`, `shift`; SS, TT, FF) | SIGNOFF PASS | lane-5: FAIL (slack, clocks, electrical). lane-7: FAIL (routing, DRC, LVS on lost patches; clocks; electrical). lane-9: FAIL, 26 checks pass (slack: setup +10.9 ps, hold +4.6 ps at every corner and mode; routing, DRC, LVS, equivalence, RTL comparison, gate-level simulation 20 of 20, grid, IR, power among them); clocks fails only on its stale pending row (removed); electrical: 18 pins over 0.32 ns at SS, 17 at TT, 44 at FF, behind two repair buffers. lane-11: SIGNOFF PASS, 28 checks pass (setup +8.0 ps at SS, hold +0.1 ps at FF, +1.8 ps at SS), with each SRAM at its Liberty power (about 3.0 mW) in power and IR. With each SRAM at 6 mW: lane-13 FAIL on clock slew alone (61.0 ps at TT against 60, 2 pins); lane-14 SIGNOFF PASS, 28 checks pass (setup +21.6 ps at SS, hold +0.6 ps at FF, +14.9 ps at SS, clock slew 43.2 ps at TT) | lane-5, lane-7, lane-9, lane-11, lane-13, lane-14, `runs/lane_signoff.rst` | met on lane-14 (commit `866c21c`) |
| Lane power (workload, TT) | no limit | 75.67 mW a lane with each SRAM at 6 mW (lane-14, whole sign-off); 57.3 mW with each SRAM at its Liberty power (about 3.0 mW, lane-11) | lane-14 sign-off, `runs/signoff.csv`; lane-9 and lane-11 sign-off | recorded |
| Static IR drop in the lane | at most 1% | 0.53% VDD (3.72 mV), 0.45% VSS (3.12 mV) with each SRAM at 6 mW (lane-14, whole sign-off) | lane-14 sign-off, `runs/lane_signoff.rst` (Lane-14) | met |
| Top routed, extracted (flow's final stage) | setup and hold met at SS and FF | top-b15: WNS -79.9 ps, TNS -5.66 ns, hold -115.5 ps, 253 slew pins over 320 ps; 0 router violations; GDS streamed (top-b13: WNS -167.1 ps, TNS -3.43 ns, hold -183.4 ps) | top-b15, top-b13 | missed |
| Top after the final stage's threshold swaps (no wire moves), extracted | setup and hold met at SS and FF | top-b15s (top-b15's routed database), flow: WNS -79.9 ps, TNS -2.29 ns, hold -112.3 ps (TNS -77.7 ns), 187 slew pins over 320 ps; sign-off (`--only slack,electrical`): setup -79.9 ps (103 endpoints, against 247 on top-b15), hold -108.1 ps at SS, -95.4 ps at TT, -112.3 ps at FF (1,690 / 3,448 / 5,778 endpoints, against 2,890 / 4,651 / 7,059), 182 / 31 / 29 slew pins at SS / TT / FF (against 252 / 32 / 29); the worst setup path is SLVT already and misses by its clock gate's early clock | top-b15s, `runs/top_back_end.rst` (B15s), `runs/top_signoff.rst` (Top-b15s) | missed |
| Top sign-off, whole run (`func`, `shift`; SS, TT, FF) | SIGNOFF PASS | top-b15 (whole run, commit `4fc6741`, 22:09 to 03:07 UTC): SIGNOFF FAIL, on `record` alone (no recorded row for the top in `runs/signoff.csv`; a run with `--record` writes it); 25 checks pass (equivalence and RTL comparison, gate-level simulation 20 of 20, bench, coverage, mutants, crossings, grid, power, LVS traced to pins, macros, parasitics, corners, exceptions, constraints, SDC, routing, DRC on 890 of 4,446 windows, levels on lane-11's run, goals among them); open on their pending rows: slack (setup -79.9 ps, hold -115.5 ps at SS, -99.4 ps at TT, -114.7 ps at FF), clocks (port skew 53.6 ps at SS, clock slew 151.5 ps at TT), electrical (252 slew pins at SS) and IR drop (2.40% VDD, 2.49% VSS). Top-b13's second whole run was stopped by the out-of-memory killer during DRC | top-b15, top-b13, `runs/top_signoff.rst` (Whole run on top-b15) | open, every reported miss in `signoff/pending` but `record` |
| Flat timing and per-port report on extracted parasitics | setup and hold met; budgets met | top-b15 with lane-11 (flow extraction of each level), func SS: WNS -79.9 ps (spine), -30.0 ps from ports into the spine, met inside each lane (+22.1 ps) and across every lane edge; hold -115.5 ps (spine), -39.3 ps from ports into the spine, -24.2 ps from lane 5 into the spine, +1.8 ps inside each lane. func FF: setup met, hold -114.7 ps (spine), -32.3 ps from ports, -11.9 ps from lane 5, +0.1 ps inside each lane. shift SS and FF: setup met, the same hold misses. Port budgets: 340 of 1,118 bounds over at SS (output minimums, worst `text_tdata` of lane 5, -54.8 ps; `rst_n` input max of lane 2, -57.4 ps), 79 at FF (worst -19.3 ps); top-b13 with lane-11 had 14 over at SS and 292 at FF | `make measure-flat measure-ports MEASURE_FROM=flow` on top-b15 with lane-11, `runs/top_signoff.rst` | missed |

`signoff/pending` lists the misses that the project's own scripts measure.

### Open items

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

- The lane's clock tree takes 319 to 395 ps from its `clk` pin on extracted
  wires (lane-8; 347 to 417 ps on the M5 estimate that built it) against the
  240 ps planned. (Earlier records gave 465 to 675 ps: those arrivals include
  the SDC's 280 ps source latency.) Its ungated registers sit behind up to 13
  `BUFx2` delay buffers that balance them against the gated branches; the
  clock gates see the edge about 200 ps after the pin, through a leaf level
  that the builder clusters at four gates over up to 168 um. Probes of the
  builder on the placed lane (`make -f flow/flow.mk lane-probe-tree`,
  `runs/lane_back_end.rst`, "Clock tree probe for the next pass") took the
  natural latest register from 363 to about 297 ps with macro clusters of 10
  to 20 gates within 40 to 50 um and gate copies of at most 80 registers;
  240 ps needs a trunk of its own to the gates. No probe was routed.
- The top's clock stage balances the spine by chains of `BUFx2` ahead of each
  gate and each leaf driver, legalises them and trims the leaf chains again
  (top-b13: 98% of the spine within 781 to 833 ps at SS). The balance holds at
  the slow corner only: the gated branches carry more wire and arrive up to
  150 ps after the ungated ones at FF, which is most of the top's hold misses
  (-141 ps after 18,863 hold buffers). The earliest registers hang on buffers
  that also feed other leaves (flat, extracted: `u_egress1` FIFO registers at
  512 ps with 133 ps of clock slew, behind a `BUFx16f` that drives nine loads
  over 110 um), which is the top's worst hold path (-183.4 ps at SS).
  Top-b14's clock stage gives such registers a leaf buffer of their own and
  puts the chains ahead of the gates: on the placement estimate its spine
  registers lie at 758 to 888 ps at SS after legalisation, and the clock
  stage needs 7,959 hold buffers instead of 18,863.
- The top's worst setup paths (-167.1 ps flat on extracted parasitics) run from
  the descriptor broadcast at the west edge to the clock gates of station 3's
  config FIFO, through 600 ps of repeated wire. The data path takes 774 ps of
  the 911 that the period leaves after uncertainty; the miss is the gate's
  clock pin, which sees the edge 257 ps before the launching register
  (486 against 743 ps), since the builder's subtree below each gate is about
  260 ps deep. The subtree below the gates has to become shallower, with the
  balancing delay above them (`runs/top_signoff.rst`, Where the worst paths
  come from). A probe of the builder on the placed top
  (`make -f flow/flow.mk FLOW_BLOCK=jtx_top probe-tree`, `runs/top_back_end.rst`)
  split the spine's gates into copies of at most 40 registers and took each
  gate's lead over its registers from about 145 to 82 ps on the placement
  estimate; top-b14 splits them so (clock stage WNS -106.6 ps against
  -209.2), but the gate still leads its launching register by about 190 ps
  at capture, since chains of up to two buffers and the builder's two levels
  stay below it, and six repeated wires of about 90 ps each from the west edge
  to station 3 remain. The plan's mid-span register would also mend these paths, but it
  would cost more than 400 cells (a 137-bit stage and two more FIFO entries for
  the longer credit loop), where the top's synthesis stands 236 cells below
  its bar.
- Clock gates that drive their registers, probed on both placements (not
  routed): on the top (`make -f flow/flow.mk FLOW_BLOCK=jtx_top
  probe-cts-gates`) the gates' lead over their registers falls from 83 to 39
  ps at the median and the spine's spread at SS from 108 to 68 ps, at the cost
  of 19 gates over 65 ps of clock slew with 24 registers each (gates of 16
  keep every gate under 60 ps but need 8,618 balancing chain buffers). On the lane
  (`make -f flow/flow.mk lane-probe-tree PROBE_GATE_DRIVE=1`), gates of 16
  registers and macro clusters of 40 within 80 um bring the natural latest
  register from 363 to 266 ps (240 planned), with 8 clock pins over 65 ps
  (`runs/lane_back_end.rst`, Gates that drive their registers;
  `runs/top_back_end.rst`, Clock gates that drive their registers). Neither
  flow uses it yet; both levels' trees are for the next pass.
- The top's trunk to the lanes' `clk` pins, probed alone on top-b15's
  placement (`make -f flow/flow.mk FLOW_BLOCK=jtx_top probe-trunk`, not
  routed): the stage's LVT trunk reads 402 to 405 ps on its M5 wire model;
  SLVT repeaters every 150 to 200 um on the M7 wire model read 277 to 285 ps,
  the plan's 280, if the trunk's nets are held to M7 when routed (top-b15's
  routed trunk: 371.4 ps; `runs/top_back_end.rst`, Trunk to the lanes).
- The top's power grid, probed on top-b15's placement (`make -f flow/flow.mk
  FLOW_BLOCK=jtx_top probe-ir PROBE_MESH_PITCH=5.4`, the flow's estimate):
  M8 and M9 straps of each net every 5.4 um instead of 10.8 take the estimated
  drop on VDD from 5.27% to 3.24%, but those 2.0 um straps stand 0.7 um apart,
  where the kit's deck asks 1.0 um (M8.S.8, M9.S.8). Straps of 1.6 um every
  5.4 um keep 1.1 um and read 3.70%, which would put sign-off's 2.40% near
  1.7% (`runs/top_back_end.rst`, Power grid: a probe of a denser mesh). Not
  built.
- The top's static IR drop on top-b15 is 2.40% on VDD and 2.49% on VSS
  against the 2% limit (`signoff --only ir`), with the specification's 50 um
  bumps (81 VDD and 80 VSS; until commit `7e465da` the flow and
  `power.sources` used 40 um), M7 straps every 5.4 um over the lanes' M6 pins
  and 2.0 um M8 and M9 straps (the kit's widest). Top-b13's grid read 3.29%
  and 3.26% on 40 um bumps. The worst points are still the lanes' supply
  terminals (16.8 mV at lane 1, 17.4 mV at lane 3).
- `runs/signoff.csv` has no row for the top, so a whole top run fails
  `record` until one is made with `--record` and the file committed (a run
  with `--only ... --record` was stopped before routing and exceptions had
  reported; `runs/top_signoff.rst`, Whole run on top-b15).
- `make signoff` has not been run from a clean checkout. At the 12 threads it
  pins (the count of lane-5's route, lane-11's ECO stage and top-b15) it would
  take about 14 hours (two detailed routes of 2 to 4 hours each, two whole
  sign-off runs), more than one working session, so it is to run once the next
  pass has fixed the flow's clock trees.
- The top's global route hook leaves hold repair to the clock stage and repairs
  setup on the worst endpoint only, because both repairs ran 24 to 33 minutes
  on global-route parasitics without ending a pass (top-b11, top-b13).
- Lane-7's routed database has no router patches (lane-8, made after the
  fix below, passes routing, DRC and LVS alone): the ECO stage of commit
  `5f8dc82` extracted the routed lane for its report and saved it afterwards,
  and extraction drops the patches. Sign-off then failed routing (minimum
  area, corner spacing), DRC (V1 enclosure, corner spacing) and LVS (12 M2
  stubs missing from the GDS), all of which lane-5's route passed. The stage
  now saves its database before any extraction, and the lane's final hook
  reads the stage's SPEF instead of extracting. The fix's round ran as
  lane-8; its no-round path and the hook also ran in a scratch folder on
  lane-5's routed lane, where the hook's threshold swaps alone took setup from
  -40.9 to +9.2 ps (hold -3.0 ps and 47 slew pins stay; not kept). A whole
  sign-off run on lane-8 is the next step; its expected misses are the 4 slew
  pins and the one clock pin below.
  The next lane run is one ECO stage (about 2 hours at 12 threads, 34 GB) and
  a whole sign-off run.
- The lane's detailed route takes 2 hours and 31 GB at 12 threads, and an ECO
  round costs as much: this OpenROAD's `detailed_route` passes over the whole
  lane even for 582 touched nets, and with the other wires kept it crashed 50
  minutes in (segmentation fault after `checkConnectivity break` on an
  untouched port net), so the ECO stage routes every net afresh from the
  updated global routes (`runs/lane_back_end.rst`).
- The ECO stage's closing timing (setup +5.4 ps on lane-7) read 8.8 ps better
  than a fresh session on the same extraction (-3.4 ps), which the final
  stage's threshold swaps then mended; the cause was not traced.
- Lane-9's slew misses (loads of two repair buffers whose wires the ECO
  stage's route from scratch lengthened) are mended on lane-11 by repairing
  down to 30% below the limit. The patch stage (`flow/lib/patch.tcl`,
  `FINAL_FROM=patch`), which was to reroute only the touched nets, did not
  finish in three tries (lane-10): the router passes over the whole lane with
  the kept wires and stops with `DRT-1231` on untouched pins. It stays in the
  flow, unused.
- The lane's hold margin is thin. On lane-14 it is +0.6 ps at FF, on
  `u_text_scatter.slot_data[397]_reg` to `u_token_asm.tok_data[317]_reg/SI`,
  a scan path, and flat timing of the top with lane-14 has not been run.
  On lane-11 it was +0.1 ps at FF on
  `u_text_scatter.slot_data[382]_reg` to `u_token_asm.plan_arrays[2]_reg/SI`,
  a scan path with no cell between the flops, which the final stage's last
  hold pass brought from -19.6 ps by slowing the launching flop and four clock
  cells above it (to RVT and LVT) in lane-11. Inside the flat top the lanes'
  hold read 4 to 6 ps worse than the lane alone on earlier lanes. The ECO
  stage's route from scratch moves clock arrivals by 20 ps and more from run
  to run, so a rebuild need not reproduce lane-11's result; a hold buffer on
  such scan paths before routing would give margin.
- Repair on the routed top was probed on top-b13 and top-b15
  (`runs/top_back_end.rst`). Setup repair makes no progress on the clock
  gates' enables. Hold repair stopped near -99 ps in both, which was read as
  the fast corner's skew, but is the repair command ending its call after its
  first take-back: a second call reaches the margin. The same stop cuts short
  the clock stage's hold repair at both levels (top-b15: -76.4 ps after
  17,074 buffers; lane-5: -37.7 ps after 2,042; lane-12: -35.3 ps after
  1,471). Both levels' clock stages now call it again while it gains
  (`flow/lib/hold_repair.tcl`), and so do the lane's global route and ECO
  round.
- The top's detailed route took 2 hours 31 minutes at 14 threads on top-b13
  (18 GB peak). Since top-b14's grid (M7 straps every 5.4 um) and clock stage,
  its first iteration takes about half as much processor time again (9.5
  hours against 6.5), and top-b14's route at 8 threads did not end within its
  session.
- Top scan chain k now takes its spine segment from the spine flops of lane
  column k / 2 (between the midlines to the neighbouring columns), so that it
  ends beside lane k's scan pins; with equal shares chain 2's segment lay in
  station 3 and `u_lane2/scan_in[0]` missed its func budget. The segments are
  unequal (about 1,100 flops in the three western columns, 4,340 in the
  eastern one), so the longest top chain has 14,444 flops. The scan shift
  simulation of top-b15's final netlists passes on these chains.
- The lane tree's delay buffers share names with their nets, and OpenSTA
  would drop those nets' parasitics from the SPEF. The ECO stage renames
  them (1,439 nets on lane-5) before its first extraction, and the final stage
  checks again (0 left on lane-7); `flow/jtx_lane/cts.tcl` still creates them
  so.
- Mutant survivors: lane `slot_is_bytes` stuck at 1 (two mutants) and top
  `present != 0` stuck at 1 are unobservable under the source rules; the
  top's slice 4 upper flag is equivalent at `ESC_BYTES` = 16.
- `ESC_BYTES` is 16. The plan asked for the value nearest 24,000 lane cells
  (8), but at 8 and at 12 the lane workload gives 27.66 bytes a cycle,
  below the goal of 30, so the goal decides.
- The top's hand-off views (`make top-views`: netlist, SDC, SPEF, LEF abstract
  and a Liberty view a corner) were written from top-b14's global route only,
  to try the target; `make signoff` writes them from the final top.
- The lanes stand on a 0.432 um grid, which pin access to their `clk` pins
  needs (`DRT-0073` otherwise, none on top-b13). Ten rows along each lane row's
  edge belong to no region, so that repeaters dropped over a lane can be
  legalised (`DPL-0036` in top-b7).
- The top scan shift simulation takes 40 minutes (Verilator build), so it runs
  in `make signoff`, not in CI.

## RTL freeze

RTL freeze is declared on the RTL of commit `fc2dffb`, and the layouts of
runs lane-5, lane-7, lane-9, lane-11, lane-13, lane-14, top-b13, top-b14
and top-b15 are built from it (the lane's RTL has not changed since). From here on, a change under `rtl/` needs a reason from a report, a
review or a failing test, written in its commit.

One change has been made since, in the stations and `jtx_fifo` (top only,
commit `c1c2364`). Its reason is the top bench's `config_pairing` run
(commit `77ccb0c`): after a lone config half 0, a station paired it with the
half 0 of the next write, and the next write's half 1 went in alone, so a
message of streams 1 to 3 printed a key made of two entries. The run fails
on the frozen RTL and passes on the changed one. Runs top-b20 and top-b21
are built from it; neither is routed.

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
