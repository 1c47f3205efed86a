# Scan insertion by odb
# The stock scan_replace does not work on ASAP7, and the kit's only scan flop (SDFH)
# has QN alone, so chains invert at every flop.

# Swap every DFFHQN for the SDFH of the same drive, with SE on the scan enable net
proc scan_swap_flops {block scan_enable} {
    set db [ord::get_db]
    set enable [[$block findBTerm $scan_enable] getNet]
    set swapped 0
    foreach inst [$block getInsts] {
        if {![regexp {^DFFHQNx([123])_(ASAP7_75t_[A-Z]+)$} [[$inst getMaster] getName] -> drive flavor]} {
            continue
        }
        set name [$inst getName]
        set scan [odb::dbInst_create $block [$db findMaster SDFHx${drive}_$flavor] ${name}__scan]
        foreach term {CLK D QN} {
            set net [[$inst findITerm $term] getNet]
            if {$net ne "NULL"} {
                [$scan findITerm $term] connect $net
            }
        }
        [$scan findITerm SE] connect $enable
        set group [$inst getGroup]
        odb::dbInst_destroy $inst
        if {$group ne "NULL"} {
            $group addInst $scan
        }
        $scan rename $name
        incr swapped
    }
    return $swapped
}

proc scan_flops {block} {
    set flops {}
    foreach inst [$block getInsts] {
        if {[string match SDFH* [[$inst getMaster] getName]]} {
            lappend flops $inst
        }
    }
    return $flops
}

proc scan_center {inst} {
    set box [$inst getBBox]
    return [list [expr {[$box xMin] + [$box xMax]}] [expr {[$box yMin] + [$box yMax]}]]
}

# Split instances into equal groups from west to east
proc scan_columns {insts count} {
    set sorted [lsort -command {apply {{a b} {
        expr {[lindex [scan_center $a] 0] - [lindex [scan_center $b] 0]}}}} $insts]
    set groups {}
    set total [llength $sorted]
    for {set k 0} {$k < $count} {incr k} {
        set first [expr {$k * $total / $count}]
        set last [expr {($k + 1) * $total / $count - 1}]
        lappend groups [lrange $sorted $first $last]
    }
    return $groups
}

# Split instances into a south and a north half
proc scan_halves {insts} {
    set sorted [lsort -command {apply {{a b} {
        expr {[lindex [scan_center $a] 1] - [lindex [scan_center $b] 1]}}}} $insts]
    set half [expr {[llength $sorted] / 2}]
    return [list [lrange $sorted 0 [expr {$half - 1}]] [lrange $sorted $half end]]
}

# Serpentine over bands of the given height (dbu), from north to south or back
proc scan_snake {insts band direction} {
    set keyed {}
    foreach inst $insts {
        lassign [scan_center $inst] x y
        set row [expr {$y / (2 * $band)}]
        if {$direction eq "south"} {
            set row [expr {-$row}]
        }
        lappend keyed [list $row [expr {($row % 2) ? -$x : $x}] $inst]
    }
    return [lmap entry [lsort -index 0 -integer [lsort -index 1 -integer $keyed]] {lindex $entry 2}]
}

# Down the west half and back up the east half, so that both chain ends lie north
proc scan_loop {insts band} {
    lassign [scan_columns $insts 2] west east
    return [concat [scan_snake $west $band south] [scan_snake $east $band north]]
}

proc scan_bterm_net {block name} {
    set bterm [$block findBTerm $name]
    set net [$bterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block $name]
        $bterm connect $net
    }
    return $net
}

# Remove buffers, inverters and ties left driving nothing
proc scan_sweep {nets} {
    while {[llength $nets]} {
        set net [lindex $nets 0]
        set nets [lrange $nets 1 end]
        if {[llength [$net getBTerms]]} {
            continue
        }
        set driver "NULL"
        set loads 0
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            } else {
                incr loads
            }
        }
        if {$loads} {
            continue
        }
        if {$driver ne "NULL" && [regexp {^(BUF|INV|TIE|HB)} [[$driver getMaster] getName]]} {
            foreach iterm [$driver getITerms] {
                if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
                    lappend nets [$iterm getNet]
                }
            }
            odb::dbInst_destroy $driver
        }
        odb::dbNet_destroy $net
    }
}

# Connect one chain from the input port head to the output port tail. Each element
# is a pair of instance terminals: the scan input and the scan output.
proc scan_connect {block head tail elements} {
    set net [scan_bterm_net $block $head]
    set stale {}
    foreach element $elements {
        lassign $element input output
        if {[$input getNet] ne "NULL"} {
            lappend stale [$input getNet]
            $input disconnect
        }
        $input connect $net
        set net [$output getNet]
        if {$net eq "NULL"} {
            set net [odb::dbNet_create $block "scan_[[$output getInst] getName]_[[$output getMTerm] getName]"]
            $output connect $net
        }
    }
    set bterm [$block findBTerm $tail]
    if {[$bterm getNet] ne "NULL"} {
        lappend stale [$bterm getNet]
        $bterm disconnect
    }
    $bterm connect $net
    scan_sweep $stale
}

proc scan_flop_elements {insts} {
    return [lmap inst $insts {list [$inst findITerm SI] [$inst findITerm QN]}]
}

# One line for each element, in shift order
proc scan_write_chains {file_name chains} {
    set file [open $file_name w]
    puts $file "chain\tposition\tinstance\tscan_in\tscan_out"
    set chain 0
    foreach elements $chains {
        set position 0
        foreach element $elements {
            lassign $element input output
            puts $file "$chain\t$position\t[[$input getInst] getName]\t[[$input getMTerm] getName]\t[[$output getMTerm] getName]"
            incr position
        }
        incr chain
    }
    close $file
}

# Four chains or so over the flops of a flat block, each over a strip from west to east
proc scan_chains_flat {block count} {
    set band [expr {5 * [$block getDbUnitsPerMicron]}]
    set chains {}
    set chain 0
    foreach group [scan_columns [scan_flops $block] $count] {
        set elements [scan_flop_elements [scan_loop $group $band]]
        scan_connect $block "scan_in\[$chain\]" "scan_out\[$chain\]" $elements
        lappend chains $elements
        incr chain
    }
    return $chains
}

# Top chain k runs through spine segment k and then through every chain of block
# instance k. Segment 2s is the south half of column s and 2s+1 the north half,
# where blocks 2s and 2s+1 sit.
proc scan_chains_through_blocks {block count block_chains} {
    set band [expr {5 * [$block getDbUnitsPerMicron]}]
    set blocks {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock] && [[$inst getMaster] getName] in $::env(BLOCKS)} {
            regexp {(\d+)\D*$} [$inst getName] -> number
            lappend blocks [list $number $inst]
        }
    }
    set blocks [lmap entry [lsort -integer -index 0 $blocks] {lindex $entry 1}]
    if {[llength $blocks] != $count} {
        error "scan: $count chains but [llength $blocks] hardened blocks"
    }
    # A column's segment takes the flops between the midlines to its neighbouring
    # columns, so that it ends beside its own blocks' scan pins. Equal shares from west to
    # east put chain 2's segment in station 3, and u_lane2/scan_in[0] missed its budget.
    set columns [expr {$count / 2}]
    set column_x {}
    for {set column 0} {$column < $columns} {incr column} {
        lappend column_x [expr {0.25 * ([lindex [scan_center [lindex $blocks [expr {2 * $column}]]] 0]
                                      + [lindex [scan_center [lindex $blocks [expr {2 * $column + 1}]]] 0])}]
    }
    set groups [dict create]
    foreach flop [scan_flops $block] {
        set x [expr {0.5 * [lindex [scan_center $flop] 0]}]
        set column 0
        while {$column < $columns - 1 && $x > 0.5 * ([lindex $column_x $column] + [lindex $column_x [expr {$column + 1}]])} {
            incr column
        }
        dict lappend groups $column $flop
    }
    set segments {}
    for {set column 0} {$column < $columns} {incr column} {
        if {![dict exists $groups $column]} {
            error "scan: no spine flop lies in column $column"
        }
        lappend segments {*}[scan_halves [dict get $groups $column]]
    }
    puts "scan: spine segments of [join [lmap segment $segments {llength $segment}] {, }] flops"
    set chains {}
    for {set chain 0} {$chain < $count} {incr chain} {
        set elements [scan_flop_elements [scan_snake [lindex $segments $chain] $band south]]
        set instance [lindex $blocks $chain]
        for {set inner 0} {$inner < $block_chains} {incr inner} {
            lappend elements [list [$instance findITerm "scan_in\[$inner\]"] [$instance findITerm "scan_out\[$inner\]"]]
        }
        scan_connect $block "scan_in\[$chain\]" "scan_out\[$chain\]" $elements
        lappend chains $elements
    }
    return $chains
}
