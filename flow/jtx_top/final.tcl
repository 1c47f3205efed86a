# jtx_top final: threshold-voltage swaps on the routed top, then the bump feed points and
# the static IR drop
#
# Sourced by flow/lib/final.tcl at global level with the ECO stage's routed and filled
# top loaded. The top's ECO stage makes no rounds (a round routes the whole top again,
# about four hours), so its misses on extraction stand as routed: on top-b15 setup
# -79.9 ps on the descriptor broadcast into station 3's config FIFO gates, hold
# -115.5 ps on scan paths, and 253 pins over the 320 ps slew limit. A swap to another
# flavor keeps each cell's outline and pins, so it needs no routing, only a new GDS. Of
# the lane's final hook this keeps the slew, setup and hold-buffer passes; the lane's
# clock-path hold swaps try one cell at a time against every failing endpoint, which on
# the top's thousands of hold misses would not end, and are left out.

# The extraction of this database by the stage that wrote it (eco.spef). Extracting here
# would drop the router's patches before the final stage saves the database.
foreach corner $::env(CORNERS) {
    read_spef -corner $corner $run_dir/$::env(FINAL_FROM).spef
}

# The same cell in another flavor, or ""
proc top_flavor {master vt} {
    if {![regexp {^(.*)_ASAP7_75t_(L|R|SL)$} $master -> base from] || $from eq $vt} {
        return ""
    }
    set candidate [[ord::get_db] findMaster ${base}_ASAP7_75t_$vt]
    return [expr {$candidate eq "NULL" ? "" : $candidate}]
}
proc top_faster {master} {
    if {![regexp {_ASAP7_75t_(L|R)$} $master]} {
        return ""
    }
    return [top_flavor $master SL]
}
proc top_slower {master} {
    if {[regexp {_ASAP7_75t_SL$} $master]} {
        return [top_flavor $master L]
    } elseif {[regexp {_ASAP7_75t_L$} $master]} {
        return [top_flavor $master R]
    }
    return ""
}
proc top_same_outline {a b} {
    return [expr {[$a getWidth] == [$b getWidth] && [$a getHeight] == [$b getHeight]}]
}
proc top_timing {} {
    return [format "setup %.1f ps (TNS %.1f ps), hold %.1f ps (TNS %.1f ps), %d slew misses" \
        [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::total_negative_slack_cmd max]] \
        [sta::time_sta_ui [sta::worst_slack_cmd min]] [sta::time_sta_ui [sta::total_negative_slack_cmd min]] \
        [sta::max_slew_violation_count]]
}
puts "final: before swaps: [top_timing]"

# Slew: the driver of each pin over the limit at the slow corner goes to SLVT. Clock
# gates, flops and latches keep their flavor (their SLVT cells are not used, setup.tcl).
set top_swapped_slew 0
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
        if {[regexp {^(S?DFF|SDF|ICG|D.Lx|DLL|DHL)} [$master getName]]} {
            continue
        }
        set faster [top_faster [$master getName]]
        if {$faster ne "" && [top_same_outline $master $faster]} {
            puts [format "final: slew %.1f ps at %s: driver %s %s -> %s" $slew [get_full_name $pin] \
                [$inst getName] [$master getName] [$faster getName]]
            $inst swapMaster $faster
            incr top_swapped_slew
        }
    }
}

# Output pins of the swappable cells on the data paths of the given path ends, by name,
# each with its pin and its cell's master. Paths are read before any slack is asked for,
# since a timing update frees them.
proc top_path_cells {path_ends pattern} {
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

# Setup: every combinational cell and buffer on the data path of an endpoint below
# TOP_SWAP_SLACK ps goes to SLVT, path by path, unless a path through its output is within
# TOP_HOLD_GUARD ps of its hold requirement at either corner.
set top_swap_slack 10.0
set top_hold_guard 10.0
set top_swapped_setup 0
set top_kept_for_hold [dict create]
for {set pass 1} {$pass <= 10} {incr pass} {
    set pins [top_path_cells [find_timing_paths -path_delay max -group_path_count 2000 -endpoint_path_count 1 \
                                  -slack_max $top_swap_slack -sort_by_slack] {^(?!(S?DFF|SDF|ICG|D.Lx|DLL|DHL))}]
    set chosen {}
    dict for {name entry} $pins {
        lassign $entry pin master
        set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
        set faster [top_faster [[$inst getMaster] getName]]
        if {$faster eq "" || ![top_same_outline [$inst getMaster] $faster]} {
            continue
        }
        set hold [get_property $pin slack_min]
        if {$hold ne "" && $hold < $top_hold_guard} {
            dict set top_kept_for_hold [$inst getName] 1
            continue
        }
        lappend chosen [list $inst $faster]
    }
    foreach choice $chosen {
        lassign $choice inst faster
        $inst swapMaster $faster
    }
    set top_swapped_setup [expr {$top_swapped_setup + [llength $chosen]}]
    set wns [sta::time_sta_ui [sta::worst_slack_cmd max]]
    puts [format "final: setup pass %d: %d cells swapped, setup %.1f ps" $pass [llength $chosen] $wns]
    if {[llength $chosen] == 0 || $wns >= $top_swap_slack} {
        break
    }
}

# Hold: the buffers on the data paths of endpoints within TOP_HOLD_TARGET ps of their hold
# requirement go one flavor slower (SLVT to LVT, LVT to RVT) where the paths through them
# keep 40 ps of setup slack. Each pass reads up to 10,000 endpoints.
set top_hold_target 5.0
set top_swapped_hold 0
for {set pass 1} {$pass <= 4} {incr pass} {
    set pins [top_path_cells [find_timing_paths -path_delay min -group_path_count 10000 -endpoint_path_count 1 \
                                  -slack_max $top_hold_target -sort_by_slack] {^BUF}]
    set chosen {}
    dict for {name entry} $pins {
        lassign $entry pin master
        set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
        set slower [top_slower [[$inst getMaster] getName]]
        if {$slower eq "" || ![top_same_outline [$inst getMaster] $slower]} {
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
    set top_swapped_hold [expr {$top_swapped_hold + [llength $chosen]}]
    puts [format "final: hold pass %d: %d buffers slowed, %s" $pass [llength $chosen] [top_timing]]
    if {[llength $chosen] == 0} {
        break
    }
}
puts [format "final: %d drivers swapped for slew, %d cells for setup (%d left for hold), %d buffers for hold" \
    $top_swapped_slew $top_swapped_setup [dict size $top_kept_for_hold] $top_swapped_hold]
puts "final: after swaps: [top_timing]"

# Bump feed points and the static IR drop at the top

set dbu [$block getDbUnitsPerMicron]
file mkdir $run_dir/reports $run_dir/ir

# Bumps
# The bumps sit on the specification's 50 um square grid centred on the die, VDD and
# VSS alternating. A 21.6 um pad covers the M9 straps of its own net within it (four on
# the 5.4 um mesh), and the net is fed where those straps cross the M8 straps of the
# same net under the pad.
set bump_pitch 50.0
set bump_pad 21.6
set supply 0.7
set die [$block getDieArea]
set die_width [expr {double([$die xMax]) / $dbu}]
set die_height [expr {double([$die yMax]) / $dbu}]

proc strap_centers {net_name layer_name direction} {
    global block dbu
    set centers {}
    foreach swire [[$block findNet $net_name] getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia] || [[$box getTechLayer] getName] ne $layer_name} {
                continue
            }
            if {$direction eq "x"} {
                lappend centers [expr {0.5 * ([$box xMin] + [$box xMax]) / $dbu}]
            } else {
                lappend centers [expr {0.5 * ([$box yMin] + [$box yMax]) / $dbu}]
            }
        }
    }
    return [lsort -real -unique $centers]
}

set first_x [expr {$die_width / 2 - floor(($die_width / 2 - $bump_pad / 2) / $bump_pitch) * $bump_pitch}]
set first_y [expr {$die_height / 2 - floor(($die_height / 2 - $bump_pad / 2) / $bump_pitch) * $bump_pitch}]
set sources [dict create VDD {} VSS {}]
set bumps [dict create VDD 0 VSS 0]
foreach net {VDD VSS} {
    set columns [strap_centers $net M9 x]
    set rows [strap_centers $net M8 y]
    for {set i 0} {$first_x + $i * $bump_pitch <= $die_width - $bump_pad / 2} {incr i} {
        for {set j 0} {$first_y + $j * $bump_pitch <= $die_height - $bump_pad / 2} {incr j} {
            if {(($i + $j) % 2 == 0) != ($net eq "VDD")} {
                continue
            }
            set x [expr {$first_x + $i * $bump_pitch}]
            set y [expr {$first_y + $j * $bump_pitch}]
            dict incr bumps $net
            set points {}
            foreach column $columns {
                if {abs($column - $x) > $bump_pad / 2} {
                    continue
                }
                foreach row $rows {
                    if {abs($row - $y) <= $bump_pad / 2} {
                        lappend points [list $column $row]
                    }
                }
            }
            dict lappend sources $net $points
        }
    }
}

# Feed points for the sign-off configuration and for the analysis below
set toml [open $run_dir/reports/power_sources.toml w]
foreach net {VDD VSS} {
    set file [open $run_dir/ir/$net.vsrc w]
    set lines {}
    set count 0
    foreach bump [dict get $sources $net] {
        set points {}
        foreach point $bump {
            lassign $point x y
            puts $file [format "%.3f, %.3f, 0.2, %s" $x $y [expr {$net eq "VDD" ? $supply : 0.0}]]
            lappend points [format {["M9", %.3f, %.3f]} $x $y]
            incr count
        }
        lappend lines [join $points ", "]
    }
    close $file
    puts $toml "sources.$net = \[\n    [join $lines ",\n    "],\n\]"
    puts [format "bumps: %s on %d bumps, %d feed points" $net [dict get $bumps $net] $count]
}
close $toml

# Static IR drop
# The platform gives M8 and M9 no resistance, which stops the analysis (PSM-0021).
# They get 0.4 ohm a square at their 40 nm minimum width, as sign-off takes them.
set_layer_rc -layer M8 -resistance 0.01 -capacitance 0.15
set_layer_rc -layer M9 -resistance 0.01 -capacitance 0.15
set_pdnsim_net_voltage -net VDD -voltage $supply
set_pdnsim_net_voltage -net VSS -voltage 0.0
# A lane is counted at 125 mW, the estimate from its placed netlist at 10% input
# activity with its six SRAMs at 6 mW each. The spine's cells get the same activity.
set lane_power_mw 125.0
set_power_activity -input -activity 0.1
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "jtx_lane"} {
        set_pdnsim_inst_power -inst [$inst getName] -power [expr {1e-3 * $lane_power_mw}]
    }
}
foreach net {VDD VSS} {
    analyze_power_grid -net $net -corner [lindex $::env(CORNERS) 0] -vsrc $run_dir/ir/$net.vsrc \
        -voltage_file $run_dir/ir/$net.voltage.csv
}
