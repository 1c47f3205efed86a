Top: back end
=============

These runs take the top from its first placement (record "Top: first
placements", run T6) towards a routed database. They used the lane views of
the time: the lane's placed abstract for floorplan and placement, and timing
views written from the lane's clock-tree database for the clock tree and
after. The figures are at the slow corner with 5% derates and 30 ps of setup
uncertainty, on placement parasitics unless a run says otherwise.

Runs
----

===  ======================================================  ========  ========  =========
Run  Change before the run                                   WNS (ps)  TNS (ns)  Hold (ps)
===  ======================================================  ========  ========  =========
B1   reset middle stage, broadcast valid copied per station  -16.6     -0.02     +10.4
B2   clock tree from the builder alone                       -170.5    -0.44     -132.3
B3   gated subtrees balanced by chains ahead of their roots  not run   -         -
B4   builder's tree, lanes balanced against the spine mean   -250.2    -0.51     -134.1
B5   lanes on a 0.432 um grid (pin access)                   failed    -         -
B6   reset middle region cut to 3 um of its channel          -19.8     -0.11     +9.8
B7   0.432 um grid, lane views from its global route         failed    -         -
B8   ten free rows along each lane row's edge                -15.4     -0.07     +10.5
B9   clock stage: spine chains, hold cap 50%                 -151.7    -20.3     -194.6
B10  pins within the spine (trial, not kept), clock stage    -227.8    -15.1     -114.0
B11  pins within the spine, free port columns, regions       -253.7    -5.46     -200.3
     taken out before the tree (clock stage)
B12  B11 with a 80 um spine (trial, not kept), clock stage   -185.4    -6.39     -158.4
B13  B11 with the chains trimmed after legalisation          -209.2    -4.04     -141.3
B14  gate copies of 40, leaves of their own, chains above    -106.6    -9.61     -112.0
     gates, M7 every 5.4 um, 2 um mesh, scan by column
     (clock stage)
===  ======================================================  ========  ========  =========

B2 and B4 are the clock-tree stage after setup and hold repair, which failed
on ``RSZ-0060`` (hold buffer limit), so they left no database. B3 was a trial
outside the stage.

B1: placement
-------------

In T6 the four worst paths ran from ``u_reset.east_port_stage_reg`` at the
west edge through 800 ps of repeated wire to each egress port's enable gate
and ``egress_tvalid_reg`` in one cycle:

::

    u_reset.east_port_stage_reg/QN -> u_egress1.egress_tvalid_reg/D   -10.8
    u_broadcast.launch_valid_reg/QN -> u_station3.g_broadcast.u_config_fifo.count[2]_reg/D   -4.8

The reset tree now registers its east branch once more in the channel between
the two middle columns (``east_middle_stage``, a region of its own), and the
east enable is taken from that stage and the east-edge stage. Every leaf stays
at depth four. Because the enable now falls one cycle later, egress may finish
a beat at the second and third edges at which ``rst_n`` is low, so the
shortest reset goes from two cycles to three. The broadcast's valid flop is
copied for each station, so that the wire to station 3 carries no other
load. After the change the reset and broadcast paths have slack, and the
worst endpoints are inside the east edge:

::

    u_egress0.u_fifo.read_select[1]_reg/QN -> u_egress0.egress_tdata[60]_reg/D   -16.6
    u_ingress3.launch_valid_reg/QN -> u_station3.u_record_fifo.count[2]_reg/D   -0.1

The first is a select net of 264 loads that repair buffered as a chain of 18
buffers. It is left to timing repair after the tree.

Power grid
----------

M7 straps (0.544 um on 10.8 um) cross the lanes and drop onto their M6 pins.
M8 and M9 carry no signals, so their 1.6 um straps were spread to one of each
net every 10.8 um, where the first grid had one every 21.6 um. The static drop
was analysed on the placed top with the kit's resistances (M8 and M9 at 0.4
ohm a square), 125 mW for each lane (its placed netlist at 10% input
activity, with six SRAMs at 6 mW) and 33 mW for the spine, 1.03 W in all.

==========================  ==================================  ========================
Bumps (pitch, pad)          Lane current enters                 Worst VDD drop
==========================  ==================================  ========================
50 um, 21.6 um              at the middle of each M6 pin        53.5 mV (7.6%)
50 um, 21.6 um, M7 on 5.4   at the middle of each M6 pin        41.9 mV (6.0%)
50 um, 21.6 um              along the M6 pins (10.8 um pieces)  18.0 mV (2.6%)
40 um, 21.6 um              along the M6 pins (10.8 um pieces)  13.4 mV (1.9%)
==========================  ==================================  ========================

The analyser hangs a block's whole current on one node at the middle of each
of its supply pins, so the first two rows measure that node, 140 um from the
nearest lane edge, rather than the grid. For the last two rows a run-time
copy of the lane's abstract had its supply pins cut into 10.8 um pieces,
which spreads each lane's current along its pins as its own grid does. With
40 um bumps the worst point is among the port buffers at the east edge of the
spine (1167.7, 152.0) and the mean drop is 1.4 mV. The grid keeps 40 um bumps
with 21.6 um pads, and ``signoff/jtx_top.toml`` names their feed points.

Clock tree
----------

The clk pin is on the north edge in the middle. A trunk of BUFx16f repeaters
(at most 150 um apart) runs from a BUFx24 beside the pin down the channel
between the two middle columns to the middle of the spine, halves to the
middle of each half of the die and halves again to a buffer between the clk
pins of each column's two lanes, so all eight lane pins see the same path.
The spine's registers and clock gates get the builder's tree, and a chain of
buffers beside the clk pin goes ahead of whichever side is early, so that the
spine's registers sit the lane's own insertion after the lanes' pins. The
lane's slow view from its clock-tree database gives 310.9 ps
(``min_clock_tree_path``) to 421.3 ps (``max_clock_tree_path``), and the
spine is matched to the middle of that range.

B2 built the spine's tree with the builder alone. Its registers came out 544
to 788 ps from the clk pin, the spread lying between the subtrees behind the
spine's clock gates and between the two ends of the spine:

::

    clock: insertion clk: port arrival 0.0 ps, 15352 sinks, latest 788.3 ps
      (u_station3.lane_rec_valid[1]_reg/CLK), earliest 544.2 ps
      (u_station1.lane_rec_valid[1]_reg/CLK), spread 244.0 ps

Setup repair stopped at -170.5 ps, and hold repair ran out of buffers after
13,904 of them (``RSZ-0060``), so the stage failed. Building the gated nets
through ``-clk_nets`` made the spread 395 ps.

B3 then delayed every gated subtree by buffers ahead of its root, as high in
the tree as its earliest register allowed, with the arrivals read in a
session of its own from a saved copy. 408 buffers brought the registers to
756 to 832 ps (1% to 99%: 793 to 828 ps). Two things went wrong on the way.
Arrivals read before the clocks are propagated leave the clock nets without
wire, which made a first attempt balance against the wrong figures (it added
7,870 buffers and the spread grew to 372 ps). And the chains were placed
stacked on their drivers, so legalisation moved them up to 40 um and the
spread came back:

::

    before legalisation   365.27 ... 832.46 latency (lanes included)
    after legalisation    658.19 ... 902.25 latency, 244.06 skew

The subtree balancing is therefore not in the committed script. It needs the
chains placed on legal sites next to their drivers, or a legalisation and a
second measurement before the stage goes on. B4 keeps the builder's tree and
balances only the lanes against the spine's mean:

::

    cts: 15344 registers from 543.8 to 798.0 ps, mean 666.0 ps, lane clk pins 459.0 ps
    cts: 9 delay stages ahead of the spine for 159.2 ps
    clock: insertion clk: ... latest 945.6 ps (u_station3.lane_rec_valid[1]_reg/CLK),
      earliest 415.4 ps (u_lane7/clk), spread 530.2 ps
    [INFO RSZ-0046] Found 14459 endpoints with hold violations.
    [INFO RSZ-0032] Inserted 13902 hold buffers.
    [ERROR RSZ-0060] Max buffer count reached.

The hold misses are the spine's own skew, mostly between neighbouring flops
of a scan chain (``SI`` pins), and setup stops on clock-gate enables. The
insertion target cannot be met as things stand either: the trunk brings the
lanes' pins to about 415 to 459 ps on this wire model, and the lane adds 311
to 421 ps inside, against 595 ps in all.

Pin access
----------

Without a clock-tree database the routing was tried on the placed top
(ideal clocks, the flow's layer adjustment of 0.25 on M2 to M7). It stopped
in pin access:

::

    [ERROR DRT-0073] No access point for u_lane0/clk (jtx_lane).
    ... u_lane1 to u_lane5 likewise

Nothing of the top lay within 0.4 um of those pins. Only the two lanes of
column 3 passed, and theirs is the only column whose x (879.12 um) is a
multiple of both the site width (0.054 um) and the M5 track pitch (0.048 um).
Elsewhere the lanes' M5 pins fall between the top's M5 tracks. Putting every
lane on a multiple of 0.432 um moves columns 0 to 2 by up to 0.2 um (channels
of 9.72 to 10.15 um). The M6 to M7 vias that pdngen
used to skip at a lane's edge (55 of ``PDN-0110``) are placed as well now.
On the new global placement, pin access passed the lanes' pins without a
``DRT-0073``. The placement stage itself (B5) then failed in legalisation on
one repair buffer:

::

    [INFO DPL-0035]  wire36599
    [ERROR DPL-0036] Detailed placement failed.

Because the top must place before it can route, the committed floorplan keeps
the lanes on the site grid (0.054 um) of run B1 until the legalisation failure
is understood. The 0.432 um grid is the known fix for pin access and goes in
with it.

B6
--

A placement of the committed RTL and floorplan (commit e1ad69c, the lane's placed
views, 4 threads) failed legalisation in the same way as B5 on the site grid,
with five wire repeaters left unplaced. The cause was the reset tree's middle
region, which spanned the whole 10 um channel between the two middle station
regions. Cells of no group are kept out of every region, so a repeater of a
wire crossing that channel had no legal site within reach. The middle region
now takes only the central 3 um of the channel:

::

    region middle: 1 cells, 0 um2 in x 582.9 to 585.9
    metrics: stage place wns_ps -19.8 tns_ps -107.3 hold_ps 9.8 cells 48220 slvt_pct 0.1

The worst paths are station 0's turn register into its credit counter (20
levels, -19.8 ps) and ingress 3's launch valid into station 3's FIFO count
(-7.9 ps). The constraint and log checks passed on this placement; the
floorplan check was stopped after 15 minutes without a verdict and was not
repeated.


B7 and B8: the 0.432 um grid again
----------------------------------

Both runs used timing views written from the lane's global-route database (the
lane's tree propagated, placement parasitics), 3 threads, in a build folder of
their own, with the lanes on the 0.432 um grid that pin access needs. B7 failed
legalisation on two wire repeaters:

::

    [INFO DPL-0035]  wire36606
    [INFO DPL-0035]  wire36619
    [ERROR DPL-0036] Detailed placement failed.

A session stopped at that point put them at (348.7, 132.7) and (337.7, 143.4)
um, 20 and 9 um inside lane 2, on a chain of repeaters along the spine whose
other two stages lay at y = 179.55 um. The legalizer moves a cell at most 27 um
(500 sites, 100 rows), and the nearest rows that belong to no region were the
repeater strip 47 um away and the channel 49 um away: the station regions took
every row next to the lanes. Ten rows (2.7 um) along each lane row's edge now
belong to no region. B8 placed:

::

    region station1: 6435 cells, 1019 um2 in x 299.4 to 579.1
    metrics: stage place wns_ps -15.4 tns_ps -68.1 hold_ps 10.5 cells 48269 slvt_pct 0.2

B9: clock tree with the spine balanced by chains
------------------------------------------------

On B8's placement the clock stage now takes out the builder's padding, reads the
registers' arrivals in a session of its own, and puts a chain of BUFx2 ahead of
each branch (a clock gate, or the builder's buffer ahead of the ungated
registers) and then ahead of each leaf driver, so that each group's latest
register comes within about one buffer of the latest in the spine. A group's
chain counts the chains already ahead of it, and takes no more than the least
that a group below it still needs. Its log (slow corner, tree as built, before
legalisation and repair):

::

    cts: lane insertion 311.0 to 421.3 ps from its slow view
    cts: 81 builder padding buffers removed
    cts: spine registers 343.6 to 715.3 ps; 753 padding buffers ahead of 79 of 81 branch groups
    cts: spine registers 477.7 to 771.3 ps; 2126 padding buffers ahead of 911 of 1218 leaf groups
    cts: 15344 registers from 594.1 to 847.5 ps, mean 777.5 ps, lane clk pins 457.1 ps
    cts: 3 delay stages ahead of the spine for 45.7 ps, lane registers 823.2 ps against spine registers 828.5 ps

The 1st to 99th percentile of the spine's registers then lay within 753 to 800
ps. The builder's own tree of the 287 ungated registers spread them over 220 ps
across the die once its padding was out, which is why the leaves are padded too.
A first version padded the leaves without counting the chains above them and
sent one reset register to 1,122 ps.

After legalisation, setup repair and hold repair (18,832 hold buffers, within a
cap raised to 50% of the instances) the stage saved its database:

::

    metrics: stage cts wns_ps -151.7 tns_ps -20298.1 hold_ps -194.6 cells 72573 slvt_pct 1.1 cell_area_um2 12477 utilization_pct 76.3
    346.38         network latency u_reset.east_middle_stage_reg/CLK
            958.37 network latency u_station2.record_credit_reg/CLK
             611.99 skew

Legalisation spread the chains that had been stacked at their group's location,
and the tree after it reads 346 to 958 ps: the balancing must be measured
after legalisation, not before. The worst setup paths are clock gates' enables
in station 3, launched by ingress 3 at the west edge through 600 ps of repeated
wire (``u_ingress3.launch_valid_reg`` to
``u_station3.u_record_fifo.g_entry[4].u_gate.u_icg/ENA``, -151.7 ps): leaf
chains hang below the gates, so a gate is clocked about 230 ps before its
registers. The hold repair added a quarter of the top's cells, nearly all on
scan-in pins, where the launching and capturing flops stand on different leaves.

B9: global route
----------------

Global routing started on 72,573 cells at 76% utilization of the spine. After
pin access (about 20 minutes at 3 threads) the first routing left overflow, and
the extra iterations took about 5 minutes each. The stage was stopped at the
sixth of its 100. A probe of the same database with two iterations and
``-allow_congestion`` gives the overflow's location (below).

The probe (two iterations, 3 threads, 34 minutes of routing) ended with
congestion:

::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    M2             3539746       1163600           32.87%             9 /  1 / 7422
    M3             4468903        753433           16.86%             2 /  8 / 8321
    M4             3418457        823730           24.10%             7 /  1 / 3337
    M5             3298242        363118           11.01%             2 /  7 / 3106
    M6             2116077        380339           17.97%             5 /  1 / 1383
    M7             2112359        126157            5.97%             0 /  5 / 1146
    Total         18953784       3610377           19.05%            25 / 23 / 24715

Sorting the report's overflow by where it lies:

=========================================  ==========
Place                                      Overflow
=========================================  ==========
Over a lane (capacity 0 below M7)          11,647
Station regions                            5,443
Repeater strip                             2,331
East edge region                           2,091
Free band along the lanes                  1,588
West edge region                           1,373
Channels and margins                       97
=========================================  ==========

Nearly all the overflow over lanes lies on nets of the top's ports: the pins
run 40 um beyond the spine on the west and east edges (``flow/jtx_top/floorplan.tcl``),
so their port buffers sit in the 9 um column between the die edge and a lane
(``input27704`` at x = 1.2 um, y = 113.4 um, its load 40 um north-east of it),
and the router takes the short way across the lane, where the lane's
abstract leaves no track below M7. The pins must stay within the spine's
height, which two layers at 48 and 64 nm pitch can hold. The rest lies in the
spine's regions at 76% utilization, a quarter of which is hold buffers.
The top was therefore not routed in detail, and has no GDS.

B10: pins within the spine (trial, not kept)
--------------------------------------------

With the west and east pins kept within the spine's height (0.54 um from its
edges) and nothing else changed, the top placed at WNS -16.5 ps, TNS -103 ps,
hold +10.8 ps, and its clock stage ended at WNS -227.8 ps and hold -114.0 ps
(``u_station0.text_valid_reg`` into ``u_egress0``'s clock gates, again a gate
clocked before its registers). The same two-iteration probe gave more overflow,
not less:

::

    Total         18953808       3545440           18.71%            24 / 24 / 28724

=========================================  ==========
Place                                      Overflow
=========================================  ==========
East edge region                           9,972
Station regions                            6,863
Repeater strip                             6,421
Over a lane (capacity 0 below M7)          2,812
Free band along the lanes                  1,271
West edge region                           1,140
=========================================  ==========

Over the lanes the overflow fell from 11,647 to 2,812, but the east edge
region, which holds the four egress FIFOs and now all 1,168 egress pins'
buffers within 70 um, took 9,972, and the spine's west 100 um another 4,400.
The committed floorplan keeps the pins of B9. The edge regions need more room
(a taller spine at the edges, or the egress FIFOs spread along the spine) before
the pins can move in.

B11 to B13: regions out of the way of new cells
-----------------------------------------------

A probe of B10's clock-tree database showed where the overflow of B9 and B10
came from. The legalizer keeps every cell of no group out of a region, and
every cell that the flow adds after floorplanning belongs to no group: the
port buffers, the tree's buffers, the balancing chains and the hold buffers.
Of B10's 18,308 hold buffers, 8,294 sat more than 10 um from the scan-in pin
that they serve (2,134 more than 20 um), pushed out of the station and edge
regions into the repeater strip and the free bands, and the port buffers of
the 1,168 egress pins were pushed out of the east region into the strip.

B11 changes four things at once, each from that probe or from B9 and B10:

- the clock stage takes the regions out before the tree
  (``flow/jtx_top/cts.tcl``), since they have done their work in placement;
- the edge regions stop 10.8 um short of the die's west and east edges, which
  leaves a column for the port buffers;
- the pins stay within the spine's height, as in B10;
- the regions are sized at 30% density (45% before) and global placement
  targets 40% (55% before).

The global route then needed two extra iterations and ended with no overflow
at all, in 1 min 32 s of routing (B9: 24,715 after two iterations):

::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    M2             3391562       1097949           32.37%             0 /  0 /  0
    M4             3287046        758674           23.08%             0 /  0 /  0
    M6             2029095        278488           13.72%             0 /  0 /  0
    Total         18234372       2790451           15.30%             0 /  0 /  0

B12, the same with an 80 um spine (die 1168.99 x 385.56 um), also ended with
no overflow (13.7% usage), and its clock stage read WNS -185.4 ps and hold
-158.4 ps. The spine stays at 70 um, the height that the 1,400 wires of its
busiest cut were planned for, since the extra 10 um bought no routing.

B11's setup repair on global-route parasitics then worked for 33 minutes on
1,622 failing endpoints without finishing its first pass, and was stopped.
The top's global route hook (``flow/jtx_top/global_route.tcl``) now gives that
repair the worst endpoint alone, and keeps any overflow after ten extra
iterations instead of stopping, since this first pass is routed in detail
whatever it leaves.

The tree after legalisation still spread from 363 to 955 ps at the slow
corner. Tracing the latest registers showed a leaf behind 27 ``BUFx2``
(``clock_pad_510_*``): stacked at one point and then legalised over 9 um of
rows, each hop's wire made the chain about 150 ps longer than its 15 ps a
buffer. B13 legalises the chains inside the clock stage, reads the arrivals
again, and shortens each late leaf chain (counted at 20 ps a buffer) or
lengthens an early leaf that drives registers only, in two rounds:

::

    cts: after legalisation, spine registers 632.1 to 935.7 ps (1% 774.0, median 794.8, 99% 842.1); 134 chain buffers removed, 9 added
    cts: after legalisation, spine registers 632.1 to 867.7 ps (1% 774.1, median 794.8, 99% 822.5); 13 chain buffers removed, 0 added
    metrics: stage cts wns_ps -209.2 tns_ps -4044.9 hold_ps -141.3 cells 73680 slvt_pct 1.0 cell_area_um2 12491 utilization_pct 76.3

Read the same way on each stage's saved database (slow corner, M5 wire
estimate), the spine's registers compare as follows:

=====  =============  ============  ===========  =============  ===========
Run    Earliest (ps)  1st per cent  Median (ps)  99th per cent  Latest (ps)
=====  =============  ============  ===========  =============  ===========
B11    639.0          780.5         803.3        855.1          954.9
B13    639.1          780.8         803.1        833.2          875.8
=====  =============  ============  ===========  =============  ===========

So 98% of them lie within 52 ps in B13, against 75 ps in B11, and the
latest came in by 79 ps. The earliest registers (632 ps, ``u_station1.turn_reg``
among them) hang on buffers that also feed other leaves, so no leaf chain can
lift them. Hold repair added 18,863 buffers and stopped at -132 ps
(``RSZ-0064``, ``u_egress1.skid_beat[254]_reg/SI``), and the worst setup paths
are still clock gates' enables in station 3 behind 600 ps of wire from the
west edge (``u_ingress3.launch_valid_reg`` to
``u_station3.u_record_fifo.g_entry[1].u_gate.u_icg/ENA``, -209.2 ps).

The hold misses come from the tree as well. Balanced at the slow corner, the
branches part again at the fast one, since the gated branches carry more wire,
which does not speed up there, and the ungated ones more buffers, which do. A
scan-in path in egress 1 (fast corner, B13's clock-tree database):

::

    392.79 ^ u_egress1.u_fifo.write_select[0]_reg/CLK   (ungated leaf, 4 BUFx2 pads)
    458.26 v u_egress1.skid_beat[254]_reg/SI            (after one hold buffer)
    545.18 ^ u_egress1.skid_beat[254]_reg/CLK           (behind u_skid_gate and 4 pads)
    -93.77   slack (VIOLATED)

At the slow corner both clock pins read about 800 ps. The balancing must weigh
both corners, for instance by building each branch from the same mix of wire
and buffers, before hold repair can close the spine.

B13's global route stage ended as B11's did in the setup repair, and its hold
repair on global-route parasitics had not finished its first pass over 12,571
endpoints after 24 minutes. On this first pass the top's hook leaves hold
repair to the clock stage, and B13's global route was run again so.

B13: detailed route
-------------------

The detailed route of B13 runs at 14 threads with the top's cap of 20
iterations (``flow/jtx_top/config.mk``), from the clean global route above and
whatever its setup (-301.2 ps). Pin access, including the lanes' ``clk`` pins
on the 0.432 um grid, passed without ``DRT-0073``. The iterations:

::

    [INFO DRT-0199]   Number of violations = 27091.
    [INFO DRT-0267] cpu time = 06:33:16, elapsed time = 00:34:16, memory = 13405.21 (MB), peak = 16902.83 (MB)
    [INFO DRT-0199]   Number of violations = 4465.
    [INFO DRT-0267] cpu time = 09:30:37, elapsed time = 00:53:38, memory = 14208.38 (MB), peak = 18038.20 (MB)
    [INFO DRT-0199]   Number of violations = 3235.
    [INFO DRT-0267] cpu time = 05:27:33, elapsed time = 00:34:24, memory = 13723.07 (MB), peak = 18038.20 (MB)
    [INFO DRT-0199]   Number of violations = 138.
    [INFO DRT-0199]   Number of violations = 1.
    [INFO DRT-0195] Start 6th stubborn tiles iteration.
    [INFO DRT-0199]   Number of violations = 0.
    [INFO DRT-0267] cpu time = 24:53:53, elapsed time = 02:30:38, memory = 13275.50 (MB), peak = 18038.20 (MB)
    route: 0 violations left by the router
    [INFO ANT-0002] Found 0 net violations.

The route ended with no violations after seven iterations, in 2 hours 31
minutes at 14 threads with an 18 GB peak (the second iteration ran beside a
CI trial). After the first iteration most violations were end-of-line
keep-outs, shorts and spacing on M2 to M4 (5,199 end-of-line keep-outs and
2,609 shorts on M2), and the third and fourth iterations cleared them.

B13: final stage and GDS
------------------------

The final stage placed the bump feed points (131 VDD and 130 VSS bumps, 524
and 520 feed points), ran the flow's own static IR estimate and extracted the
routed top, and KLayout streamed the GDS (495 MB, with the lanes' GDS and the
SRAMs as empty cells of their names). On extracted parasitics:

::

    metrics: stage final wns_ps -167.1 tns_ps -3428.1 hold_ps -183.4 cells 3381371 slvt_pct 1.8 cell_area_um2 108625 utilization_pct 98.3
    Percentage drop  : 7.02 %     (VDD)
    Percentage drop  : 7.16 %     (VSS)

The cell count and area include 3,307,602 fillers. Setup came out 134 ps
better than on global routes, and the worst paths are still the broadcast
and ingress launches into station 3's clock gates
(``u_broadcast.launch_valid[2]_reg`` to
``u_station3.g_broadcast.u_config_fifo.g_entry[0].u_gate.u_icg``, -167.1 ps).
Pins over the 320 ps slew limit remain in egress and station 3 (worst
``u_egress0._1142_/A``, 422.9 ps), since no repair ran after detailed routing.
The flow's IR estimate hangs each lane's 125 mW on one node at the middle of
each of its supply pins, as in the earlier record, so its 7% is that node's
drop and not the grid's; the sign-off run judges the drop.

B13: repair on the routed database (probes, not kept)
-----------------------------------------------------

Before the ECO stage was given rounds on the top, three probe sessions read
B13's final database with its own extraction (``final.spef``) and lane-5's
views, to see what a round on the routed top could mend. They were scratch
scripts outside the flow; their figures are at the slow corner unless named.

The spine's 15,344 register clock pins arrive between 585.1 and 833.9 ps
(5th per cent 724.7, median 775.1, 95th per cent 796.7 ps); the lanes'
``clk`` pins at 442.1 to 462.9 ps. Three leaf nets lie far below the
median: ``clknet_leaf_15_clk_regs`` (8 registers at 586.7 ps), ``net38294``
(2 at 609.2) and ``clknet_leaf_13_clk_regs`` (7 at 664.8). The first one's
buffer also feeds other clock cells, and the tree's leaf trimming gives such a
leaf no chain; the other two drivers were not traced.

At the slow corner 3,918 endpoints miss hold: 3,594 scan-in pins and 324 data
pins; 2,721 by less than 20 ps, 419 by more than 40. Setup misses at 118
endpoints: 98 data pins of station 3's record and config FIFO entries (worst
-68.1 ps, launched by ``u_ingress3.launch_record`` and
``u_broadcast.launch_config``) and 20 clock-gate enables (worst -167.1 ps).

A probe with the slow and fast corners loaded then did what a round would do
before routing:

- A chain of ``BUFx2`` ahead of the registers of each leaf net whose latest
  register is more than 60 ps before the median, one buffer for each 20 ps
  below it (9 groups, 3 to 9 buffers each). The worst hold went from -183.4
  to -114.6 ps. The new worst is at the fast corner, from
  ``u_station2.lane_rec_data[120]_reg`` (clock at 401.6 ps) to the scan-in of
  ``u_reset.g_column[2].column_stage3_reg`` (clock at 555.3 ps).
- ``repair_timing -hold`` with a margin of 10 ps found 11,800 endpoints,
  inserted 21,702 hold buffers and stopped at -99.2 ps (``RSZ-0064``), the
  remaining paths having no setup slack to give.
- ``repair_timing -setup`` with a margin of 10 ps found 432 endpoints and made
  no progress in its first passes (``RSZ-0075``, ``makeBufferedNet failed`` on
  the broadcast's repeated wire and the config FIFO's gate logic). It was
  stopped there to free memory for the lane's route.

So buffers do not close the top: its hold misses are clock skew between the
corners (the gated branches and the reset columns arrive 150 ps late at the
fast corner against the registers that feed them), and its setup misses are
the clock gates' early clock. Both are for the clock tree, and a round on the
routed top would cost a detailed route (about 2.5 hours) besides. The top's
ECO stage is therefore set to extract and report only (``ECO_ROUNDS`` = 0 in
``flow/jtx_top/config.mk``).

Clock gate lead: a probe for the next tree
------------------------------------------

The top's worst setup paths end at clock gates' enables, whose clock comes
about 257 ps before the launching register's (top-b13, extracted). ``make -f
flow/flow.mk FLOW_BLOCK=jtx_top NUM_CORES=3 probe-tree``
(``scripts/top_tree_probe.tcl``) builds the spine's tree on top-b13's placed
database as the stage does up to its spine tree, optionally splits the spine's
clock gates by the lane stage's own rule (copies with the same enable, one for
each strip of at most ``PROBE_GATE_SINKS`` registers from west to east, as
``ICGx2_ASAP7_75t_SL``), and reads on the placement estimate at the slow
corner each gate's lead: its latest register's arrival less its own. No
balancing chains are added, so these leads are the builder's alone; the
stage's leaf chains below a gate add to them. The lane's slow view read for
the spine's target was lane-8's. About 90 s a probe at 3 threads:

==========================================  =====  ==================  ======================
Variant                                     Gates  Lead median / max   Spine registers (ps)
==========================================  =====  ==================  ======================
Stage's arguments, gates as synthesised        80  145.2 / 188.9       357.9 to 717.1
Macro clusters of 10 gates within 40 um        80  151.6 / 200.5       357.7 to 721.6
Gate copies of at most 80 registers           216   91.8 / 108.2       349.2 to 713.3
Gate copies of at most 40 registers           408   81.8 /  93.4       348.9 to 702.5
Gate copies of at most 20 registers           793   77.3 /  86.1       348.8 to 756.6
==========================================  =====  ==================  ======================

Copies of at most 40 registers take the lead from about 145 to 82 ps, which
on top-b13's worst enable path (-167.1 ps) would win some 60 ps before any
leaf chain; below 40 the gate's own delay and one buffer level remain. The
next tree should split the spine's gates so, and balance above the gates
rather than between them and their registers. Not routed; the stage is
unchanged.

Not checked
-----------

- The top's ``signoff`` run on B13 was under way when this record was
  written, so its results are not in it.
- The IR figures rest on estimated power (10% input activity, SRAMs at the
  planned 6 mW) and on placement, not on the routed grid or the workload.
  How ``signoff`` spreads a hardened block's current over its pins was not
  looked into, and the analysis at the middle of each pin gave 7.6%.
- The final-stage hook (bump feed points and the IR run) ran only in its
  feed-point part, outside the flow.


Clock stage for B14: gate copies and leaves of their own
---------------------------------------------------------

Two changes to the top's clock stage hook (``flow/jtx_top/cts.tcl``), each from
a reading of top-b13:

- Every spine clock gate becomes ``ICGx2_ASAP7_75t_SL``, and a gate with more
  than 40 registers is split into copies with the same enables, one for each
  strip of its registers from west to east (the probe above: lead 145 to
  82 ps).
- A tree buffer or gate that drives registers together with further tree
  buffers or gates gives its registers a leaf buffer of their own
  (``clock_leaf_split_*``), so that the leaf chains can delay them. On
  top-b13 the earliest registers (``u_egress1``'s FIFO, 512 ps flat on
  extracted wires) hung on such a ``BUFx16f``, and were the top's worst hold
  path (-183.4 ps). The builder's dummy loads do not count as tree loads.

``make -f flow/flow.mk FLOW_BLOCK=jtx_top BUILD=<own folder> probe-cts``
(``scripts/top_cts_probe.tcl``) runs a hook on the placed top, legalises, and
reports timing on the placement estimate at the slow and fast corners before
the stage's setup and hold repair; ``flow/jtx_top/clock_arrivals.tcl`` then
reads the arrivals at each corner and ``scripts/clock_spread.py`` sums them up.
Both hooks ran on top-b13's placed database with lane-9's views (lane
insertion 273.0 to 359.3 ps in its slow view), at 2 threads each, beside the
lane's ECO stage; the B13 hook is commit ``9baba0f``'s. Arrivals are from the
``clk`` port.

==============================  ==================  ==================
Figure                          B13 hook            B14 hook
==============================  ==================  ==================
Gate copies                     none                328 (408 gates)
Registers with a leaf of their  none                221 drivers
own
Spine registers, SS             639.0 to 874.5      766.4 to 837.6
(least to greatest; median)     (801.6)             (791.0)
Spine registers, FF             412.7 to 571.8      465.3 to 566.9
Lane clk pins, SS / FF          479.7 to 482.5 /    472.2 to 475.0 /
                                321.9 to 324.2      319.2 to 321.6
Setup WNS / TNS before repair   -336.4 ps / -20.9   -299.8 ps / -41.9
                                ns                  ns
Hold WNS before repair          -163.2 ps           -112.2 ps
==============================  ==================  ==================

With the lane's slow view (273.0 to 359.3 ps inside the lane) the lanes'
registers come at about 745 to 834 ps at SS on this estimate, so the spread
over both levels on the placement estimate is about 93 ps with the B14 hook
against about 236 ps with B13's. The setup TNS doubles because each gate copy's
enable is an endpoint of its own on the same failing paths (the worst is now
``u_egress0``'s FIFO gates, -299.8 ps; B13's was ``u_station3``'s record FIFO
gates, -336.4 ps). The worst hold endpoints before repair are
``u_ingress1.launch_record`` registers' ``D`` from the ports. The lane
insertion stays at about 800 ps from the port at SS, against 595: the trunk
takes about 470 ps to the lanes' pins, where the plan gives 280.

A reading of the B14 hook's worst setup path (``u_station0.text_valid_reg``
to the gate of ``u_egress0``'s FIFO entry 0, 1,000 um of repeated wire, 560 ps)
showed the gate still 180 ps ahead of its registers: the leaf pass had put
five ``BUFx2`` below the gate, ahead of each of its leaves, since the branch
pass's chains had moved the latest register from 704 to 766 ps. So in the leaf
pass each register's branch (its gate) is a group as well, and what every
leaf below a gate still needs goes ahead of the gate. The same probe of this
third hook (committed as B14's), beside the first two:

==============================  ==================  ==================
Figure                          B14 hook, first     B14 hook, as run
==============================  ==================  ==================
Leaf-pass chain buffers         4,419 at 1,521      2,080 at 939 of
                                of 1,659 groups     2,068 groups
Spine registers, SS             766.4 to 837.6      751.2 to 859.1
(least to greatest; median)     (791.0)             (787.0)
Spine registers, FF             465.3 to 566.9      463.9 to 566.1
Setup WNS / TNS before repair   -299.8 ps / -41.9   -270.7 ps / -33.7
                                ns                  ns
Hold WNS before repair          -112.2 ps           -108.8 ps
==============================  ==================  ==================

The spread at SS widens by 37 ps at its late end, since a leaf with no chain
of its own below its gate has nothing for the trim after legalisation to take
off.

Run B14 takes the top from floorplan to global route with these hooks, the
M7, M8 and M9 grid of ``flow/jtx_top/pdn.tcl`` (M7 straps every 5.4 um,
2.0 um mesh straps, the kit's widest) and the spine's scan segments by lane column.

B14: floorplan to global route
------------------------------

B14 ran from floorplan to global route in a build folder of its own, with
lane-9's views (the lane's LEF is lane-5's floorplan; its timing views are
lane-9's), at 3 threads beside the lane's runs, on commit ``89f9830`` (the
grid as in commit ``dd8148d``'s fix: ``PDN-0107`` refused 3.2 um M8 straps, so
they are 2.0 um, the kit's widest). Floorplan to placement took 17 minutes, the
clock stage 21 minutes (B13: 73), global route 37 minutes.

::

    scan: spine segments of 1144, 1144, 1092, 1092, 1093, 1094, 4342, 4343 flops
    cts: 328 clock gate copies
    cts: 221 tree drivers gave their registers a leaf buffer of their own
    cts: spine registers 353.9 to 725.7 ps; 4037 padding buffers ahead of 408 of 409 branch groups
    cts: spine registers 469.7 to 789.1 ps; 1932 padding buffers ahead of 955 of 2069 leaf groups
    cts: after legalisation, spine registers 758.1 to 888.3 ps (1% 784.7, median 809.1, 99% 857.1); 0 chain buffers removed, 21 added
    cts: 15344 registers from 767.2 to 897.4 ps, mean 819.0 ps, lane clk pins 457.3 ps
    cts: 3 delay stages ahead of the lane for -45.5 ps, lane registers 824.5 ps against spine registers 819.0 ps
    [INFO RSZ-0032] Inserted 7959 hold buffers.
    metrics: stage cts wns_ps -106.6 tns_ps -9614.0 hold_ps -112.0 cells 76273 slvt_pct 1.5 cell_area_um2 13012 utilization_pct 76.4
    metrics: stage global_route wns_ps -126.8 tns_ps -67656.2 hold_ps -120.1 cells 76394 slvt_pct 2.6 cell_area_um2 13036 utilization_pct 76.4

==============================  ====================  ====================
Figure (placement estimate      B13                   B14
before global route)
==============================  ====================  ====================
Clock stage: setup WNS / TNS    -209.2 ps / -4.04 ns  -106.6 ps / -9.61 ns
Clock stage: hold WNS           -141.3 ps             -112.0 ps
Hold buffers                    18,863                7,959
Global route: setup WNS / TNS   -301.2 ps / -75.9 ns  -126.8 ps / -67.7 ns
Global route: hold WNS          -158.4 ps             -120.1 ps
Global route overflow           0                     0
Wire length (global route)      1,726,287 um          1,731,661 um
==============================  ====================  ====================

The worst setup paths after the clock stage run from ``u_ingress3`` and
``u_broadcast`` at the west edge to the gate copies of ``u_station3``'s record
and config FIFOs at the east end (six ``BUFx16f`` repeaters, 550 ps of wire),
and the gate's clock still leads its launching register by about 190 ps at
capture (603 against 829 ps): two chain buffers stay below the gate, where one
leaf below it needed fewer, and the builder's two ``BUFx24`` levels under each
copy. The TNS grows because each gate copy's enable is an endpoint of its own.
The slew report of the clock stage lists ``u_station1.u_beat_gate``'s seven
copies at 379 to 411 ps on ``ENA``: one enable net now drives seven gates.
Clock insertion on the estimate is still about 820 ps at SS (the trunk takes
457 ps to the lanes' pins), against 595.

Its detailed route was started at 8 threads after global route (10:59 UTC),
beside the lane's runs; it had not ended when this record was written.
B14's detailed route (8 threads, beside the lane's sign-off run) had 29,776
violations after its first iteration (1 hour 26 minutes) and was still in its
second when its session ended, so B14 has no routed database.

B15: the top rebuilt with lane-11
---------------------------------

B15 is B14's flow (the clock stage, grid and scan segments above) run again in
the project's build folder against lane-11's views, the lane that signs off,
at 12 threads from floorplan to GDS (commit ``5a56823``; the flow up to
routing is that of ``d52a4e5``). Lane-11's slow view gives 271.3 to 360.3 ps
inside the lane. Floorplan to placement took 19 minutes, the clock stage 21,
global route 19.

::

    scan: spine segments of 1144, 1144, 1092, 1092, 1093, 1094, 4342, 4343 flops
    cts: 328 clock gate copies
    cts: 219 tree drivers gave their registers a leaf buffer of their own
    cts: after legalisation, spine registers 704.6 to 812.2 ps (1% 723.6, median 744.4, 99% 784.8); 1 chain buffers removed, 9 added
    cts: 15344 registers from 713.6 to 821.3 ps, mean 754.5 ps, lane clk pins 456.0 ps
    [INFO RSZ-0032] Inserted 17074 hold buffers.
    metrics: stage cts wns_ps -92.5 tns_ps -7310.1 hold_ps -85.0 cells 73758 slvt_pct 1.5 cell_area_um2 12829 utilization_pct 76.3
    metrics: stage global_route wns_ps -154.1 tns_ps -59836.0 hold_ps -127.3 cells 73875 slvt_pct 2.5 cell_area_um2 12853 utilization_pct 76.3

==============================  ====================  ====================
Figure (placement estimate      B14 (lane-9)          B15 (lane-11)
before global route)
==============================  ====================  ====================
Spine registers after the       758.1 to 888.3 ps     704.6 to 812.2 ps
clock stage, SS
Clock stage: setup WNS / TNS    -106.6 ps / -9.61 ns  -92.5 ps / -7.31 ns
Clock stage: hold WNS           -112.0 ps             -85.0 ps
Hold buffers                    7,959                 17,074
Global route: setup WNS / TNS   -126.8 ps / -67.7 ns  -154.1 ps / -59.8 ns
Global route: hold WNS          -120.1 ps             -127.3 ps
Global route overflow           0                     0
==============================  ====================  ====================

The worst setup path at global route is again the broadcast's
``launch_valid[2]_reg`` at the west edge to a gate copy of ``u_station3``'s
config FIFO (``g_entry[5]``), and station 3 holds 1,091 of the failing
endpoints. The clock report of the routed-wire estimate reads the lanes'
``clk`` pins from 401.7 ps and the latest spine register at 872.4 ps.

The scan shift simulation of B15's placed top (``make scan-shift-top
SCAN_STAGE=place``), the first on the chains by lane column, passed:

::

    scan_shift: jtx_top, 8 chains of 11245, 11245, 11193, 11193, 11194, 11195, 14443, 14444 flops
    scan_shift: 96152 flops, 0 out of place, 0 missing, 0 on no chain
    SCAN SHIFT PASS

B15: detailed route
~~~~~~~~~~~~~~~~~~~

The detailed route ran at 12 threads from 15:29 UTC and ended with no
violations after nine iterations in 3 hours 54 minutes (B13: seven iterations,
2 hours 31 minutes at 14 threads). Its iterations took 36.7 hours of processor
time against B13's 24.9; the first alone took 9.5 against 6.6.

::

    [INFO DRT-0199]   Number of violations = 29493.
    [INFO DRT-0199]   Number of violations = 5189.
    [INFO DRT-0199]   Number of violations = 4092.
    [INFO DRT-0199]   Number of violations = 205.
    [INFO DRT-0199]   Number of violations = 10.
    [INFO DRT-0199]   Number of violations = 6.
    [INFO DRT-0199]   Number of violations = 3.
    [INFO DRT-0199]   Number of violations = 3.
    [INFO DRT-0199]   Number of violations = 0.
    [INFO DRT-0267] cpu time = 36:40:02, elapsed time = 03:53:48, memory = 14180.03 (MB), peak = 17514.39 (MB)
    route: 0 violations left by the router
    [INFO ANT-0002] Found 0 net violations.

The ECO stage (no rounds at the top) extracted the routed top and reported at
the slow and fast corners together:

::

    eco after 0 rounds: setup -79.9 ps, hold -115.5 ps, 253 slew and 0 capacitance misses
    metrics: stage eco wns_ps -79.9 tns_ps -5662.3 hold_ps -115.5 cells 3369589 slvt_pct 2.1 cell_area_um2 108625 utilization_pct 98.3

==============================  ====================  ====================
Figure (routed, extracted,      B13 (lane-5)          B15 (lane-11)
flow's report)
==============================  ====================  ====================
Setup WNS / TNS                 -167.1 ps / -3.43 ns  -79.9 ps / -5.66 ns
Hold WNS                        -183.4 ps             -115.5 ps
Slew pins over 320 ps           205 (sign-off, SS)    253 (slow and fast)
==============================  ====================  ====================

The worst setup path is still the broadcast's ``launch_valid[2]_reg`` to a
gate copy of ``u_station3``'s config FIFO (136 of station 3's endpoints miss,
-79.9 ps). Next come ``u_egress0`` and ``u_egress2``, from ``skid_valid_reg``
to ``egress_tdata`` (-75.2 and -59.5 ps). The worst slew pins (up to 412 ps)
are ``u_egress0``'s FIFO clock gates' ``SE`` on ``scan_en`` and loads in
``u_egress0`` and ``u_egress2``. The top's flow repairs slew on estimates only,
before routing. The lane mends its own ``scan_en`` in its ECO hook, and the top
has no such edit. The clock report reads the lanes' ``clk`` pins from 371.4 ps
and the latest spine register at 827.8 ps.

The final stage placed the bumps on the specification's 50 um grid (81 VDD and
80 VSS bumps; the earlier runs used 40 um, with 131 and 130) and ran the
flow's own static IR estimate, which counts each lane at 125 mW at the middle
of its supply pins:

::

    bumps: VDD on 81 bumps, 324 feed points
    bumps: VSS on 80 bumps, 320 feed points
    Net              : VDD
    Worstcase IR drop: 3.69e-02 V
    Percentage drop  : 5.27 %
    Net              : VSS
    Worstcase IR drop: 3.85e-02 V
    Percentage drop  : 5.50 %

The same estimate read 7.0% and 7.2% on top-b13's grid with the 40 um bumps,
where sign-off read 3.29% and 3.26%.
