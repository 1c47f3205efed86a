# jtx_lane final hook: threshold-voltage swaps on the routed lane, which move no wire
#
# Sourced by flow/lib/final.tcl at global level with the ECO stage's routed and filled
# lane loaded. The ECO stage's repair read +5.4 ps of setup on its own session, but a
# fresh session on the same extraction read -3.4 ps (run lane-7), and 6 pins stayed over
# the 320 ps slew limit: the escape unit's clock gates' SE pins on the scan_en fanout and
# the inputs of two hold buffers behind long wires from their flops. A swap to a faster
# flavor keeps each cell's outline and pins, so it needs no routing, only a new GDS.

# The ECO stage's extraction of this database. Extracting here would drop the router's
# patches before the final stage saves the database (run lane-7 lost them so in the ECO
# stage).
proc lane_parasitics {} {
    global run_dir
    foreach corner $::env(CORNERS) {
        read_spef -corner $corner $run_dir/eco.spef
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
set lane_swap_slack 15.0
set lane_hold_guard 15.0
set swapped_setup 0
set kept_for_hold 0
for {set pass 1} {$pass <= 10} {incr pass} {
    set swaps 0
    foreach path_end [find_timing_paths -path_delay max -group_path_count 1000 -endpoint_path_count 1 \
                          -slack_max $lane_swap_slack -sort_by_slack] {
        foreach point [get_property $path_end points] {
            set pin [get_property $point pin]
            if {[get_property $pin direction] ne "output" || [string first / [get_full_name $pin]] < 0} {
                continue
            }
            set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
            set master [$inst getMaster]
            if {[regexp {^(S?DFF|SDF|ICG|D.Lx|DLL|DHL)} [$master getName]]} {
                continue
            }
            set faster [faster_flavor [$master getName]]
            if {$faster ne "" && [same_outline $master $faster]} {
                set hold [get_property $pin slack_min]
                if {$hold ne "" && $hold < $lane_hold_guard} {
                    incr kept_for_hold
                    continue
                }
                $inst swapMaster $faster
                incr swaps
            }
        }
    }
    set swapped_setup [expr {$swapped_setup + $swaps}]
    set wns [sta::time_sta_ui [sta::worst_slack_cmd max]]
    puts [format "final: setup pass %d: %d cells swapped, setup %.1f ps" $pass $swaps $wns]
    if {$swaps == 0 || $wns >= $lane_swap_slack} {
        break
    }
}
puts [format "final: %d drivers swapped for slew, %d cells for setup, %d left for hold" \
    $swapped_slew $swapped_setup $kept_for_hold]
puts [format "final: after swaps: setup %.1f ps, hold %.1f ps, %d slew misses" \
    [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::worst_slack_cmd min]] \
    [sta::max_slew_violation_count]]
