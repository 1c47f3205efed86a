# Spine clock rebalance on the routed top's extraction
#
# The clock stage balances the spine's branches with chains of BUFx2 on placement
# estimates. Once routed, a chain's buffers see 0.5 to 3.6 fF each where the estimate saw
# less, and on top-b15 the arrivals of two neighbouring registers moved from 43 ps apart
# (clock stage) to 209 ps apart (sign-off, SS), which is the top's worst hold path. Here
# the chains are trimmed again on the routed arrivals: from the root down, each chain
# loses the buffers by which the latest register below it is late against the spine's
# median, counted with the chain's own routed delay, and a leaf that drives registers
# only and is early gets new buffers ahead of it.
#
# It is sourced with the extraction read at every corner, and works at the slowest one
# (get_property arrival_max_rise takes the latest over the loaded corners). Only the ECO
# probe uses it (make probe-eco PROBE_CLOCK_REBALANCE=1): on top-b15 it took hold from
# -115.5 to -84.6 ps before repair, but setup after repair ended at -75.2 ps against
# -47.3 ps without it. Most trimmed chains sit above clock gates, whose enables are the
# top's worst setup endpoints.

set rebalance_step 15.0
set rebalance_buffer_delay 20.0
set rebalance_master [[ord::get_db] findMaster BUFx2_ASAP7_75t_L]

proc rebalance_driver {iterm} {
    foreach other [[$iterm getNet] getITerms] {
        if {[$other isOutputSignal]} {
            return [$other getInst]
        }
    }
    return ""
}

proc rebalance_input {inst} {
    return [expr {[string match ICG* [[$inst getMaster] getName]] ? [$inst findITerm CLK] : [$inst findITerm A]}]
}

proc rebalance_arrival {inst term} {
    set name [$inst getName]
    set pin [get_pins -quiet $name/$term]
    if {$pin eq ""} {
        set pin [get_pins [string map {[ \\[ ] \\]} $name]/$term]
    }
    return [get_property $pin arrival_max_rise]
}

# Chains of single-load pad buffers above each register, from the root down
proc rebalance_chains {block registers} {
    set chains [dict create]
    set below [dict create]
    foreach register $registers {
        set iterm [[$block findInst $register] findITerm CLK]
        set path {}
        set run {}
        while {1} {
            set driver [rebalance_driver $iterm]
            if {$driver eq ""} {
                break
            }
            set single [expr {[llength [[$iterm getNet] getITerms]] == 2}]
            if {[string match clock_pad_* [$driver getName]] && $single} {
                set run [linsert $run 0 $driver]
            } else {
                if {[llength $run]} {
                    set path [linsert $path 0 $run]
                }
                set run {}
                if {[string match clock_pad_* [$driver getName]]} {
                    set run [list $driver]
                }
            }
            set iterm [rebalance_input $driver]
            if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
                break
            }
        }
        if {[llength $run]} {
            set path [linsert $path 0 $run]
        }
        set depth 0
        foreach run $path {
            set key [[lindex $run end] getName]
            dict set chains $key [list $depth $run]
            dict lappend below $key $register
            incr depth
        }
    }
    return [list $chains $below]
}

proc rebalance_clock {} {
    global rebalance_step rebalance_buffer_delay rebalance_master
    set block [ord::get_db_block]

    set arrival [dict create]
    foreach inst [$block getInsts] {
        if {[string match SDF* [[$inst getMaster] getName]]} {
            dict set arrival [$inst getName] [rebalance_arrival $inst CLK]
        }
    }
    set sorted [lsort -real [dict values $arrival]]
    set count [llength $sorted]
    set target [lindex $sorted [expr {$count / 2}]]
    puts [format "rebalance: %d spine registers from %.1f to %.1f ps (1%% %.1f, median %.1f, 99%% %.1f)" \
        $count [lindex $sorted 0] [lindex $sorted end] [lindex $sorted [expr {$count / 100}]] $target \
        [lindex $sorted [expr {$count * 99 / 100}]]]

    lassign [rebalance_chains $block [dict keys $arrival]] chains below
    set order [lsort -integer -index 1 [lmap key [dict keys $chains] {list $key [lindex [dict get $chains $key] 0]}]]

    # Each chain's delay from its input to every buffer's output, read before any edit
    set gains [dict create]
    dict for {key entry} $chains {
        set run [lindex $entry 1]
        set top [rebalance_arrival [lindex $run 0] A]
        dict set gains $key [lmap pad $run {expr {[rebalance_arrival $pad Y] - $top}}]
    }

    # Late chains lose buffers from their top, the root first
    set shift [dict create]
    set removed 0
    set trimmed 0
    foreach pair $order {
        set key [lindex $pair 0]
        set run [lindex [dict get $chains $key] 1]
        set latest -1e9
        foreach register [dict get $below $key] {
            set late [expr {[dict get $arrival $register] + ([dict exists $shift $register] ? [dict get $shift $register] : 0.0)}]
            set latest [expr {max($latest, $late)}]
        }
        set excess [expr {$latest - $target}]
        if {$excess <= $rebalance_step} {
            continue
        }
        set cut 0
        set saved 0.0
        foreach gain [dict get $gains $key] {
            if {$gain > $excess + 0.5 * $rebalance_step} {
                break
            }
            incr cut
            set saved $gain
        }
        if {$cut == 0} {
            continue
        }
        set source [[[lindex $run 0] findITerm A] getNet]
        set last [lindex $run [expr {$cut - 1}]]
        set loads {}
        foreach iterm [[[$last findITerm Y] getNet] getITerms] {
            if {[$iterm isInputSignal]} {
                lappend loads $iterm
            }
        }
        foreach pad [lrange $run 0 [expr {$cut - 1}]] {
            set output [[$pad findITerm Y] getNet]
            odb::dbInst_destroy $pad
            odb::dbNet_destroy $output
        }
        foreach iterm $loads {
            $iterm connect $source
        }
        foreach register [dict get $below $key] {
            dict set shift $register [expr {([dict exists $shift $register] ? [dict get $shift $register] : 0.0) - $saved}]
        }
        incr removed $cut
        incr trimmed
    }

    # Early leaves that drive registers only gain buffers ahead of them
    set latest_by_leaf [dict create]
    dict for {register late} $arrival {
        set leaf [rebalance_driver [[$block findInst $register] findITerm CLK]]
        if {$leaf eq ""} {
            continue
        }
        set late [expr {$late + ([dict exists $shift $register] ? [dict get $shift $register] : 0.0)}]
        set name [$leaf getName]
        if {![dict exists $latest_by_leaf $name] || $late > [dict get $latest_by_leaf $name]} {
            dict set latest_by_leaf $name $late
        }
    }
    set added 0
    set padded 0
    dict for {name late} $latest_by_leaf {
        set deficit [expr {$target - $late}]
        if {$deficit <= $rebalance_step} {
            continue
        }
        set leaf [$block findInst $name]
        set only_registers 1
        foreach iterm [$leaf getITerms] {
            if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
                continue
            }
            foreach load [[$iterm getNet] getITerms] {
                if {[$load isInputSignal] && ![string match SDF* [[[$load getInst] getMaster] getName]]} {
                    set only_registers 0
                }
            }
        }
        if {!$only_registers} {
            continue
        }
        set input [rebalance_input $leaf]
        set net [$input getNet]
        $input disconnect
        lassign [$leaf getLocation] x y
        set stages [expr {int(round($deficit / $rebalance_buffer_delay))}]
        for {set step 0} {$step < $stages} {incr step} {
            set pad [odb::dbInst_create $block $rebalance_master clock_rebalance_${padded}_$step]
            [$pad findITerm A] connect $net
            set net [odb::dbNet_create $block clock_rebalance_${padded}_${step}_net]
            $net setSigType CLOCK
            [$pad findITerm Y] connect $net
            $pad setLocation $x $y
            $pad setPlacementStatus PLACED
            incr added
        }
        $input connect $net
        incr padded
    }
    puts [format "rebalance: %d buffers taken from %d late chains, %d added ahead of %d early leaves" \
        $removed $trimmed $added $padded]
}
