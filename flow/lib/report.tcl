# Stage reports: timing, failing paths by unit, area

proc read_units {file_name} {
    set units [dict create]
    if {[file exists $file_name]} {
        set file [open $file_name]
        foreach line [split [string trim [read $file]] "\n"] {
            lassign [split $line "\t"] path module
            dict set units $path $module
        }
        close $file
    }
    return $units
}

# The unit instance that holds a pin, from the first part of its flat name
proc pin_unit {pin units} {
    set name [get_full_name $pin]
    if {[string first / $name] < 0} {
        return port
    }
    set path [lindex [split $name .] 0]
    if {[dict exists $units $path]} {
        return $path
    }
    return top
}

proc path_levels {path_end} {
    set instances {}
    foreach point [get_property $path_end points] {
        set pin [get_property $point pin]
        set name [get_full_name $pin]
        if {[string first / $name] >= 0} {
            dict set instances [file dirname $name] 1
        }
    }
    return [expr {[dict size $instances] - 1}]
}

# Failing setup endpoints grouped by the unit that holds them
proc report_units {file_name units} {
    set worst [dict create]
    set count [dict create]
    foreach path_end [find_timing_paths -path_delay max -group_path_count 100000 -endpoint_path_count 1 \
                          -slack_max 0 -sort_by_slack] {
        set end [get_property $path_end endpoint]
        set start [get_property $path_end startpoint]
        set unit [pin_unit $end $units]
        dict incr count $unit
        if {![dict exists $worst $unit]} {
            dict set worst $unit [list [get_property $path_end slack] [pin_unit $start $units] \
                [get_full_name $start] [get_full_name $end] [path_levels $path_end]]
        }
    }
    set file [open $file_name w]
    puts $file [format "%-16s %-18s %9s %9s %7s  %-16s %s" unit module endpoints "worst ps" levels from "worst path"]
    foreach unit [dict keys $worst] {
        lassign [dict get $worst $unit] slack from start end levels
        set module [expr {[dict exists $units $unit] ? [dict get $units $unit] : "-"}]
        puts $file [format "%-16s %-18s %9d %9.1f %7d  %-16s %s -> %s" $unit $module [dict get $count $unit] \
            $slack $levels $from $start $end]
    }
    close $file
}

proc design_areas {} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set cells 0.0
    set taps 0.0
    set macros 0.0
    set count 0
    set slvt 0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
        if {[$master isBlock]} {
            set macros [expr {$macros + $area}]
        } elseif {[string match TAPCELL* [$master getName]]} {
            set taps [expr {$taps + $area}]
        } else {
            set cells [expr {$cells + $area}]
            incr count
            if {[string match *_ASAP7_75t_SL [$master getName]]} {
                incr slvt
            }
        }
    }
    set core [$block getCoreArea]
    set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
    return [dict create cells $count slvt_pct [expr {100.0 * $slvt / max($count, 1)}] cell_area $cells tap_area $taps macro_area $macros core_area $core_area \
        utilization [expr {100.0 * ($cells + $taps + $macros) / $core_area}]]
}

proc report_stage {stage} {
    global run_dir
    file mkdir $run_dir/reports
    set units [read_units $run_dir/units.tsv]

    set file_name $run_dir/reports/${stage}_timing.rpt
    report_tns > $file_name
    report_wns >> $file_name
    report_worst_slack -max >> $file_name
    report_worst_slack -min >> $file_name
    report_check_types -max_slew -max_capacitance -max_fanout -violators >> $file_name
    report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} -digits 1 >> $file_name
    report_units $run_dir/reports/${stage}_units.rpt $units

    set areas [design_areas]
    set metrics [dict create stage $stage \
        wns_ps [format %.1f [sta::time_sta_ui [sta::worst_slack_cmd max]]] \
        tns_ps [format %.1f [sta::time_sta_ui [sta::total_negative_slack_cmd max]]] \
        hold_ps [format %.1f [sta::time_sta_ui [sta::worst_slack_cmd min]]] \
        cells [dict get $areas cells] \
        slvt_pct [format %.1f [dict get $areas slvt_pct]] \
        cell_area_um2 [format %.0f [dict get $areas cell_area]] \
        utilization_pct [format %.1f [dict get $areas utilization]]]
    set file [open $run_dir/reports/$stage.metrics w]
    dict for {key value} $metrics {
        puts $file "$key\t$value"
    }
    close $file
    puts "metrics: $metrics"
}
