Lane placement recipe
=====================

The lane's first placements missed the 941 ps clock by far more than the
-47 ps that the placed design is allowed, so we compared three recipes on one
netlist. The netlist was the lane RTL of that day, in which the escape and
base64 formatters were still placeholders with the right ports, so the figures
below for ``u_fmt_escape`` say nothing about the real unit. Every other unit
was real. All three runs share synthesis, floorplan and power grid, and are
timed at the slow corner with scan flops, clock gates, 5% derates and 30 ps of
setup uncertainty.

Runs
----

A
  Global placement routability-driven only, repair in LVT.
B
  Global placement timing-driven as well, repair in LVT.
C
  As B, with SLVT cells open to repair.

==========================  ========  ========  ========
Figure                      A         B         C
==========================  ========  ========  ========
WNS (ps)                    -367.4    -303.0    -118.9
TNS (ns)                    -59.2     -37.6     -3.1
Worst ``u_fmt_decimal`` ps  -226.1    -139.5    -34.4
Worst ``u_text_ring`` ps    -89.0     met       met
Worst ``u_lane_egress`` ps  -28.8     -34.7     met
Cells                       46,880    49,724    49,826
Cell area (um2)             6,140     6,364     6,374
SLVT share of cells         0         0         9.9%
Global placement (s)        129       502       536
Repair and legalizing (s)   198       417       616
==========================  ========  ========  ========

The decimal formatter's worst path in run A, as the repair left it::

    u_fmt_decimal    jtx_fmt_decimal  285  -226.1  31  u_fmt_decimal
        u_fmt_decimal.digits_q[244]_reg/QN -> u_fmt_decimal.digits_q[174]_reg/D

and in run C::

    u_fmt_decimal    jtx_fmt_decimal   49   -34.4  44  u_fmt_decimal
        u_fmt_decimal.digits_q[176]_reg/QN -> u_fmt_decimal.digits_q[107]_reg/D

Decision
--------

Timing-driven global placement halves the decimal formatter's miss and clears
the text ring's input path, for about four more minutes of placement and
three of repair. SLVT in repair then brings every real unit within the
allowance at a tenth of the cells, well under the specification's 32%. The
lane flow therefore places timing-driven and repairs in LVT and SLVT
(``GPL_TIMING_DRIVEN``, ``VT_FLAVORS`` in the lane's settings), and the reports
and the floorplan check count the SLVT share.

Not checked
-----------

Hold was not repaired in any run (-39.8 to -39.9 ps before the clock tree,
nearly all of it at the SRAM inputs). Leakage was not compared, although SLVT
raises it.
