# ECO stage: repair on the routed block's extracted parasitics, then incremental routing
#
# A round reads the routed block's own extraction, repairs slew, capacitance, setup and
# hold against it, legalizes only what changed, takes the wires off every net whose pins
# changed or moved, and routes those nets again. Rounds repeat until the extraction shows
# no miss or ECO_ROUNDS is reached; with ECO_ROUNDS = 0 the stage only extracts and
# reports. Unchanged cells are locked while legalizing, so the rest of the routed block
# keeps its place and its wires.
#
# The router passes over the whole block in an ECO all the same. On the lane (80,000
# nets, 582 of them touched) it held 34 GB, ran its first iteration slower than the
# first full route, and then stopped 50 minutes in with a segmentation fault after
# 'checkConnectivity break, net rec_data[101]', on a port net that no repair had
# touched, with thousands of 'bp.y() >= ep.y()' lines before it. So with ECO_REROUTE =
# all (the default) every signal wire comes off and the router starts afresh from the
# global routes, which the incremental global route has brought up to date; with
# ECO_REROUTE = touched only the touched nets' wires do, and the other nets keep wires
# whose patches the round's extraction has dropped, so that setting is for trials only.
source $::env(FLOW_DIR)/lib/setup.tcl
source $::env(FLOW_DIR)/lib/report.tcl
source $::env(FLOW_DIR)/lib/clocks.tcl

set ::clock_tree_built 1
load_stage route
set block [ord::get_db_block]
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
    -clock $::env(MIN_CLOCK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
file mkdir $run_dir/reports
define_process_corner -ext_model_index 0 X

# Nets named like instances
# A SPEF reader takes the node NAME:1 of such a net for pin 1 of the instance and drops
# the net's parasitics (STA-1652), which hid the lane's clock delay chains from a first
# trial of this stage. They get a suffix before anything is extracted.
set renamed 0
foreach net [$block getNets] {
    set name [$net getName]
    if {[$block findInst $name] ne "NULL"} {
        $net rename ${name}_net
        incr renamed
    }
}
puts "eco: $renamed nets renamed apart from instances"

# Extraction of the routed block, read at every corner (ASAP7 has one set of rules)
proc eco_extract {round} {
    global run_dir platform
    extract_parasitics -ext_model_file $platform/rcx_patterns.rules
    write_spef $run_dir/eco_$round.spef
    foreach corner $::env(CORNERS) {
        read_spef -corner $corner $run_dir/eco_$round.spef
    }
}

proc supply_net {net} {
    return [expr {[$net getSigType] in {POWER GROUND}}]
}

# Cell name -> master, location, orientation; net name -> terminal count
proc eco_snapshot {} {
    set cells [dict create]
    foreach inst [[ord::get_db_block] getInsts] {
        dict set cells [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
    }
    set nets [dict create]
    foreach net [[ord::get_db_block] getNets] {
        if {![supply_net $net]} {
            dict set nets [$net getName] [expr {[llength [$net getITerms]] + [llength [$net getBTerms]]}]
        }
    }
    return [list $cells $nets]
}

# Clock pins whose slew at the slowest loaded corner is over ECO_CLOCK_SLEW ps get the
# driving buffer or clock gate of their net one size up, where the kit has one. The
# specification's clock-slew limit holds at the typical corner, so ECO_CLOCK_SLEW is that
# limit scaled to the slow corner. set_max_transition -clock_path is not reported by
# report_check_types here, so the pins are read one by one.
proc eco_clock_slew {} {
    set limit $::env(ECO_CLOCK_SLEW)
    set drivers [dict create]
    foreach pin [all_registers -clock_pins] {
        set slew [get_property $pin slew_max]
        if {$slew <= $limit} {
            continue
        }
        set net [get_nets -of_objects $pin]
        foreach driver [get_pins -of_objects $net -filter "direction == output"] {
            set cell [get_cells -of_objects $driver]
            dict set drivers [get_full_name $cell] [list $cell $slew]
        }
    }
    set upsized 0
    dict for {name entry} $drivers {
        # The timing graph's name of a cell in a generate block carries escaped
        # brackets, which findInst does not match, so the cell is mapped instead.
        lassign $entry cell slew
        set inst [sta::sta_to_db_inst $cell]
        set master [[$inst getMaster] getName]
        if {![regexp {^(BUF|ICG|INV)x(\d+)f?_ASAP7_75t_(\w+)$} $master -> family size vt]} {
            puts "eco: clock driver $name ($master) has no larger size in this script"
            continue
        }
        set bigger {}
        foreach candidate [get_lib_cells -quiet ${family}x*_ASAP7_75t_$vt] {
            set candidate_name [get_property $candidate name]
            if {[regexp "^${family}x(\\d+)f?_ASAP7_75t_$vt\$" $candidate_name -> candidate_size] \
                    && $candidate_size > $size && ($bigger eq "" || $candidate_size < [lindex $bigger 1])} {
                set bigger [list $candidate_name $candidate_size]
            }
        }
        if {$bigger eq ""} {
            puts "eco: clock driver $name ($master) is already the largest of its family"
            continue
        }
        $inst swapMaster [[ord::get_db] findMaster [lindex $bigger 0]]
        puts [format "eco: clock driver %s %s -> %s (sink slew %.1f ps)" $name $master [lindex $bigger 0] $slew]
        incr upsized
    }
    return $upsized
}

proc eco_misses {} {
    set wns [sta::time_sta_ui [sta::worst_slack_cmd max]]
    set whs [sta::time_sta_ui [sta::worst_slack_cmd min]]
    set slew [sta::max_slew_violation_count]
    set cap [sta::max_capacitance_violation_count]
    return [list $wns $whs $slew $cap]
}

set rounds $::env(ECO_ROUNDS)
for {set round 1} {$round <= $rounds} {incr round} {
    eco_extract $round
    lassign [eco_misses] wns whs slews caps
    puts [format "eco round %d before: setup %.1f ps, hold %.1f ps, %d slew and %d capacitance misses" \
        $round $wns $whs $slews $caps]
    report_stage eco_before_$round
    if {$wns >= 0 && $whs >= 0 && $slews == 0 && $caps == 0 && $round > 1} {
        break
    }

    remove_fillers
    lassign [eco_snapshot] before_cells before_nets
    global_route -start_incremental

    # Block hook: $BLOCK_DIR/eco.tcl, when it exists, is sourced here at global level in
    # the first round, with the extraction read and the fillers out, ahead of repair
    # (clock edits, which repair does not make).
    set hook $::env(BLOCK_DIR)/eco.tcl
    if {$round == 1 && [file exists $hook]} {
        source $hook
    }
    set status [dict create]
    foreach inst [$block getInsts] {
        dict set status [$inst getName] [$inst getPlacementStatus]
    }

    repair_design -slew_margin $::env(ECO_SLEW_MARGIN) -cap_margin $::env(ECO_SLEW_MARGIN)
    repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN) -repair_tns 100 -skip_buffer_removal
    repair_timing -hold -hold_margin $::env(HOLD_MARGIN) -skip_buffer_removal
    set upsized [eco_clock_slew]

    # Only new and resized cells move
    set changed {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {![dict exists $before_cells $name] \
                || [lindex [dict get $before_cells $name] 0] ne [[$inst getMaster] getName]} {
            lappend changed $name
        } elseif {[$inst getPlacementStatus] eq "PLACED"} {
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

    # Wires come off every net whose pins changed, moved or were added
    set moved 0
    set dirty [dict create]
    foreach inst [$block getInsts] {
        set name [$inst getName]
        set touched [expr {![dict exists $before_cells $name]}]
        if {!$touched} {
            lassign [dict get $before_cells $name] master location orient
            if {$master ne [[$inst getMaster] getName] || $location ne [$inst getLocation] \
                    || $orient ne [$inst getOrient]} {
                set touched 1
                if {$location ne [$inst getLocation]} {
                    incr moved
                }
            }
        }
        if {$touched} {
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
        set terms [expr {[llength [$net getITerms]] + [llength [$net getBTerms]]}]
        if {![dict exists $before_nets $name] || [dict get $before_nets $name] != $terms} {
            dict set dirty $name 1
        }
    }
    if {$::env(ECO_REROUTE) eq "all"} {
        foreach net [$block getNets] {
            if {![supply_net $net]} {
                dict set dirty [$net getName] 1
            }
        }
    }
    set rewired 0
    foreach name [dict keys $dirty] {
        set net [$block findNet $name]
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
            incr rewired
        }
    }
    puts [format "eco round %d: %d cells new or resized (%d clock drivers), %d moved by legalization, %d nets rerouted" \
        $round [llength $changed] $upsized $moved $rewired]
    global_route -end_incremental -congestion_report_file $run_dir/reports/eco_congestion_$round.rpt

    detailed_route \
        -output_drc $run_dir/reports/eco_drc_$round.rpt \
        -droute_end_iter $::env(DETAILED_ROUTE_ITERATIONS) \
        -verbose 1
    set violations 0
    if {[file exists $run_dir/reports/eco_drc_$round.rpt]} {
        set file [open $run_dir/reports/eco_drc_$round.rpt]
        foreach line [split [read $file] "\n"] {
            if {[string match "violation type*" $line]} {
                incr violations
            }
        }
        close $file
    }
    puts "eco round $round: $violations violations left by the router"

    set fillers {}
    foreach vt $::env(VT_FLAVORS) {
        lappend fillers FILLER_ASAP7_75t_$vt FILLERxp5_ASAP7_75t_$vt
    }
    filler_placement $fillers
    check_placement -verbose
    global_connect
    write_db $run_dir/eco_round_$round.odb
}

# The stage's database
# extract_parasitics drops the router's patches from the database in memory, and a
# database saved after it breaks sign-off's minimum-area, corner-spacing and via
# enclosure rules and loses short stubs from the GDS (run lane-7, saved that way). So the
# stage's database is the last one written before any extraction: the routed block of the
# last round, or, with no round, the loaded one, saved here ahead of its extraction.
set routed [expr {$round > $rounds ? $rounds : $round - 1}]
if {$routed == 0} {
    save_stage eco
} else {
    file copy -force $run_dir/eco_round_$routed.odb $run_dir/eco.odb
}

# The last extraction judges the stage. The final stage's hook reads it as eco.spef.
if {$round > $rounds} {
    eco_extract final
    lassign [eco_misses] wns whs slews caps
    puts [format "eco after %d rounds: setup %.1f ps, hold %.1f ps, %d slew and %d capacitance misses" \
        $rounds $wns $whs $slews $caps]
    file copy -force $run_dir/eco_final.spef $run_dir/eco.spef
} else {
    file copy -force $run_dir/eco_$round.spef $run_dir/eco.spef
}
report_stage eco
report_clock_tree eco
