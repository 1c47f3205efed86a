# jtx_lane: SRAM pairs on the south edge, ports on the north edge

# Areas from the netlist
set cell_area 0.0
set macro_area 0.0
set flops 0
set sram_inputs 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
        foreach mterm [$master getMTerms] {
            if {[$mterm getSigType] eq "SIGNAL" && [$mterm getIoType] eq "INPUT"} {
                incr sram_inputs
            }
        }
    } else {
        set cell_area [expr {$cell_area + $area}]
        if {[string match DFFHQN* [$master getName]]} {
            incr flops
        }
    }
}

# Outline
# Scan flops, then repair and the tree (CELL_GROWTH), then hold buffers at the SRAM inputs.
set scan_area [expr {$flops * ([master_area SDFHx1_ASAP7_75t_L] - [master_area DFFHQNx1_ASAP7_75t_L])}]
set hold_area [expr {$sram_inputs * $::env(HOLD_BUFFERS_PER_SRAM_INPUT) * [master_area BUFx2_ASAP7_75t_L]}]
set final_cell_area [expr {($cell_area + $scan_area) * (1.0 + $::env(CELL_GROWTH)) + $hold_area}]
set core_area [expr {($final_cell_area + $macro_area) / $::env(CORE_UTILIZATION)}]
set core_height [snap [expr {sqrt($core_area / $::env(ASPECT_RATIO))}] 0.54 up]
set core_width [snap [expr {$core_area / $core_height}] 0.216 up]
set margin $::env(CORE_MARGIN)
set die_width [expr {$core_width + 2 * $margin}]
set die_height [expr {$core_height + 2 * $margin}]

puts [format "outline: %d flops, %d SRAM inputs" $flops $sram_inputs]
puts [format "outline: cells %.0f um2, scan %.0f, hold %.0f, expected %.0f, SRAMs %.0f" \
    $cell_area $scan_area $hold_area $final_cell_area $macro_area]
puts [format "outline: core %.2f x %.2f um, die %.2f x %.2f um" $core_width $core_height $die_width $die_height]

initialize_floorplan -site asap7sc7p5t \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $margin $margin [expr {$margin + $core_width}] [expr {$margin + $core_height}]]
source $platform/openRoad/make_tracks.tcl

# SRAMs
# Pins are on the macro's west edge. Each pair faces a shared pin channel: the west
# SRAM is mirrored (MY) and the east one is not.
set descriptor [instances_of_unit jtx_desc_table fakeram_256x128]
set text [instances_of_unit jtx_text_ring fakeram_256x128]
if {[llength $descriptor] != 2 || [llength $text] != 4} {
    error "expected 2 descriptor and 4 text SRAMs, found [llength $descriptor] and [llength $text]"
}
set sram_master [[lindex $descriptor 0] getMaster]
set sram_width [microns [$sram_master getWidth]]
set sram_height [microns [$sram_master getHeight]]
set channel $::env(SRAM_CHANNEL)

proc place_sram {inst x y orient} {
    global dbu
    $inst setOrient $orient
    $inst setLocation [expr {round([snap $x 0.054] * $dbu)}] [expr {round($y * $dbu)}]
    $inst setPlacementStatus FIRM
}

# The global placer keeps to the sides of a pin channel, so that hold buffers and the
# rows of SRAM pins still find room there later.
proc place_sram_pair {west east x y} {
    global sram_width sram_height channel
    place_sram $west $x $y MY
    place_sram $east [expr {$x + $sram_width + $channel}] $y R0
    set west_box [$west getBBox]
    set east_box [$east getBBox]
    create_blockage -soft -region [list [microns [$west_box xMax]] [microns [$west_box yMin]] \
        [microns [$east_box xMin]] [microns [$east_box yMax]]]
}

set core [$block getCoreArea]
set core_left [microns [$core xMin]]
set core_right [microns [$core xMax]]
set core_bottom [microns [$core yMin]]
set pair_width [expr {2 * $sram_width + $channel}]

# Descriptor pair at the west end, where records enter
place_sram_pair {*}$descriptor $core_left $core_bottom

# Text banks at the east end, where text leaves
set text_left [expr {$core_right - 2 * $pair_width}]
place_sram_pair [lindex $text 0] [lindex $text 1] $text_left $core_bottom
place_sram_pair [lindex $text 2] [lindex $text 3] [expr {$text_left + $pair_width}] $core_bottom

# Pins on the north edge
# Records enter on the west half and text leaves on the east half. Clock, reset and
# scan sit in the middle, where the top's spine registers and clock branch meet the lane.
proc track_x {x} {
    return [expr {0.012 + round(($x - 0.012) / 0.048) * 0.048}]
}

proc place_pin_row {names x_low x_high y} {
    set step [expr {($x_high - $x_low) / [llength $names]}]
    set x [expr {$x_low + $step / 2}]
    foreach name $names {
        place_pin -pin_name $name -layer $::env(PIN_LAYER) -location [list [track_x $x] $y] -force_to_die_boundary
        set x [expr {$x + $step}]
    }
}

proc port_names {pattern} {
    return [lsort -dictionary [lmap port [get_ports $pattern] {get_full_name $port}]]
}

set middle [expr {$die_width / 2}]
set middle_pins [concat [port_names scan_in*] rst_n clk scan_en [port_names scan_out*]]
set middle_half [expr {0.5 * [llength $middle_pins]}]
place_pin_row [port_names rec_*] $core_left [expr {$middle - $middle_half - 2}] $die_height
place_pin_row $middle_pins [expr {$middle - $middle_half}] [expr {$middle + $middle_half}] $die_height
place_pin_row [port_names text_*] [expr {$middle + $middle_half + 2}] $core_right $die_height
