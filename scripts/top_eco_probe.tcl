# Top ECO probe: the ECO stage's repair on the routed top's own extraction, without the
# detailed route that follows it in the stage
#
# Loads the ECO stage's database and its SPEF (eco.odb and eco.spef in the run folder),
# and does what the first round of flow/lib/eco.tcl does before its route: fillers out,
# incremental global route, the block's hook, slew and capacitance repair, setup repair,
# hold repair, legalisation of the new and resized cells only. It then reports the cells
# that the round would add, the legalisation's moves, and timing with the changed nets
# on the global route's estimate. It saves nothing (make target probe-eco).
# PROBE_HOLD_ARGS adds options to the hold repair, PROBE_HOLD_CALLS calls it again while
# it gains, and PROBE_CLOCK_REBALANCE=1 trims the spine's clock chains on the routed
# arrivals first (scripts/clock_rebalance.tcl). PROBE_GATE_SKEW=1 delays the clock of
# each gate whose enable misses setup (scripts/gate_skew.tcl).
source $::env(FLOW_DIR)/lib/setup.tcl
source $::env(FLOW_DIR)/lib/report.tcl
source $::env(FLOW_DIR)/lib/clocks.tcl

set ::clock_tree_built 1
load_stage eco
set block [ord::get_db_block]
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
    -clock $::env(MIN_CLOCK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
foreach corner $::env(CORNERS) {
    read_spef -corner $corner $run_dir/eco.spef
}
proc probe_timing {label} {
    puts [format "probe: %s: setup %.1f ps (TNS %.2f ns), hold %.1f ps (TNS %.2f ns), %d slew and %d capacitance misses" \
        $label [sta::time_sta_ui [sta::worst_slack_cmd max]] \
        [expr {[sta::time_sta_ui [sta::total_negative_slack_cmd max]] / 1000.0}] \
        [sta::time_sta_ui [sta::worst_slack_cmd min]] \
        [expr {[sta::time_sta_ui [sta::total_negative_slack_cmd min]] / 1000.0}] \
        [sta::max_slew_violation_count] [sta::max_capacitance_violation_count]]
}
probe_timing "routed, extracted"

set cells [dict create]
foreach inst [$block getInsts] {
    dict set cells [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}
remove_fillers
global_route -start_incremental
set hook $::env(BLOCK_DIR)/eco.tcl
if {[file exists $hook]} {
    source $hook
}
if {$::env(PROBE_CLOCK_REBALANCE)} {
    source scripts/clock_rebalance.tcl
    set clock [clock seconds]
    rebalance_clock
    puts "probe: clock rebalance [expr {[clock seconds] - $clock}] s"
    probe_timing "after clock rebalance (edited clock nets unextracted)"
}
if {$::env(PROBE_GATE_SKEW)} {
    source scripts/gate_skew.tcl
    skew_gates
    probe_timing "after gate skew (edited clock nets unextracted)"
}
set status [dict create]
foreach inst [$block getInsts] {
    dict set status [$inst getName] [$inst getPlacementStatus]
}
set clock [clock seconds]
repair_design -slew_margin $::env(ECO_SLEW_MARGIN) -cap_margin $::env(ECO_SLEW_MARGIN)
puts "probe: repair_design [expr {[clock seconds] - $clock}] s"
probe_timing "after slew repair"
set clock [clock seconds]
repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN) -repair_tns 100 -skip_buffer_removal
puts "probe: setup repair [expr {[clock seconds] - $clock}] s"
probe_timing "after setup repair"
set clock [clock seconds]
repair_timing -hold -hold_margin $::env(HOLD_MARGIN) -skip_buffer_removal {*}$::env(PROBE_HOLD_ARGS)
puts "probe: hold repair [expr {[clock seconds] - $clock}] s"
probe_timing "after hold repair"

# Hold repair ends its call after the first buffer that it takes back (a setup or slew
# loss), so further calls are tried while they still gain.
for {set call 2} {$call <= $::env(PROBE_HOLD_CALLS)} {incr call} {
    set before [sta::time_sta_ui [sta::total_negative_slack_cmd min]]
    set clock [clock seconds]
    repair_timing -hold -hold_margin $::env(HOLD_MARGIN) -skip_buffer_removal {*}$::env(PROBE_HOLD_ARGS)
    puts "probe: hold repair call $call [expr {[clock seconds] - $clock}] s"
    probe_timing "after hold repair call $call"
    if {[sta::time_sta_ui [sta::total_negative_slack_cmd min]] <= $before + 1.0} {
        break
    }
}

set new 0
set resized 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $cells $name]} {
        incr new
    } elseif {[lindex [dict get $cells $name] 0] ne [[$inst getMaster] getName]} {
        incr resized
    } elseif {[$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
    }
}
detailed_placement
set moved 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $status $name]} {
        $inst setPlacementStatus [dict get $status $name]
    }
    if {[dict exists $cells $name] && [lindex [dict get $cells $name] 1] ne [$inst getLocation]} {
        incr moved
    }
}
puts "probe: $new cells new, $resized resized, $moved moved by legalisation"
check_placement -verbose
global_route -end_incremental -congestion_report_file $run_dir/reports/probe_eco_congestion.rpt
probe_timing "after legalisation, changed nets on the global route"
report_checks -path_delay min -group_path_count 5 -format end
report_checks -path_delay min -fields {slew cap fanout} -digits 1
report_checks -path_delay max -group_path_count 5 -format end
report_check_types -max_slew -violators -format end
