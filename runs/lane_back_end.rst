Lane: clock tree, routing and GDS
=================================

This is the first run of ``jtx_lane`` past placement, on the placed database of
commit ``d5d3ff6`` (the placement of run lane-1, +13.3 ps at the slow corner
with ideal clocks). The flow gained four stages after ``place``: ``cts``,
``global_route``, ``route`` and ``final``. From the tree on, repair and the
reports load the slow and the fast corner together, clocks are propagated, and
the SDC is read again once the tree exists, so that the port budgets count
from the tree's mean arrival. Detailed routing starts only from a global route
without overflow and with setup within 20 ps of closure.

Insertion below is the late arrival at a register or SRAM clock pin at the
slow corner, with the 5% late derate, less the source latency of 280 ps. It
counts from the lane's ``clk`` pin and includes the stage driven by the SDC's
port driver.

Clock tree
----------

The tree was built in trials on the placed database, each a tree alone at the
slow corner with wires estimated from placement. The first used the builder's
defaults with LVT buffers and M5 wire resistance, and came out far beyond the
240 ps planned inside the lane:

::

    Clock clk
     280.00  280.00 source latency
     639.93         network latency u_ingress.head_record[125]_reg/CLK
             945.90 network latency u_text_ring.g_bank[3].u_bank.u_macro/clk

Three things made it long. The clock gates (``ICGx1_ASAP7_75t_R``, 158 of them)
each drove a tree of their own, up to 2,604 registers under the escape
formatter's gate, four buffer levels deep. The SDC's ``BUFx2`` port driver
charged the wire from the north-edge pin to the root in the middle of the lane
(63 ps). And the builder padded the shallow branches with delay buffers to
match its own estimate of the deepest one, and overshot. A packer byte gate
sat behind nine of them:

::

    [INFO CTS-0033] Balancing latency for clock clk
    [INFO CTS-0036]  inserted 47 delay buffers
     1    3.8    9.7   17.2 1316.3 ^ delaybuf_67_clk/Y (BUFx12f_ASAP7_75t_SL)
     1    3.7    8.9   14.5 1330.8 ^ delaybuf_68_clk/Y (BUFx12f_ASAP7_75t_SL)
     ...
     1    2.1   15.0   16.4 1543.7 ^ u_text_packer.g_row[2].g_byte[26].u_byte_gate.u_icg/GCLK (ICGx2_ASAP7_75t_SL)

The SRAMs were a further problem. Joined after the tree to the nearest leaf of
the ungated register tree, four text banks shared one leaf 27 to 80 um away,
and were clocked 300 ps after the earliest register.

The committed tree (``flow/jtx_lane/cts.tcl``) therefore does the following:

* A ``BUFx12f`` SLVT root sits beside the ``clk`` pin, and the tree uses SLVT
  buffers only.
* Every clock gate becomes an ``ICGx2_ASAP7_75t_SL``, and a gate with more than
  250 registers is split into copies with the same enables, one for each strip
  of its registers from west to east (28 copies).
* Each SRAM is put behind a buffer beside its clock pin before the tree is built,
  so the buffer's input is a sink of the register tree and is balanced with it.
* The builder's padding is removed after the tree, and each branch (a clock gate,
  an SRAM buffer or the ungated registers) gets a chain of ``BUFx2`` SLVT cells
  ahead of it from the timer's arrivals.

=============================================  ========  ======  ======
Trial (tree alone, as reported by the timer)   Earliest  Latest  Spread
=============================================  ========  ======  ======
Builder defaults, LVT, SRAMs on a leaf         360 ps    666 ps  306 ps
SLVT buffers                                   317 ps    599 ps  283 ps
SLVT gates, SRAMs behind own buffers           289 ps    407 ps  118 ps
Same without the builder's padding             152 ps    395 ps  243 ps
Root at the pin, split gates, builder padding  254 ps    393 ps  139 ps
Root at the pin, split gates, own chains       261 ps    363 ps  102 ps
=============================================  ========  ======  ======

The ``cts`` stage then ran with both corners loaded:

::

    cts: 28 clock gate copies
    cts: 77 padding buffers removed, 1439 added ahead of 189 of 193 branches, latest register 643.0 ps
    clock: insertion clk: port arrival 280.0 ps, 10107 sinks, latest 402.1 ps
      (u_text_packer.g_row[3].g_byte[29].value[5]_reg/CLK), earliest 346.8 ps
      (u_fmt_escape.start_q[52]_reg/CLK), spread 55.3 ps, macro 378.1 ps, ... macro 382.7 ps

The spread fell to 55 ps, but the latest register is at 402 ps against the
240 ps of the plan. With the top's 280 ps, derated, that is about 700 ps from
the block's clock port, over the 595 ps limit. The chains only add delay, so
they cannot bring the latest branch in. What sets it is the depth of the tree
itself: four levels from the root to the clock gates, with a leaf stage of 74 ps
where one buffer drives a long wire to the ingress gates at the west end, then
the gate and two or three levels below it. The 1,439 chain buffers are also far
more than a balanced tree needs.

Repair after the tree
---------------------

Setup at the clock gates' enables failed first, since a gate is clocked before
the registers behind it (-128 ps at ``u_text_scatter.g_slot[1].u_slot_gate``),
and repair closed it (WNS -0.5 ps). Hold repair at both corners with a 10 ps
margin inserted 2,042 buffers and stopped short at the lane's inputs:

::

    [INFO RSZ-0046] Found 5580 endpoints with hold violations.
    [WARNING RSZ-0064] Unable to repair all hold checks within margin.
    [INFO RSZ-0032] Inserted 2042 hold buffers.

The 159 endpoints left were input ports into the ingress registers at the fast
corner (``rec_data[5]`` to ``u_ingress.in_record[5]_reg``, -45.3 ps). The input
delay counts from the register nearest the mean arrival (480.5 ps at the fast
corner), the ingress registers are clocked at 530 ps, and the minimum input
delay is -50 ps. Six ``BUFx2`` of 10 ps each were already on these paths.
Repair at global route, on routed parasitics, finished the job (788 buffers,
hold +5.0 ps). The ingress registers still stand about 50 ps after the mean
arrival, which matters for the port registers' skew in sign-off.

Global route
------------

The lane routes on M2 to M6 (M1 only for pins), the tree on M4 to M6, with the
platform's 25% capacity reduction on every layer. Global routing found no
overflow, and the lane is far from congested:

::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    M2              814320        252197           30.97%             0 /  0 /  0
    M3             1084405        288784           26.63%             0 /  0 /  0
    M4              834707        190297           22.80%             0 /  0 /  0
    M5              895742         87866            9.81%             0 /  0 /  0
    M6              648981        115856           17.85%             0 /  0 /  0
    Total          4278155        935000           21.86%             0 /  0 /  0

Routed parasitics took setup to -60 ps (187 endpoints, all in the decimal
formatter), and repair brought it back to +0.06 ps; after the last incremental
route the stage reports -3.4 ps, inside the 20 ps allowed for detailed routing.

Detailed route
--------------

Detailed routing runs on seven threads, with up to 64 iterations. Its first
pass took 44 minutes and left the usual count for a first pass:

::

    [INFO DRT-0195] Start 0th optimization iteration.
        Completing 100% with 15100 violations.
    [INFO DRT-0199]   Number of violations = 23310.

The second pass had brought the count to 16,871 at 30% when the kernel's
out-of-memory killer stopped the router, 80 minutes in, with 28 GB resident
while other jobs on the machine held the rest:

::

    Out of memory: Killed process 7062 (openroad.bin) total-vm:29052888kB, anon-rss:28226992kB

The router had already needed 26 GB at the end of the first pass, so routing
this lane needs about 30 GB to itself, more with more threads. No routed
database, GDS or routed views came out of this run. The global route database
is kept, and ``make lane-route`` starts again from it, since every earlier
stamp still holds.

Final stage, GDS and views
--------------------------

``final`` writes ``final.odb`` (after fill and ``global_connect``), a netlist
without taps and fill, and a DEF without routing obstructions. It then extracts
parasitics with the platform's rules and reports timing at both corners. The
GDS is streamed by KLayout from that DEF with the platform's technology file
and layer map, and with the kit's cell GDS for the three Vt flavours. The kit
has no GDS for ``fakeram_256x128``. The stock flow handles its ASAP7 fakerams
with ``GDS_ALLOW_EMPTY``, which leaves each such macro as an empty cell of its
name, and our flow does the same (the pattern is formed from the macros that
have no GDS in the kit). The stream log says so:

::

    [WARNING] LEF Cell 'fakeram_256x128' ignored. Matches GDS_ALLOW_EMPTY.
    [INFO] No orphan cells in the final layout

The stages after ``route`` were tried on the global-route database in a scratch
folder: ``final.tcl`` wrote its database, netlist and DEF and then stopped at
the extraction, as it must without detailed routes, and the GDS recipe streamed
that DEF with its vias. The hand-off views were written from ``place.odb``
(``VIEW_STAGE=place``, as CI does) in 2 minutes, and the abstract and the three
timing models came out byte for byte as before.

Detailed route, second attempt
------------------------------

The route was started again from the same global-route database at 12 threads,
alone on the machine but for lighter jobs. Its first pass gave the same count
as before, and the later passes brought it down slowly:

::

    [INFO DRT-0199]   Number of violations = 23310.
    [INFO DRT-0199]   Number of violations = 2874.
    [INFO DRT-0199]   Number of violations = 2064.
    Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5     V5
    EOL                  0    131      0     30      0     19      0      2      0
    Metal Spacing       18     47      0    415      0     45      0      3      0
    Short                0     83      1     84      1     28      0      0      0
    eolKeepOut           0    573      0     96      0     94      0      6      0

Each pass took 20 to 28 minutes at about 30 GB. End-of-line keep-outs on M2 and
spacing on M3 make up most of what is left, although global route used only
31% of M2 and 27% of M3, so they point at pin access in the dense rows rather
than at congestion. The fourth pass had reached 988 violations at 60% when
this attempt too was killed for lack of memory, with a CI trial and a top
placement running beside it:

::

    Out of memory: Killed process 16074 (openroad.bin) ... anon-rss:31513816kB

The lane therefore still has no routed database. A route of this lane needs
the machine to itself, and about three hours at 12 threads at this rate of
convergence.

Detailed route, third attempt (lane-4)
--------------------------------------

The third attempt had the machine to itself but for a top run of 3 threads
(at most 6 GB). From the same global-route database at 12 threads it gave the
same first pass, then converged, and reached no violations after 2 h 15 min
with a peak of 31 GB:

::

    [INFO DRT-0267] cpu time = 23:55:22, elapsed time = 02:15:13, memory = 27019.71 (MB), peak = 30969.70 (MB)
    route: 0 violations left by the router
    [INFO ANT-0002] Found 0 net violations.
    [INFO ANT-0001] Found 0 pin violations.
    [ERROR DPL-0050] No fillers found for SLVTN.

Filler placement then stopped: the stage gave only the first flavour's fillers
(LVT), and the cells that repair had made SLVT need SLVT fillers beside them.
The session ended with its error and the routed block was lost. The stage now
gives the fillers of every flavour (a trial on the global-route database placed
622,487 of them without a fault) and writes ``route_unfilled.odb`` ahead of fill.
The antenna figure above is from ``check_antennas``, for which the kit's
technology file states no rules, so it shows nothing either way.

Detailed route, fourth attempt (lane-5), and final stage
--------------------------------------------------------

With fillers of every flavour, the same route (same database, 12 threads, a top
run of 3 threads beside it) reached no violations after 2 h 1 min and finished:

::

    [INFO DRT-0199]   Number of violations = 23310.
    [INFO DRT-0199]   Number of violations = 2874.
    [INFO DRT-0199]   Number of violations = 2064.
    [INFO DRT-0199]   Number of violations = 67.
    [INFO DRT-0199]   Number of violations = 11.
    [INFO DRT-0199]   Number of violations = 11.
    [INFO DRT-0199]   Number of violations = 0.
    [INFO DRT-0267] cpu time = 21:30:31, elapsed time = 02:01:21, memory = 26669.23 (MB), peak = 30494.04 (MB)
    route: 0 violations left by the router
    [INFO DPL-0001] Placed 622487 filler instances.

The final stage extracted the routed lane with the platform's rules and timed
it at both corners, then streamed the GDS (3.5 minutes in all):

::

    final: 1439 nets renamed apart from instances
    metrics: stage final wns_ps -40.9 tns_ps -232.9 hold_ps -3.0 cells 702147 slvt_pct 2.0 cell_area_um2 27885 utilization_pct 95.7

The cell count, area, utilization and SLVT share of the final stage count the
fillers. The worst setup path runs from the packer's send block into the
scatter's slot data (``u_text_packer.send_block[0]_reg`` to
``u_text_scatter.slot_data[398]_reg``, -40.9 ps at the slow corner). The tree
itself came out slower and wider on extracted wires than on the M5 estimate
that built it:

::

     280.00  280.00 source latency
     464.98         network latency u_text_scatter.slot_data[180]_reg/CLK
             674.91 network latency u_text_packer.g_row[3].g_byte[29].value[0]_reg/CLK
             209.92 skew

(the source latency of 280 ps is the top's share, set in the lane's SDC). The
global-route estimate had read 347 to 417 ps. Which nets lost the time was not
looked into in this pass.

Repair after detailed routing (trial, not kept)
-----------------------------------------------

A trial stage on a copy of lane-5's routed database followed the usual ECO
round: extracted parasitics at each corner, fillers out, incremental global
route, ``repair_design`` and setup and hold repair, legalisation with the
unchanged cells locked, the touched nets' wires destroyed, then
``detailed_route``. Before repair it read the same figures as sign-off (WNS
-40.9 ps at SS, hold -3.0 ps at FF, 57 pins over 0.32 ns, 72.7 ps at
``u_lane_egress.fresh_pair_reg/CLK`` at TT). Repair changed few cells: 14
resized (13 threshold swaps), 4 slew buffers on 8 nets, 24 hold buffers and
one clock buffer ahead of ``fresh_pair_reg``, 84 cells legalised (largest move
5.1 um), 98 nets left to route. The resizer's own estimate then read +8.0 ps
setup and +5.1 ps hold.

The detailed route did not stay incremental. Pin access covered every
instance (17 minutes at 4 threads), track assignment handled 318,330 vertical
wires, as many as the full route's 318,137, and the first pass climbed past
16 GB within two minutes, on course for the full route's 2 hours and 30 GB.
It was stopped there, so none of the four misses was closed, and the stage
was not added to the flow. Two weaknesses showed before the stop: eight slew
misses (the ``scan_en`` fanout to the escape unit's clock gates and three old
hold buffers) were not taken by ``repair_design``, and a new hold buffer on
the ``text_ready`` input path left that path -6 ps at SS. Since the lane is
rebuilt from the tree anyway, the next lane run moves these fixes upstream:
setup margin at global route for the 37 ps that routing costs, a slew margin,
and the clock pin's load in the tree.

Closing margins at the tree and global route (trial lane-6, not kept)
---------------------------------------------------------------------

To move the repair after routing upstream, a trial reran the lane from the tree
on lane-5's placed database (8 threads, a second checkout and build folder, so
that the sign-off runs reading lane-5 were not disturbed) with three settings:
a setup margin of 40 ps at the tree and at global route, for the 37 ps that
routing cost lane-5's worst path; a hold margin of 20 ps, for the few ps that
sign-off and flat timing read worse than the flow; and ``repair_design
-slew_margin 20 -cap_margin 20`` at global route, for the slew misses after
routing. The stage lines (``metrics:``) of the flow's log, against lane-5's:

::

    lane-5  cts           wns_ps -0.5  tns_ps -0.5      hold_ps -37.2  cells 77519  cell_area_um2 9907   utilization_pct 48.5
    lane-6  cts           wns_ps 11.7  tns_ps 0.0       hold_ps -87.2  cells 81268  cell_area_um2 10182  utilization_pct 49.2
    lane-5  global_route  wns_ps -3.4  tns_ps -5.3      hold_ps 5.0    cells 79660  cell_area_um2 10071  utilization_pct 49.0
    lane-6  global_route  wns_ps -56.9 tns_ps -1232.4   hold_ps 13.5   cells 88856  cell_area_um2 10754  utilization_pct 50.8

At global route the slew margin found 81 slew and 4 capacitance violations
(lane-5: 38 and 2) and inserted 167 buffers. Setup repair then reached its
margin (+40.1 ps) with 191 buffers and 754 resized cells, 687 of them swapped
to a faster threshold voltage (lane-5: 221). Those swaps shortened the short
paths too: hold repair found 3,538 endpoints under its margin (lane-5: 956),
worst -95.1 ps at ``reset_stages[0]_reg/D``, and ran more than an hour on its
first iteration before it inserted 354 hold buffers and stopped at +13.9 ps
(RSZ-0064). Legalising them moved cells enough (HPWL +5%) that setup fell to
-56.9 ps, below the detailed route's floor of -20 ps, so the stage stopped
there as it should. The trial ends with 11.5% more cells than lane-5 at the same point (6.8%
more cell area, 1.8 points of utilization; the repairs' own counts add up to
712 buffers, and where the rest came from was not looked into) and further
from closure.

It is not kept. The margins turn setup repair into threshold swaps whose hold
cost the same stage cannot absorb. What it shows for the next lane run: the
setup margin belongs to the tree's stage alone (where hold repair still
follows with the tree in place), global route repairs with the smaller margin
it had, and the slew margin is cheap (167 buffers) and stays a candidate.

ECO stage on the routed lane (lane-7)
-------------------------------------

With the margins upstream ruled out by lane-6, the flow gained an ``eco``
stage between ``route`` and ``final`` (``flow/lib/eco.tcl``), run on lane-5's
routed database at 12 threads (commit ``5f8dc82``). A round renames the nets
that share a name with an instance (1,439 here; the SPEF reader would drop
their parasitics, which hid the lane's clock delay chains from a first try of
the stage, ``STA-1652``), extracts the routed block, reads the extraction at
the slow and fast corners, takes the fillers out, and then repairs:
``repair_design`` with a 10% slew and capacitance margin, setup repair with a
10 ps margin, hold repair with the flow's 10 ps, and a larger driver for any
clock net with a register clock pin over 65 ps at the slow corner. Only new
and resized cells are legalised, the others locked. Its first lines:

::

    eco: 1439 nets renamed apart from instances
    eco round 1 before: setup -40.9 ps, hold -3.0 ps, 57 slew and 0 capacitance misses
    eco: clock driver clkbuf_1_1__f_clknet_port_regs BUFx12f_ASAP7_75t_SL -> BUFx16f_ASAP7_75t_SL (sink slew 78.0 ps)
    eco round 1: 599 cells new or resized (1 clock drivers), 4 moved by legalization, 80206 nets rerouted

The extraction reads what sign-off read on lane-5 (WNS -40.9 ps, hold
-3.0 ps, 57 slew pins). Repair put 4 buffers on 8 nets for slew, resized 24
cells for setup (21 threshold swaps, 3 larger) with one load-splitting buffer
(resizer estimate +10.8 ps), inserted 571 hold buffers (+10.0 ps on its
estimate, with no parasitics for the new nets, ``EST-0027``), and gave the
port registers' clock buffer one size more: the 78.0 ps pin is
``u_lane_egress.fresh_pair_reg/CLK``'s net, which sign-off read at 72.7 ps
against 60 at TT.

The first try routed only the 582 touched nets, keeping the other wires. The
router passed over the whole lane all the same (pin access of every instance,
702,226 guides, 34 GB at 8 and then 12 threads, a first iteration slower than
the full route's) and stopped 50 minutes in with a segmentation fault after
``checkConnectivity break, net rec_data[101]``, a port net that repair had not
touched, with thousands of ``Error2: bp.y() >= ep.y()`` lines before it. So
the stage now takes every signal wire off (``ECO_REROUTE = all``) and routes
the lane afresh from the global routes, which the incremental global route has
brought up to date for the touched nets. A round therefore costs a detailed
route.

The second try routed the lane afresh in 1 hour 44 minutes at 12 threads
(23,511 violations after the first iteration, 3,055, 2,027, 50, 8, 8, then 0
after the seventh), with 0 violations left, at a peak of 34 GB. The stage's closing
lines:

::

    eco round 1: 0 violations left by the router
    eco after 1 rounds: setup 5.4 ps, hold 5.7 ps, 6 slew and 0 capacitance misses
    metrics: stage eco wns_ps 5.4 tns_ps 0.0 hold_ps 5.7 cells 701286 slvt_pct 2.0 cell_area_um2 27885 utilization_pct 95.7

Those figures are too good by 8.8 ps. The final stage, a fresh session on an
extraction of the same database (the SPEF files differ in their date line
only), read WNS -3.4 ps at ``u_lane_egress.g_hold[2].u_slot_gate.u_icg_1``'s
enable (from the ``text_ready`` input through a new hold buffer). Why the ECO
session read better was not traced; a likely cause is the resizer's own
estimates on the nets it had touched outliving the SPEF read after routing.
The final stage is the stage to believe.

The six slew misses left are the ones repair did not take: the escape unit's
four clock gates' ``SE`` pins at the far end of the ``scan_en`` fanout (58
loads on one ``BUFx24``, 345 ps), and the inputs of two hold buffers behind
long wires from scatter flops (328 and 330 ps). Neither a second round nor
the incremental route was affordable, so the lane's final stage gained a hook
(``flow/jtx_lane/final.tcl``) that makes threshold swaps only, which keep each
cell's outline and pins and move no wire: the driver of each pin over the
limit goes to SLVT, and then every combinational cell on the data path of an
endpoint under 5 ps of setup slack, pass by pass. ``repair_timing``'s own
threshold swaps could not serve: in that session they crashed (segmentation
fault in the global router's callback on ``swapMaster``). The hook's lines and
the final stage's:

::

    final: before swaps: setup -3.4 ps, hold 5.7 ps, 6 slew misses
    final: slew 344.9 ps at u_fmt_escape.u_clock_gate.u_icg/SE: driver load_slew4816 BUFx24_ASAP7_75t_L -> BUFx24_ASAP7_75t_SL
    final: slew 328.4 ps at hold13141/A: driver u_text_scatter.slot_data\[330\]_reg SDFHx1_ASAP7_75t_L -> SDFHx1_ASAP7_75t_SL
    final: slew 329.8 ps at hold13228/A: driver u_text_scatter.slot_data\[334\]_reg SDFHx1_ASAP7_75t_L -> SDFHx1_ASAP7_75t_SL
    final: setup pass 1: 45 cells swapped, setup 8.6 ps
    metrics: stage final wns_ps 8.6 tns_ps 0.0 hold_ps 5.7 cells 701286 slvt_pct 2.0 cell_area_um2 27885 utilization_pct 95.7

Setup and hold are met on the flow's extraction at the slow and fast corners
(+8.6 ps, +5.7 ps). The two hold buffers' inputs are mended; the four clock
gates' ``SE`` pins are not (324.7 to 344.0 ps): an SLVT driver does not shorten
the wire. They need a second buffer on ``scan_en`` and so a route. Two of
the scatter's flops are now SLVT, which ``restrict_cells`` keeps repair from
choosing; nothing in the limits bars it. The clock tree's insertion and spread
did not change (``eco_clock.rpt`` against ``final_clock.rpt`` of lane-5:
latest 395.2 against 394.9 ps after the port's arrival).

The whole sign-off run on lane-7 (``runs/lane_signoff.rst``) met setup and hold
at every corner, but failed routing, DRC and LVS, which lane-5 had passed. Its
routing check said why: no wire of the database has a patch. The ECO stage
had extracted the routed lane for its closing report and only then saved it,
and extraction drops the router's patches from the database in memory (the
flow's ``final`` stage has always written its database first for that
reason). So the saved lane lacks the patches that give its vias their
enclosure and its short wires their area. The stage now saves the database of
its last round, written before any extraction, and the lane's final hook reads
the stage's SPEF instead of extracting again. That fix is committed; its round
has not been run, since it needs the stage again (about 2 hours) and a
sign-off run.

Its other paths were run in a scratch folder on lane-5's routed database
(``ECO_ROUNDS`` = 0, then the final stage with the committed hook, 4
threads). The stage saved the loaded lane ahead of its extraction (257.5 MB,
as the routed database) and wrote the SPEF that the hook read. The hook's
swaps alone then took lane-5 from -40.9 to +9.2 ps of setup, with no wire
moved:

::

    final: before swaps: setup -40.9 ps, hold -3.0 ps, 57 slew misses
    final: setup pass 1: 123 cells swapped, setup 2.0 ps
    final: setup pass 2: 8 cells swapped, setup 9.2 ps
    final: 5 drivers swapped for slew, 131 cells for setup
    metrics: stage final wns_ps 9.2 tns_ps 0.0 hold_ps -3.0 cells 702147 slvt_pct 2.0 cell_area_um2 27885 utilization_pct 95.7

Hold (-3.0 ps at FF) and 47 slew pins stay, as swaps cannot add delay or
buffers. That database was not signed off and is not kept.

ECO round with the lane's own edits (lane-9)
--------------------------------------------

Lane-8's flow extraction and lane-7's sign-off run left two misses that repair
does not reach: the ``SE`` pins of the escape unit's western clock gates at the
end of a 140 um ``scan_en`` wire (up to 0.345 ns against 0.32; the function SDC
holds ``scan_en`` at 0, so ``repair_design`` takes the net for a constant), and
``u_lane_egress.fresh_pair_reg``'s clock pin, which hangs 76 um from its driver
on a first-level net of the register tree (71.5 ps against 60 at TT). The
lane's ECO hook (``flow/jtx_lane/eco.tcl``, commit ``91d4763``) puts a
``BUFx8`` ahead of the seven gates west of x = 80 um and a ``BUFx4f`` (SLVT)
half way along the register's clock wire, ahead of the round's repair:

::

    eco hook: scan_en of 7 escape clock gates behind eco_scan_en_escape at (73.52, 91.24)
    eco hook: u_lane_egress.fresh_pair_reg/CLK behind eco_clock_fresh_pair on clknet_1_1__leaf_clknet_port_regs, driven by clkbuf_1_1__f_clknet_port_regs
    eco round 1: 602 cells new or resized (0 clock drivers), 4 moved by legalization, 80206 nets rerouted
    [INFO DRT-0267] cpu time = 17:25:45, elapsed time = 01:38:06, memory = 29590.23 (MB), peak = 33524.04 (MB)
    eco round 1: 0 violations left by the router
    eco after 1 rounds: setup 8.5 ps, hold 1.3 ps, 55 slew and 0 capacitance misses

The repair was lane-8's (4 buffers on 8 nets, 24 cells resized, 573 hold
buffers). The new route from scratch, however, left 55 pins over the slew
limit, where lane-8's had left 6: nearly all are loads of two repair buffers
in the packer and the token assembly (``place3768``, a ``BUFx10`` with 84
loads in a 16 um box, and ``place3962``, a ``BUFx6f`` with 72), whose new wires
came out longer. The round repairs before it routes, so nothing in it sees the
new wires.

The final stage's first try stopped with a segmentation fault in
``Properties::getProperty``: the hook's new hold guard asked for a pin's hold
slack, which updates the timing and frees the paths that
``find_timing_paths`` had returned. The hook now gathers each pass's cells by
pin before any slack query (commit ``2720b39``), and it also slows the buffers
on paths within 8 ps of hold by one flavor where 40 ps of setup remain, since
flat timing reads hold inside a lane 4 to 6 ps worse than the lane alone:

::

    final: before swaps: setup -1.8 ps, hold 1.3 ps, 55 slew misses
    final: setup pass 1: 155 cells swapped, setup 17.1 ps
    final: hold pass 1: 25 buffers slowed, hold 4.6 ps, setup 17.1 ps
    final: 3 drivers swapped for slew, 155 cells for setup (0 left for hold), 25 buffers for hold
    final: after swaps: setup 17.1 ps, hold 4.6 ps, 44 slew misses

The whole sign-off run on lane-9 (``runs/lane_signoff.rst``) met setup (+10.9
ps) and hold (+4.6 ps) in both modes at every corner; the clock pin and the
escape gates' ``SE`` pins are mended, but 17 to 44 pins of the two repair
buffers' nets are over the slew limit. A second full round would route every
net again and could move the problem elsewhere, so the flow gained a patch
stage instead (``flow/lib/patch.tcl``, next section).

``make scan-shift-lane`` on lane-9's final netlist (with the new ``scan_en``
buffer) passed: ``CHAIN 0`` to ``CHAIN 3 PASS`` (2,525, 2,525, 2,525 and
2,526 flops), ``scan_shift: 10101 flops, 0 out of place, 0 missing, 0 on no
chain``, ``SCAN SHIFT PASS``.

Patch stage on lane-9 (lane-10, not finished)
---------------------------------------------

The patch stage (``flow/lib/patch.tcl``, run with ``FINAL_FROM=patch``)
loads the ECO stage's database, which was saved before any extraction and so
keeps the router's patches, reads the ECO stage's SPEF of that same database
instead of extracting, repairs slew and capacitance only, and takes the wires
off the touched nets alone. On lane-9 its repair was small:

::

    patch before: setup -1.8 ps, hold 1.3 ps, 55 slew and 0 capacitance misses
    [INFO RSZ-0034] Found 8 slew violations.
    [INFO RSZ-0038] Inserted 3 buffers in 8 nets.
    patch: 3 cells new, resized or moved; 6 nets touched, 3 of them had wires

The detailed route, however, did not finish in three tries (12 threads):

- The first (05:17 UTC) stopped in its first iteration with ``[ERROR
  DRT-1231] Pin u_ingress.head_record\[110\]_reg/SE does not have access
  point``, on a scan-enable net that the repair had not touched. The stage now
  reads such pins from its log, takes their nets' wires off too and routes
  again, up to five times (commit ``8dd1ed3``).
- The second (05:37) freed that net and routed again, and was stopped by the
  kernel's out-of-memory killer in its second iteration (33 GB resident), when
  a CI trial ran beside it.
- The third (06:31) freed the same net; the router then passed over the whole
  lane as in a full route, with 860 violations after its first iteration and
  707 after its second, for six touched nets and one freed. In the third
  iteration it stopped on a second untouched pin (``DRT-1231`` at
  ``u_fmt_decimal.digits_q\[333\]_reg/D``); the stage freed that net too and
  started the route over from its first iteration. That attempt was stopped by
  hand at 07:46 UTC, as it could not end in time for a sign-off run in this
  session.

So with the other wires kept, this router treats the kept wires as its own
first pass, repairs hundreds of conflicts among them, and stops on every pin
whose access they block; each stop costs a new route from the start. The next
try should find the blocked pins before routing, or free the wires around
the touched cells, rather than learn them one stop at a time. The lane's
last complete database stays lane-9's, and the lane's configuration keeps the
final stage on the ECO stage's database (``FINAL_FROM = eco``), so that
``make`` rebuilds lane-9; ``FINAL_FROM=patch`` on make's command line runs the
patch stage.

ECO stage with a 30% slew aim and hold swaps on the clock path (lane-11)
------------------------------------------------------------------------

Lane-9's slew misses sat on the loads of two repair buffers whose wires the
ECO stage's route from scratch had lengthened. On lane-5's route (the ECO
stage's input, read with its first extraction) ``net3768`` had pins between 240
and 288 ps, under the flow's aim of 10% below the 320 ps limit, and 350 ps
after lane-9's new route, so the route moved that net's slew by 22% or more.
The lane's configuration now sets ``ECO_SLEW_MARGIN = 30``: the ECO stage
repairs down to 224 ps. On lane-5's route 44 nets had a pin over 240 ps and 8
over 288 ps.

Run lane-11 (commit ``6deb1a2`` for the lane's settings; the ECO stage's hook
of ``91d4763``) took lane-5's routed database through one ECO round at 12
threads, beside top probes and the top's first stages:

::

    eco round 1 before: setup -40.9 ps, hold -3.0 ps, 57 slew and 0 capacitance misses
    [INFO RSZ-0038] Inserted 77 buffers in 83 nets.
    [INFO RSZ-0032] Inserted 581 hold buffers.
    eco round 1: 685 cells new or resized (0 clock drivers), 6 moved by legalization, 80206 nets rerouted
    [INFO DRT-0267] cpu time = 18:12:06, elapsed time = 01:43:24, memory = 30291.58 (MB), peak = 33795.40 (MB)
    eco round 1: 0 violations left by the router
    eco after 1 rounds: setup 8.1 ps, hold -19.6 ps, 2 slew and 0 capacitance misses

The router went from 15,523 violations after its first iteration to none
after its sixth. The slew misses were gone but for two hold buffers' inputs
(326.6 and 322.9 ps), whose drivers the final stage's slew pass took to SLVT.
The new route moved clock arrivals, though, and two scan paths from one flop's
``QN`` straight into the next flop's ``SI`` missed hold:
``u_text_scatter.slot_data[382]_reg`` to ``u_token_asm.plan_arrays[2]_reg``
(-19.6 ps at FF; the capturing flop's clock came 36 ps after the launching
one's) and ``slot_data[510]_reg`` to ``u_text_packer.accept_pointer[14]_reg``
(-8.8 ps at SS). A path with no buffer has nothing for the final stage's hold
pass to slow.

The first final stage (the hook of commit ``2720b39``) left setup +15.0 ps,
hold -19.6 ps and no slew miss, and a whole ``signoff`` run on it
(``-j 10 --record``, 35 minutes) gave ``SIGNOFF FAIL jtx_lane (not signed
off): 26 passed; failed: slack, electrical``: routing, DRC, LVS, IR, clocks and
the rest passed; ``electrical`` failed only because its pending row (lane-9's
slew pins) had nothing left under it, and ``slack`` failed on the two paths
above in both modes (``hold/func/FF: -0.019576 ns``, ``hold/func/SS:
-0.014397 ns``, 2 of 21,191 endpoints), with setup +8.2 ps. The lane's scan
shift simulation on this netlist passed (``SCAN SHIFT PASS``, 10,101 flops).

The final hook (``flow/jtx_lane/final.tcl``) now has a last hold pass that
swaps no data-path cell: for each endpoint still under zero, the launching
flop and then the clock cells above it go one flavor slower, and then the
clock cells above the capturing flop go to SLVT, one swap at a time, each kept
only where the endpoint gains, setup WNS does not fall below the smaller of its
value before and 15 ps, no other endpoint comes to miss hold and the hold TNS
falls; it aims at 2 ps. The pass was run first in a probe session on the
first final database (same extraction), where swaps that put
``slot_data[379]`` and ``[377]`` under zero were refused, then in the final
stage:

::

    final: hold at u_token_asm.plan_arrays[2]_reg/SI -19.6 -> -11.5 ps: u_text_scatter.slot_data\[382\]_reg SDFHx1_ASAP7_75t_L -> SDFHx1_ASAP7_75t_R
    final: hold at u_token_asm.plan_arrays[2]_reg/SI -11.5 -> -10.0 ps: clkbuf_4_13__f_u_text_scatter.g_slot\[1\].u_slot_gate.gclk BUFx12f_ASAP7_75t_SL -> BUFx12f_ASAP7_75t_L
    final: hold at u_token_asm.plan_arrays[2]_reg/SI -10.0 -> -7.1 ps: clkbuf_4_13__f_u_text_scatter.g_slot\[1\].u_slot_gate.gclk BUFx12f_ASAP7_75t_L -> BUFx12f_ASAP7_75t_R
    final: hold at u_token_asm.plan_arrays[2]_reg/SI -7.1 -> -5.9 ps: clkbuf_2_3_0_u_text_scatter.g_slot\[1\].u_slot_gate.gclk BUFx24_ASAP7_75t_SL -> BUFx24_ASAP7_75t_L
    final: hold at u_token_asm.plan_arrays[2]_reg/SI -5.9 -> -2.8 ps: clkbuf_2_3_0_u_text_scatter.g_slot\[1\].u_slot_gate.gclk BUFx24_ASAP7_75t_L -> BUFx24_ASAP7_75t_R
    final: hold at u_token_asm.plan_arrays[2]_reg/SI -2.8 -> -1.4 ps: clkbuf_0_u_text_scatter.g_slot\[1\].u_slot_gate.gclk BUFx12f_ASAP7_75t_SL -> BUFx12f_ASAP7_75t_L
    final: hold at u_token_asm.plan_arrays[2]_reg/SI -1.4 -> 0.1 ps: u_text_scatter.g_slot\[1\].u_slot_gate.u_icg ICGx2_ASAP7_75t_SL -> ICGx2_ASAP7_75t_L
    final: 7 clock-path cells swapped for hold
    final: after swaps: setup 15.0 ps, hold 0.1 ps, 0 slew misses

The gate's swap also delayed ``slot_data[510]``, which shares it, so the
second path needed no swap of its own. The 2 ps aim was not reached: the
next swap on the path was refused. These swaps leave clock buffers and one
gate in RVT and LVT inside the lane's tree.

While the ECO stage ran, a change to ``flow/lib/scan.tcl`` (the top's scan
segments; the lane's chains are stitched by ``scan_chains_flat``, which did
not change) made the lane's floorplan and global placement stamps stale, and
the first ``make final`` began to rebuild the lane from its floorplan. It was
stopped in global placement. The floorplan it wrote was the same as before
(the power grid stage, which hashes it, did not rerun), and the global
placement database was marked current by hand, since its inputs differ from
the ones that built it only in a procedure the lane does not call. A build
from a clean checkout rebuilds every stage.

Clock tree probe for the next pass
----------------------------------

Reading lane-8's extraction (``eco.odb`` with the stage's SPEF, slow corner)
corrects a figure above: the lane's registers see the edge 319 to 395 ps after
the lane's ``clk`` pin (the final stage's own report, ``clock: insertion clk:
port arrival 280.0 ps ... latest 395.2 ps ... earliest 319.2 ps``). The 464.98
and 674.91 ps that ``report_clock_skew`` printed on lane-5 are arrivals that
include the SDC's 280 ps source latency (lane-8's arrival at the same latest
register, ``u_text_packer.g_row[3].g_byte[29].value[0]_reg/CLK``, is 675.2 ps
with it and 395.2 ps without), not latencies from the pin. What the lane-5
report paired for its 209.9 ps of skew was not examined further. The tree is
still 155 ps over the 240 ps planned.

Where the 395 ps go, on the latest register's clock path (lane-8, SS,
extracted): the pin's buffer and the builder's root take 50 ps, two trunk levels
65 ps, and a leaf that drives the clock gates over long wires 70 to 95 ps, so the
gates see the edge about 200 ps after the pin; the gate and the two or three
buffer levels below it take 70 to 110 ps; the balancing chains (up to 13
``BUFx2``, about 16 ps each) bring every other branch up to the latest.

``make -f flow/flow.mk lane-probe-tree`` (``scripts/lane_tree_probe.tcl``)
builds the lane's tree on the placed database with other builder arguments
and reads the arrivals on the placement estimate at the slow corner before
any balancing, so its latest register is a floor for the lane's insertion.
Each run takes about a minute at 3 threads. The builder treats the clock
gates as macro sinks (``CTS-0029 Macro sinks will be clustered in groups of up
to 4 and with maximum cluster diameter of 168.0 um``), which is where the long
leaf wires come from:

======================================================  ====  =====  ======  =====  ======
Variant (sink clustering 30 registers, 60 um in each)   Gate  Gates  Median  Max    Trunk
                                                        regs         reg     reg    (gates)
======================================================  ====  =====  ======  =====  ======
Stage's arguments (macro clusters of 4, 168 um)          250   186   298.1   363.0  187.3
Sink clusters of 20 registers, 30 um                     250   186   299.0   363.0  187.3
Buffers every 50 um                                      250   186   303.5   370.2  189.9
Macro clusters of 10, 40 um                              250   186   270.9   311.7  176.7
Macro clusters of 16, 30 um                              250   186   266.6   304.6  179.1
Macro clusters of 2, 20 um                               250   186   310.7   350.3  212.2
Macro clusters of 10, 40 um, gates split at 80            80   256   268.0   298.4  192.2
Same with ICGx4 gates                                     80   256   268.5   293.6  192.2
Same with -balance_levels (ICGx2)                         80   256   268.0   298.4  192.2
Macro clusters of 20, 50 um, gates split at 80            80   256   260.8   297.1  178.5
Macro clusters of 10, 40 um, buffers every 30 um          80   256   271.2   303.5  188.5
======================================================  ====  =====  ======  =====  ======

(ps from the ``clk`` pin; "Trunk" is the median clock gate's arrival.) Larger
macro clusters and smaller gate copies take the natural latest register from
363 to about 297 ps; the other arguments change little. Below that the trunk to
the gates (about 180 ps over four buffer levels from the north-edge pin) and
the levels below each gate (70 to 100 ps) set the floor, so 240 ps needs a
trunk of its own (fewer, stronger levels to the gates, as the top's trunk to the
lanes is built) and gates that drive their registers through one level. These
are probes on the placement estimate only; no variant was taken to a route, and
the stage is unchanged. The first row and the row "Macro clusters of 10, 40
um, gates split at 80" ran through the make target; the others ran an earlier
copy of the same script by hand with the arguments shown, and gave the same
figures on those two rows.

Gates that drive their registers (lane probe)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The same probe gained ``PROBE_GATE_DRIVE=1``: after the builder, its buffers
and dummy loads below every gate come out and the gate's registers join its
output, so that the gate is the last cell ahead of its registers (the
variant of the top's tree in ``runs/top_back_end.rst``, "Clock gates that
drive their registers"). It also reads the clock slew at every register
clock pin, counted against 65 ps, the typical corner's 60 ps limit scaled to
the slow corner as the ECO stage takes it. On lane-5's placement, through
``make -f flow/flow.mk NUM_CORES=3 lane-probe-tree`` with the variables
shown (sink clustering 30 registers, 60 um in each; 00:10 to 00:35 UTC):

===============================================  ====  ====  =====  ======  =====  =======  =====  ====
Variant                                          Gate  Gate  Gates  Median  Max    Trunk    Slew   Pins
                                                 cell  regs         reg     reg    (gates)  max    > 65
===============================================  ====  ====  =====  ======  =====  =======  =====  ====
Stage's arguments (macro clusters of 4, 168 um)  x2    250   186    298.1   363.0  187.3    77.9   1
Macro clusters of 10, 40 um                      x2    250   186    270.9   311.7  176.7    77.9   1
Gates drive, macro clusters of 4, 168 um         x5    24    503    275.0   313.7  233.5    n/r    n/r
Gates drive, macro clusters of 10, 40 um         x5    24    503    263.1   312.3  220.1    n/r    n/r
Gates drive, macro clusters of 10, 40 um         x5    40    362    250.9   299.7  194.7    n/r    n/r
Gates drive, macro clusters of 20, 50 um         x5    12    871    251.4   284.1  218.2    77.9   4
Gates drive, macro clusters of 20, 50 um         x5    16    695    250.6   275.9  213.6    77.9   8
Gates drive, macro clusters of 20, 50 um         x5    24    503    239.9   281.8  191.5    163.1  193
Gates drive, macro clusters of 20, 50 um         x5    32    417    237.6   272.0  188.5    162.9  345
Gates drive, macro clusters of 30, 60 um         x5    16    695    246.1   278.0  204.9    77.9   8
Gates drive, macro clusters of 30, 60 um         x5    24    503    242.3   287.3  196.4    n/r    n/r
Gates drive, macro clusters of 40, 80 um         x5    16    695    242.2   265.7  201.3    77.9   8
Gates drive, macro clusters of 40, 80 um         x5    24    503    239.7   291.0  196.1    n/r    n/r
===============================================  ====  ====  =====  ======  =====  =======  =====  ====

(ps from the ``clk`` pin at the slow corner on the placement estimate, before
any balancing; gate cells are SLVT ``ICGx2`` or ``ICGx5``; "n/r": the run
came before the probe read slews.) With gates of 16 registers that drive them
directly and macro clusters of 40 within 80 um, the natural latest register
comes at 265.7 ps, against 363.0 ps for the stage's tree and 297.1 ps for the
best variant above; the clock slew stays within 65 ps but at 8 pins (the
worst, ``u_lane_egress.fresh_pair_reg``, is the pin that the lane's ECO hook
already mends, as in the stage's tree). Gates of 24 or 32 registers reach
272 to 282 ps but leave 193 to 345 pins over 65 ps, up to 163 ps, where a
gate's registers spread. The 240 ps planned is still 26 ps away on this
estimate; lane-8's extracted tree read 5% below its estimate. No variant was
taken to a route, and the lane's stage is unchanged.

Summary
-------

======================  ==========  ==========  ============  =================
Figure                  place       cts         global route  final (extracted)
======================  ==========  ==========  ============  =================
Worst setup slack (ps)  +13.3       -0.5        -3.4          -40.9
Setup TNS (ps)          0           -0.5        -5.3          -232.9
Worst hold slack (ps)   -39.9       -37.2       +5.0          -3.0
Corners                 slow        slow, fast  slow, fast    slow, fast
Clocks                  ideal       propagated  propagated    propagated
Cells                   64,305      77,519      79,660        702,147 with fill
Cell area (um2)         8,579       9,907       10,071        27,885 with fill
Utilization             45.0%       48.5%       49.0%         95.7% with fill
SLVT share              0.0%        3.9%        4.1%          2.0% of all
Insertion, latest (ps)  none        402         417           675
Insertion spread (ps)   none        55          58            210
Overflow, router DRC    not routed  not routed  0             0 DRC (router)
======================  ==========  ==========  ============  =================

Not checked
-----------

The lane is routed (lane-5) and streamed to GDS; the whole ``signoff`` run on
it is recorded in "Lane: first sign-off run". The extracted tree misses the
planned insertion (240 ps): the 465 to 675 ps first written here include the
SDC's 280 ps source latency (see "Clock tree probe for the next pass"); from
the lane's ``clk`` pin lane-8 reads 319 to 395 ps, against 347 to 417 ps on the
M5 estimate. The
ingress registers' place in that spread was not measured on the extracted
tree. A shallower tree above the clock gates (fewer levels from the root, the
west-end gates on a short branch) rather than more chains is still the fix,
and the extracted clock nets must be compared with the estimate that built
them. The routed picture (``doc/images/jtx_lane_route.png``) draws the cells of
the routed database by unit, not its wires.

Lane-12: the lane rebuilt from an empty build folder
----------------------------------------------------

This checkout's build folder started empty on a new machine, so the lane
was rebuilt from its RTL with the committed flow at 12 threads (``make -f
flow/flow.mk NUM_CORES=12 lane-final lane-views``, from 18:59 UTC). The
lane's RTL and flow are those of lane-11, and its sign-off now counts each
SRAM at 6 mW (``power.macro_mw``). The rebuild does not reproduce lane-5's
tree and route:

::

    metrics: stage place wns_ps 19.3 tns_ps 0.0 hold_ps -39.9 cells 64279 ...
    metrics: stage cts wns_ps -2.8 tns_ps -2.8 hold_ps -35.3 cells 76728 ...
    metrics: stage global_route wns_ps -4.0 tns_ps -6.9 hold_ps -40.0 cells 79518 ...

Both hold repairs stopped on ``RSZ-0064`` after 1,471 and 249 buffers (the
repair command's early stop after its first take-back), where lane-5's
global route had reached +5.0 ps. The first detailed route was stopped by
the out-of-memory killer 19 minutes into its first iteration, with four top
IR probes beside it. The second ran alone and ended with no violations
after seven iterations (23,342, 2,952, 2,074, 52, 7, 7, 0) in 2 hours 25
minutes, at a peak of 30.8 GB.

The ECO round's extraction read setup -26.5 ps, hold -15.1 ps and 23 slew
misses. Its repair put 102 buffers on 95 nets for slew, resized 22 cells
for setup (+10.9 ps on the resizer's estimate) and inserted 548 hold
buffers, and then the stage stopped:

::

    [INFO RSZ-0032] Inserted 548 hold buffers.
    Error: eco.tcl, 257 invalid command name "NULL"

The next step gives a larger driver to each clock driver whose sinks see
more than 65 ps of slew, and it looked the driver up by its timing-graph
name. Tree buffers named after nets in generate blocks carry escaped
brackets in that name (``clkbuf_4_5__f_u_lane_egress.g_hold\[0\].slot_clk_1``),
which ``findInst`` does not match. On the routed lane 2,522 of 10,107
clock-pin drivers are not found that way, and one of them was over the aim
this time. Lane-11's round met none. The stage now maps the cell through
the timing graph (``sta::sta_to_db_inst``, commit ``039fe96``), which finds
every one of them, and the stage was started again from the routed lane.
