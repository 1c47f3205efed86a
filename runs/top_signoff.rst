Top: first sign-off run
=======================

``signoff run signoff/jtx_top.toml -j 14 --record``, whole, on the routed top
of run top-b13 (flow at commit ``df98c3b``, RTL unchanged since ``fc2dffb``),
with the lane's views and GDS of run lane-5, in both modes at SS, TT and FF.
It started at 11:13 UTC beside the project's own flat measurements, and was
still running when this record was last committed. The lines that the tool had
printed by then:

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

Structure
---------

The 424 unread inputs are the reserved bits of the four ingress records (bits
135 to 133 and 255 to 153 of each), the same bits that the lane leaves unread.
They are now listed under ``[[allow]]`` with their reason, and a run of
``--only structure`` on the same layout passes:

::

    PASS  structure    7 of 7 items passed, 184 s
            note: unread inputs that are listed: 424

Equivalence against the synthesised netlist and the RTL
-------------------------------------------------------

Every difference is a lane ``scan_in`` pin. The scan chains are stitched by
placement after synthesis, so in the layout each lane's four ``scan_in`` pins
are driven by the end of its spine segment, while the synthesised netlist and
the RTL drive them as the RTL does. ``[[inserted]]`` takes ports only: a trial
entry with ``u_lane*/scan_in*`` stopped the check (``matches no port of the
final netlist``). These two items are therefore 'tool:' rows in
``signoff/pending``, with the top's scan shift simulation through every chain
as the project's own check beside them.

Gate-level simulation
---------------------

All 20 runs stop at time 0 on the lane's own assertion
(``rtl/jtx_text_packer.sv`` line 300, ``room <= 512``), in every drawn
starting state. A lane's ``rst_n`` comes from the spine's pipelined reset
tree (``lane_rst_n`` of ``u_reset``), whose flops start from the drawn state
and read 1 until the reset has passed through them, while the lane's
assertions are guarded by ``rst_n`` alone. On RTL those flops start unknown
and the assertions stay quiet, which is why the bench passes there. The fix
is a guard on the lane's assertions that waits for the first reset (an RTL
change). It was not made in this pass.

Flat timing on extracted parasitics
-----------------------------------

``make measure MEASURE_FROM=signoff`` reads both levels' netlists as the
sign-off runs exported them, the top's SPEF of this run and the lane's SPEF of
its own run once in each of the eight lanes, with propagated clocks through
both trees. Its first session, func mode at SS, had ended when this record was
committed (``build/measure/flat_func_SS.rpt``):

::

    setup WNS -167.1, TNS -5224.4, failing endpoints 249
    hold worst -183.4, TNS -66482.7, failing endpoints 3614

====================  ==================  ==================
From, to              Setup (ps), fails   Hold (ps), fails
====================  ==================  ==================
port to spine         -119.7, 11          -3.8, 12
spine to spine        -167.1, 110         -183.4, 3,602
spine to lanes        +54.5 (lane 2)      +102.0 (lane 5)
lanes to spine        +55.4 (lane 6)      +23.6 (lane 5)
inside each lane      -40.9, 16           +7.9
====================  ==================  ==================

Every path across a lane's edge meets setup and hold at SS in all eight
contexts. The misses are the spine's own (the clock gates in station 3, and
hold from the tree's imbalance) and the lane's own 16 endpoints in each copy.

The func FF session (``build/measure/flat_func_FF.rpt``) met setup everywhere
(WNS +110.9 ps) and missed hold at 6,895 endpoints: 6,805 in the spine (worst
-130.0 ps), 11 inside each lane (-3.0 ps, the lane's own miss), one from the
spine into lane 5 (-27.6 ps) and one from the spine to a port (-8.9 ps). The
shift sessions, the per-port report, the flat clock insertion and skew, the
clock slew and the level figures were still to come, and are not in this
record.

Not checked
-----------

- The checks that had not reported when this record was committed (among
  them crossings, routing, LVS, DRC, IR, parasitics, corners, slack, clocks
  and electrical) are not in it.
- ``--record`` writes the run's figures to ``runs/signoff.csv`` when the run
  ends. Those figures are not in this commit.
