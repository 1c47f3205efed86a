# Clock gate skew on the routed top's extraction
#
# The top's worst setup paths end at clock gates' enables, whose clock comes about
# 200 ps before the launching register's (top-b15). Here each gate whose enable misses
# setup gets a chain of BUFx2 ahead of its CLK pin, as long as the miss, but no longer
# than the worst setup slack of the paths that its registers launch allows. The
# registers below the gate move with it, so their capture gains what their launch
# loses, and hold repair takes what hold loses. Only the ECO probe uses it (make
# probe-eco PROBE_GATE_SKEW=1).

set skew_step 20.0
set skew_margin 10.0
set skew_master [[ord::get_db] findMaster BUFx2_ASAP7_75t_L]

proc skew_pin {inst term} {
    set name [$inst getName]
    set pin [get_pins -quiet $name/$term]
    if {$pin eq ""} {
        set pin [get_pins [string map {[ \\[ ] \\]} $name]/$term]
    }
    return $pin
}

# Registers clocked through a gate's output, through buffers only
proc skew_registers {gate} {
    set registers {}
    set nets [list [[$gate findITerm GCLK] getNet]]
    while {[llength $nets]} {
        set net [lindex $nets 0]
        set nets [lrange $nets 1 end]
        if {$net eq "NULL"} {
            continue
        }
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set load [$iterm getInst]
            set master [[$load getMaster] getName]
            if {[string match SDF* $master]} {
                lappend registers $load
            } elseif {[string match BUF* $master]} {
                lappend nets [[$load findITerm Y] getNet]
            }
        }
    }
    return $registers
}

proc skew_gates {} {
    global skew_step skew_margin skew_master
    set block [ord::get_db_block]
    set plan {}
    foreach inst [$block getInsts] {
        if {![string match ICG* [[$inst getMaster] getName]]} {
            continue
        }
        set slack [get_property [skew_pin $inst ENA] slack_max]
        if {$slack eq "" || $slack >= 0} {
            continue
        }
        set room 1e9
        foreach register [skew_registers $inst] {
            set launch [get_property [skew_pin $register QN] slack_max]
            if {$launch ne ""} {
                set room [expr {min($room, $launch)}]
            }
        }
        set stages [expr {int(ceil((-$slack + $skew_margin) / $skew_step))}]
        set stages [expr {min($stages, int(floor(($room - $skew_margin) / $skew_step)))}]
        if {$stages > 0} {
            lappend plan [list $inst $stages $slack $room]
        }
    }

    # Edits only after every gate is read, since they change the timing
    set added 0
    foreach entry $plan {
        lassign $entry gate stages slack room
        set input [$gate findITerm CLK]
        set net [$input getNet]
        $input disconnect
        lassign [$gate getLocation] x y
        for {set step 0} {$step < $stages} {incr step} {
            set pad [odb::dbInst_create $block $skew_master clock_skew_${added}]
            [$pad findITerm A] connect $net
            set net [odb::dbNet_create $block clock_skew_${added}_net]
            $net setSigType CLOCK
            [$pad findITerm Y] connect $net
            $pad setLocation $x $y
            $pad setPlacementStatus PLACED
            incr added
        }
        $input connect $net
    }
    puts [format "gate skew: %d buffers ahead of %d clock gates whose enables missed setup" $added [llength $plan]]
}
