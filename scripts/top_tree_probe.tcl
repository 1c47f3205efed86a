# Top clock tree probe: how far each spine clock gate runs ahead of its registers
#
# Loads the top's placed database, runs the committed clock stage hook
# (flow/jtx_top/cts.tcl) up to its spine tree (regions out, lanes' clk pins off the
# net, placement's buffers on the clock net out), optionally splits the spine's clock
# gates as the lane's stage does (the "Clock gates" section of flow/jtx_lane/cts.tcl,
# with PROBE_GATE_SINKS registers a copy), builds the spine's tree with the stage's
# arguments followed by PROBE_ARGS, takes the builder's padding out, and adds no
# balancing chains. On the placement estimate at the slow corner it reports the spine
# registers' arrivals from the clk port, each clock gate's arrival, and each gate's lead:
# its latest register's arrival less its own. An enable path that starts at an ungated
# register loses that lead against the period. Nothing is saved.
#
# Settings (environment): PROBE_ARGS (appended to the stage's builder arguments; a later
# repeat of an argument overrides it), PROBE_GATE_SINKS (0: no split), and the flow's
# variables (make -f flow/flow.mk top-probe-tree).
source $::env(FLOW_DIR)/lib/setup.tcl
load_stage place
set block [ord::get_db_block]
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
    -clock $::env(MIN_CLOCK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

proc hook_section {file_name from to} {
    set file [open $file_name]
    set text [read $file]
    close $file
    set start [string first "\n$from\n" $text]
    set end [string first "\n$to\n" $text]
    if {$start < 0 || $end < 0 || $end < $start} {
        error "probe: no section from '$from' to '$to' in $file_name"
    }
    return [string range $text $start $end]
}

# The top's hook up to its spine tree
set dbu [$block getDbUnitsPerMicron]
eval [hook_section $::env(FLOW_DIR)/jtx_top/cts.tcl "# Regions" "# Spine tree"]

# The lane stage's gate split, with the probe's register count a copy
set split 0
if {$::env(PROBE_GATE_SINKS) > 0} {
    set section [hook_section $::env(FLOW_DIR)/jtx_lane/cts.tcl "# Clock gates" "# Tree"]
    if {[string first {set gate_sinks 250} $section] < 0} {
        error "probe: the lane's gate split no longer reads 'set gate_sinks 250'"
    }
    proc place_beside {inst x y} {
        $inst setLocation $x $y
        $inst setPlacementStatus PLACED
    }
    eval [string map [list {set gate_sinks 250} "set gate_sinks $::env(PROBE_GATE_SINKS)"] $section]
    set split 1
}

puts "probe: extra builder arguments: '$::env(PROBE_ARGS)'; gate split: $::env(PROBE_GATE_SINKS)"
clock_tree_synthesis \
    -root_buf BUFx24_ASAP7_75t_L \
    -buf_list {BUFx16f_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx8_ASAP7_75t_L} \
    -distance_between_buffers 150 \
    -sink_clustering_enable \
    -repair_clock_nets {*}$::env(PROBE_ARGS)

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

set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
set start [get_property [lindex [get_property [lindex [all_clocks] 0] sources] 0] arrival_max_rise]

# The clock gate that a register hangs behind, through buffers only, or ""
proc gate_of {iterm} {
    while {1} {
        set driver ""
        foreach other [[$iterm getNet] getITerms] {
            if {[$other isOutputSignal]} {
                set driver [$other getInst]
            }
        }
        if {$driver eq ""} {
            return ""
        }
        if {[string match ICG* [[$driver getMaster] getName]]} {
            return $driver
        }
        set iterm [$driver findITerm A]
        if {$iterm eq "NULL"} {
            return ""
        }
    }
}

set registers {}
set latest_by_gate [dict create]
foreach pin [all_registers -clock_pins] {
    set cell [get_cells -of_objects $pin]
    set master [get_property [get_lib_cells -of_objects $cell] name]
    if {[string match ICG* $master] || $master eq "jtx_lane"} {
        continue
    }
    set arrival [expr {[get_property $pin arrival_max_rise] - $start}]
    lappend registers $arrival
    set gate [gate_of [sta::sta_to_db_pin $pin]]
    if {$gate ne "" && (![dict exists $latest_by_gate $gate] || $arrival > [dict get $latest_by_gate $gate])} {
        dict set latest_by_gate $gate $arrival
    }
}
set leads {}
set gate_arrivals {}
dict for {gate latest} $latest_by_gate {
    set arrival [expr {[get_property [get_pins [$gate getName]/CLK] arrival_max_rise] - $start}]
    lappend gate_arrivals $arrival
    lappend leads [list [expr {$latest - $arrival}] [$gate getName]]
}
if {[llength $registers] == 0 || [llength $leads] == 0} {
    error "probe: no spine registers or no clock gates were timed"
}
set registers [lsort -real $registers]
set gate_arrivals [lsort -real $gate_arrivals]
set leads [lsort -real -index 0 $leads]
proc quantile {list q} {
    return [lindex $list [expr {min([llength $list] - 1, int($q * [llength $list]))}]]
}
puts [format "probe: spine registers %d from the clk port (ps): min %.1f, median %.1f, max %.1f" \
    [llength $registers] [quantile $registers 0] [quantile $registers 0.5] [lindex $registers end]]
puts [format "probe: clock gates %d: arrival min %.1f, median %.1f, max %.1f" [llength $gate_arrivals] \
    [quantile $gate_arrivals 0] [quantile $gate_arrivals 0.5] [lindex $gate_arrivals end]]
puts [format "probe: gate lead (latest register less gate): min %.1f, median %.1f, max %.1f (%s)" \
    [lindex $leads 0 0] [lindex [quantile $leads 0.5] 0] [lindex $leads end 0] [lindex $leads end 1]]
puts "probe: $padding padding buffers removed"
