# jtx_lane final hook: threshold-voltage swaps on the routed lane, which move no wire
#
# Sourced by flow/lib/final.tcl at global level with the ECO stage's routed and filled
# lane loaded. The ECO stage's repair read +5.4 ps of setup on its own session, but a
# fresh session on the same extraction read -3.4 ps (run lane-7), and 6 pins stayed over
# the 320 ps slew limit: the escape unit's clock gates' SE pins on the scan_en fanout and
# the inputs of two hold buffers behind long wires from their flops. A swap to a faster
# flavor keeps each cell's outline and pins, so it needs no routing, only a new GDS.

# The extraction of this database by the stage that wrote it (eco.spef or patch.spef).
# Extracting here would drop the router's patches before the final stage saves the
# database (run lane-7 lost them so in the ECO stage).
proc lane_parasitics {} {
    global run_dir
    foreach corner $::env(CORNERS) {
        read_spef -corner $corner $run_dir/$::env(FINAL_FROM).spef
    }
}

# The same cell in the SLVT flavor, or ""
proc faster_flavor {master} {
    if {![regexp {^(.*)_ASAP7_75t_(L|R)$} $master -> base vt]} {
        return ""
    }
    set candidate [[ord::get_db] findMaster ${base}_ASAP7_75t_SL]
    if {$candidate eq "NULL"} {
        return ""
    }
    return $candidate
}

proc same_outline {a b} {
    return [expr {[$a getWidth] == [$b getWidth] && [$a getHeight] == [$b getHeight]}]
}

lane_parasitics
puts [format "final: before swaps: setup %.1f ps, hold %.1f ps, %d slew misses" \
    [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::worst_slack_cmd min]] \
    [sta::max_slew_violation_count]]

# Slew: the driver of each pin over the limit at the slow corner goes to SLVT
set swapped_slew 0
foreach pin [get_pins -hierarchical *] {
    if {[get_property $pin direction] ne "input"} {
        continue
    }
    set slew [get_property $pin slew_max]
    if {$slew eq "" || $slew <= 320.0} {
        continue
    }
    foreach driver [get_pins -quiet -of_objects [get_nets -quiet -of_objects $pin] -filter "direction == output"] {
        set inst [sta::sta_to_db_inst [get_cells -of_objects $driver]]
        set master [$inst getMaster]
        set faster [faster_flavor [$master getName]]
        if {$faster ne "" && [same_outline $master $faster]} {
            puts [format "final: slew %.1f ps at %s: driver %s %s -> %s" $slew [get_full_name $pin] \
                [$inst getName] [$master getName] [$faster getName]]
            $inst swapMaster $faster
            incr swapped_slew
        }
    }
}

# Setup: every cell of the data path of an endpoint below LANE_SWAP_SLACK ps of slack goes
# to SLVT, path by path, until none is left or no cell on them can be swapped. repair_timing's
# own threshold swaps crash in this session (a segmentation fault in the global router's
# callback on swapMaster, as no global route is loaded), so the swaps are made here.
# Sign-off read lane-7's setup 8.0 ps below this session's (+0.6 against +8.6 ps), so the
# swaps aim 15 ps above zero. A cell whose output carries a path within 15 ps of its hold
# requirement at either corner stays, since a faster cell there takes hold slack.
#
# Each pass first gathers the cells of the paths by name and only then asks for slacks or
# swaps: a slack query updates the timing, and the paths that find_timing_paths returned
# are gone after it (a segmentation fault in Properties::getProperty on the lane-9 run).
set lane_swap_slack 15.0
set lane_hold_guard 15.0

# Output pins of the swappable cells on the data paths of the given path ends, by name,
# each with its pin (pins outlive a timing update, paths do not) and its cell's master
proc path_cells {path_ends pattern} {
    set pins [dict create]
    foreach path_end $path_ends {
        foreach point [get_property $path_end points] {
            set pin [get_property $point pin]
            set name [get_full_name $pin]
            if {[get_property $pin direction] ne "output" || [string first / $name] < 0} {
                continue
            }
            set master [get_property [get_lib_cells -of_objects [get_cells -of_objects $pin]] name]
            if {[regexp $pattern $master]} {
                dict set pins $name [list $pin $master]
            }
        }
    }
    return $pins
}

set swapped_setup 0
set kept_for_hold [dict create]
for {set pass 1} {$pass <= 10} {incr pass} {
    set pins [path_cells [find_timing_paths -path_delay max -group_path_count 1000 -endpoint_path_count 1 \
                              -slack_max $lane_swap_slack -sort_by_slack] {^(?!(S?DFF|SDF|ICG|D.Lx|DLL|DHL))}]
    set chosen {}
    dict for {name entry} $pins {
        lassign $entry pin master
        set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
        set faster [faster_flavor $master]
        if {$faster eq "" || ![same_outline [$inst getMaster] $faster]} {
            continue
        }
        set hold [get_property $pin slack_min]
        if {$hold ne "" && $hold < $lane_hold_guard} {
            dict set kept_for_hold [$inst getName] 1
            continue
        }
        lappend chosen [list $inst $faster]
    }
    foreach choice $chosen {
        lassign $choice inst faster
        $inst swapMaster $faster
    }
    set swaps [llength $chosen]
    set swapped_setup [expr {$swapped_setup + $swaps}]
    set wns [sta::time_sta_ui [sta::worst_slack_cmd max]]
    puts [format "final: setup pass %d: %d cells swapped, setup %.1f ps" $pass $swaps $wns]
    if {$swaps == 0 || $wns >= $lane_swap_slack} {
        break
    }
}

# Hold: the buffers on the data paths of endpoints within LANE_HOLD_TARGET ps of their hold
# requirement go one flavor slower (SLVT to LVT, LVT to RVT), which keeps their outline and
# pins, where the paths through them keep 40 ps of setup slack. Flat timing read hold inside
# a lane 4 to 6 ps worse than the lane alone, so the target leaves that margin.
set lane_hold_target 8.0
proc slower_flavor {master} {
    if {![regexp {^(.*)_ASAP7_75t_(SL|L)$} $master -> base vt]} {
        return ""
    }
    set candidate [[ord::get_db] findMaster ${base}_ASAP7_75t_[dict get {SL L L R} $vt]]
    return [expr {$candidate eq "NULL" ? "" : $candidate}]
}
set swapped_hold 0
for {set pass 1} {$pass <= 3} {incr pass} {
    set pins [path_cells [find_timing_paths -path_delay min -group_path_count 1000 -endpoint_path_count 1 \
                              -slack_max $lane_hold_target -sort_by_slack] {^BUF}]
    set chosen {}
    dict for {name entry} $pins {
        lassign $entry pin master
        set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
        set slower [slower_flavor $master]
        if {$slower eq "" || ![same_outline [$inst getMaster] $slower]} {
            continue
        }
        set setup [get_property $pin slack_max]
        if {$setup eq "" || $setup < 40.0} {
            continue
        }
        lappend chosen [list $inst $slower]
    }
    foreach choice $chosen {
        lassign $choice inst slower
        $inst swapMaster $slower
    }
    set swapped_hold [expr {$swapped_hold + [llength $chosen]}]
    set whs [sta::time_sta_ui [sta::worst_slack_cmd min]]
    puts [format "final: hold pass %d: %d buffers slowed, hold %.1f ps, setup %.1f ps" $pass [llength $chosen] \
        $whs [sta::time_sta_ui [sta::worst_slack_cmd max]]]
    if {[llength $chosen] == 0 || $whs >= $lane_hold_target} {
        break
    }
}
puts [format "final: %d drivers swapped for slew, %d cells for setup (%d left for hold), %d buffers for hold" \
    $swapped_slew $swapped_setup [dict size $kept_for_hold] $swapped_hold]
puts [format "final: after swaps: setup %.1f ps, hold %.1f ps, %d slew misses" \
    [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::worst_slack_cmd min]] \
    [sta::max_slew_violation_count]]
