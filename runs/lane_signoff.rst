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
