Scan enable left unbuffered
===========================

The first lane placement with scan flops reported a slew of 43 ns on every
scan flop's SE pin:

::

    Pin                                    Limit    Slew   Slack
    u_desc_table._798_/SE                 320.00 43450.21 -43130.21 (VIOLATED)
    u_desc_table._800_/SE                 320.00 43450.22 -43130.22 (VIOLATED)

The port ``scan_en`` drove all 8,442 scan flops and the clock gates on one
net. Both modes of the SDC hold it by case analysis (0 in function, 1 in
shift), and with a constant on it neither ``buffer_ports`` nor
``repair_design`` touched the net.

Fix
---

The placement stage lifts the case analysis on ``scan_en`` for port
buffering and electrical repair, and sets it back before timing repair and
the reports. The next run gave the port an input buffer and the net a buffer
tree, and the slew report came back empty. The floorplan check also follows
the enable from its port through buffers and fails on any scan flop whose SE
is reached another way.

================================  =============  ======
Figure                            Before         After
================================  =============  ======
Worst SE slew (ps)                43,450         within the 320 limit
Pins over the slew limit          every SE pin   0
================================  =============  ======

Not checked
-----------

Shift-mode timing of the enable tree (a 10 ns clock) was not run yet. It
belongs with hold repair after the clock tree, where the flow must also free
``scan_en`` so that shift paths get their hold buffers.
