# jtx_top global route hook

# Overflow kept
# The top's first full pass goes on to detailed routing with whatever overflow global
# routing cannot remove, so that sign-off sees every class of miss on a routed top.
# Every call of the stage, the incremental ones too, keeps its overflow after ten extra
# iterations, where the stage would otherwise stop on it (GRT-0116).
#
# Critical nets on low-resistance layers
# On the top-b19p preview the worst path crossed the die from the west edge through
# seven BUFx16f repeaters on M4 (about 110 ps a stage), while M6 held 14% and M7 under 1%
# of their tracks. Every full call routes the worst 5% of nets by slack first and gives
# them layers by resistance (-resistance_aware), so such nets go up to M6 and M7.
rename ::global_route ::stock_global_route
proc ::global_route {args} {
    set index [lsearch -exact $args -congestion_iterations]
    if {$index >= 0} {
        set args [lreplace $args $index [expr {$index + 1}]]
    }
    if {"-start_incremental" ni $args} {
        lappend args -resistance_aware -critical_nets_percentage 5
    }
    return [uplevel 1 [list ::stock_global_route {*}$args -congestion_iterations 10 -allow_congestion]]
}

# Repair on global routes
# On global-route parasitics the first pass of setup repair over the top's 1,622 failing
# endpoints had not ended after 33 minutes (run top-b11). The worst setup paths are clock
# gates' enables behind 600 ps of wire, which buffers cannot mend, so setup repair here
# works on the worst endpoint alone (-repair_tns 0).
#
# On the top-b20p preview that setup repair took 5 buffers out, and six pins of one
# config FIFO bit in u_station3 were left 243 um from their repeater with 705 ps of
# slew. So setup repair keeps the buffers, and slew repair runs again after it.
#
# Hold repair runs here to completion, as at the lane (flow/lib/hold_repair.tcl). It was
# left out while the clock stage left thousands of hold misses (12,571 endpoints on
# top-b13, whose repair here had not ended after 24 minutes). The clock stage now
# repairs hold to completion, and top-b21 came to global route with -19.7 ps of hold.
# Detailed routing then took hold to -34.7 ps on the flow's extraction, and the final
# stage's swaps left -31.6 ps, so the misses of the global route are repaired here with
# the stage's margin, before the wires are drawn.
source $::env(FLOW_DIR)/lib/hold_repair.tcl
hold_repair_to_completion 50 6
rename ::repair_timing ::grt_repair_timing
proc ::repair_timing {args} {
    if {"-setup" in $args} {
        set index [lsearch -exact $args -repair_tns]
        if {$index >= 0} {
            set args [lreplace $args $index [expr {$index + 1}]]
        }
        lappend args -repair_tns 0 -skip_buffer_removal
        uplevel 1 [list ::grt_repair_timing {*}$args]
        repair_design
        return
    }
    return [uplevel 1 [list ::grt_repair_timing {*}$args]]
}

# Scan enable tree
# The SDC holds scan_en at 0, and slew repair leaves a constant net alone, so the
# egress clock gates' SE pins saw up to 585 ps of slew on the preview. Each slew repair
# of the stage frees the port while it runs, as the ECO hook does.
#
# Slew margin
# Top-b21's global route left one pin over the 320 ps slew limit on its estimate, and
# the flow's extraction of its detailed route read 524. Slew repair here aims 30% under
# the limit (224 ps), as the lane's ECO stage does on its extraction (ECO_SLEW_MARGIN).
rename ::repair_design ::stock_repair_design
proc ::repair_design {args} {
    set scan_enable [get_ports $::env(SCAN_ENABLE)]
    unset_case_analysis $scan_enable
    if {"-slew_margin" ni $args} {
        lappend args -slew_margin 30
    }
    uplevel 1 [list ::stock_repair_design {*}$args]
    set_case_analysis 0 $scan_enable
    puts [format "global_route: slew repair with scan enable freed; %d slew and %d capacitance misses after it" \
        [sta::max_slew_violation_count] [sta::max_capacitance_violation_count]]
}
