# Global placement stage, with the scan chains stitched by placement
source $::env(FLOW_DIR)/lib/setup.tcl
source $::env(FLOW_DIR)/lib/scan.tcl

load_stage pdn
set block [ord::get_db_block]
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

set modes {}
if {$::env(GPL_ROUTABILITY_DRIVEN)} {
    lappend modes -routability_driven
}
if {$::env(GPL_TIMING_DRIVEN)} {
    lappend modes -timing_driven
}
global_placement -density $::env(PLACE_DENSITY) {*}$modes

# A free inverter or buffer that feeds several regions is placed between them, which
# stretches every path through it. Each region gets a copy of its own beside its loads,
# and a free load counts with the region nearest to it.
proc nearest_region {block x y} {
    set best ""
    set best_distance 0
    foreach region [$block getRegions] {
        foreach box [$region getBoundaries] {
            set dx [expr {max([$box xMin] - $x, 0, $x - [$box xMax])}]
            set dy [expr {max([$box yMin] - $y, 0, $y - [$box yMax])}]
            set distance [expr {$dx + $dy}]
            if {$best eq "" || $distance < $best_distance} {
                set best [$region getName]
                set best_distance $distance
            }
        }
    }
    return $best
}

proc split_by_region {block} {
    set copies 0
    foreach inst [$block getInsts] {
        if {[$inst getGroup] ne "NULL" || ![regexp {^(INV|BUF)} [[$inst getMaster] getName]]} {
            continue
        }
        set input "NULL"
        set output "NULL"
        foreach iterm [$inst getITerms] {
            if {[$iterm isInputSignal]} {
                set input $iterm
            } elseif {[$iterm isOutputSignal]} {
                set output $iterm
            }
        }
        if {$input eq "NULL" || $output eq "NULL" || [$output getNet] eq "NULL" || [llength [[$output getNet] getBTerms]]} {
            continue
        }
        set loads [dict create]
        set grouped [dict create]
        foreach iterm [[$output getNet] getITerms] {
            if {$iterm eq $output} {
                continue
            }
            set group [[$iterm getInst] getGroup]
            if {$group ne "NULL"} {
                dict lappend loads [$group getName] $iterm
                dict set grouped [$group getName] 1
            } else {
                lassign [[$iterm getInst] getLocation] x y
                dict lappend loads [nearest_region $block $x $y] $iterm
            }
        }
        if {[dict size $grouped] < 1 || [dict size $loads] < 2} {
            continue
        }
        foreach name [lsort [dict keys $loads]] {
            set copy [odb::dbInst_create $block [$inst getMaster] "[$inst getName]_$name"]
            set net [odb::dbNet_create $block "[[$output getNet] getName]_$name"]
            [$copy findITerm [[$input getMTerm] getName]] connect [$input getNet]
            [$copy findITerm [[$output getMTerm] getName]] connect $net
            set x 0
            set y 0
            foreach iterm [dict get $loads $name] {
                $iterm disconnect
                $iterm connect $net
                lassign [[$iterm getInst] getLocation] load_x load_y
                incr x $load_x
                incr y $load_y
            }
            set count [llength [dict get $loads $name]]
            $copy setLocation [expr {$x / $count}] [expr {$y / $count}]
            $copy setPlacementStatus PLACED
            if {[dict exists $grouped $name]} {
                [$block findGroup $name] addInst $copy
            }
            incr copies
        }
        set net [$output getNet]
        odb::dbInst_destroy $inst
        odb::dbNet_destroy $net
    }
    return $copies
}

# Free buffers that timing-driven placement added would hide the drivers to copy. They
# go first, and repair buffers the long nets again after the split.
if {[llength [$block getRegions]]} {
    set added {}
    foreach inst [$block getInsts] {
        if {[$inst getGroup] eq "NULL" && [string match place* [$inst getName]]
            && [string match BUF* [[$inst getMaster] getName]]} {
            lappend added [$inst getName]
        }
    }
    if {[llength $added]} {
        remove_buffers {*}$added
    }
    puts "regions: [split_by_region $block] drivers copied"
}

# Scan chains by placement
if {$::env(BLOCKS) eq ""} {
    set chains [scan_chains_flat $block $::env(SCAN_CHAINS)]
} else {
    set chains [scan_chains_through_blocks $block $::env(SCAN_CHAINS) $::env(BLOCK_SCAN_CHAINS)]
}
scan_write_chains $run_dir/scan_chains.tsv $chains
puts "scan: [llength $chains] chains of [lmap chain $chains {llength $chain}] elements"

save_stage global_place
