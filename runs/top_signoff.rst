Top: sign-off runs
==================

Two whole runs of ``signoff run signoff/jtx_top.toml --record`` were made on
the routed top of run top-b13 (flow at commit ``df98c3b``, RTL unchanged since
``fc2dffb``), with the lane's views and GDS of run lane-5, in both modes at
SS, TT and FF.

First run
---------

Started at 11:13 UTC (``-j 14``), on the configuration of commit ``df98c3b``.
The session that ran it ended after the ``placement`` check, so it has no
verdict. The lines that the tool had printed:

::

    signoff 1.6d: jtx_top (block, asap7)
    N/A   frozen       the configuration freezes nothing
    PASS  lock         2 of 2 items passed, 0 s
    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  size         2 of 2 items passed, 168 s
            note: cells inside jtx_lane are not counted
    PASS  design       14 of 14 items passed, 174 s
    FAIL  structure    5 of 6 items passed, 222 s
            fail unread_input: 424 unread inputs not listed under [[allow]] what = "unread_input": ingress0_data[133], ...
    PASS  bench        13 of 13 items passed, 264 s
    PASS  coverage     3 of 3 items passed, 357 s
    FAIL  equiv        5 of 6 items passed, 387 s
            fail macros: 32 of 2136 macro inputs differ from the synthesised netlist: u_lane7/scan_in[0], ...
            note: compared only with scan_en = 0
    FAIL  rtl          5 of 6 items passed, 485 s
            fail macros: 32 of 2136 macro inputs differ from the RTL: u_lane7/scan_in[0], ...
    N/A   antenna      the kit has no antenna rules
    FAIL  gatesim      0 of 20 items passed, 684 s
            fail synth/test=kinds,seed=1: fails from seed1, seed2, ones: %Error: jtx_text_packer.sv:300: Assertion failed in jtx_top_tb.dut.u_u_lane2.u_text_packer
    PASS  mutants      2 of 2 items passed, 1633 s
    PASS  power        3 of 3 items passed, 2559 s
            note: activity comes from a run without cell delays, so glitch power is left out
            note: each jtx_lane counts with the 57.28 mW of its own run
    PASS  grid         7 of 7 items passed, 3628 s
    PASS  placement    4 of 4 items passed, 3682 s

What the first run found, and what changed before the second:

- ``structure``: the 424 unread inputs are the reserved bits of the four
  ingress records (bits 135 to 133 and 255 to 153 of each), the same bits that
  the lane leaves unread. They are listed under ``[[allow]]`` with their reason
  since commit ``34b5ec0``.
- ``equiv`` and ``rtl``: every difference was a lane ``scan_in`` pin. The scan
  chains are stitched by placement after synthesis, so in the layout each
  lane's four ``scan_in`` pins are driven by the end of its spine segment,
  where the RTL ties them to 0. ``[[inserted]]`` takes ports only (a trial
  entry with ``u_lane*/scan_in*`` under ``ports`` was refused: ``matches no
  port of the final netlist``, again in signoff 1.6d), but its ``hold`` takes
  instance pins. Since commit ``734d84b`` it holds ``u_lane*/scan_in*`` at 0,
  as the RTL ties them. A lane reads ``scan_in`` only with ``scan_en`` at 1,
  and the lane's own ``equiv`` and ``rtl`` compare it with ``scan_en`` at 0
  and ``scan_in`` listed as inserted. ``--only equiv`` on the same layout then
  passed (153 s).
- ``gatesim``: all 20 runs stopped at time 0 on the lane's own assertion
  (``rtl/jtx_text_packer.sv`` line 300, ``room <= 512``), in every drawn
  starting state. A lane's ``rst_n`` comes from the spine's pipelined reset
  tree, whose flops start from the drawn state and read 1 until the reset has
  passed through them, so the lanes' assertions judged state that no reset had
  set. Since commit ``734d84b`` the top bench turns assertions off at time 0
  and on at the fourth edge after ``rst_n`` is first sampled low, when every
  register's ``rst_n`` is low (the specification, Reset, Minimum length). The
  RTL is unchanged. ``--only gatesim`` on the same layout then passed 20 of 20
  runs (460 s).

Second run
----------

Started at 12:59 UTC (``-j 8``) from a second checkout of commit ``734d84b``,
beside the flat measurements below and a lane trial. From that checkout the
tool finds no lock to compare with, so ``lock`` reads N/A here; ``--only
lock`` from the project's own checkout passed (2 of 2 items). The tool's lines:

::

    signoff 1.6d: jtx_top (block, asap7); logs in /var/cache/froghopper/build/signoff/jtx_top
    N/A   lock         there is no ../shared/lock, so nothing was compared
    N/A   frozen       the configuration freezes nothing
    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  size         2 of 2 items passed, 139 s
            note: cells inside jtx_lane are not counted
    PASS  design       14 of 14 items passed, 149 s
    PASS  structure    7 of 7 items passed, 198 s
            note: unread inputs that are listed: 424
    PASS  equiv        6 of 6 items passed, 231 s
            note: compared only with scan_en = 0, u_lane*/scan_in* = 0
            note: outputs not compared: scan_out[0], scan_out[1], scan_out[2], scan_out[3], scan_out[4] and 3 more
    PASS  bench        13 of 13 items passed, 237 s
    PASS  rtl          6 of 6 items passed, 249 s
            note: compared only with scan_en = 0, u_lane*/scan_in* = 0
            note: outputs not compared: scan_out[0], scan_out[1], scan_out[2], scan_out[3], scan_out[4] and 3 more
    PASS  coverage     3 of 3 items passed, 283 s
            note: 10 points in constant functions, or in code that constants switch off, are not counted
    N/A   antenna      the kit has no antenna rules
    PASS  gatesim      20 of 20 items passed, 616 s
    PASS  mutants      2 of 2 items passed, 1604 s
            note: survivor 93 (control): rtl/jtx_token_asm.sv:643: 't2_free & head_valid' stuck at 0 as the condition of 'upper <= current_index == 2'd1;', in the logic of u_lane6.u_token_asm.g_slice[4].g_upper.upper
            note: survivor 103 (control): rtl/jtx_token_asm.sv:707: 'present != 4'd0' stuck at 1, in the logic of u_lane5.u_token_asm.piece_valid_next
    PASS  crossings    2 of 2 items passed, 2324 s
            note: mode shift only shifts scan chains, and was not searched
            note: an input that the SDC times against a clock is taken as synchronous unless a [[crossing]] names it
    PASS  placement    4 of 4 items passed, 2359 s
    PASS  grid         7 of 7 items passed, 3857 s
    PASS  macros       7 of 7 items passed, 4606 s
            note: fakeram_256x128 is not placed at this level, so its views were not compared
    PASS  parasitics   3 of 3 items passed, 5335 s
    FAIL  electrical   7 of 13 items passed, 5336 s
            fail slew/func/SS: 205 pins over; worst u_egress0._1142_/A 0.4229 ns (at most 0.32), u_station3._2274_/A2 0.4181 ns (at most 0.32)
            fail slew/func/TT: 9 pins over; worst u_egress2.u_fifo.entry[40]_reg/D 0.3499 ns (at most 0.32), u_egress2.u_fifo.entry[304]_reg/D 0.3499 ns (at most 0.32)
            fail slew/func/FF: 4 pins over; worst u_egress2.u_fifo.entry[40]_reg/D 0.3221 ns (at most 0.32), u_egress2.u_fifo.entry[304]_reg/D 0.3221 ns (at most 0.32)
            fail slew/shift/SS: 205 pins over; worst u_egress0._1142_/A 0.4229 ns (at most 0.32), u_station3._2274_/A2 0.4181 ns (at most 0.32)
            fail slew/shift/TT: 9 pins over; worst u_egress2.u_fifo.entry[40]_reg/D 0.3499 ns (at most 0.32), u_egress2.u_fifo.entry[304]_reg/D 0.3499 ns (at most 0.32)
            fail slew/shift/FF: 4 pins over; worst u_egress2.u_fifo.entry[40]_reg/D 0.3221 ns (at most 0.32), u_egress2.u_fifo.entry[304]_reg/D 0.3221 ns (at most 0.32)
            note: neither Liberty nor the SDC limits fanout
    FAIL  slack        23 of 30 items passed, 5342 s
            fail setup/func/SS: -0.16709 ns (at least 0), u_broadcast.launch_valid[2]_reg/QN to u_station3.g_broadcast.u_config_fifo.g_entry[0].u_gate.u_icg/ENA; 116 of 32016 endpoints miss, by 3.369 ns in all
            fail hold/func/SS: -0.18339 ns (at least 0), u_egress1.u_fifo.write_select[0]_reg/QN to u_egress1.skid_beat[254]_reg/SI; 4054 of 32024 endpoints miss, by 72.51 ns in all
            fail hold/func/TT: -0.14833 ns (at least 0), u_egress1.u_fifo.write_select[0]_reg/QN to u_egress1.skid_beat[254]_reg/SI; 5749 of 32024 endpoints miss, by 89.35 ns in all
            fail hold/func/FF: -0.13001 ns (at least 0), u_egress1.u_fifo.write_select[0]_reg/QN to u_egress1.skid_beat[254]_reg/SI; 7275 of 32024 endpoints miss, by 118 ns in all
            fail hold/shift/SS: -0.18339 ns (at least 0), u_egress1.u_fifo.write_select[0]_reg/QN to u_egress1.skid_beat[254]_reg/SI; 4054 of 32024 endpoints miss, by 72.51 ns in all
            fail hold/shift/TT: -0.14833 ns (at least 0), u_egress1.u_fifo.write_select[0]_reg/QN to u_egress1.skid_beat[254]_reg/SI; 5749 of 32024 endpoints miss, by 89.35 ns in all
            fail hold/shift/FF: -0.13001 ns (at least 0), u_egress1.u_fifo.write_select[0]_reg/QN to u_egress1.skid_beat[254]_reg/SI; 7275 of 32024 endpoints miss, by 118 ns in all
            note: timed by the project's Liberty views as given, not flat: jtx_lane
            note: the worst paths are in /var/cache/froghopper/build/signoff/jtx_top/timing/MODE/CORNER/setup.rpt and hold.rpt
    PASS  corners      11 of 11 items passed, 5346 s
            note: one set of RC rules serves the slow and the fast corner
    PASS  power        3 of 3 items passed, 6145 s
            note: activity comes from a run without cell delays, so glitch power is left out
            note: activity is counted from 211 to 1359 ns of the run's 1584.92
            note: each jtx_lane counts with the 57.28 mW of its own run
    PASS  lvs          7 of 7 items passed, 8058 s
            note: asap7 has no LVS deck: the GDS's metal and vias were traced to the cells' pins, and no device was extracted
            note: traced to their pins, and not checked inside: jtx_lane
    PASS  exceptions   3 of 3 items passed, 9380 s
    PASS  constrained  19 of 19 items passed, 9381 s
    FAIL  clocks       5 of 10 items passed, 9381 s
            fail port_skew/func/SS/clk: 0.16307 ns (at most 0.04705), u_egress1.skid_valid_reg/CLK at 0.5505, mean 0.7136; 3 of 1926 port registers over
            fail slew/func/TT: 159.51 ps (at most 60), u_station0.lane_text_ready[0]_reg/CLK; 37 of 15344 pins over
            fail port_skew/func/TT/clk: 0.10503 ns (at most 0.04705), u_egress1.skid_valid_reg/CLK at 0.4508, mean 0.5558; 3 of 1926 port registers over
            fail port_skew/func/FF/clk: 0.071449 ns (at most 0.04705), u_egress1.skid_valid_reg/CLK at 0.3954, mean 0.4669; 86 of 1926 port registers over
            fail slew/shift/TT: 159.51 ps (at most 60), u_station0.lane_text_ready[0]_reg/CLK; 37 of 15344 pins over
    PASS  sdc          20 of 20 items passed, 9383 s
    FAIL  ir           0 of 2 items passed, 11556 s
            fail drop/VDD: 3.2911 % (at most 2), 23 mV at u_lane1 (149.796, 294.753)
            fail drop/VSS: 3.2604 % (at most 2), 22.8 mV at u_lane3 (439.236, 295.137)
            note: static, with ideal supplies: VDD at the 524 points of power.sources; VSS at the 520 points of power.sources

The run did not end. At 16:21 UTC, with ``drc`` at 341 of its 890 windows,
the kernel's out-of-memory killer stopped it: its own process held 19.6 GB,
and a CI trial had been started beside it. ``routing``, ``levels``, ``goals``
and ``record`` had not reported, so the run wrote no figures to
``runs/signoff.csv``. ``drc`` was started again alone (``--only drc -j 12``,
its own output folder) and ``routing``, ``levels`` and ``goals`` together
(``--only routing,levels,goals``), on the same checkout and layout; their
lines follow under "Checks run again alone".

Checks run again alone
~~~~~~~~~~~~~~~~~~~~~~

``signoff run signoff/jtx_top.toml --only routing,levels,goals -j 3`` (own
output folder, 16:44 to 17:44 UTC):

::

    PASS  routing      6 of 6 items passed, 3008 s
            note: nets with a non-default rule were held to the LEF's spacing, not to that rule's
    FAIL  levels       0 of 1 items passed, 1 s
            fail jtx_lane: build/signoff/jtx_lane/report.json says FAIL
    ERROR goals        0 of 1 items passed, 0 s
            error bench_egress_bytes_per_cycle: this run measured no figure bench_egress_bytes_per_cycle; ...
    figures: wire_length_um=1.5917e+06

``goals`` needs the bench's figure, which that run did not measure, so it ran
again with the bench (``--only bench,goals -j 3``):

::

    PASS  bench        13 of 13 items passed, 192 s
    PASS  goals        1 of 1 items passed, 0 s
    figures: bench_cycles=1682 bench_latency_worst_cycles=0 bench_egress_bytes_per_cycle=126.08 bench_window_start_ns=211 bench_window_end_ns=1359

``levels`` fails because the lane's own whole run (lane-5) fails on slack,
clocks and electrical; it has a pending row. ``drc`` ran alone (``--only drc -j
12``, own output folder, 16:25 to 18:53 UTC, part of it beside a CI trial):

::

    PASS  drc          3 of 3 items passed, 8829 s
            note: the deck ran on 890 of the die's 4446 windows; --seed draws others
            note: 492060 markers lie in 16 rules that stock blocks break too, and are not judged

The deck ran on a drawn fifth of the die's windows, as the tool chooses; the
other windows were not checked in this pass.

What the second run found
~~~~~~~~~~~~~~~~~~~~~~~~~

Equivalence with the synthesised netlist and the RTL, gate-level simulation on
both netlists, the bench, coverage, mutants, crossings, the grid, LVS (traced
to pins), macros, corners, parasitics, power, exceptions, constraints and the
SDC pass. Each miss has its row in ``signoff/pending`` with its figure:

- ``slack``: setup -167.1 ps at SS, the same path as in flat timing (116 of
  32,016 endpoints); hold -183.4 ps at SS, -148.3 ps at TT and -130.0 ps at FF
  (4,054 to 7,275 endpoints), in both modes. The lane is timed here by its
  Liberty views, so the figures are the spine's; they equal the flat ones.
- ``clocks``: port skew 163.1 ps against 47.05 at SS (three port registers of
  1,926, ``u_egress1.skid_valid_reg`` early at 550.5 ps against a mean of
  713.6 ps; 86 at FF), and clock slew 159.5 ps against 60 at TT at
  ``u_station0.lane_text_ready[0]_reg/CLK`` (37 of 15,344 clock pins).
- ``electrical``: 205 pins over the 0.32 ns slew limit at SS (worst 0.423 ns),
  9 at TT, 4 at FF. The flow repairs slew on estimates only.
- ``ir``: 3.29% static drop on VDD (at lane 1) and 3.26% on VSS, against 2%,
  from the bump points that ``power.sources`` gives. The placed top's estimate
  had read 1.92% with estimated power.


Where the static drop lies
~~~~~~~~~~~~~~~~~~~~~~~~~~

The second run's voltage reports (``ir/VDD.voltage.csv`` and
``ir/VSS.voltage.csv`` in its output folder, one line per instance terminal)
were read by net and level. Each lane appears there as one line, its supply
terminal, listed at the lane's middle; how the tool spreads a lane's current
over its pins was not looked into. The lane's own drop inside (which its own
run judges) is not in these figures.

=========  ======================  ======================
Net        Lanes (8 terminals)     Spine's worst cell
=========  ======================  ======================
VDD        18.5 to 23.0 mV         8.8 mV (1.26%)
VSS        11.2 to 22.8 mV         8.1 mV (1.16%)
=========  ======================  ======================

Every figure over the 2% (14 mV) limit is at a lane: the spine's cells stay
under it. Each lane draws about 82 mA from the top's M7 straps, which cross
its M6 pins one strap of each net every 10.8 um (0.544 um wide), under an M8
and M9 mesh of 1.6 um straps at the same pitch. The next grid has to carry more
current down over the lanes (denser M7 over their pins, wider M8 and M9 straps,
which carry no signals); that was not tried in this pass, since each sign-off
IR run of the top takes about 3 hours.

Flat timing and the project's own measurements
----------------------------------------------

``make measure MEASURE_FROM=signoff`` (``scripts/measure.mk``) reads both
levels' netlists as the sign-off runs exported them (``layout/final.v``), the
top's SPEF of its first whole run and the lane's SPEF of its own run, read once
in each of the eight lanes (``read_spef -path``), with clocks propagated
through both trees. The sessions ran on copies of those files from 12:39 to
13:38 UTC, since a new whole run empties its folder first. The layout and
parasitics are those of top-b13 and lane-5 either way.

::

    Flat timing of jtx_top and eight jtx_lane (ps)
    mode   corner setup WNS  setup TNS  failing      hold  failing  clocks    parasitics
    func   SS      -167.1    -5224.4      249    -183.4     3614  propagated extracted
    func   FF       110.9        0.0        0    -130.0     6895  propagated extracted
    shift  SS      4782.5        0.0        0    -183.4     3614  propagated extracted
    shift  FF      5130.8        0.0        0    -130.0     6895  propagated extracted

By levels, func mode (worst slack in ps, failing endpoints):

==================  ================  =================  ===================
From, to            Setup SS          Hold SS            Hold FF
==================  ================  =================  ===================
port to spine       -119.7, 11        -3.8, 12           met
spine to spine      -167.1, 110       -183.4, 3,602      -130.0, 6,805
spine to port       +47.6             met                -8.9, 1
spine to lanes      +54.5 (lane 2)    +102.0 (lane 5)    -27.6, 1 (lane 5)
lanes to spine      +55.4 (lane 6)    +23.6 (lane 5)     met
inside each lane    -40.9, 16         +7.9               -3.0, 11
==================  ================  =================  ===================

Setup at FF is met everywhere (+110.9 ps). The shift sessions time the
shift clock and give the same hold misses as func, since scan paths are timed
in both modes.

Where the worst paths come from
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The worst setup path (``build/measure/flat_func_SS.rpt``) runs from
``u_broadcast.launch_valid[2]_reg`` at the west edge to the clock gate of
station 3's config FIFO entry 0:

::

                          743.3  743.3   clock network delay (propagated)
       2    4.0   62.3   85.5  828.8 ^ u_broadcast.launch_valid[2]_reg/QN (SDFHx1_ASAP7_75t_L)
       ... seven BUFx16f repeaters, 600 ps ...
                  55.1    5.1 1517.1 v u_station3.g_broadcast.u_config_fifo.g_entry[0].u_gate.u_icg/ENA (ICGx1_ASAP7_75t_R)
                        486.0 1427.0   clock network delay (propagated)
                        -58.7 1350.0   library setup time
                              -167.1   slack (VIOLATED)

From the launching clock pin to the gate's setup the path takes 774 ps, inside
the 911 ps that the period leaves after uncertainty. The miss is the clock: the
gate's clock pin sees the edge at 486 ps and the launching register at 743 ps.
A probe of the routed database (``openroad``, the clock path traced from each
pin) shows why. The gate hangs on the ungated tree's leaf ``clkbuf_leaf_14_clk``
through a repair buffer 75 um away, while the launching register sits behind
14 balancing buffers (``clock_pad_76_*``) that bring the ungated registers to
the latency of the gated ones. The builder's subtree below each clock gate
(two buffer levels, then one to five balancing buffers) puts the gate about
260 ps ahead of its own registers, and a span's enable path cannot give that
up. The leaf chains below station 3's config gates hold one to five buffers
(``cts.odb``), so moving them above the gates would win 15 to 75 ps only; the
subtree below the gates has to become shallower.

The worst hold path runs from ``u_egress1.u_fifo.write_select[0]_reg``
(clock at 511.8 ps, clock slew 133 ps) into the scan input of
``u_egress1.skid_beat[254]_reg`` (clock at 811.0 ps). The launching register
hangs on ``clkbuf_leaf_15_clk_regs``, a BUFx16f that drives nine loads over
110 um with only four balancing buffers ahead of it, among the early leaves
that also feed other leaves and that the trimming rounds could not lift.

Port budgets in eight contexts
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``measure-ports`` compares each lane port's budget in the lane's SDC with the
flat arrival in each of the eight lanes, in func at SS and FF
(``build/measure/port_budget_SS.rpt``, ``port_budget_FF.rpt``): inputs as the
arrival at the lane's port buffer less the mean clock arrival at that lane's
registers, outputs as the top's path from the lane's output buffer to its
capture register. 1,118 port bounds in 8 lanes; 14 are over at SS and 282 at
FF. Worst margin of each bus (ps; a negative margin is over budget):

==========  ======  ==============  ==============
Bus         Bound   SS              FF
==========  ======  ==============  ==============
rec_data    min     +29.0           -23.4 (lane 4)
rec_ready   max     -89.9 (lane 1)  +114.0
rec_ready   min     -23.5 (lane 2)  +95.9
rec_valid   min     +19.6           -43.4 (lane 5)
rst_n       max     -40.3 (lane 2)  +134.9
scan_in     max     -16.8 (lane 2)  +168.3
scan_in     min     +68.8           -7.8 (lane 3)
text_valid  max     -91.6 (lane 6)  +66.2
text_tdata  min     +0.6            +18.4
==========  ======  ==============  ==============

The other buses keep their budgets in every lane at both corners. Every flat
path across a lane's edge still meets setup and hold at SS: the budgets are
the lane's promise to the top and are met only where both trees deliver the
planned clock, which they do not (below). At FF the misses are input minimum
bounds, most of them ``rec_data`` and ``rec_valid`` of lanes 4 and 5, whose
registers see the clock latest: the data reach the lane up to 73 ps
(``rec_valid`` of lane 5: 93 ps) before
that lane's mean clock, where the lane's budget allows 50.

Clock insertion, skew, slew and the level figures
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``measure-clock`` at SS, func, over 96,200 clock sinks of the spine and the
eight lanes (``build/measure/clock_tree_SS.rpt``):

::

    level      sinks  late min  late max      mean early min
    spine      15344     585.1     833.9     767.0     510.3
    u_lane0    10107     757.1     835.2     789.8     658.9
    u_lane4    10107     769.0     847.0     801.7     669.1
    insertion 847.0 ps at u_lane4/u_text_packer.g_row[3].g_byte[29].value[0]_reg/CLK (limit 595 ps)
    skew 261.9 ps, from u_egress1.u_fifo.read_select[1]_reg/CLK (limit 100 ps)

Both are missed: the mean register sees the edge about 790 ps after the ``clk``
port against the planned 520 (280 to each lane's pin, 240 inside), since the
lane's tree takes more than planned and the spine is balanced to it. (This
record first gave the lane's tree as 465 to 675 ps from its pin; those are
arrivals that include the lane SDC's 280 ps source latency. Lane-8 reads 319
to 395 ps from the pin, so the top's share up to the lanes' pins is about
450 ps against 280; see "Clock tree probe for the next pass" in the lane's
back-end record.)

``measure-clock-slew`` found no clock-path slew limit in either level's SDC
(``set_max_transition -clock_path``), so it had nothing to measure at either
level, mode or corner; sign-off's ``clocks`` check judges clock slew against
its own limit. ``measure-levels`` passed on both final databases: SLVT 4.1% of
the lane's cells and 2.2% of the top's (limit 32%), lane utilization 49.0%
(held to 45 to 51%) at an outline of 1.96:1, and the widest channel between
lanes 10.15 um (limit 12 um).

Flat measurements again, with lane-9
------------------------------------

``make measure-flat``, ``measure-ports`` and ``measure-clock`` ran again
side by side with ``MEASURE_FROM=flow MEASURE_THREADS=4`` (07:46 UTC onwards):
the top's flow database, netlist and extraction of top-b13 (unchanged), and the
lane's of lane-9 (``build/jtx_lane/final.v`` and ``final.spef``, the flow's
own extraction), read once in each of the eight lanes. The earlier
measurement read both levels' files as their sign-off runs had exported them;
ASAP7 has one set of extraction rules, but the flow's and sign-off's
extractions of the top are not the same files, which may account for the
small changes on paths that never enter a lane (port to spine: setup -123.4
against -119.7 ps, hold -5.5 against -3.8 ps).

::

    Flat timing of jtx_top and eight jtx_lane (ps)
    mode   corner setup WNS  setup TNS  failing      hold  failing  clocks    parasitics
    func   SS      -167.1    -3564.3      121    -183.4     3633  propagated extracted
    func   FF       110.9        0.0        0    -130.0     6807  propagated extracted
    shift  SS      4786.6        0.0        0    -183.4     3633  propagated extracted
    shift  FF      5132.6        0.0        0    -130.0     6807  propagated extracted

By levels (worst slack in ps, failing endpoints), where lane-9 changed them:

==================  ================  ================  ===================
From, to            Setup SS          Hold SS           Hold FF
==================  ================  ================  ===================
inside each lane    +24.6             +13.0             +4.6
spine to lanes      +37.0 (lane 2)    +208.3 (lane 0)   -10.1, 1 (lane 5)
spine to port       +51.3             +15.4             -9.5, 1
==================  ================  ================  ===================

The spine's own misses are top-b13's (setup -167.1 ps, 110 endpoints; hold
-183.4 ps at SS and -130.0 ps at FF). Inside each lane setup and hold are now
met flat, at SS and FF (lane-5 had read -40.9 and -3.0 ps); the lane's hold
alone (+4.6 ps at sign-off) and flat (+4.6 ps) agree here.

Port budgets (``port_budget_SS.rpt``, ``port_budget_FF.rpt``): 14 of 1,118
bounds over at SS and 305 at FF (lane-5: 14 and 282). Worst margins over
budget:

==========  ======  ==============  ==============
Bus         Bound   SS              FF
==========  ======  ==============  ==============
rec_data    min     met             -24.6 (lane 4)
rec_ready   max     -91.1 (lane 1)  met
rec_ready   min     -22.3 (lane 2)  met
rec_valid   min     met             -44.4 (lane 5)
rst_n       max     -39.3 (lane 2)  met
scan_in     max     -15.6 (lane 2)  met
scan_in     min     met             -8.9 (lane 3)
text_ready  min     met             -0.3 (lane 5)
text_valid  max     -92.8 (lane 6)  met
==========  ======  ==============  ==============

Clock insertion and skew (``clock_tree_SS.rpt``): 845.8 ps at
``u_lane4/u_text_packer.g_row[3].g_byte[29].value[5]_reg/CLK`` against 595,
and 260.7 ps of skew against 100 (spine 585.1 to 833.9 ps, lanes 750.8 to
845.8 ps). The shift-mode sessions (done at 08:33 UTC) give the same hold
misses as func, with setup met. The clock-slew and level measurements were
not run again with lane-9.

Scan shift through the final netlists
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``make scan-shift-top`` (``scripts/scan_shift.tcl``, Verilator, 4 threads, 34
minutes, 33 of them building) on the final netlists of top-b13 and lane-5 pushes a pattern through
each of the top's eight chains, which run through the spine's segment and then
the four chains of one lane, and checks it at ``scan_out``:

::

    scan_shift: jtx_top, 8 chains of 12019, 12019, 12019, 12019, 12019, 12019, 12019, 12019 flops
    CHAIN 0 PASS: 12019 flops, scan_out inverted
    ...
    CHAIN 7 PASS: 12019 flops, scan_out inverted
    scan_shift: 96152 flops, 0 out of place, 0 missing, 0 on no chain
    SCAN SHIFT PASS

Not checked
-----------

- No whole run reached a verdict: the second run's checks and the four run
  again alone make up the record, on the same checkout and layout.
- Neither run wrote its figures to ``runs/signoff.csv``, since ``--record``
  writes them when a whole run ends.
- DRC ran on the 890 windows that the tool drew, not on the whole die.

Flat timing with lane-11
------------------------

``make measure-flat MEASURE_FROM=flow MEASURE_THREADS=3`` on top-b13 with
lane-11's final netlist and extraction in each of the eight lanes (49 minutes,
beside the lane's sign-off run and the top's detailed route of top-b14). Its
summary, as written:

::

    Flat timing of jtx_top and eight jtx_lane (ps)
    mode   corner setup WNS  setup TNS  failing      hold  failing  clocks    parasitics
    func   SS      -167.1    -3579.3      121    -183.4     3661  propagated extracted
    func   FF       110.9        0.0        0    -130.0     6807  propagated extracted
    shift  SS      4797.0        0.0        0    -183.4     3661  propagated extracted
    shift  FF      5137.7        0.0        0    -130.0     6807  propagated extracted

By levels, func SS: setup -167.1 ps spine to spine (110 endpoints), -124.8 ps
port to spine (11), +22.1 ps inside each lane, every lane edge met; hold
-183.4 ps spine to spine, -7.6 ps port to spine (59), +1.8 ps inside each
lane. func FF: hold -130.0 ps spine to spine, -9.9 ps spine to one port,
-8.2 ps spine into lane 5, +0.1 ps inside each lane, the same figure as the
lane alone.

``make measure-ports measure-clock MEASURE_FROM=flow MEASURE_THREADS=4`` on the
same pair, run after a CI trial (36 minutes): port budgets 14 of 1,118 bounds
over at SS (worst ``u_lane6/text_valid`` output max, -92.3 ps; ``u_lane1``
``rec_ready`` -90.6 ps), 292 at FF (input minimums; worst ``u_lane5``
``rec_valid`` -43.7 ps, ``u_lane4`` ``rec_data`` -23.9 ps; ``text_ready`` is
now met, +0.3 ps); clock insertion 846.9 ps at a lane 4 register and skew
261.8 ps (spine 585.1 to 833.9 ps, lanes 748.8 to 846.9 ps). The level
measurements were not run again with lane-11.

Top-b15 with lane-11
--------------------

Top-b15 (``runs/top_back_end.rst``, B15) holds lane-11, the lane that signs
off. Its final netlists and the flow's extraction of each level were measured
with ``MEASURE_FROM=flow`` from 20:28 UTC, beside the sign-off runs below.

``make scan-shift-top SCAN_SHIFT_THREADS=2`` on the final netlists of top-b15
and lane-11 (30 minutes), the first on the spine segments by lane column:

::

    scan_shift: jtx_top, 8 chains of 11245, 11245, 11193, 11193, 11194, 11195, 14443, 14444 flops
    scan_shift: 96152 flops, 0 out of place, 0 missing, 0 on no chain
    SCAN SHIFT PASS

``make measure-clock MEASURE_FROM=flow MEASURE_THREADS=2`` (9 minutes):

::

    level      sinks  late min  late max      mean early min
    spine      15344     668.5     827.8     736.9     578.0
    u_lane0    10107     708.6     786.1     741.8     613.9
    u_lane6    10107     678.3     755.9     711.5     587.0
    FAIL insertion 827.8 ps at u_station3.u_record_fifo.entry[43]_reg/CLK, over 595 ps
    FAIL skew 159.3 ps (u_reset.g_column[3].column_stage2_reg/CLK at 668.5 ps to u_station3.u_record_fifo.entry[43]_reg/CLK at 827.8 ps), over 100 ps

=====================  ==================  ==================
Flat clock, SS         top-b13, lane-11    top-b15, lane-11
=====================  ==================  ==================
Insertion              846.9 ps            827.8 ps
Skew                   261.8 ps            159.3 ps
Spine registers        585.1 to 833.9 ps   668.5 to 827.8 ps
Lane registers         748.8 to 846.9 ps   678.3 to 786.1 ps
=====================  ==================  ==================

The spread is now the spine's alone: the lanes lie inside it. Its latest
registers are station 3's record FIFO at the east end, its earliest the
reset columns' second stages.

``make measure-flat MEASURE_FROM=flow MEASURE_THREADS=2`` (40 minutes):

::

    Flat timing of jtx_top and eight jtx_lane (ps)
    mode   corner setup WNS  setup TNS  failing      hold  failing  clocks    parasitics
    func   SS       -79.9    -5345.0      238    -115.5     2938  propagated extracted
    func   FF       103.8        0.0        0    -114.7     6951  propagated extracted
    shift  SS      4844.7        0.0        0    -115.5     2938  propagated extracted
    shift  FF      5176.0        0.0        0    -114.7     6951  propagated extracted

By levels, func SS: setup -79.9 ps spine to spine (219 endpoints), -30.0 ps
port to spine (19), +22.1 ps inside each lane, every lane edge met; hold
-115.5 ps spine to spine (2,633), -39.3 ps port to spine (235), -24.2 ps from
lane 5 into the spine (70), +1.8 ps inside each lane. func FF: hold -114.7 ps
spine to spine (6,527), -32.3 ps port to spine (375), -11.9 ps from lane 5
into the spine (49), +0.1 ps inside each lane. The spine into lane 5, -8.2 ps
at FF on top-b13, is now +96.5 ps.

Sign-off checks on top-b15
~~~~~~~~~~~~~~~~~~~~~~~~~~

``signoff run signoff/jtx_top.toml --only levels,slack,clocks,electrical -j 8``
(own output folder, from 20:28 UTC) and ``--only ir -j 3`` (another folder)
ran on top-b15. No whole run of top-b15 was made. The lines that the tool
had printed when this record was written:

::

    OPEN  electrical   7 of 13 items passed, 2346 s
            fail slew/func/SS: 252 pins over; worst u_egress0._1089_/A 0.4118 ns (at most 0.32), u_egress2._1318_/A2 0.4022 ns (at most 0.32)
            fail slew/func/TT: 32 pins over; worst u_egress0.u_fifo.g_entry[3].u_gate.u_icg/SE 0.3942 ns (at most 0.32), u_egress0.u_fifo.g_entry[2].u_gate.u_icg/SE 0.3942 ns (at most 0.32)
            fail slew/func/FF: 29 pins over; worst u_egress0.u_fifo.g_entry[3].u_gate.u_icg/SE 0.4092 ns (at most 0.32), u_egress0.u_fifo.g_entry[2].u_gate.u_icg/SE 0.4092 ns (at most 0.32)
    OPEN  slack        23 of 30 items passed, 2348 s
            fail setup/func/SS: -0.079874 ns (at least 0), u_broadcast.launch_valid[2]_reg/QN to u_station3.g_broadcast.u_config_fifo.g_entry[3].u_gate.u_icg/ENA; 247 of 32344 endpoints miss, by 5.466 ns in all
            fail hold/func/SS: -0.11553 ns (at least 0), u_station0.lane_rec_data[23]_reg/QN to u_station0.u_record_fifo.entry[156]_reg/SI; 2890 of 32352 endpoints miss, by 49.44 ns in all
            fail hold/func/TT: -0.099389 ns (at least 0), u_station0.lane_rec_data[23]_reg/QN to u_station0.u_record_fifo.entry[156]_reg/SI; 4651 of 32352 endpoints miss, by 70.14 ns in all
            fail hold/func/FF: -0.11472 ns (at least 0), u_egress2.u_fifo.entry[830]_reg/QN to u_egress2.u_fifo.entry[38]_reg/SI; 7059 of 32352 endpoints miss, by 99.42 ns in all

(The shift lines repeat the func ones. ``OPEN`` marks a failing item with a
row in ``signoff/pending``.) Sign-off's slack equals the flow's extracted
figures (setup -79.9 ps, hold -115.5 ps at SS). The worst hold path at SS is a
scan path, ``lane_rec_data[23]_reg/QN`` into the record FIFO's ``SI``
through one hold buffer, launched 581 ps after the port behind station 0's
output gate and its leaf.

``signoff run signoff/jtx_top.toml --only ir -j 3`` (own output folder, 20:28
to 21:22 UTC), on the feed points of the specification's 50 um bumps:

::

    OPEN  ir           0 of 2 items passed, 3234 s
            fail drop/VDD: 2.3956 % (at most 2), 16.8 mV at u_lane1 (149.796, 294.753)
            fail drop/VSS: 2.491 % (at most 2), 17.4 mV at u_lane3 (439.236, 295.137)
            note: static, with ideal supplies: VDD at the 324 points of power.sources; VSS at the 320 points of power.sources

=========  ========================  ========================
Net        top-b13 (40 um bumps,     top-b15 (50 um bumps,
           M7 every 10.8 um,         M7 every 5.4 um,
           1.6 um mesh)              2.0 um mesh)
=========  ========================  ========================
VDD        3.29% (23.0 mV)           2.40% (16.8 mV)
VSS        3.26% (22.8 mV)           2.49% (17.4 mV)
=========  ========================  ========================

The denser M7 and wider mesh took about a quarter off the drop with fewer
bumps. The worst points are at the same lane supply terminals, so the current
still has to come down over the lanes; more M7 there (or M7 straps wider than
0.544 um) is the next step. The figure is still 0.4 to 0.5 points over.

``make measure-ports MEASURE_FROM=flow MEASURE_THREADS=2`` (19 minutes):

::

    port budget SS: 1118 port bounds in 8 lanes, 340 over budget
    port budget FF: 1118 port bounds in 8 lanes, 79 over budget

At SS the misses are mostly output minimums into the spine: ``text_tdata``
(-54.8 ps, lane 5), ``rec_ready`` (-34.3 ps, lane 3), ``text_tuser`` and
``text_tlast`` (about -26 ps, lane 5). Two maximums miss: ``rst_n`` into lane 2
(-57.4 ps) and ``text_valid`` out of lane 6 (-15.4 ps). At FF 79 output
minimums of ``text_tdata`` miss, by up to -19.3 ps (lane 5). Top-b13 had 14
bounds over at SS and 292 at FF, mostly input minimums at FF. Top-b15's spine
clocks its capture registers later against the lanes. The lanes' mean clock
arrival is 664 to 692 ps and the spine's mean is 736.9 ps, so the top's side
of each lane output leaves less hold room. The budgets have not been moved from
the even split. The specification's one rebudget from flat timing is still to
come, and it needs a lane rebuild.

The rest of the ``--only levels,slack,clocks,electrical`` run (ended at
21:44 UTC):

::

    OPEN  clocks       5 of 10 items passed, 4524 s
            fail port_skew/func/SS/clk: 0.053606 ns (at most 0.04705), u_ingress3.launch_record[58]_reg/CLK at 0.6307, mean 0.6843; 172 of 1926 port registers over
            fail slew/func/TT: 151.46 ps (at most 60), u_station0.lane_text_ready[1]_reg/CLK; 32 of 15344 pins over
            fail port_skew/func/TT/clk: 0.04792 ns (at most 0.04705), u_ingress3.launch_record[58]_reg/CLK at 0.492, mean 0.5399; 12 of 1926 port registers over
            fail port_skew/func/FF/clk: 0.05537 ns (at most 0.04705), u_egress3.egress_tdata[247]_reg/CLK at 0.5137, mean 0.4584; 78 of 1926 port registers over
    FAIL  levels       1 of 2 items passed, 0 s
            fail pending/jtx_lane: nothing fails under the pending row jtx_top:levels:jtx_lane: remove the row
    SIGNOFF FAIL jtx_top (not signed off): 0 passed; failed: levels; open: slack, clocks, electrical; not run: ...

``levels`` failed only on its stale pending row. The top now holds lane-11,
whose own whole run passed on the same GDS and RTL, so the row is removed.
Port skew fell from 163.1 to 53.6 ps at SS (limit 47.05 ps), and clock slew at
TT from 159.5 to 151.5 ps.

Top-b15s: slack and electrical after the final stage's swaps
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Top-b15s is top-b15's routed database through the final stage of commit
``de1cbbd``, which swaps threshold flavors without moving a wire
(``runs/top_back_end.rst``, B15s). ``signoff run signoff/jtx_top.toml --only
slack,electrical -j 3`` ran from a second checkout of ``de1cbbd`` whose build
folder holds top-b15s and lane-11 (own output folder, 23:15 to 00:08 UTC,
beside the whole run of top-b15 below). The tool's lines, shortened (each
fail line also quotes its pending row):

::

    OPEN  electrical   7 of 13 items passed, 3188 s
            fail slew/func/SS: 182 pins over; worst u_egress0._1089_/A 0.4118 ns (at most 0.32), u_egress0._1155_/A 0.4009 ns (at most 0.32)
            fail slew/func/TT: 31 pins over; worst u_egress0.u_fifo.g_entry[3].u_gate.u_icg/SE 0.3919 ns (at most 0.32), ...
            fail slew/func/FF: 29 pins over; worst u_egress0.u_fifo.g_entry[3].u_gate.u_icg/SE 0.4077 ns (at most 0.32), ...
    OPEN  slack        23 of 30 items passed, 3192 s
            fail setup/func/SS: -0.079865 ns (at least 0), u_broadcast.launch_valid[2]_reg/QN to u_station3.g_broadcast.u_config_fifo.g_entry[3].u_gate.u_icg/ENA; 103 of 32344 endpoints miss, by 2.277 ns in all
            fail hold/func/SS: -0.10807 ns (at least 0), u_station0.lane_rec_data[23]_reg/QN to u_station0.u_record_fifo.entry[156]_reg/SI; 1690 of 32352 endpoints miss, by 28.7 ns in all
            fail hold/func/TT: -0.095407 ns (at least 0), ...; 3448 of 32352 endpoints miss, by 49.24 ns in all
            fail hold/func/FF: -0.1123 ns (at least 0), u_egress2.u_fifo.entry[830]_reg/QN to u_egress2.u_fifo.entry[38]_reg/SI; 5778 of 32352 endpoints miss, by 79.66 ns in all
    figures: period_ns=0.941 setup_slack_ns=-0.079865 hold_slack_ns=-0.1123
    SIGNOFF PARTIAL jtx_top (not signed off): 0 passed; open: slack, electrical; not run: ...

The shift mode gives the same figures as func. Against top-b15 (sign-off,
same checks):

=================================  ======================  ======================
Figure (sign-off)                  Top-b15                 Top-b15s
=================================  ======================  ======================
Setup WNS, endpoints, TNS (SS)     -79.9 ps, 247, 5.47 ns  -79.9 ps, 103, 2.28 ns
Hold WNS, endpoints (SS)           -115.5 ps, 2,890        -108.1 ps, 1,690
Hold WNS, endpoints (TT)           -99.4 ps, 4,651         -95.4 ps, 3,448
Hold WNS, endpoints, TNS (FF)      -114.7 ps, 7,059, 99.4  -112.3 ps, 5,778, 79.7
Slew pins over 0.32 ns (SS/TT/FF)  252 / 32 / 29           182 / 31 / 29
=================================  ======================  ======================

Every figure moves the right way and none reaches its limit. The other checks
were not run on top-b15s; the whole run below is top-b15's.
