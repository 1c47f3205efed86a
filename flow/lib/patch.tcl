# Patch stage: slew and capacitance repair on the ECO stage's routed block, rerouting only
# the nets that the repair touches
#
# The ECO stage repairs against its extraction and then routes every net afresh, so its
# own result can bring new slew misses: on lane-9 the new route left 55 pins over the
# limit behind three drivers, where the same repair had left 6 on lane-8. This stage loads
# the ECO stage's database, which was saved before any extraction and so keeps the
# router's patches, reads the ECO stage's SPEF of that same database instead of
# extracting, and repairs slew and capacitance only. Nothing is extracted before the
# database is saved, so the wires of the untouched nets stay as routed, patches included,
# and only the touched nets are taken off and routed again.
source $::env(FLOW_DIR)/lib/setup.tcl
source $::env(FLOW_DIR)/lib/report.tcl
source $::env(FLOW_DIR)/lib/clocks.tcl

set ::clock_tree_built 1
load_stage eco
set block [ord::get_db_block]
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
    -clock $::env(MIN_CLOCK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
file mkdir $run_dir/reports
define_process_corner -ext_model_index 0 X

proc supply_net {net} {
    return [expr {[$net getSigType] in {POWER GROUND}}]
}

if {![file exists $run_dir/eco.spef]} {
    error "patch: no $run_dir/eco.spef, the ECO stage's extraction of eco.odb"
}
foreach corner $::env(CORNERS) {
    read_spef -corner $corner $run_dir/eco.spef
}
set slews [sta::max_slew_violation_count]
set caps [sta::max_capacitance_violation_count]
puts [format "patch before: setup %.1f ps, hold %.1f ps, %d slew and %d capacitance misses" \
    [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::worst_slack_cmd min]] $slews $caps]

if {$slews == 0 && $caps == 0} {
    puts "patch: nothing to repair; the ECO stage's database stands"
    save_stage patch
} else {
    remove_fillers
    set cells [dict create]
    foreach inst [$block getInsts] {
        dict set cells [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
    }
    set terms [dict create]
    foreach net [$block getNets] {
        if {![supply_net $net]} {
            dict set terms [$net getName] [expr {[llength [$net getITerms]] + [llength [$net getBTerms]]}]
        }
    }
    set status [dict create]
    foreach inst [$block getInsts] {
        dict set status [$inst getName] [$inst getPlacementStatus]
    }
    global_route -start_incremental
    repair_design -slew_margin $::env(ECO_SLEW_MARGIN) -cap_margin $::env(ECO_SLEW_MARGIN)

    # Only new and resized cells move
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {[dict exists $cells $name] && [lindex [dict get $cells $name] 0] eq [[$inst getMaster] getName]
                && [$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus LOCKED
        }
    }
    detailed_placement
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {[dict exists $status $name]} {
            $inst setPlacementStatus [dict get $status $name]
        }
    }

    # Wires come off the nets whose pins changed, moved or were added, and only those
    set dirty [dict create]
    set changed 0
    foreach inst [$block getInsts] {
        set name [$inst getName]
        set touched [expr {![dict exists $cells $name]}]
        if {!$touched} {
            lassign [dict get $cells $name] master location orient
            set touched [expr {$master ne [[$inst getMaster] getName] || $location ne [$inst getLocation]
                               || $orient ne [$inst getOrient]}]
        }
        if {$touched} {
            incr changed
            foreach iterm [$inst getITerms] {
                set net [$iterm getNet]
                if {$net ne "NULL" && ![supply_net $net]} {
                    dict set dirty [$net getName] 1
                }
            }
        }
    }
    foreach net [$block getNets] {
        if {[supply_net $net]} {
            continue
        }
        set name [$net getName]
        set count [expr {[llength [$net getITerms]] + [llength [$net getBTerms]]}]
        if {![dict exists $terms $name] || [dict get $terms $name] != $count} {
            dict set dirty $name 1
        }
    }
    set rewired 0
    foreach name [dict keys $dirty] {
        set wire [[$block findNet $name] getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
            incr rewired
        }
    }
    puts [format "patch: %d cells new, resized or moved; %d nets touched, %d of them had wires" \
        $changed [dict size $dirty] $rewired]
    global_route -end_incremental -congestion_report_file $run_dir/reports/patch_congestion.rpt

    # The router can stop on a pin of an untouched net whose access point the kept wires
    # block (DRT-1231, first seen on lane-10 at u_ingress.head_record[110]_reg/SE). That
    # net's wires come off too and the route starts again, up to five times.
    for {set attempt 1} {1} {incr attempt} {
        set failed [catch {
            detailed_route \
                -output_drc $run_dir/reports/patch_drc.rpt \
                -droute_end_iter $::env(DETAILED_ROUTE_ITERATIONS) \
                -verbose 1
        } message]
        if {!$failed} {
            break
        }
        # The error carries only its number; the pins are in this stage's log.
        set log_name $run_dir/logs/patch.log
        set pins {}
        if {[file exists $log_name]} {
            set file [open $log_name]
            set pins [regexp -all -inline {DRT-1231\] Pin (\S+) does not have access point} [read $file]]
            close $file
        }
        if {$attempt >= 5 || [llength $pins] == 0} {
            error "patch: detailed route failed ($message) with no pin to free in $log_name"
        }
        foreach {match pin_name} $pins {
            set pin_name [string map {\\ {}} $pin_name]
            set slash [string last / $pin_name]
            set inst [$block findInst [string range $pin_name 0 [expr {$slash - 1}]]]
            if {$inst eq "NULL"} {
                set inst [$block findInst [string map {[ \\[ ] \\]} [string range $pin_name 0 [expr {$slash - 1}]]]]
            }
            if {$inst eq "NULL"} {
                error "patch: no instance for $pin_name after DRT-1231"
            }
            set net [[$inst findITerm [string range $pin_name [expr {$slash + 1}] end]] getNet]
            set wire [$net getWire]
            if {$wire ne "NULL"} {
                odb::dbWire_destroy $wire
            }
            puts "patch: route attempt $attempt stopped at $pin_name; wires of [$net getName] taken off"
        }
    }
    set violations 0
    if {[file exists $run_dir/reports/patch_drc.rpt]} {
        set file [open $run_dir/reports/patch_drc.rpt]
        foreach line [split [read $file] "\n"] {
            if {[string match "violation type*" $line]} {
                incr violations
            }
        }
        close $file
    }
    puts "patch: $violations violations left by the router"

    set fillers {}
    foreach vt $::env(VT_FLAVORS) {
        lappend fillers FILLER_ASAP7_75t_$vt FILLERxp5_ASAP7_75t_$vt
    }
    filler_placement $fillers
    check_placement -verbose
    save_stage patch
}

# The stage's extraction, after the save: the final stage's hook reads it as patch.spef
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $run_dir/patch.spef
foreach corner $::env(CORNERS) {
    read_spef -corner $corner $run_dir/patch.spef
}
puts [format "patch after: setup %.1f ps, hold %.1f ps, %d slew and %d capacitance misses" \
    [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::worst_slack_cmd min]] \
    [sta::max_slew_violation_count] [sta::max_capacitance_violation_count]]
report_stage patch
report_clock_tree patch
