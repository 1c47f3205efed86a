# Holds a placed block to its floorplan, scan and layer targets
# Usage: openroad -exit scripts/check_floorplan.tcl, with the flow's settings in the
# environment (make lane-check or top-check) and CHECK_ODB naming another database.

set run_dir $::env(RUN_DIR)
set odb_file [expr {[info exists ::env(CHECK_ODB)] && $::env(CHECK_ODB) ne "" ? $::env(CHECK_ODB) : "$run_dir/place.odb"}]
read_db $odb_file

set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]
set findings {}
set lines {}

proc um {value} {
    global dbu
    return [expr {double($value) / $dbu}]
}

proc fail {message} {
    global findings
    lappend findings $message
}

proc note {message} {
    global lines
    lappend lines $message
}

proc layer_number {name} {
    global tech
    return [[$tech findLayer $name] getRoutingLevel]
}

proc overlaps {a b} {
    return [expr {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]}]
}

# Unit of each instance, from synthesis
set units [dict create]
set file [open $run_dir/units.tsv]
foreach line [split [string trim [read $file]] "\n"] {
    lassign [split $line "\t"] path module
    dict set units $path $module
}
close $file

proc unit_module {inst} {
    global units
    set path [lindex [split [$inst getName] .] 0]
    return [expr {[dict exists $units $path] ? [dict get $units $path] : ""}]
}

# Instances by kind
set macros {}
set cells {}
set slvt 0
set cell_area 0.0
set tap_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
    if {[$master isBlock]} {
        lappend macros $inst
        set macro_area [expr {$macro_area + $area}]
    } else {
        lappend cells $inst
        if {[string match TAPCELL* [$master getName]]} {
            set tap_area [expr {$tap_area + $area}]
        } else {
            set cell_area [expr {$cell_area + $area}]
            if {[string match *_ASAP7_75t_SL [$master getName]]} {
                incr slvt
            }
        }
    }
    if {![$inst isPlaced]} {
        fail "unplaced instance [$inst getName]"
    }
}
set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
set utilization [expr {100.0 * ($cell_area + $tap_area + $macro_area) / $core_area}]
note [format "die %.2f x %.2f um, core %.2f x %.2f um" [um [$die dx]] [um [$die dy]] [um [$core dx]] [um [$core dy]]]
note [format "utilization %.1f%% (cells %.0f, taps %.0f, macros %.0f um2 over %.0f)" \
    $utilization $cell_area $tap_area $macro_area $core_area]

# SLVT share of the cells, taps left out
set logic_cells [llength [lsearch -all -not -glob [lmap inst $cells {[$inst getMaster] getName}] TAPCELL*]]
set slvt_share [expr {100.0 * $slvt / max($logic_cells, 1)}]
note [format "SLVT %.1f%% of %d cells" $slvt_share $logic_cells]
if {$slvt_share > 32.0} {
    fail [format "SLVT is %.1f%% of the cells, over 32%%" $slvt_share]
}

# Macros: inside the core, on the site grid, apart from each other
set site_width [[lindex [$block getRows] 0] getSpacing]
foreach inst $macros {
    set box [$inst getBBox]
    if {[$box xMin] < [$core xMin] || [$box xMax] > [$core xMax] || [$box yMin] < [$core yMin] || [$box yMax] > [$core yMax]} {
        fail "macro [$inst getName] leaves the core"
    }
    if {[$box xMin] % $site_width} {
        fail "macro [$inst getName] is off the site grid"
    }
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
        fail "macro [$inst getName] is [$inst getPlacementStatus], not fixed"
    }
    foreach other $macros {
        if {$other ne $inst && [overlaps $box [$other getBBox]]} {
            fail "macro [$inst getName] overlaps [$other getName]"
        }
    }
}

# Keep-outs: no cell inside a macro's halo
set halo [expr {round($::env(MACRO_HALO) * $dbu) - 1}]
foreach inst $macros {
    set box [$inst getBBox]
    set keepout [odb::Rect]
    $keepout init [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]
    set inside 0
    foreach cell $cells {
        if {[overlaps $keepout [$cell getBBox]]} {
            incr inside
        }
    }
    if {$inside} {
        fail "$inside cells inside the halo of [$inst getName]"
    }
}

# Pins: side, layer and place along the side
proc pin_box {bterm} {
    set boxes [[lindex [$bterm getBPins] 0] getBoxes]
    return [lindex $boxes 0]
}

proc pin_side {box} {
    global die
    if {[$box yMax] == [$die yMax]} { return north }
    if {[$box yMin] == [$die yMin]} { return south }
    if {[$box xMin] == [$die xMin]} { return west }
    if {[$box xMax] == [$die xMax]} { return east }
    return inside
}

proc expect_pins {pattern side {low 0.0} {high 1.0}} {
    global block die
    set count 0
    foreach bterm [$block getBTerms] {
        if {[$bterm getSigType] ne "SIGNAL" || ![string match $pattern [$bterm getName]]} continue
        incr count
        if {![llength [$bterm getBPins]]} {
            fail "pin [$bterm getName] is not placed"
            continue
        }
        set box [pin_box $bterm]
        if {[pin_side $box] ne $side} {
            fail "pin [$bterm getName] is on the [pin_side $box] side, not $side"
            continue
        }
        if {$side in {north south}} {
            set fraction [expr {0.5 * ([$box xMin] + [$box xMax]) / [$die dx]}]
        } else {
            set fraction [expr {0.5 * ([$box yMin] + [$box yMax]) / [$die dy]}]
        }
        if {$fraction < $low || $fraction > $high} {
            fail [format "pin %s lies at %.2f of the %s side, outside %.2f to %.2f" [$bterm getName] $fraction $side $low $high]
        }
    }
    if {!$count} {
        fail "no pin matches $pattern"
    }
}

set max_layer [layer_number $::env(MAX_ROUTING_LAYER)]
foreach bterm [$block getBTerms] {
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            set layer [$box getTechLayer]
            if {[$bterm getSigType] in {POWER GROUND}} {
                if {[$layer getName] ne $::env(POWER_PIN_LAYER)} {
                    fail "supply pin [$bterm getName] on [$layer getName], not $::env(POWER_PIN_LAYER)"
                }
            } elseif {[$layer getRoutingLevel] > $max_layer} {
                fail "pin [$bterm getName] on [$layer getName], above $::env(MAX_ROUTING_LAYER)"
            }
        }
    }
}

# Layers of the flow against the specification's limits
set file [open signoff/$::env(DESIGN_NAME).limits.toml]
set limits [read $file]
close $file
regexp {\ntop_layer\s*=\s*"(\w+)"} $limits -> target_layer
regexp {\ntop_supply_layer\s*=\s*"(\w+)"} $limits -> target_supply_layer
if {$::env(MAX_ROUTING_LAYER) ne $target_layer} {
    fail "flow routes to $::env(MAX_ROUTING_LAYER), the limit is $target_layer"
}
foreach name {VDD VSS} {
    set net [$block findNet $name]
    if {$net eq "NULL" || ![llength [$net getSWires]]} {
        fail "no grid on $name"
        continue
    }
    set top 0
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {![$box isVia]} {
                set top [expr {max($top, [[$box getTechLayer] getRoutingLevel])}]
            }
        }
    }
    if {$top != [layer_number $target_supply_layer]} {
        fail "$name grid ends on layer $top, the limit is $target_supply_layer"
    }
}

# Scan chains
# Follow each chain from its input port through buffers and inverters to the next
# scan input, until its output port. Every scan flop must lie on exactly one chain.
proc scan_targets {net tail} {
    set found {}
    set nets [list $net]
    while {[llength $nets]} {
        set net [lindex $nets 0]
        set nets [lrange $nets 1 end]
        foreach bterm [$net getBTerms] {
            if {[$bterm getName] eq $tail} {
                lappend found [list port $tail]
            }
        }
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            set pin [[$iterm getMTerm] getName]
            set master [[$inst getMaster] getName]
            if {$pin eq "SI" || [string match {scan_in*} $pin]} {
                lappend found [list pin $iterm]
            } elseif {[regexp {^(BUF|INV|HB)} $master]} {
                foreach output [$inst getITerms] {
                    if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                        lappend nets [$output getNet]
                    }
                }
            }
        }
    }
    return $found
}

set flops [dict create]
foreach inst $cells {
    if {[string match SDFH* [[$inst getMaster] getName]]} {
        dict set flops [$inst getName] 0
    }
}
set lengths {}
for {set chain 0} {$chain < $::env(SCAN_CHAINS)} {incr chain} {
    set head [$block findBTerm "scan_in\[$chain\]"]
    set tail "scan_out\[$chain\]"
    if {$head eq "NULL" || [$head getNet] eq "NULL"} {
        fail "scan_in\[$chain\] drives nothing"
        continue
    }
    set net [$head getNet]
    set length 0
    set blocks {}
    while 1 {
        set targets [scan_targets $net $tail]
        if {[llength $targets] != 1} {
            fail "chain $chain splits or ends after $length flops ([llength $targets] next elements)"
            break
        }
        lassign [lindex $targets 0] kind target
        if {$kind eq "port"} {
            break
        }
        set inst [$target getInst]
        set pin [[$target getMTerm] getName]
        if {$pin eq "SI"} {
            if {[dict get $flops [$inst getName]]} {
                fail "chain $chain meets [$inst getName] twice"
                break
            }
            dict set flops [$inst getName] 1
            incr length
            set output [$inst findITerm QN]
        } else {
            lappend blocks "[$inst getName]/$pin"
            set output [$inst findITerm [string map {scan_in scan_out} $pin]]
        }
        set net [$output getNet]
        if {$net eq "NULL"} {
            fail "chain $chain stops at [$inst getName]"
            break
        }
    }
    lappend lengths $length
    note "chain $chain: $length flops[expr {[llength $blocks] ? ", then [join $blocks {, }]" : ""}]"
    if {[llength $::env(BLOCKS)]} {
        set expected {}
        for {set inner 0} {$inner < $::env(BLOCK_SCAN_CHAINS)} {incr inner} {
            lappend expected "scan_in\\\[$inner\\\]"
        }
        if {[llength $blocks] != $::env(BLOCK_SCAN_CHAINS)
            || [llength [lsort -unique [lmap pin $blocks {file dirname $pin}]]] != 1
            || ![regexp "(\\d+)\\D*/" [lindex $blocks 0] -> number] || $number != $chain} {
            fail "chain $chain does not run through every chain of block $chain"
        }
    }
}
set unchained [llength [lsearch -all [dict values $flops] 0]]
if {$unchained} {
    fail "$unchained scan flops on no chain"
}
if {[llength $lengths] && [tcl::mathfunc::min {*}$lengths] > 0} {
    set spread [expr {double([tcl::mathfunc::max {*}$lengths]) / [tcl::mathfunc::min {*}$lengths]}]
    if {$spread > 1.1} {
        fail [format "chain lengths %s differ by more than 10%%" $lengths]
    }
}

# Scan enable reaches every scan flop from its port through buffers alone
set enable_nets [dict create]
set nets [list [[$block findBTerm $::env(SCAN_ENABLE)] getNet]]
while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    dict set enable_nets [$net getName] 1
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[$iterm isInputSignal] && [regexp {^(BUF|HB)} [[$inst getMaster] getName]]} {
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                    lappend nets [$output getNet]
                }
            }
        }
    }
}
set loose 0
foreach inst $cells {
    if {[string match SDFH* [[$inst getMaster] getName]]} {
        set net [[$inst findITerm SE] getNet]
        if {$net eq "NULL" || ![dict exists $enable_nets [$net getName]]} {
            incr loose
        }
    }
}
if {$loose} {
    fail "$loose scan flops have SE off the scan enable"
}

# Lane: SRAM pairs on the south edge, ports on the north edge
proc check_lane {} {
    global block die core macros utilization findings dbu
    set ratio [expr {double([$die dx]) / [$die dy]}]
    if {abs($ratio - $::env(ASPECT_RATIO)) > 0.15} {
        fail [format "outline %.2f:1, the target is %.1f:1" $ratio $::env(ASPECT_RATIO)]
    }
    set target [expr {100.0 * $::env(CORE_UTILIZATION)}]
    if {$utilization > $target + 2.0 || $utilization < $target - 10.0} {
        fail [format "utilization %.1f%% is outside %.0f%% to %.0f%% for a final %.0f%%" \
            $utilization [expr {$target - 10}] [expr {$target + 2}] $target]
    }

    set srams [lsort -command {apply {{a b} {expr {[[$a getBBox] xMin] - [[$b getBBox] xMin]}}}} $macros]
    if {[llength $srams] != 6} {
        fail "[llength $srams] SRAMs, not 6"
        return
    }
    foreach inst $srams {
        set box [$inst getBBox]
        if {[$inst getOrient] ni {R0 MY} || [$box getDY] < [$box getDX]} {
            fail "SRAM [$inst getName] is [$inst getOrient], not upright"
        }
        if {[$box yMin] != [$core yMin]} {
            fail "SRAM [$inst getName] is not on the south edge of the core"
        }
    }
    foreach inst [lrange $srams 0 1] {
        if {[unit_module $inst] ne "jtx_desc_table"} {
            fail "[$inst getName] sits in the descriptor pair at the west end"
        }
    }
    foreach inst [lrange $srams 2 5] {
        if {[unit_module $inst] ne "jtx_text_ring"} {
            fail "[$inst getName] sits among the text banks at the east end"
        }
    }
    foreach {west east} $srams {
        if {[$west getOrient] ne "MY" || [$east getOrient] ne "R0"} {
            fail "pair [$west getName] and [$east getName] do not face each other"
        }
        set left [[$west getBBox] xMax]
        set right [[$east getBBox] xMin]
        set channel [um [expr {$right - $left}]]
        if {$channel < 8.0 || $channel > 12.0} {
            fail [format "pin channel of %.2f um beside %s" $channel [$west getName]]
        }
        set covered 0
        foreach blockage [$block getBlockages] {
            set box [$blockage getBBox]
            if {[$blockage isSoft] && [$box xMin] <= $left && [$box xMax] >= $right} {
                set covered 1
            }
        }
        if {!$covered} {
            fail "pin channel beside [$west getName] has no soft blockage"
        }
    }

    expect_pins rec_* north 0.0 0.5
    expect_pins text_* north 0.5 1.0
    foreach pattern {clk rst_n scan_en scan_in* scan_out*} {
        expect_pins $pattern north 0.4 0.6
    }
}

# Top: two rows of four lanes about the spine, ports on the west and east edges
proc check_top {} {
    global block die core macros dbu
    set lanes [dict create]
    foreach inst $macros {
        if {[[$inst getMaster] getName] in $::env(BLOCKS) && [regexp {(\d+)\D*$} [$inst getName] -> number]} {
            dict set lanes $number $inst
        }
    }
    if {[dict size $lanes] != 8} {
        fail "[dict size $lanes] lanes, not 8"
        return
    }
    set previous ""
    for {set column 0} {$column < 4} {incr column} {
        set south [dict get $lanes [expr {2 * $column}]]
        set north [dict get $lanes [expr {2 * $column + 1}]]
        set south_box [$south getBBox]
        set north_box [$north getBBox]
        if {[$south getOrient] ne "R0" || [$north getOrient] ne "MX"} {
            fail "column $column lanes are [$south getOrient] and [$north getOrient], not R0 and MX"
        }
        if {[$south_box xMin] != [$north_box xMin] || [$south_box yMax] >= [$north_box yMin]} {
            fail "lanes of column $column are not one above the other"
        }
        set spine [um [expr {[$north_box yMin] - [$south_box yMax]}]]
        if {$spine < 50.0 || $spine > 90.0} {
            fail [format "spine of %.1f um at column %d" $spine $column]
        }
        if {$previous ne ""} {
            set channel [um [expr {[$south_box xMin] - [$previous xMax]}]]
            if {$channel <= 0.0 || $channel > 12.0} {
                fail [format "channel of %.2f um west of column %d" $channel $column]
            }
        }
        set previous $south_box
    }

    foreach pattern {ingress* rst_n scan_en scan_in* scan_out*} {
        expect_pins $pattern west
    }
    expect_pins egress* east
    expect_pins clk north 0.45 0.55
}

if {$::env(BLOCKS) eq ""} {
    check_lane
} else {
    check_top
}

# Report
set report $run_dir/reports/check_floorplan_[file rootname [file tail $odb_file]].rpt
file mkdir [file dirname $report]
set file [open $report w]
puts $file "check_floorplan: $odb_file"
foreach line $lines {
    puts $file "  $line"
}
foreach finding $findings {
    puts $file "  FAIL $finding"
}
puts $file "check_floorplan: [expr {[llength $findings] ? "[llength $findings] failures" : "pass"}]"
close $file
if {[llength $findings]} {
    foreach finding [lrange $findings 0 19] {
        puts "FAIL $finding"
    }
    error "check_floorplan: [llength $findings] failures, see $report"
}
