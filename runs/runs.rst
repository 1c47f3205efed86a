Runs
====

One row for each run that decided something. Placement figures are at the
slow corner with ideal clocks, scan flops, clock gates, 5% derates and 30 ps
setup uncertainty. Overflow and DRC counts need global and detailed routing;
a run that stopped before them says so in those columns.

.. csv-table:: Runs (``runs.csv``)
   :file: runs.csv
   :header-rows: 1

The record column names the page that tells each run's cause and fix. The two
CI rows have no page of their own and are described below. Top cell area and
utilization count the spine's own cells, with each lane counted as a macro.

The CI lane run of ``66ab3ef`` missed by 7 ps in the decimal formatter
(``u_fmt_decimal.digits_q[80]_reg/QN -> u_fmt_decimal.digits_q[174]_reg/D``,
37 levels), within the 47 ps allowed at placement. The same RTL placed again
in CI at ``86053ff`` gave -5.0 ps, so the flow does not yet repeat exactly.
Top run T4 missed on the reset tree: one first-stage flop fed the west edge, all four
columns and the east edge, so it was placed between them and its west paths
ran through 21 to 24 levels of buffering
(``u_reset.port_stage_reg/QN -> u_ingress3.ingress_ready_reg/D``, -504.6 ps).
Each branch now has its own first stage beside the pin. The top's scan inputs
also reached flops at the far edge in function mode (``scan_in[7]`` to
``u_egress3``, -577 ps in an earlier run), so chains must start near their
port.
