# jtx_top final: bump feed points and the static IR drop at the top

set dbu [$block getDbUnitsPerMicron]
file mkdir $run_dir/reports $run_dir/ir

# Bumps
# The bumps sit on the specification's 50 um square grid centred on the die, VDD and
# VSS alternating. A 21.6 um pad always covers two M9 straps of its own net, and the
# net is fed where those straps cross the M8 straps of the same net under the pad.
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
