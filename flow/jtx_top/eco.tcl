# jtx_top ECO hook: electrical repair of the scan enable's tree
#
# Sourced by flow/lib/eco.tcl at global level in the first round, with the routed top's
# extraction read, the fillers out and the incremental global route started, ahead of
# repair. The SDC holds scan_en at 0 in both modes, and repair leaves a constant net
# alone, so the tree that the placement stage built for it (flow/lib/place.tcl, which
# frees the port the same way) is never repaired again. On top-b15's extraction the
# tree's loads saw up to 0.409 ns of slew at the clock gates of u_egress0's FIFO
# (sign-off, electrical), against the 0.32 ns limit. Here the port is freed, the design
# is repaired, and the constant is set again before the stage's own repair, which times
# the function mode.
set top_scan_enable [get_ports $::env(SCAN_ENABLE)]
unset_case_analysis $top_scan_enable
repair_design -slew_margin $::env(ECO_SLEW_MARGIN) -cap_margin $::env(ECO_SLEW_MARGIN)
set_case_analysis 0 $top_scan_enable
puts [format "eco hook: scan enable freed for repair; %d slew and %d capacitance misses after it" \
    [sta::max_slew_violation_count] [sta::max_capacitance_violation_count]]
