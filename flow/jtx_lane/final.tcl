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
# Hold under zero: the launch goes later, or the capture earlier. A scan path from one
# flop's QN straight into the next flop's SI has no buffer to slow, and on lane-11 two such
# paths were left at -19.6 ps and -8.8 ps (FF and SS) when the ECO stage's new route moved
# the clock arrivals apart. For each endpoint still under zero, the launching flop and the
# clock cells above it (its leaf buffer and up to four levels more) go one flavor slower at
# a time, then the capturing flop goes one flavor slower, and then the clock cells above it
# go to SLVT, until the endpoint
# has 2 ps of hold slack (sign-off read lane-11's worst hold at FF as the flow did,
# -19.58 ps, on the same path). A slower capturing flop asks less hold time at SI: on
# lane-16, u_token_asm.arrays[2]_reg/SI was left at -0.7 ps at FF after every clock cell
# above its launching flop had been tried, and reads +0.35 ps with that flop in RVT
# (probe on the lane's final database). Each swap is kept
# only where the endpoint gains, the setup WNS stays at or above the smaller of its value
# before and the swap target, no other endpoint comes to miss hold, and the hold TNS falls.
proc hold_failures {} {
    set names {}
    foreach path_end [find_timing_paths -path_delay min -group_path_count 1000 -endpoint_path_count 1 -slack_max 0.0] {
        lappend names [get_full_name [get_property $path_end endpoint]]
    }
    return $names
}
proc clock_input_pin {cell} {
    foreach pin [get_pins -quiet -of_objects $cell -filter "direction == input"] {
        if {[string match */CLK [get_full_name $pin]]} {
            return $pin
        }
    }
    return ""
}
# The cell of a pin, and the clock buffers and gates above it, up to five levels
proc clock_cells {pin} {
    set cell [get_cells -of_objects $pin]
    set cells [list $cell]
    set clock_pin [clock_input_pin $cell]
    for {set level 0} {$level < 5 && [llength $clock_pin] == 1} {incr level} {
        set driver [get_pins -quiet -of_objects [get_nets -quiet -of_objects $clock_pin] -filter "direction == output"]
        if {[llength $driver] != 1} {
            break
        }
        set driver_cell [get_cells -of_objects $driver]
        set master [get_property [get_lib_cells -of_objects $driver_cell] name]
        if {[string match BUF* $master]} {
            set clock_pin [get_pins -of_objects $driver_cell -filter "direction == input"]
        } elseif {[string match ICG* $master]} {
            set clock_pin [clock_input_pin $driver_cell]
        } else {
            break
        }
        lappend cells $driver_cell
    }
    return $cells
}
proc try_hold_swap {inst flavor_of end_pin} {
    global lane_swap_slack
    set master [$inst getMaster]
    set other [$flavor_of [$master getName]]
    if {$other eq "" || ![same_outline $master $other]} {
        return 0
    }
    set end_before [get_property $end_pin slack_min]
    set wns_before [sta::time_sta_ui [sta::worst_slack_cmd max]]
    set tns_before [sta::time_sta_ui [sta::total_negative_slack_cmd min]]
    set failures_before [hold_failures]
    $inst swapMaster $other
    set end_after [get_property $end_pin slack_min]
    set wns_after [sta::time_sta_ui [sta::worst_slack_cmd max]]
    set tns_after [sta::time_sta_ui [sta::total_negative_slack_cmd min]]
    set new_failures 0
    # An endpoint that is under the floor but not under zero adds nothing to the TNS, so
    # its swap need only leave the TNS no worse.
    set tns_kept [expr {$tns_after > $tns_before || ($end_before >= 0.0 && $tns_after >= $tns_before)}]
    if {$end_after > $end_before && $wns_after >= min($wns_before, $lane_swap_slack) && $tns_kept} {
        foreach name [hold_failures] {
            if {$name ni $failures_before} {
                incr new_failures
            }
        }
        if {$new_failures == 0} {
            puts [format "final: hold at %s %.1f -> %.1f ps: %s %s -> %s" [get_full_name $end_pin] \
                $end_before $end_after [$inst getName] [$master getName] [$other getName]]
            return 1
        }
    }
    $inst swapMaster $master
    return 0
}
#
# One swap can make room for another: on lane-13 the launching flop of
# slot_data[353]_reg/SI could go to RVT only after its leaf buffer had (a slower flop
# also asks more hold time of its own inputs), so the pass over the endpoints under zero
# repeats while it swaps something, up to three times. Endpoints under the 2 ps floor are
# taken too, not only those under zero: on lane-16, with the typical corner loaded, the
# last swap for u_token_asm.arrays[2]_reg/SI at FF (-0.8 ps) was refused because it took
# u_text_scatter.slot_data[493]_reg/SI at TT, then at +1.7 ps, under zero; that endpoint's
# own launch side has to go slower first (a probe on that database: the launching flop
# u_token_asm.g_advance[2].base64_room[4]_reg in RVT, then the refused swap, leave both
# endpoints over zero, +0.35 and +8.7 ps, with setup unchanged).
set lane_hold_floor 2.0
set launch_swaps 0
for {set round 1} {$round <= 3} {incr round} {
    set targets {}
    foreach path_end [find_timing_paths -path_delay min -group_path_count 20 -endpoint_path_count 1 -slack_max $lane_hold_floor] {
        lappend targets [list [get_property $path_end endpoint] [get_property $path_end startpoint]]
    }
    set swaps_before $launch_swaps
    foreach target $targets {
        lassign $target end_pin start_pin
        foreach cell [clock_cells $start_pin] {
            set inst [sta::sta_to_db_inst $cell]
            while {[get_property $end_pin slack_min] < $lane_hold_floor && [try_hold_swap $inst slower_flavor $end_pin]} {
                incr launch_swaps
            }
        }
        set capture [sta::sta_to_db_inst [lindex [clock_cells $end_pin] 0]]
        while {[get_property $end_pin slack_min] < $lane_hold_floor && [try_hold_swap $capture slower_flavor $end_pin]} {
            incr launch_swaps
        }
        foreach cell [lrange [clock_cells $end_pin] 1 end] {
            set inst [sta::sta_to_db_inst $cell]
            while {[get_property $end_pin slack_min] < $lane_hold_floor && [try_hold_swap $inst faster_flavor $end_pin]} {
                incr launch_swaps
            }
        }
    }
    if {$launch_swaps == $swaps_before || [llength $targets] == 0} {
        break
    }
}
puts [format "final: %d clock-path cells swapped for hold" $launch_swaps]
puts [format "final: %d drivers swapped for slew, %d cells for setup (%d left for hold), %d buffers for hold" \
    $swapped_slew $swapped_setup [dict size $kept_for_hold] $swapped_hold]
puts [format "final: after swaps: setup %.1f ps, hold %.1f ps, %d slew misses" \
    [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::worst_slack_cmd min]] \
    [sta::max_slew_violation_count]]
