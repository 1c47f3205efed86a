# jtx_top global route hook

# Overflow kept
# The top's first full pass goes on to detailed routing with whatever overflow global
# routing cannot remove, so that sign-off sees every class of miss on a routed top.
# Every call of the stage, the incremental ones too, keeps its overflow after ten extra
# iterations, where the stage would otherwise stop on it (GRT-0116).
rename ::global_route ::stock_global_route
proc ::global_route {args} {
    set index [lsearch -exact $args -congestion_iterations]
    if {$index >= 0} {
        set args [lreplace $args $index [expr {$index + 1}]]
    }
    return [uplevel 1 [list ::stock_global_route {*}$args -congestion_iterations 10 -allow_congestion]]
}

# Repair on global routes
# On global-route parasitics the first pass of setup repair over the top's 1,622 failing
# endpoints had not ended after 33 minutes (run top-b11), nor had hold repair's over
# 12,571 endpoints after 24 (top-b13). The worst setup paths are clock gates' enables
# behind 600 ps of wire, and the hold misses come from the tree, balanced at the slow
# corner only, whose gated branches arrive up to 150 ps late at the fast one. Buffers
# cannot mend either, so setup repair here works on the worst endpoint alone
# (-repair_tns 0), and hold repair is left to the clock stage.
rename ::repair_timing ::stock_repair_timing
proc ::repair_timing {args} {
    if {"-hold" in $args} {
        puts "global_route: hold repair left out on the top"
        return
    }
    if {"-setup" in $args} {
        set index [lsearch -exact $args -repair_tns]
        if {$index >= 0} {
            set args [lreplace $args $index [expr {$index + 1}]]
        }
        lappend args -repair_tns 0
    }
    return [uplevel 1 [list ::stock_repair_timing {*}$args]]
}
