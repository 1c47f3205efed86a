Runs
====

One row for each run that decided something. Placement figures are at the
slow corner with ideal clocks, scan flops, clock gates, 5% derates and 30 ps
setup uncertainty. Overflow and DRC counts need global and detailed routing,
which no run has reached yet.

.. list-table::
   :header-rows: 1

   * - Run
     - Level
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
     - Overflow
     - DRC
     - Cell area (um2)
     - Record
   * - Recipe A, placeholder escape and base64
     - lane
     - placement
     - -367.4
     - -59,167
     - -39.9
     - not run
     - not run
     - 6,140
     - ``lane_placement_recipe.rst``
   * - Recipe B, timing-driven
     - lane
     - placement
     - -303.0
     - -37,600
     - not recorded
     - not run
     - not run
     - 6,364
     - ``lane_placement_recipe.rst``
   * - Recipe C, timing-driven with SLVT
     - lane
     - placement
     - -118.9
     - -3,100
     - not recorded
     - not run
     - not run
     - 6,374
     - ``lane_placement_recipe.rst``
   * - First complete lane RTL
     - lane
     - placement
     - +13.3
     - 0
     - -39.9
     - not run
     - not run
     - 8,579
     - ``lane_first_placement.rst``
   * - CI, commit ``66ab3ef``
     - lane
     - placement
     - -7.0
     - -99
     - -39.8
     - not run
     - not run
     - 8,329
     - this table
   * - CI, commit ``86053ff`` (same RTL)
     - lane
     - placement
     - -5.0
     - -50
     - -39.9
     - not run
     - not run
     - 8,328
     - this table
   * - First top placement with the lane's views
     - top
     - placement
     - -504.6
     - -3,248
     - +13.1
     - not run
     - not run
     - 8,622 (spine cells)
     - this table

The CI lane run missed by 7 ps in the decimal formatter
(``u_fmt_decimal.digits_q[80]_reg/QN -> u_fmt_decimal.digits_q[174]_reg/D``,
37 levels), within the 47 ps allowed at placement. The first top placement
missed on the reset tree: one first-stage flop fed the west edge, all four
columns and the east edge, so it was placed between them and its west paths
ran through 21 to 24 levels of buffering
(``u_reset.port_stage_reg/QN -> u_ingress3.ingress_ready_reg/D``, -504.6 ps).
Each branch now has its own first stage beside the pin. The top's scan inputs
also reached flops at the far edge in function mode (``scan_in[7]`` to
``u_egress3``, -577 ps in an earlier run), so chains must start near their
port.
