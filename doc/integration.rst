Froghopper-JTX integration notes
================================

``jtx_top`` is handed to chip integration as a hard block. Inside it,
``jtx_lane`` is hardened once and placed eight times, so an integrator sees one
macro with one clock, one reset and four stream interfaces on each of its west
and east edges. What the ports do is in ``doc/interface.rst``. This page covers
what the chip needs around the block and how its files are made.

Building the views
------------------

Every view is rebuilt from the repository by make. ``build/`` holds all
outputs, and a stage reruns only when the content of its inputs changes.

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - Command
     - Result
   * - ``make lane-final``
     - ``build/jtx_lane/final.odb``, ``final.v`` and ``final.gds``
   * - ``make lane-views``
     - ``build/jtx_lane/views/``: ``jtx_lane.lef``, ``jtx_lane_{slow,typical,fast}.lib``,
       ``jtx_lane.v``, ``jtx_lane_{slow,typical,fast}.spef`` and ``jtx_lane.sdc``
   * - ``make top-final``
     - ``build/jtx_top/final.odb``, ``final.v`` and ``final.gds`` (the lanes' GDS merged in)
   * - ``make top-views``
     - ``build/jtx_top/views/``: ``jtx_top.lef``, ``jtx_top_{slow,typical,fast}.lib``,
       ``jtx_top.v``, ``jtx_top_{slow,typical,fast}.spef`` and ``jtx_top.sdc``
   * - ``make signoff``
     - both levels to GDS, ``signoff`` at each level, then flat timing, the port
       report and the project's own checks

Both levels' views come from the same script. Each Liberty view is written
in an OpenROAD session of its own, from the SDC without ``set_driving_cell``
and with the clock's source latency set to 0, so that no corner's view
carries another corner's delays and no arc counts the port driver. The top's
Liberty views time the lanes by their own views, as the top's flow does, and
its LEF abstract gives each supply as its M9 straps.

Floorplan and pins
------------------

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Item
     - Value
   * - lane outline
     - 279.72 x 142.56 um, pins on the north edge in its own frame
   * - top outline
     - 1168.99 x 375.30 um, four columns of two lanes about a 70 um spine
   * - ingress, ``rst_n``, ``scan_en``, ``scan_in``, ``scan_out``
     - west edge, on M4 and M6, spread over the spine's height
   * - egress
     - east edge, on M4 and M6
   * - ``clk``
     - north edge, middle, on M7
   * - signal routing
     - M1 to M7 (lanes M1 to M6, crossed by the top only on M7)
   * - supply
     - M8 and M9 mesh, 1.6 um straps on a 5.4 um pitch

The west edge is meant to abut the packet parser, whose output registers face
the ingress ports. The egress ports face the DMA queues across the die, which
is why they get the larger share of the cycle outside the block.

Clock, reset and timing
-----------------------

``clk`` is the only clock (941 ps in function, 10 ns in scan shift). Port
budgets are counted from the mean clock arrival at the block's registers, and
the chip's tree should deliver ``clk`` to the block's port so that the
parser's and the DMA queues' registers see the same mean arrival.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20

   * - Ports
     - Input delay
     - Output delay
   * - ``ingress{s}_*``
     - 380 ps
     - 380 ps
   * - ``egress{s}_*``
     - 470 ps
     - 470 ps
   * - ``rst_n``, ``scan_in``, ``scan_out``
     - 470 ps
     - 470 ps
   * - every port in ``shift``
     - 4 ns
     - 4 ns

``rst_n`` is synchronous and active low. It must be held low for at least the
minimum length that ``doc/interface.rst`` gives, and the block raises its
ingress ``ready`` outputs a fixed number of cycles after the release, the same
after every reset. ``scan_en`` must be low in function; it forces every SRAM's
chip enable low and opens every clock gate.

Power
-----

The block is fed from bumps on a 50 um square grid, VDD and VSS alternating,
each landing on a 21.6 um pad over the M9 straps of its net. The feed points
that the IR analysis uses are listed in ``signoff/jtx_top.toml``. The static
drop is shared as 1% of the supply inside a lane and 2% at the top, so a chip
grid that adds its own drop at the bumps eats into the 3% per rail that the
specification allows. Each SRAM is counted at 6 mW, one access a cycle.

Scan
----

The block has eight chains from ``scan_in[k]`` to ``scan_out[k]``. Chain k runs
through one segment of the spine's flops and then through the four chains of
lane k. Every flop is an ``SDFH`` with only a QN output, so a chain inverts at
each flop. ``make scan-shift`` shifts a pattern through every chain of the
final netlists and checks each chain's length and inversion.

Models
------

The kit's model of ``fakeram_256x128`` ORs new data into a word and can never
clear a bit. Simulations of this block must use the overwrite model in
``tb/models/fakeram_256x128.v``, which the sign-off configurations name as the
macro's model. The SRAM has only a typical Liberty view, which the constraints
derate by 10% on each side, so every figure that rests on it is an estimate.
