# jtx_top: two rows of four lanes about a west-east spine

# Outline from the lane's abstract
set lane_master [[ord::get_db] findMaster jtx_lane]
set lane_width [microns [$lane_master getWidth]]
set lane_height [microns [$lane_master getHeight]]
set channel $::env(LANE_CHANNEL)
set spine $::env(SPINE_HEIGHT)
set margin $::env(DIE_MARGIN)
set die_width [snap [expr {4 * $lane_width + 3 * $channel + 2 * $margin}] 0.216 up]
set die_height [snap [expr {2 * $lane_height + $spine + 2 * $margin}] 0.54 up]
set core_margin $::env(CORE_MARGIN)
puts [format "outline: lane %.2f x %.2f um, die %.2f x %.2f um" $lane_width $lane_height $die_width $die_height]

initialize_floorplan -site asap7sc7p5t \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $core_margin $core_margin [expr {$die_width - $core_margin}] [expr {$die_height - $core_margin}]]
source $platform/openRoad/make_tracks.tcl

# Lanes
# Column s serves stream s. Lane 2s sits south of the spine in R0 and lane 2s+1 north
# of it in MX, so that the pins on every lane's north edge face the spine.
set lanes [dict create]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "jtx_lane" && [regexp {(\d+)\D*$} [$inst getName] -> number]} {
        dict set lanes $number $inst
    }
}
if {[dict size $lanes] != 8} {
    error "expected 8 lanes, found [dict size $lanes]"
}
set south_y [snap $margin 0.27]
set north_y [snap [expr {$margin + $lane_height + $spine}] 0.27 up]
set spine_low [expr {$south_y + $lane_height}]
set spine_high $north_y
# A lane's x is a multiple of 0.432 um, the least common multiple of the site width
# and the M5 track pitch. Off that grid its M5 pins sit between the top's tracks, and
# the router found no access point to the clk pins of six lanes (DRT-0073).
dict for {number inst} $lanes {
    set column [expr {$number / 2}]
    set x [snap [expr {$margin + $column * ($lane_width + $channel)}] 0.432]
    if {$number % 2} {
        $inst setOrient MX
        $inst setLocation [expr {round($x * $dbu)}] [expr {round($north_y * $dbu)}]
    } else {
        $inst setOrient R0
        $inst setLocation [expr {round($x * $dbu)}] [expr {round($south_y * $dbu)}]
    }
    $inst setPlacementStatus FIRM
}

# Spine regions
# Edge registers keep to the west and east ends of the spine and each station to its
# column, beside the pins of its two lanes. Every region leaves out a strip along the
# middle of the spine, where the repeaters of the long spans, the reset tree and the
# port buffers go, since the legalizer keeps other cells out of a region. An edge region
# is wide enough for its cells at REGION_DENSITY, and never narrower than EDGE_REGION_WIDTH.
# Cells of the given unit instances, and cells whose names match the given patterns
proc unit_cells {paths {patterns {}}} {
    global block
    set found {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {[lindex [split $name .] 0] in $paths} {
            lappend found $inst
            continue
        }
        foreach pattern $patterns {
            if {[string match $pattern $name]} {
                lappend found $inst
                break
            }
        }
    }
    return $found
}

proc cells_area {insts} {
    set area 0.0
    foreach inst $insts {
        set master [$inst getMaster]
        set area [expr {$area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
    }
    return $area
}

proc add_region {name insts x_low x_high} {
    global block dbu spine_low spine_high strip_low strip_high lane_band
    set region [odb::dbRegion_create $block $name]
    foreach {y_low y_high} [list [expr {$spine_low + $lane_band}] $strip_low $strip_high [expr {$spine_high - $lane_band}]] {
        odb::dbBox_create $region [expr {round($x_low * $dbu)}] [expr {round($y_low * $dbu)}] \
            [expr {round($x_high * $dbu)}] [expr {round($y_high * $dbu)}]
    }
    set group [odb::dbGroup_create $region $name]
    foreach inst $insts {
        $group addInst $inst
    }
    puts [format "region %s: %d cells, %.0f um2 in x %.1f to %.1f" $name [llength $insts] [cells_area $insts] $x_low $x_high]
}

proc unit_paths {module} {
    global unit_modules
    set paths {}
    dict for {path name} $unit_modules {
        if {$name eq $module} {
            lappend paths $path
        }
    }
    return [lsort -dictionary $paths]
}

set core [$block getCoreArea]
set core_left [microns [$core xMin]]
set core_right [microns [$core xMax]]
set spine_middle [expr {0.5 * ($spine_low + $spine_high)}]
set strip_low [snap [expr {$spine_middle - 0.5 * $::env(REPEATER_STRIP)}] 0.27]
set strip_high [snap [expr {$spine_middle + 0.5 * $::env(REPEATER_STRIP)}] 0.27 up]
# A band of ten rows along each lane row's edge belongs to no region. The legalizer
# moves a cell at most 27 um, and keeps cells of no group out of every region, so a
# wire repeater that repair drops over a lane (one came 20 um inside lane 2) would
# otherwise find no legal site within reach (DPL-0036, run top-b7).
set lane_band 2.7
set region_height [expr {$spine_high - $spine_low - ($strip_high - $strip_low) - 2 * $lane_band}]

# The edge regions stop short of the die's edges. The port buffers belong to no group,
# and with the pins within the spine's height they would otherwise be pushed out of the
# east region into the repeater strip, 1,168 of them at its east end (run top-b10).
set port_column 10.8
set west_cells [unit_cells [concat [unit_paths jtx_ingress_port] [unit_paths jtx_desc_broadcast]] $::env(WEST_REGION_CELLS)]
set west_edge [expr {$core_left + $port_column + max($::env(EDGE_REGION_WIDTH), [cells_area $west_cells] / ($::env(REGION_DENSITY) * $region_height))}]
add_region west $west_cells [expr {$core_left + $port_column}] $west_edge

set east_cells [unit_cells [unit_paths jtx_egress_port] $::env(EAST_REGION_CELLS)]
set east_edge [expr {$core_right - $port_column - max($::env(EDGE_REGION_WIDTH), [cells_area $east_cells] / ($::env(REGION_DENSITY) * $region_height))}]
add_region east $east_cells $east_edge [expr {$core_right - $port_column}]

foreach path [unit_paths jtx_station] {
    regexp {(\d+)\D*$} $path -> stream
    set lane_box [[dict get $lanes [expr {2 * $stream}]] getBBox]
    set x_low [expr {max([microns [$lane_box xMin]], $west_edge)}]
    set x_high [expr {min([microns [$lane_box xMax]], $east_edge)}]
    add_region station$stream [unit_cells [list $path]] $x_low $x_high
}

# The reset tree's east branch takes its second stage in the channel between the two
# middle columns, so that each half of its run across the die gets a cycle of its own.
# The region takes only the middle 3 um of that channel. Cells of no group are kept out
# of every region, and a region across the whole channel left the repeaters of wires
# crossing there no legal site (DPL-0036).
set middle [expr {0.5 * ([microns [[[dict get $lanes 2] getBBox] xMax]] + [microns [[[dict get $lanes 4] getBBox] xMin]])}]
add_region middle [unit_cells {} $::env(MIDDLE_REGION_CELLS)] [snap [expr {$middle - 1.5}] 0.054] [snap [expr {$middle + 1.5}] 0.054]

# Pins
# Ingress, reset and scan enter on the west edge and egress leaves on the east edge,
# within the spine's height, alternating between two layers. Pins beyond it put their
# buffers beside a lane, and the router crossed the lane below M7 to reach the spine
# (11,647 of the overflow of run top-b9). The clock enters on the north edge in the
# middle channel and runs down it to the spine.
proc port_names {pattern} {
    return [lsort -dictionary [lmap port [get_ports $pattern] {get_full_name $port}]]
}

proc track_y {layer y} {
    set offset [dict get {M4 0.012 M6 0.016} $layer]
    set pitch [dict get {M4 0.048 M6 0.064} $layer]
    return [expr {$offset + round(($y - $offset) / $pitch) * $pitch}]
}

proc place_pin_column {names x y_low y_high} {
    set step [expr {($y_high - $y_low) / [llength $names]}]
    set y [expr {$y_low + $step / 2}]
    set index 0
    foreach name $names {
        set layer [lindex $::env(PIN_LAYER) [expr {$index % [llength $::env(PIN_LAYER)]}]]
        place_pin -pin_name $name -layer $layer -location [list $x [track_y $layer $y]] -force_to_die_boundary
        set y [expr {$y + $step}]
        incr index
    }
}

set pin_low [expr {$spine_low + 0.54}]
set pin_high [expr {$spine_high - 0.54}]
place_pin_column [concat rst_n scan_en [port_names scan_in*] [port_names scan_out*] [port_names ingress*]] \
    0 $pin_low $pin_high
place_pin_column [port_names egress*] $die_width $pin_low $pin_high
place_pin -pin_name clk -layer $::env(CLOCK_PIN_LAYER) -location [list [expr {$die_width / 2}] $die_height] \
    -force_to_die_boundary
