# Top trunk probe: the lanes' clk pin arrival from the top's clk port for other trunks
#
# Loads the placed top, takes the lanes' clk pins off clk as the clock stage's hook does
# (flow/jtx_top/cts.tcl), and for each variant in PROBE_TRUNKS builds the hook's trunk
# (a root beside the port, a run south to the middle of the spine, then halves to each
# half of the die and to each column of lanes) with the variant's repeater cell, its
# largest spacing and the wire model of its layer for clock nets. It reads each lane pin's
# arrival at the slow corner on the placement estimate, then takes the trunk out again.
# The spine's clock loads are moved off clk, and the spine's tree is not built. Nothing is saved (make target probe-trunk).
#
# PROBE_TRUNKS: a list of {repeater root spacing_um layer}, for example
#   {BUFx16f_ASAP7_75t_L BUFx24_ASAP7_75t_L 150 M5}   (the hook's trunk and wire model)
source $::env(FLOW_DIR)/lib/setup.tcl
load_stage place
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
foreach group [$block getGroups] {
    odb::dbGroup_destroy $group
}

set clock_net [[$block findBTerm clk] getNet]
set lane_pins [dict create]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "jtx_lane" && [regexp {(\d+)\D*$} [$inst getName] -> number]} {
        set iterm [$inst findITerm clk]
        $iterm disconnect
        dict set lane_pins $number $iterm
    }
}
if {[dict size $lane_pins] != 8} {
    error "probe: expected 8 lane clk pins, found [dict size $lane_pins]"
}
# The spine's clock loads leave clk for an undriven net of their own, so that the port
# drives the trunk's root alone, as it does once the spine's tree is built.
set spine_net [odb::dbNet_create $block probe_spine_clk]
set moved 0
foreach iterm [$clock_net getITerms] {
    if {[$iterm isInputSignal]} {
        $iterm disconnect
        $iterm connect $spine_net
        incr moved
    }
}
puts "probe: $moved spine clock loads taken off clk"
proc center {box} {
    global dbu
    return [list [expr {0.5 * ([$box xMin] + [$box xMax]) / $dbu}] [expr {0.5 * ([$box yMin] + [$box yMax]) / $dbu}]]
}
set trunk_cells {}
proc trunk_buffer {name master input x y} {
    global block dbu trunk_cells
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
    set net [odb::dbNet_create $block ${name}_net]
    $net setSigType CLOCK
    [$buffer findITerm A] connect $input
    [$buffer findITerm Y] connect $net
    $buffer setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
    $buffer setPlacementStatus PLACED
    lappend trunk_cells $buffer
    return $net
}
proc trunk_run {name input x0 y0 x1 y1 master spacing} {
    set length [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
    set count [expr {max(1, int(ceil($length / double($spacing))))}]
    set net $input
    for {set k 1} {$k <= $count} {incr k} {
        set x [expr {$x0 + ($x1 - $x0) * $k / $count}]
        set y [expr {$y0 + ($y1 - $y0) * $k / $count}]
        set net [trunk_buffer ${name}_$k $master $net $x $y]
    }
    return $net
}

lassign [center [[lindex [[$block findBTerm clk] getBPins] 0] getBBox]] port_x port_y
set south_pin_y [lindex [center [[dict get $lane_pins 0] getBBox]] 1]
set north_pin_y [lindex [center [[dict get $lane_pins 1] getBBox]] 1]
set spine_y [expr {0.5 * ($south_pin_y + $north_pin_y)}]
set row_height 0.27
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]

foreach variant $::env(PROBE_TRUNKS) {
    lassign $variant master root_master spacing layer
    set trunk_cells {}
    set root [trunk_buffer probe_trunk_root $root_master $clock_net $port_x [expr {$port_y - 8 * $row_height}]]
    set middle [trunk_run probe_trunk_down $root $port_x [expr {$port_y - 8 * $row_height}] $port_x $spine_y $master $spacing]
    for {set half 0} {$half < 2} {incr half} {
        set west_x [lindex [center [[dict get $lane_pins [expr {4 * $half}]] getBBox]] 0]
        set east_x [lindex [center [[dict get $lane_pins [expr {4 * $half + 2}]] getBBox]] 0]
        set half_x [expr {0.5 * ($west_x + $east_x)}]
        set half_net [trunk_run probe_trunk_half$half $middle $port_x $spine_y $half_x $spine_y $master $spacing]
        foreach column [list [expr {2 * $half}] [expr {2 * $half + 1}]] {
            set column_x [lindex [center [[dict get $lane_pins [expr {2 * $column}]] getBBox]] 0]
            set column_net [trunk_run probe_trunk_column$column $half_net $half_x $spine_y $column_x $spine_y $master $spacing]
            foreach lane [list [expr {2 * $column}] [expr {2 * $column + 1}]] {
                [dict get $lane_pins $lane] connect $column_net
            }
        }
    }
    set_wire_rc -clock -layer $layer
    estimate_parasitics -placement
    set arrivals {}
    set slews {}
    dict for {lane iterm} $lane_pins {
        set pin [get_pins [[$iterm getInst] getName]/clk]
        lappend arrivals [get_property $pin arrival_max_rise]
        lappend slews [get_property $pin slew_max]
    }
    set arrivals [lsort -real $arrivals]
    puts [format "probe: trunk %s (root %s), repeaters at most %s um, %s wire model: %d cells, lane clk pins %.1f to %.1f ps, slew at most %.1f ps" \
        $master $root_master $spacing $layer [llength $trunk_cells] [lindex $arrivals 0] [lindex $arrivals end] \
        [tcl::mathfunc::max {*}$slews]]
    # The trunk comes out again
    dict for {lane iterm} $lane_pins {
        $iterm disconnect
    }
    foreach cell $trunk_cells {
        set output [[$cell findITerm Y] getNet]
        odb::dbInst_destroy $cell
        odb::dbNet_destroy $output
    }
}
