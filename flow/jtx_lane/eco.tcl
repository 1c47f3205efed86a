# jtx_lane ECO hook: clock and scan-enable edits that repair does not make
#
# Sourced by flow/lib/eco.tcl at global level in the first round, with the routed lane's
# extraction read, the fillers out and the incremental global route started, ahead of
# repair. The first two edits come from the whole sign-off run of lane-7
# (runs/lane_signoff.rst):
#
# - electrical: scan_en reaches the escape unit's eleven clock gates through one BUFx24
#   at the east end of a 140 um wire. The western gates' SE pins see up to 0.345 ns of
#   slew at SS against the 0.32 ns limit. The function SDC holds scan_en at 0, so
#   repair_design takes the net for a constant and leaves it alone. The gates west of
#   ESCAPE_SPLIT_X get a buffer of their own at the east end of their group.
# - clocks: u_lane_egress.fresh_pair_reg hangs on a first-level net of the register tree,
#   76 um from its driver, among six leaf buffers; its clock pin saw 71.5 ps of slew at
#   TT against 60. One size more on the driver took 1.2 ps. A buffer half way along the
#   wire drives the register alone. Its clock comes about one buffer later, as the
#   leaves' registers do; the hold repair that follows in this round sees that.

set eco_dbu [$block getDbUnitsPerMicron]

proc eco_new_buffer {master_name name x y} {
    set block [ord::get_db_block]
    set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master_name] $name]
    $inst setLocation [expr {int($x)}] [expr {int($y)}]
    $inst setPlacementStatus PLACED
    return $inst
}

proc eco_pin_xy {iterm} {
    set box [[$iterm getInst] getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Scan enable of the escape unit's western clock gates
set escape_split_x [expr {80.0 * $eco_dbu}]
set first_gate [$block findInst u_fmt_escape.u_clock_gate.u_icg]
if {$first_gate eq "NULL"} {
    error "eco hook: u_fmt_escape.u_clock_gate.u_icg is not in the database"
}
set scan_net [[$first_gate findITerm SE] getNet]
set west {}
foreach iterm [$scan_net getITerms] {
    set inst [$iterm getInst]
    if {[string match u_fmt_escape.u_clock_gate.u_icg* [$inst getName]] && [$iterm getMTerm] ne "NULL"
            && [[$iterm getMTerm] getName] eq "SE"} {
        lassign [eco_pin_xy $iterm] x y
        if {$x < $escape_split_x} {
            lappend west [list $x $y $iterm]
        }
    }
}
if {[llength $west] < 2} {
    error "eco hook: [llength $west] escape clock gates west of the split on [$scan_net getName]"
}
set east_x 0
set mean_y 0
foreach load $west {
    set east_x [expr {max($east_x, [lindex $load 0])}]
    set mean_y [expr {$mean_y + [lindex $load 1]}]
}
set mean_y [expr {$mean_y / [llength $west]}]
set buffer [eco_new_buffer BUFx8_ASAP7_75t_L eco_scan_en_escape $east_x $mean_y]
set net [odb::dbNet_create $block eco_scan_en_escape_net]
[$buffer findITerm A] connect $scan_net
[$buffer findITerm Y] connect $net
foreach load $west {
    set iterm [lindex $load 2]
    $iterm disconnect
    $iterm connect $net
}
puts [format "eco hook: scan_en of %d escape clock gates behind eco_scan_en_escape at (%.2f, %.2f)" \
    [llength $west] [expr {$east_x / double($eco_dbu)}] [expr {$mean_y / double($eco_dbu)}]]

# Clock of u_lane_egress.fresh_pair_reg
set register [$block findInst u_lane_egress.fresh_pair_reg]
if {$register eq "NULL"} {
    error "eco hook: u_lane_egress.fresh_pair_reg is not in the database"
}
set clock_pin [$register findITerm CLK]
set clock_net [$clock_pin getNet]
set driver ""
foreach iterm [$clock_net getITerms] {
    if {[$iterm isOutputSignal]} {
        set driver $iterm
    }
}
if {$driver eq ""} {
    error "eco hook: no driver on [$clock_net getName]"
}
lassign [eco_pin_xy $driver] driver_x driver_y
lassign [eco_pin_xy $clock_pin] sink_x sink_y
set buffer [eco_new_buffer BUFx4f_ASAP7_75t_SL eco_clock_fresh_pair \
    [expr {($driver_x + $sink_x) / 2}] [expr {($driver_y + $sink_y) / 2}]]
set net [odb::dbNet_create $block eco_clock_fresh_pair_net]
$net setSigType CLOCK
[$buffer findITerm A] connect $clock_net
[$buffer findITerm Y] connect $net
$clock_pin disconnect
$clock_pin connect $net
puts [format "eco hook: u_lane_egress.fresh_pair_reg/CLK behind eco_clock_fresh_pair on %s, driven by %s" \
    [$clock_net getName] [[$driver getInst] getName]]

# Leaf clock buffers far from their registers
# On lane-13 seven leaf buffers of u_text_scatter's slot-1 gate tree sat 30 to 40 um from
# the registers that they drive, whose clock pins saw up to 197 ps of slew at TT against
# 60 (sign-off, clocks). The wire makes that slew, not the driver, so upsizing does not
# mend it. A leaf buffer whose registers see more than ECO_CLOCK_SLEW ps at the slow corner
# and lie more than 10 um from it moves, with the tree's dummy loads on its net, to the
# middle of those registers, and the moved cells are legalized here. The extraction read
# by this round still has the old wires of those nets, so the round's hold repair sees
# their old arrivals; the final stage's swaps and sign-off judge the new ones.
proc eco_leaf_net {net} {
    set driver ""
    set registers {}
    set dummies {}
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[$iterm getIoType] eq "OUTPUT"} {
            set driver $inst
            continue
        }
        set master [[$inst getMaster] getName]
        if {[regexp {^(BUF|INV)} $master]} {
            set output [$inst findITerm Y]
            if {$output eq "NULL" || [$output getNet] ne "NULL"} {
                return {}
            }
            lappend dummies $inst
        } elseif {[regexp {^(ICG|fakeram)} $master]} {
            return {}
        } else {
            lappend registers $iterm
        }
    }
    if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]] || [llength $registers] == 0} {
        return {}
    }
    return [list $driver $registers $dummies]
}

proc eco_move_to {inst x y} {
    set master [$inst getMaster]
    $inst setLocation [expr {int($x - [$master getWidth] / 2)}] [expr {int($y - [$master getHeight] / 2)}]
    $inst setPlacementStatus PLACED
    dict set ::eco_moved_cells [$inst getName] 1
}
set eco_moved_cells [dict create]

# A leaf whose driver already sits within 10 um of its registers' middle and is the
# largest buffer of its family is split in two instead. On lane-13's ECO round,
# clkbuf_leaf_12_clknet_port_regs (BUFx24 SLVT) drove 30 registers spread over 32 x 24 um
# from 4 um off their middle; after the round's route four of their clock pins read 62
# to 64 ps at the slow corner and two read 61.0 ps at TT in sign-off, against 60. The
# registers are parted at the median of the longer side of their bounding box. The
# driver moves to the middle of the part nearer to it, and a copy of it, on the same
# input net and with the same wiring rule, goes to the middle of the other part and
# drives that part alone.
proc eco_largest {master} {
    if {![regexp {^(BUF|INV)x(\d+)f?_ASAP7_75t_(\w+)$} $master -> family size vt]} {
        return 0
    }
    foreach candidate [get_lib_cells -quiet ${family}x*_ASAP7_75t_$vt] {
        if {[regexp "^${family}x(\\d+)f?_ASAP7_75t_$vt\$" [get_property $candidate name] -> other]
                && $other > $size} {
            return 0
        }
    }
    return 1
}

proc eco_middle {iterms} {
    set sum_x 0
    set sum_y 0
    foreach iterm $iterms {
        lassign [eco_pin_xy $iterm] x y
        set sum_x [expr {$sum_x + $x}]
        set sum_y [expr {$sum_y + $y}]
    }
    return [list [expr {$sum_x / double([llength $iterms])}] [expr {$sum_y / double([llength $iterms])}]]
}

set eco_splits 0
proc eco_split_leaf {net driver registers} {
    global eco_dbu
    set block [ord::get_db_block]
    set points {}
    foreach iterm $registers {
        lassign [eco_pin_xy $iterm] x y
        lappend points [list $x $y $iterm]
    }
    set xs [lsort -real [lmap point $points {lindex $point 0}]]
    set ys [lsort -real [lmap point $points {lindex $point 1}]]
    set axis [expr {[lindex $xs end] - [lindex $xs 0] >= [lindex $ys end] - [lindex $ys 0] ? 0 : 1}]
    set sorted [lsort -real -index $axis $points]
    set half [expr {[llength $sorted] / 2}]
    set first [lmap point [lrange $sorted 0 [expr {$half - 1}]] {lindex $point 2}]
    set second [lmap point [lrange $sorted $half end] {lindex $point 2}]
    lassign [eco_middle $first] first_x first_y
    lassign [eco_middle $second] second_x second_y
    lassign [eco_pin_xy [$driver findITerm Y]] driver_x driver_y
    if {abs($first_x - $driver_x) + abs($first_y - $driver_y)
            > abs($second_x - $driver_x) + abs($second_y - $driver_y)} {
        lassign [list $first $second] second first
        lassign [list $first_x $first_y $second_x $second_y] second_x second_y first_x first_y
    }
    incr ::eco_splits
    set name eco_clock_split_$::eco_splits
    set copy [odb::dbInst_create $block [$driver getMaster] $name]
    set copy_net [odb::dbNet_create $block ${name}_net]
    $copy_net setSigType CLOCK
    if {[$net getNonDefaultRule] ne "NULL"} {
        $copy_net setNonDefaultRule [$net getNonDefaultRule]
    }
    [$copy findITerm A] connect [[$driver findITerm A] getNet]
    [$copy findITerm Y] connect $copy_net
    foreach iterm $second {
        $iterm disconnect
        $iterm connect $copy_net
    }
    eco_move_to $driver $first_x $first_y
    eco_move_to $copy $second_x $second_y
    puts [format "eco hook: leaf %s split: %d registers stay on it, moved to their middle, and %d go to %s at (%.2f, %.2f)" \
        [$driver getName] [llength $first] [llength $second] $name \
        [expr {$second_x / double($eco_dbu)}] [expr {$second_y / double($eco_dbu)}]]
}

set leaf_nets [dict create]
foreach pin [all_registers -clock_pins] {
    if {[get_property $pin slew_max] > $::env(ECO_CLOCK_SLEW)} {
        set net [[sta::sta_to_db_pin $pin] getNet]
        dict set leaf_nets [$net getName] $net
    }
}
set moved_leaves 0
dict for {name net} $leaf_nets {
    set leaf [eco_leaf_net $net]
    if {$leaf eq {}} {
        puts "eco hook: clock net $name is not a leaf of buffers and registers, left alone"
        continue
    }
    lassign $leaf driver registers dummies
    set sum_x 0
    set sum_y 0
    foreach iterm $registers {
        lassign [eco_pin_xy $iterm] x y
        set sum_x [expr {$sum_x + $x}]
        set sum_y [expr {$sum_y + $y}]
    }
    set middle_x [expr {$sum_x / double([llength $registers])}]
    set middle_y [expr {$sum_y / double([llength $registers])}]
    lassign [eco_pin_xy [$driver findITerm Y]] driver_x driver_y
    set distance [expr {(abs($middle_x - $driver_x) + abs($middle_y - $driver_y)) / double($eco_dbu)}]
    if {$distance <= 10.0} {
        if {[eco_largest [[$driver getMaster] getName]] && [llength $registers] >= 4} {
            eco_split_leaf $net $driver $registers
            incr moved_leaves
        }
        continue
    }
    eco_move_to $driver $middle_x $middle_y
    foreach dummy $dummies {
        eco_move_to $dummy $middle_x $middle_y
    }
    incr moved_leaves
    puts [format "eco hook: leaf %s with %d dummy loads moved %.1f um to the middle of its %d registers" \
        [$driver getName] [llength $dummies] $distance [llength $registers]]
}
# Only the moved cells are legalized. With every cell free, legalization moved 1,008
# cells, and the incremental global route that follows the round's repair was still
# maze routing after 35 minutes.
if {$moved_leaves > 0} {
    set held {}
    foreach inst [$block getInsts] {
        if {[$inst getPlacementStatus] eq "PLACED" && ![dict exists $eco_moved_cells [$inst getName]]} {
            $inst setPlacementStatus LOCKED
            lappend held $inst
        }
    }
    detailed_placement
    foreach inst $held {
        $inst setPlacementStatus PLACED
    }
}
puts "eco hook: $moved_leaves leaf clock buffers moved, $eco_splits of them split"

# Hold repair to completion
# The round's hold repair follows this hook and has the same early stop on RSZ-0064 as
# the clock stage's, so it is called again while it gains (flow/lib/hold_repair.tcl).
source $::env(FLOW_DIR)/lib/hold_repair.tcl
hold_repair_to_completion 20 6

# Scan enable freed for slew repair
# The function SDC holds scan_en at 0, so the round's slew repair takes its tree for a
# constant and leaves it alone, and only the escape gates' split above mends it. On
# lane-15 the round's new route left u_token_asm.u_body_gate.u_icg_1/SE at 339.3 ps of
# slew at the slow corner against the 320 ps limit, behind a BUFx24 (wire4766) that the
# final stage's slew pass could only take to SLVT. The round's slew repair frees the port
# while it runs, as the top's global route and ECO hooks do, so that the scan enable tree
# is repaired to the same 30% margin as every other net.
rename ::repair_design ::eco_stock_repair_design
proc ::repair_design {args} {
    set scan_enable [get_ports $::env(SCAN_ENABLE)]
    unset_case_analysis $scan_enable
    uplevel 1 [list ::eco_stock_repair_design {*}$args]
    set_case_analysis 0 $scan_enable
    puts [format "eco hook: slew repair with scan enable freed; %d slew and %d capacitance misses after it" \
        [sta::max_slew_violation_count] [sta::max_capacitance_violation_count]]
}
