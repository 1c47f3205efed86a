# Cells by unit from the synthesis statistics of both levels, as a reStructuredText page
# Usage: tclsh flow/lib/cell_counts.tcl BUILD > runs/synthesis_cells.rst
package require json

set build [lindex $argv 0]

proc read_json {file_name} {
    set file [open $file_name]
    set data [::json::json2dict [read $file]]
    close $file
    return $data
}

# Own cells of a module, leaving out the instances of other modules
proc own_cells {modules key} {
    set cells 0
    set flops 0
    dict for {type count} [dict get $modules $key num_cells_by_type] {
        if {[dict exists $modules $type] || [dict exists $modules "\\$type"]} continue
        incr cells $count
        if {[regexp {^(DFF|SDF)} $type]} {
            incr flops $count
        }
    }
    return [list $cells $flops]
}

# Rows of unit path, module, cells, flops and area, with everything below a unit counted in it
proc unit_rows {stat design} {
    set modules [dict get $stat modules]
    set own [dict create]
    set area [dict create]
    set names [dict create]
    dict for {key value} $modules {
        set name [string trimleft $key \\]
        if {$name eq $design} {
            set path ""
        } elseif {[regexp {^([^$]+)\$[^.]+\.(.+)$} $name -> module path]} {
            dict set names $path $module
            dict set area $path [dict get $value area]
        } else {
            continue
        }
        dict set own $path [own_cells $modules $key]
    }
    set rows {}
    foreach path [lsort -dictionary [dict keys $names]] {
        if {[string first . $path] >= 0} continue
        set cells 0
        set flops 0
        dict for {other counts} $own {
            if {$other eq $path || [string match $path.* $other]} {
                incr cells [lindex $counts 0]
                incr flops [lindex $counts 1]
            }
        }
        lappend rows [list $path [dict get $names $path] $cells $flops [dict get $area $path]]
    }
    lassign [dict get $own ""] cells flops
    set total_area [dict get $stat design area]
    set unit_area 0.0
    foreach row $rows {
        set unit_area [expr {$unit_area + [lindex $row 4]}]
    }
    lappend rows [list "(top)" $design $cells $flops [expr {$total_area - $unit_area}]]
    return $rows
}

proc table {rows} {
    set widths {16 20 8 8 10}
    set rule [join [lmap width $widths {string repeat = $width}] "  "]
    set lines [list $rule [format "%-16s  %-20s  %8s  %8s  %10s" Instance Module Cells Flops "Area um2"] $rule]
    set cells 0
    set flops 0
    set area 0.0
    foreach row $rows {
        lassign $row path module count flop_count unit_area
        lappend lines [format "%-16s  %-20s  %8d  %8d  %10.0f" $path "``$module``" $count $flop_count $unit_area]
        incr cells $count
        incr flops $flop_count
        set area [expr {$area + $unit_area}]
    }
    lappend lines [format "%-16s  %-20s  %8d  %8d  %10.0f" Total "" $cells $flops $area] $rule
    return [join $lines "\n"]
}

puts "Synthesis cell counts"
puts "====================="
puts ""
puts "Cells after mapping to ASAP7 LVT at the slow corner, counted by unit before the netlist"
puts "is flattened, so logic that only flattening removes is still counted. Area includes the"
puts "SRAMs where a unit holds them (1,376 um2 each by their Liberty). Scan flops, repair, the"
puts "clock tree and hold buffers come later and are not in these counts."
foreach {design title} {jtx_lane "Lane" jtx_top "Top (spine, lanes excluded)"} {
    set file_name $build/$design/synth_stat.json
    if {![file exists $file_name]} continue
    puts ""
    puts $title
    puts [string repeat - [string length $title]]
    puts ""
    puts [table [unit_rows [read_json $file_name] $design]]
}

set widths {}
foreach bytes {8 12 16} {
    set file_name $build/jtx_lane/esc_$bytes/synth_stat.json
    if {[file exists $file_name]} {
        lappend widths $bytes [read_json $file_name]
    }
}
if {[llength $widths]} {
    puts ""
    puts "Lane by escape width"
    puts "--------------------"
    puts ""
    puts "Cells of the whole lane and of its escape formatter at each value of ``ESC_BYTES``."
    puts ""
    set rule "===========  ==========  ============  =========="
    puts $rule
    puts [format "%-11s  %10s  %12s  %10s" ESC_BYTES "Lane cells" "Escape cells" "Lane um2"]
    puts $rule
    foreach {bytes stat} $widths {
        set lane 0
        set escape 0
        foreach row [unit_rows $stat jtx_lane] {
            incr lane [lindex $row 2]
            if {[lindex $row 1] eq "jtx_fmt_escape"} {
                set escape [lindex $row 2]
            }
        }
        puts [format "%-11s  %10d  %12d  %10.0f" $bytes $lane $escape [dict get $stat design area]]
    }
    puts $rule
}
