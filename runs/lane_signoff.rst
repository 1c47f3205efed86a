Lane: first sign-off run
========================

``signoff run signoff/jtx_lane.toml -j 12 --record``, whole, on the routed lane
of run lane-5 (flow at commit ``3d31685``, lane RTL unchanged since
``ede9558``), in both modes (``func``, ``shift``) at SS, TT and FF. It took 29
minutes beside the lane's view sessions and scan shift simulation. The tool's
lines, as printed:

::

    signoff 1.6d: jtx_lane (block, asap7)
    N/A   frozen       the configuration freezes nothing
    PASS  lock         2 of 2 items passed, 0 s
    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  size         2 of 2 items passed, 47 s
    PASS  design       14 of 14 items passed, 50 s
    FAIL  structure    5 of 6 items passed, 56 s
            fail unread_input: 106 unread inputs not listed under [[allow]] what = "unread_input": rec_data[133], rec_data[134], rec_data[135], rec_data[153], rec_data[154] and 101 more
    PASS  bench        13 of 13 items passed, 70 s
    N/A   antenna      the kit has no antenna rules
    PASS  coverage     3 of 3 items passed, 124 s
    PASS  crossings    2 of 2 items passed, 167 s
    PASS  equiv        6 of 6 items passed, 174 s
    PASS  gatesim      20 of 20 items passed, 403 s
    PASS  mutants      2 of 2 items passed, 494 s
    PASS  placement    4 of 4 items passed, 498 s
    PASS  rtl          6 of 6 items passed, 569 s
    PASS  grid         7 of 7 items passed, 589 s
    PASS  lvs          7 of 7 items passed, 664 s
    PASS  macros       7 of 7 items passed, 699 s
    FAIL  electrical   7 of 13 items passed, 750 s
            fail slew/func/SS: 57 pins over; worst u_text_packer._10932_/A 0.3759 ns (at most 0.32), u_text_packer._10858_/A 0.3758 ns (at most 0.32)
            fail slew/func/TT: 45 pins over; worst u_text_packer._10932_/A 0.3609 ns (at most 0.32), u_text_packer._10858_/A 0.3608 ns (at most 0.32)
            fail slew/func/FF: 47 pins over; worst u_text_packer._10932_/A 0.3708 ns (at most 0.32), u_text_packer._10858_/A 0.3708 ns (at most 0.32)
            fail slew/shift/SS, slew/shift/TT, slew/shift/FF: the same pins
    PASS  parasitics   3 of 3 items passed, 752 s
    PASS  corners      11 of 11 items passed, 755 s
    FAIL  slack        33 of 36 items passed, 757 s
            fail setup/func/SS: -0.040907 ns (at least 0), u_text_packer.send_block[0]_reg/QN to u_text_scatter.slot_data[398]_reg/D; 21 of 21191 endpoints miss, by 0.2916 ns in all
            fail hold/func/FF: -0.002971 ns (at least 0), u_ingress.slot_data[27]_reg/QN to u_desc_table.u_high.u_macro/wd_in[27]; 11 of 21191 endpoints miss, by 0.01498 ns in all
            fail hold/shift/FF: -0.002971 ns (at least 0), u_ingress.slot_data[27]_reg/QN to u_desc_table.u_high.u_macro/wd_in[27]; 11 of 21185 endpoints miss, by 0.01498 ns in all
    PASS  power        3 of 3 items passed, 865 s
    PASS  drc          3 of 3 items passed, 1471 s
    PASS  exceptions   3 of 3 items passed, 1481 s
    PASS  constrained  19 of 19 items passed, 1482 s
    FAIL  clocks       8 of 10 items passed, 1482 s
            fail slew/func/TT: 72.667 ps (at most 60), u_lane_egress.fresh_pair_reg/CLK; 1 of 10101 pins over
            fail slew/shift/TT: 72.667 ps (at most 60), u_lane_egress.fresh_pair_reg/CLK; 1 of 10101 pins over
    PASS  sdc          20 of 20 items passed, 1483 s
    PASS  ir           2 of 2 items passed, 1646 s
    PASS  routing      6 of 6 items passed, 1738 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        1 of 1 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       14 figures were written to runs/signoff.csv, not compared
    figures: bench_cycles=2293 bench_text_bytes_per_cycle=31.2 synth_cells=64958 die_area_um2=39877 core_area_um2=38071 cell_area_um2=10071 wire_length_um=5.4666e+05 power_mw=57.28 period_ns=0.941 setup_slack_ns=-0.040907 hold_slack_ns=-0.002971 timed_endpoints=42968 exceptions=2 excepted_endpoints=0
    SIGNOFF FAIL jtx_lane (not signed off): 24 passed; failed: structure, slack, clocks, electrical; not applicable: frozen, antenna, rebuilt, levels, faults, record

The shift lines of ``electrical`` are shortened here; the tool printed each in
full with the same figures as ``func``. ``runs/signoff.csv`` is written by that
run (``--record``) and committed as written.

What it shows
-------------

- The layout checks pass on the routed lane: DRC with the kit's deck, LVS,
  routing, the power grid, IR drop at the workload's power, placement and the
  macros' views. The function and logic checks pass on the final netlist
  (equivalence with scan held off, RTL match, gate-level simulation, mutants,
  crossings).
- Four checks fail, each now a row of ``signoff/pending`` with its figure:
  setup by 40.9 ps and hold by 3.0 ps (no repair runs after detailed routing,
  and routed parasitics cost 37 ps of setup against global route), slew on 45
  to 57 data pins and one clock pin (the same cause), and 106 record input
  bits that reach no logic. The inputs have not been traced against the
  record layout yet, so they are neither listed under ``[[allow]]`` nor fixed.
- The next step for the first three is a scripted repair stage on the routed
  database (``repair_design`` and ``repair_timing`` on extracted parasitics,
  incremental global and detailed routing), then this run again.

The same run's scan shift simulation of the final netlist (``make
scan-shift-lane``) passed:

::

    scan_shift: jtx_lane, 4 chains of 2525, 2525, 2525, 2526 flops
    scan_shift: 10101 flops, 0 out of place, 0 missing, 0 on no chain
    SCAN SHIFT PASS

With those rows in ``signoff/pending``, the four failing checks were run again
on the same build (``--only structure,slack,clocks,electrical -j 8``), each
reading OPEN with the row's reason beside its figure:

::

    SIGNOFF PARTIAL jtx_lane (not signed off): 0 passed; open: structure, slack, clocks, electrical; not run: lock, design, ...

Second run, on lane-7
---------------------

Lane-7 is lane-5's routed database after the flow's ECO stage (one round of
repair on its own extraction and a new detailed route of every net) and the
lane's final-stage threshold swaps (``runs/lane_back_end.rst``, ECO stage on
the routed lane). The whole run (``signoff run signoff/jtx_lane.toml -j 12
--record``, working tree of commit ``5f8dc82`` with the final hook, about 35
minutes) ended:

::

    FAIL  lvs          6 of 7 items passed, 556 s
            fail gds/wires: 12 wires, vias or pins of the database are missing from the GDS: on M2 at 104.874 46.485 um, ... and 7 more
    OPEN  electrical   7 of 13 items passed, 696 s
            fail slew/func/SS: 4 pins over; worst u_fmt_escape.u_clock_gate.u_icg/SE 0.3412 ns (at most 0.32), ...
    FAIL  slack        36 of 38 items passed, 700 s
            fail pending/setup/func/SS: nothing fails under the pending row jtx_lane:slack:setup/func/SS: remove the row
            fail pending/hold/*/FF: nothing fails under the pending row jtx_lane:slack:hold/*/FF: remove the row
    FAIL  drc          2 of 8 items passed, 902 s
            fail rule/V1.M2.EN.2: 26319 of 'enclosure of V1 by M2 on one side : 5nm' at (86.19, 53.27) in jtx_lane, ... and 26316 more
    OPEN  clocks       8 of 10 items passed, 1238 s
            fail slew/func/TT: 71.538 ps (at most 60), u_lane_egress.fresh_pair_reg/CLK; 1 of 10101 pins over
    FAIL  routing      5 of 14 items passed, 1972 s
            fail rules/Min_Area/M2: 22335 in .../routing/violations.txt: b64_text[13] at 88.677 103.059 um, ... and 22332 more
            note: no wire has a patch: extract_parasitics drops them, so write the database and the DEF before it
    SIGNOFF FAIL jtx_lane (not signed off): 22 passed; failed: routing, drc, lvs, slack; open: clocks, electrical; not applicable: frozen, antenna, rebuilt, levels, faults, record

(lines shortened; DRC also failed M2.S.2 once, M2.S.6 310 times, M3.S.6 2,366
times and V1.S.3 12 times on the 84 of 420 windows it drew; routing also
failed corner spacing on M2 to M6 and minimum area on M3 to M5.)

What it shows:

- Timing is met. Sign-off's own figures (``runs/signoff.csv``) are setup
  +0.6 ps and hold +5.7 ps over both modes and all three corners; slack fails
  only because its two pending rows must go, and they are removed.
- The route is broken, and the cause is the ECO stage, not the router. The
  stage extracted the routed lane to report on it and then saved the
  database; extraction drops the router's patches, so the saved lane has
  none. That is the minimum-area and corner-spacing misses of ``routing``,
  the via-enclosure and spacing misses of ``drc``, and most likely the 12
  stubs of ``gds/wires`` (the GDS streaming warned of short-edged M2 segments
  at 15 places). lane-5's route, saved before its extraction, passed all
  three. The stage now saves before it extracts; that fix is committed and
  has not been run.
- Electrical: 4 pins over 320 ps, all ``SE`` pins of the escape unit's clock
  gates at the far end of the ``scan_en`` fanout (324.7 to 344.0 ps). They need
  one more buffer on that net.
- Clocks: ``u_lane_egress.fresh_pair_reg/CLK`` reads 71.5 ps at TT against 60
  (72.7 on lane-5). The ECO stage gave its net's buffer one size more
  (``BUFx12f`` to ``BUFx16f``), which took 1.2 ps.
- Every other check passed, among them equivalence and the RTL comparison
  of the new netlist, gate-level simulation (20 of 20), grid and IR, power
  (57.4 mW) and goals. The lane's scan shift through lane-7's final netlist
  passed too (4 chains, 10,101 flops, ``make scan-shift-lane``).

Routing, DRC and LVS on lane-8
------------------------------

Lane-8 is the same ECO round as lane-7 (same repair, same router counts,
0 violations left), made by the stage of commit ``4bafc93``, which keeps the
round's database from before any extraction, and the same final-stage swaps
(setup +8.6 ps, hold +5.7 ps, the same 4 slew pins on the flow's extraction).
Its GDS streaming gave no short-edged segment warning (lane-7: 15). The three
checks that lane-7 failed were run alone (``--only lvs,drc,routing -j 12``,
about 13 minutes):

::

    FAIL  lvs          7 of 8 items passed, 294 s
            fail pending/gds/wires: nothing fails under the pending row jtx_lane:lvs:gds/wires: remove the row
    FAIL  routing      6 of 7 items passed, 722 s
            fail pending/rules/*: nothing fails under the pending row jtx_lane:routing:rules/*: remove the row
    FAIL  drc          3 of 5 items passed, 769 s
            fail pending/rule/*: nothing fails under the pending row jtx_lane:drc:rule/*: remove the row
            fail pending/gds/wires: nothing fails under the pending row jtx_lane:drc:gds/wires: remove the row
            note: the deck ran on 84 of the die's 420 windows; --seed draws others

So the lost patches were the whole cause, and the four rows are removed. No
whole run was made on lane-8: by lane-7's run its other checks should read as
they did there (slack met; clocks and electrical open), but that is an
expectation, not a result.

Third run, on lane-9
--------------------

Lane-9 is lane-5's routed lane through the ECO stage with the lane's own edits
(a buffer on ``scan_en`` for the escape unit's western clock gates, one on
``u_lane_egress.fresh_pair_reg``'s clock wire) and the final hook's swaps
(``runs/lane_back_end.rst``, "ECO round with the lane's own edits").
``signoff run signoff/jtx_lane.toml -j 10 --record`` ran whole from 05:15 to
05:46 UTC, beside the patch stage's first tries. The tool's lines (the
reason of the electrical pending row, repeated on each failing item, is
shortened here):

::

    signoff 1.6d: jtx_lane (block, asap7); logs in /var/cache/froghopper/build/signoff/jtx_lane
    N/A   rebuilt      no [[rebuilt]] view is listed
    N/A   frozen       the configuration freezes nothing
    PASS  lock         2 of 2 items passed, 0 s
    PASS  size         2 of 2 items passed, 42 s
    PASS  structure    7 of 7 items passed, 48 s
            note: unread inputs that are listed: 106
    PASS  design       14 of 14 items passed, 48 s
    PASS  bench        13 of 13 items passed, 67 s
    N/A   antenna      the kit has no antenna rules
    PASS  equiv        6 of 6 items passed, 123 s
            note: compared only with scan_en = 0
            note: outputs not compared: scan_out[0], scan_out[1], scan_out[2], scan_out[3]
    PASS  coverage     3 of 3 items passed, 125 s
            note: 10 points in constant functions, or in code that constants switch off, are not counted
    PASS  placement    4 of 4 items passed, 126 s
    PASS  crossings    2 of 2 items passed, 140 s
            note: mode shift only shifts scan chains, and was not searched
            note: an input that the SDC times against a clock is taken as synchronous unless a [[crossing]] names it
    PASS  grid         7 of 7 items passed, 429 s
    PASS  gatesim      20 of 20 items passed, 430 s
    PASS  rtl          6 of 6 items passed, 494 s
            note: compared only with scan_en = 0
            note: outputs not compared: scan_out[0], scan_out[1], scan_out[2], scan_out[3]
    PASS  mutants      2 of 2 items passed, 512 s
            note: all: set aside by rule, without proof, and redrawn: 1, 10. Each changes only a RAM's idle pins, unused reads or order of words, or scan mode
            note: survivor 103 (control): rtl/jtx_lane_ingress.sv:251: u_ingress.slot_is_bytes stuck at 1
            note: survivor 104 (control): rtl/jtx_lane_ingress.sv:261: 'head_record.kind == KIND_BYTES' stuck at 1, in the logic of u_ingress.slot_is_bytes
    PASS  macros       7 of 7 items passed, 513 s
    PASS  lvs          7 of 7 items passed, 618 s
            note: black boxes with no layout, taken as their LEF pins: fakeram_256x128
            note: asap7 has no LVS deck: the GDS's metal and vias were traced to the cells' pins, and no device was extracted
    OPEN  electrical   7 of 13 items passed, 696 s
            fail slew/func/SS: 18 pins over; worst u_text_packer._15010_/A 0.326 ns (at most 0.32), u_text_packer._15011_/A1 0.326 ns (at most 0.32) [open: the pending row of lane-7's 4 SE pins]
            fail slew/func/TT: 17 pins over; worst u_text_packer._15010_/A 0.3296 ns (at most 0.32), u_text_packer._15011_/A1 0.3296 ns (at most 0.32) [open: the pending row of lane-7's 4 SE pins]
            fail slew/func/FF: 44 pins over; worst u_text_packer._15010_/A 0.35 ns (at most 0.32), u_text_packer._15011_/A1 0.35 ns (at most 0.32) [open: the pending row of lane-7's 4 SE pins]
            fail slew/shift/SS: 18 pins over; worst u_text_packer._15010_/A 0.326 ns (at most 0.32), u_text_packer._15011_/A1 0.326 ns (at most 0.32) [open: the pending row of lane-7's 4 SE pins]
            fail slew/shift/TT: 17 pins over; worst u_text_packer._15010_/A 0.3296 ns (at most 0.32), u_text_packer._15011_/A1 0.3296 ns (at most 0.32) [open: the pending row of lane-7's 4 SE pins]
            fail slew/shift/FF: 44 pins over; worst u_text_packer._15010_/A 0.35 ns (at most 0.32), u_text_packer._15011_/A1 0.35 ns (at most 0.32) [open: the pending row of lane-7's 4 SE pins]
            note: neither Liberty nor the SDC limits fanout
    PASS  parasitics   3 of 3 items passed, 702 s
    PASS  corners      11 of 11 items passed, 707 s
            note: one set of RC rules serves the slow and the fast corner
    PASS  slack        36 of 36 items passed, 707 s
            note: paths that touch fakeram_256x128 are estimates: the timing views are typical only
    PASS  power        3 of 3 items passed, 734 s
            note: activity comes from a run without cell delays, so glitch power is left out
            note: the power of fakeram_256x128 is only what Liberty and power.macro_mw state, if anything, so power and IR drop are estimates
    PASS  exceptions   3 of 3 items passed, 1376 s
    PASS  constrained  19 of 19 items passed, 1377 s
    FAIL  clocks       10 of 11 items passed, 1377 s
            fail pending/slew/*/TT: nothing fails under the pending row jtx_lane:clocks:slew/*/TT: remove the row
    PASS  sdc          20 of 20 items passed, 1377 s
    PASS  ir           2 of 2 items passed, 1414 s
            note: static, with ideal supplies: VDD over its 26 pin shapes on M6; VSS over its 26 pin shapes on M6
    PASS  drc          3 of 3 items passed, 1577 s
            note: black boxes with no layout, taken as their LEF pins: fakeram_256x128
            note: the deck ran on 84 of the die's 420 windows; --seed draws others
            note: 30178 markers lie in 13 rules that stock blocks break too, and are not judged
    PASS  routing      6 of 6 items passed, 1814 s
            note: nets with a non-default rule were held to the LEF's spacing, not to that rule's
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        1 of 1 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       14 figures were written to runs/signoff.csv, not compared
    figures: bench_cycles=2293 bench_text_bytes_per_cycle=31.2 synth_cells=64958 die_area_um2=39877 core_area_um2=38071 cell_area_um2=10115 wire_length_um=5.4748e+05 power_mw=57.345 period_ns=0.941 setup_slack_ns=0.010854 hold_slack_ns=0.004621 timed_endpoints=42968 exceptions=2 excepted_endpoints=0
    SIGNOFF FAIL jtx_lane (not signed off): 26 passed; failed: clocks; open: electrical; not applicable: frozen, antenna, rebuilt, levels, faults, record

Setup (+10.9 ps) and hold (+4.6 ps) are met in both modes at every corner, and
routing, DRC (84 windows drawn), LVS, the grid and IR pass on the ECO stage's
route. ``clocks`` fails only on its stale pending row: no clock pin is over the
slew limit any more, so the row is removed. ``electrical`` stays open with the
loads of two repair buffers (``u_text_packer._15010_/A``, 0.35 ns at FF; 18
pins at SS, 17 at TT, 44 at FF) that the round's new route made slower (see
the back-end record). The run wrote its figures to ``runs/signoff.csv``.

Lane-11: SIGNOFF PASS
---------------------

Lane-11 is lane-5's routed database through the ECO stage with the lane's
slew aim of 30% below the limit (``ECO_SLEW_MARGIN = 30``, commit
``6deb1a2``) and the final stage's hook with its clock-path hold swaps
(``runs/lane_back_end.rst``, ECO stage with a 30% slew aim and hold swaps on
the clock path).

The first whole run on it, with the final hook of commit ``2720b39`` (before
the hold swaps), 35 minutes at ``-j 10``, failed on two scan paths' hold and on
the electrical pending row that had nothing left under it:

::

    FAIL  electrical   13 of 14 items passed, 1101 s
    FAIL  slack        30 of 36 items passed, 1110 s
            fail hold/func/SS: -0.014397 ns (at least 0), u_text_scatter.slot_data[382]_reg/QN to u_token_asm.plan_arrays[2]_reg/SI; 2 of 21191 endpoints miss, by 0.02318 ns in all
            fail hold/func/TT: -0.016875 ns (at least 0), u_text_scatter.slot_data[382]_reg/QN to u_token_asm.plan_arrays[2]_reg/SI; 2 of 21191 endpoints miss, by 0.02401 ns in all
            fail hold/func/FF: -0.019576 ns (at least 0), u_text_scatter.slot_data[382]_reg/QN to u_token_asm.plan_arrays[2]_reg/SI; 2 of 21191 endpoints miss, by 0.02611 ns in all
    SIGNOFF FAIL jtx_lane (not signed off): 26 passed; failed: slack, electrical; not applicable: frozen, antenna, rebuilt, levels, faults, record

The row (lane-9's slew pins) was removed and the final stage run again with the
hold swaps. The whole run on that database (``signoff run
signoff/jtx_lane.toml -j 10 --record``, 36 minutes, beside the top's detailed
route and flat measurements), as the tool printed it:

::

    signoff 1.6d: jtx_lane (block, asap7); logs in /var/cache/froghopper/build/signoff/jtx_lane
    PASS  lock         2 of 2 items passed, 0 s
    N/A   frozen       the configuration freezes nothing
    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  size         2 of 2 items passed, 54 s
    PASS  design       14 of 14 items passed, 56 s
    PASS  structure    7 of 7 items passed, 63 s
            note: unread inputs that are listed: 106
    PASS  bench        13 of 13 items passed, 95 s
    N/A   antenna      the kit has no antenna rules
    PASS  coverage     3 of 3 items passed, 108 s
            note: 10 points in constant functions, or in code that constants switch off, are not counted
    PASS  crossings    2 of 2 items passed, 168 s
            note: mode shift only shifts scan chains, and was not searched
            note: an input that the SDC times against a clock is taken as synchronous unless a [[crossing]] names it
    PASS  equiv        6 of 6 items passed, 192 s
            note: compared only with scan_en = 0
            note: outputs not compared: scan_out[0], scan_out[1], scan_out[2], scan_out[3]
    PASS  gatesim      20 of 20 items passed, 466 s
    PASS  rtl          6 of 6 items passed, 491 s
            note: compared only with scan_en = 0
            note: outputs not compared: scan_out[0], scan_out[1], scan_out[2], scan_out[3]
    PASS  grid         7 of 7 items passed, 525 s
    PASS  macros       7 of 7 items passed, 542 s
    PASS  placement    4 of 4 items passed, 543 s
    PASS  lvs          7 of 7 items passed, 629 s
            note: black boxes with no layout, taken as their LEF pins: fakeram_256x128
            note: asap7 has no LVS deck: the GDS's metal and vias were traced to the cells' pins, and no device was extracted
    PASS  mutants      2 of 2 items passed, 741 s
            note: all: set aside by rule, without proof, and redrawn: 1, 10. Each changes only a RAM's idle pins, unused reads or order of words, or scan mode
            note: survivor 103 (control): rtl/jtx_lane_ingress.sv:251: u_ingress.slot_is_bytes stuck at 1
            note: survivor 104 (control): rtl/jtx_lane_ingress.sv:261: 'head_record.kind == KIND_BYTES' stuck at 1, in the logic of u_ingress.slot_is_bytes
    PASS  electrical   13 of 13 items passed, 867 s
            note: neither Liberty nor the SDC limits fanout
    PASS  parasitics   3 of 3 items passed, 870 s
    PASS  corners      11 of 11 items passed, 872 s
            note: one set of RC rules serves the slow and the fast corner
    PASS  slack        36 of 36 items passed, 873 s
            note: paths that touch fakeram_256x128 are estimates: the timing views are typical only
    PASS  power        3 of 3 items passed, 880 s
            note: activity comes from a run without cell delays, so glitch power is left out
            note: the power of fakeram_256x128 is only what Liberty and power.macro_mw state, if anything, so power and IR drop are estimates
    PASS  exceptions   3 of 3 items passed, 1579 s
    PASS  constrained  19 of 19 items passed, 1581 s
    PASS  clocks       10 of 10 items passed, 1581 s
    PASS  sdc          20 of 20 items passed, 1582 s
    PASS  ir           2 of 2 items passed, 1801 s
            note: static, with ideal supplies: VDD over its 26 pin shapes on M6; VSS over its 26 pin shapes on M6
    PASS  drc          3 of 3 items passed, 1842 s
            note: black boxes with no layout, taken as their LEF pins: fakeram_256x128
            note: the deck ran on 84 of the die's 420 windows; --seed draws others
            note: 30289 markers lie in 13 rules that stock blocks break too, and are not judged
    PASS  routing      6 of 6 items passed, 2150 s
            note: nets with a non-default rule were held to the LEF's spacing, not to that rule's
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        1 of 1 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       14 figures were written to runs/signoff.csv, not compared
    figures: bench_cycles=2293 bench_text_bytes_per_cycle=31.2 synth_cells=64958 die_area_um2=39877 core_area_um2=38071 cell_area_um2=10127 wire_length_um=5.4737e+05 power_mw=57.327 period_ns=0.941 setup_slack_ns=0.007981 hold_slack_ns=9.2e-05 timed_endpoints=42968 exceptions=2 excepted_endpoints=0
    SIGNOFF PASS jtx_lane: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Setup is +8.0 ps at SS in ``func`` (+149.4 ps at TT, +218.3 ps at FF) and hold
+1.8 ps at SS, +1.5 ps at TT and +0.1 ps at FF in both modes (from the run's
``timing/MODE/CORNER`` reports). The hold margin at FF is the path that the
final stage's swaps brought from -19.6 ps to +0.1 ps
(``u_text_scatter.slot_data[382]_reg`` to
``u_token_asm.plan_arrays[2]_reg/SI``); a later route or flat context that
moves that pair's clocks by a picosecond undoes it. The run wrote its figures
to ``runs/signoff.csv``. The scan shift simulation of the same final netlist
(``make scan-shift-lane``, run beside it) passed: ``CHAIN 0`` to ``CHAIN 3
PASS``, ``scan_shift: 10101 flops, 0 out of place, 0 missing, 0 on no chain``,
``SCAN SHIFT PASS``.

Lane-14: SIGNOFF PASS with each SRAM at 6 mW
--------------------------------------------

Lane-14 is lane-13's routed lane through the ECO round with the hook of
commit ``866c21c``, which splits the leaf clock net whose two register pins
failed lane-13's clock slew (``runs/lane_back_end.rst``, Lane-14). The
whole run, ``signoff run signoff/jtx_lane.toml -j 8 --record``, with each
SRAM counted at 6 mW (``power.macro_mw``), ran from 17:33 to 18:01 UTC
beside the top's placement and clock stage:

::

    PASS  electrical   13 of 13 items passed, 474 s
    PASS  slack        36 of 36 items passed, 480 s
    PASS  power        3 of 3 items passed, 548 s
    PASS  clocks       10 of 10 items passed, 948 s
    PASS  ir           2 of 2 items passed, 1104 s
            note: static, with ideal supplies: VDD over its 26 pin shapes on M6; VSS over its 26 pin shapes on M6
    PASS  drc          3 of 3 items passed, 1185 s
            note: the deck ran on 84 of the die's 420 windows; --seed draws others
    PASS  routing      6 of 6 items passed, 1198 s
    figures: bench_cycles=2293 bench_text_bytes_per_cycle=31.2 synth_cells=64958 die_area_um2=39877 core_area_um2=38071 cell_area_um2=10112 wire_length_um=5.4426e+05 power_mw=75.671 period_ns=0.941 setup_slack_ns=0.021627 hold_slack_ns=0.000588 timed_endpoints=42968 exceptions=2 excepted_endpoints=0
    SIGNOFF PASS jtx_lane: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

From the run's items:

- Setup +21.6 ps at SS in ``func`` (+156.6 ps at TT, +220.6 ps at FF).
- Hold +14.9 ps at SS, +7.8 ps at TT and +0.6 ps at FF, in both modes
  (``u_text_scatter.slot_data[397]_reg`` to
  ``u_token_asm.tok_data[317]_reg/SI`` at TT and FF).
- Clock slew 43.2 ps at TT against 60 (lane-13: 61.0 ps); port skew 24.7 ps
  at SS against 47.05.
- Power 75.67 mW on the workload at TT, with each SRAM at 6 mW.
- Static IR drop 0.53% on VDD (3.72 mV at ``clkbuf_2_3_0_clknet_port``) and
  0.45% on VSS (3.12 mV at ``clkbuf_leaf_46_clknet_port``), against the
  lane's 1% share.

The run wrote its figures to ``runs/signoff.csv``. The hold margin at FF is
0.6 ps. The lane's timing inside the top has been read flat only with
lane-11 (+0.1 ps inside each lane at FF, as alone), not yet with lane-14.
The scan shift simulation of lane-14's final netlist is in
``runs/lane_back_end.rst`` (Lane-14).

Lane-16: SIGNOFF PASS on a lane rebuilt from an empty build folder
------------------------------------------------------------------

Lane-16 is the lane rebuilt from its RTL in an empty build folder (run
lane-15's placement, tree and route), through the ECO round with the hook of
commit ``1b79b6a`` (``scan_en`` freed while the round repairs slew) and the
final stage of commit ``af013af`` (typical corner loaded; the capturing flop
and endpoints under the 2 ps floor in the hold swaps;
``runs/lane_back_end.rst``, Lane-15 and Lane-16). The whole run,
``signoff run signoff/jtx_lane.toml -j 10 --record``, with each SRAM counted
at 6 mW, ran from 03:06 to 03:23 UTC beside the top's global route:

::

    PASS  electrical   13 of 13 items passed, 401 s
    PASS  slack        36 of 36 items passed, 403 s
    PASS  clocks       10 of 10 items passed, 790 s
    PASS  ir           2 of 2 items passed, 802 s
            note: static, with ideal supplies: VDD over its 26 pin shapes on M6; VSS over its 26 pin shapes on M6
    PASS  drc          3 of 3 items passed, 882 s
            note: the deck ran on 84 of the die's 420 windows; --seed draws others
    PASS  routing      6 of 6 items passed, 997 s
    figures: bench_cycles=2293 bench_text_bytes_per_cycle=31.2 synth_cells=64958 die_area_um2=39877 core_area_um2=38071 cell_area_um2=10150 wire_length_um=5.3806e+05 power_mw=75.784 period_ns=0.941 setup_slack_ns=0.015416 hold_slack_ns=0.000336 timed_endpoints=42968 exceptions=2 excepted_endpoints=0
    SIGNOFF PASS jtx_lane: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

From the run's items:

- Setup +15.4 ps at SS in ``func`` (``u_text_packer.accept_pointer[2]_reg``
  to ``u_text_scatter.slot_data[158]_reg/D``), +139.1 ps at TT, +209.1 ps at
  FF.
- Hold +4.2 ps at SS, +0.75 ps at TT (``u_text_packer.g_queue[0].entry_block[6]_reg``
  to ``u_text_scatter.slot_data[372]_reg/SI``) and +0.34 ps at FF
  (``u_token_asm.arrays[6]_reg`` to ``u_text_scatter.slot_data[500]_reg/SI``),
  the same in ``shift``; all three are scan paths.
- Clock slew 51.3 ps at TT against 60; port skew 33.2 ps at SS against 47.05.
- Power 75.78 mW on the workload at TT, with each SRAM at 6 mW.
- Static IR drop 0.56% on VDD (3.9 mV at ``clkbuf_4_1_0_u_token_asm.body_clk``)
  and 0.49% on VSS (3.44 mV at ``hold9963``), against the lane's 1% share.

The run wrote its figures to ``runs/signoff.csv`` in place of lane-14's.
The hold margins at TT and FF are under 1 ps. The scan shift simulation of
lane-16's final netlist (``make scan-shift-lane SCAN_SHIFT_THREADS=2``, after
the run) passed: ``CHAIN 0`` to ``CHAIN 3 PASS``, ``scan_shift: 10101 flops,
0 out of place, 0 missing, 0 on no chain``, ``SCAN SHIFT PASS``. The top has
not been built
against lane-16's final views (top-b22 took its views before the last three
final-stage runs, which swapped flavors only).

Lane-17: electrical fails on three slew pins
--------------------------------------------

Lane-17 (``runs/lane_back_end.rst``, Lane-17) is the lane rebuilt from its
RTL with the flow of lane-16 on a new machine. The whole run, ``signoff run
signoff/jtx_lane.toml -j 5`` (own output folder, without ``--record``), ran
from 06:21 to 06:46 UTC beside the top's placement:

::

    FAIL  electrical   7 of 13 items passed, 448 s
            fail slew/func/SS: 3 pins over; worst hold10062/A 0.3761 ns (at most 0.32), hold5823/A 0.3449 ns (at most 0.32)
            fail slew/func/TT: 1 pins over; worst hold10062/A 0.3398 ns (at most 0.32)
            fail slew/func/FF: 1 pins over; worst hold10062/A 0.3214 ns (at most 0.32)
            (shift: the same figures)
    PASS  slack        36 of 36 items passed, 449 s
    PASS  clocks       10 of 10 items passed, 850 s
    PASS  ir           2 of 2 items passed, 1012 s
    PASS  routing      6 of 6 items passed, 1044 s
    PASS  gatesim      20 of 20 items passed, 1045 s
    PASS  mutants      2 of 2 items passed, 1458 s
    PASS  drc          3 of 3 items passed, 1496 s
            note: the deck ran on 84 of the die's 420 windows; --seed draws others
    FAIL  record       15 of 16 items passed, 0 s
            fail wire_length_um: 5.6046e+05, recorded as 5.3806e+05 (within 1.08e+04)
    figures: ... cell_area_um2=10227 wire_length_um=5.6046e+05 power_mw=76.548 period_ns=0.941 setup_slack_ns=0.008578 hold_slack_ns=0.003219 ...
    SIGNOFF FAIL jtx_lane (not signed off): 27 passed; failed: electrical, record; not applicable: frozen, antenna, rebuilt, levels, faults

Every other check passed: lock, size, design, structure, crossings, coverage,
equivalence, bench, LVS, grid, placement, RTL match, macros, parasitics,
corners, power, exceptions, constrained paths, SDC and goals. From the items:
setup +8.6 ps at SS (``rec_data[79]`` to ``u_ingress.in_record[79]_reg/D``),
hold +8.7 ps at SS, +8.4 ps at TT and +3.2 ps at FF (scan paths), port skew
32.3 ps at SS, clock slew 49.0 ps at TT, static IR drop 0.56% on VDD and
0.54% on VSS, power 76.55 mW. The record check compares with lane-16's
figures in ``runs/signoff.csv``, which are kept, as lane-16 is the lane's
signed-off run; lane-17's wire is 4.2% longer.

Lane-17 is not signed off. Lane-16's pass stands for its own database, which
was lost with the earlier machine's build folder; the flow does not rebuild it
(its placement does not repeat).

With the two rows in ``signoff/pending``, ``--only electrical,record -j 2``
(own output folder) read ``OPEN  electrical`` with the row quoted on each
slew item; its ``record`` check had no figures to compare in a partial run
(``ERROR ... the checks that ran gave no figure``), so the record row has
not been read by a whole run.
