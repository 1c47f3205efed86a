# Clock gate lead: for each clock gate of a saved database, its registers (through any
# buffers below it), the depth of buffers, the gate's clock arrival and its registers'
# earliest and latest, at the slow corner with the tree's M5 wire model, as
# flow/jtx_top/clock_arrivals.tcl reads them (arguments come as CLOCK_ODB and LEAD_TSV).
# The lead of a gate is its earliest register's arrival less its own: the time that the
# gate's enable path loses against the period. The worst clock slew at its registers is
# counted against 65 ps, the clock-slew limit of the typical corner scaled to the slow one
# as the ECO stage takes it (ECO_CLOCK_SLEW).
source $::env(FLOW_DIR)/lib/setup.tcl
read_db $::env(CLOCK_ODB)
read_sdc $::env(SDC_FILE)
source $platform/setRC.tcl
set_propagated_clock [all_clocks]
set_wire_rc -clock -layer M5
estimate_parasitics -placement
set block [ord::get_db_block]
proc pin_of {name term} {
    set pin [get_pins -quiet $name/$term]
    if {$pin eq ""} { set pin [get_pins [string map {[ \\[ ] \\]} $name]/$term] }
    return $pin
}
set leads {}
set slews {}
set out [open $::env(LEAD_TSV) w]
foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} { continue }
    set gclk [[$inst findITerm GCLK] getNet]
    if {$gclk eq "NULL"} { continue }
    set regs {}
    set depth 0
    set nets [list [list $gclk 0]]
    while {[llength $nets]} {
        lassign [lindex $nets 0] net level
        set nets [lrange $nets 1 end]
        if {$net eq "NULL"} { continue }
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} { continue }
            set load [$iterm getInst]
            set m [[$load getMaster] getName]
            if {[string match BUF* $m]} {
                lappend nets [list [[$load findITerm Y] getNet] [expr {$level + 1}]]
            } elseif {[string match SDF* $m]} {
                lappend regs [$load getName]
                set depth [expr {max($depth, $level)}]
            }
        }
    }
    if {![llength $regs]} { continue }
    set gate [get_property [pin_of [$inst getName] CLK] arrival_max_rise]
    set latest 0.0
    set earliest 1e9
    set slew 0.0
    foreach r $regs {
        set pin [pin_of $r CLK]
        set a [get_property $pin arrival_max_rise]
        set latest [expr {max($latest, $a)}]
        set earliest [expr {min($earliest, $a)}]
        set slew [expr {max($slew, [get_property $pin slew_max])}]
    }
    puts $out [format "%s\t%d\t%d\t%.1f\t%.1f\t%.1f\t%.1f" [$inst getName] [llength $regs] $depth $gate $earliest $latest $slew]
    lappend leads [expr {$earliest - $gate}]
    lappend slews $slew
}
close $out
set leads [lsort -real $leads]
set n [llength $leads]
puts [format "gate lead (earliest register - gate CLK), slow: %d gates, least %.1f, median %.1f, greatest %.1f ps" $n [lindex $leads 0] [lindex $leads [expr {$n/2}]] [lindex $leads end]]
set slews [lsort -real $slews]
set over [llength [lmap slew $slews {expr {$slew > 65.0 ? 1 : [continue]}}]]
puts [format "gate lead: register clock slew below the gates, slow: median %.1f, greatest %.1f ps; %d gates over 65 ps" [lindex $slews [expr {$n/2}]] [lindex $slews end] $over]
