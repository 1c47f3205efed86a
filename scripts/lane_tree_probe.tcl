# Lane clock tree probe: the natural depth of the builder's tree, before any balancing
#
# Loads the lane's placed database, runs the committed clock stage hook
# (flow/jtx_lane/cts.tcl) up to its tree (root buffer, SRAM buffers, clock gate copies),
# builds the tree with the builder arguments in PROBE_ARGS, takes the builder's padding
# out as the stage does, and adds no balancing chains. It then reports, on the placement
# estimate at the slow corner, the arrival at every register and clock gate from the
# lane's clk pin, and the clock path to the latest register. The balancing chains of the
# stage raise every branch to the latest one, so the latest register here is a floor for
# the lane's insertion. Nothing is saved.
#
# Settings (environment):
#   PROBE_ARGS        extra clock_tree_synthesis arguments, for example
#                     "-macro_clustering_size 10 -macro_clustering_max_diameter 40"
#   PROBE_GATE_SINKS  registers per clock gate copy (the stage splits above 250)
#   PROBE_ICG         clock gate cell (the stage uses ICGx2_ASAP7_75t_SL)
#   PROBE_GATE_DRIVE  1: each gate drives its registers itself (no builder buffers below it)
# and the flow's usual variables (see the probe-lane-tree target in scripts/measure.mk).
source $::env(FLOW_DIR)/lib/setup.tcl
load_stage place
set block [ord::get_db_block]
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
    -clock $::env(MIN_CLOCK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

# The stage's hook up to its tree, with the probe's gate split and gate cell
set file [open $::env(FLOW_DIR)/jtx_lane/cts.tcl]
set hook [read $file]
close $file
set cut [string first "\n# Tree\n" $hook]
if {$cut < 0} {
    error "probe: no '# Tree' section in flow/jtx_lane/cts.tcl"
}
set prelude [string range $hook 0 $cut]
foreach {pattern replacement} [list {set gate_sinks 250} "set gate_sinks $::env(PROBE_GATE_SINKS)" \
                                   {findMaster ICGx2_ASAP7_75t_SL]} "findMaster $::env(PROBE_ICG)\]"] {
    if {[string first $pattern $prelude] < 0} {
        error "probe: '$pattern' is not in the hook's prelude"
    }
    set prelude [string map [list $pattern $replacement] $prelude]
}
eval $prelude

puts "probe: builder arguments: $::env(PROBE_ARGS); gate copies above $::env(PROBE_GATE_SINKS) registers; $::env(PROBE_ICG)"
clock_tree_synthesis -root_buf BUFx12f_ASAP7_75t_SL \
    -buf_list {BUFx24_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx4f_ASAP7_75t_SL} \
    -sink_clustering_enable -repair_clock_nets {*}$::env(PROBE_ARGS)

# The builder's padding comes out, as in the stage
set padding 0
foreach inst [$block getInsts] {
    if {![string match delaybuf_* [$inst getName]]} {
        continue
    }
    set input [[$inst findITerm A] getNet]
    set output [[$inst findITerm Y] getNet]
    foreach iterm [$output getITerms] {
        if {[$iterm getInst] ne $inst} {
            $iterm disconnect
            $iterm connect $input
        }
    }
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $output
    incr padding
}

# With PROBE_GATE_DRIVE = 1, each gate drives its registers itself: the builder's buffers
# and dummy loads below every gate come out and the registers join the gate's output
# (as scripts/gate_drive_hook.py does for the top).
if {[info exists ::env(PROBE_GATE_DRIVE)] && $::env(PROBE_GATE_DRIVE)} {
    set collapsed 0
    set gates_collapsed 0
    foreach inst [$block getInsts] {
        if {![string match ICG* [[$inst getMaster] getName]]} {
            continue
        }
        set gclk [[$inst findITerm GCLK] getNet]
        if {$gclk eq "NULL"} {
            continue
        }
        set sinks {}
        set doomed {}
        set nets [list $gclk]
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
                if {[string match BUF* $master]} {
                    lappend doomed $load
                    lappend nets [[$load findITerm Y] getNet]
                } elseif {[string match SDF* $master] || [string match DFF* $master]} {
                    if {$net ne $gclk} {
                        lappend sinks $iterm
                    }
                } elseif {[string match ICG* $master]} {
                    error "probe: gate [$load getName] below gate [$inst getName]"
                } else {
                    lappend doomed $load
                }
            }
        }
        if {[llength $doomed] == 0} {
            continue
        }
        foreach iterm $sinks {
            $iterm disconnect
            $iterm connect $gclk
        }
        foreach load $doomed {
            set outputs {}
            foreach iterm [$load getITerms] {
                if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
                    lappend outputs [$iterm getNet]
                }
            }
            odb::dbInst_destroy $load
            foreach net $outputs {
                if {[llength [$net getITerms]] == 0} {
                    odb::dbNet_destroy $net
                }
            }
            incr collapsed
        }
        incr gates_collapsed
    }
    puts "probe: $collapsed cells below $gates_collapsed gates taken out; each gate drives its registers"
}

set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
set start [get_property [lindex [get_property [lindex [all_clocks] 0] sources] 0] arrival_max_rise]
set registers {}
set slews {}
foreach pin [all_registers -clock_pins] {
    lappend registers [list [expr {[get_property $pin arrival_max_rise] - $start}] [get_full_name $pin]]
    lappend slews [list [get_property $pin slew_max] [get_full_name $pin]]
}
set gates {}
set buffers 0
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} {
        set pin [get_pins [$inst getName]/CLK]
        lappend gates [list [expr {[get_property $pin arrival_max_rise] - $start}] [$inst getName]]
    } elseif {[string match clkbuf* [$inst getName]]} {
        incr buffers
    }
}
if {[llength $registers] == 0 || [llength $gates] == 0} {
    error "probe: no registers or no clock gates were timed"
}
set registers [lsort -real -index 0 $registers]
set gates [lsort -real -index 0 $gates]
proc quantile {list q} {
    return [lindex $list [expr {min([llength $list] - 1, int($q * [llength $list]))}] 0]
}
puts [format "probe: registers %d from the clk pin (ps): min %.1f, 10%% %.1f, median %.1f, 90%% %.1f, max %.1f (%s)" \
    [llength $registers] [quantile $registers 0] [quantile $registers 0.1] [quantile $registers 0.5] \
    [quantile $registers 0.9] [lindex $registers end 0] [lindex $registers end 1]]
puts [format "probe: clock gates %d (ps): min %.1f, median %.1f, max %.1f (%s)" [llength $gates] \
    [quantile $gates 0] [quantile $gates 0.5] [lindex $gates end 0] [lindex $gates end 1]]
puts "probe: $padding padding buffers removed, $buffers tree buffers"
# Clock slew at the register clock pins, against 65 ps: the clock-slew limit of the
# typical corner scaled to the slow one, as the ECO stage takes it (ECO_CLOCK_SLEW)
set slews [lsort -real -index 0 $slews]
set over [llength [lmap entry $slews {expr {[lindex $entry 0] > 65.0 ? 1 : [continue]}}]]
puts [format "probe: register clock slew (ps): median %.1f, max %.1f (%s); %d pins over 65" \
    [quantile $slews 0.5] [lindex $slews end 0] [lindex $slews end 1] $over]
set latest [get_cells -of_objects [get_pins [lindex $registers end 1]]]
report_checks -path_delay max -to [get_pins -of_objects $latest -filter "name == D"] \
    -format full_clock_expanded -fields {fanout cap} -digits 1
