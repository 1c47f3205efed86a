# Detailed route stage: routing, antenna check and fill
source $::env(FLOW_DIR)/lib/setup.tcl
source $::env(FLOW_DIR)/lib/report.tcl
source $::env(FLOW_DIR)/lib/clocks.tcl

set ::clock_tree_built 1
load_stage global_route
set block [ord::get_db_block]
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
    -clock $::env(MIN_CLOCK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

# Block hook: $BLOCK_DIR/route.tcl, when it exists, is sourced here at global level with
# the global routes loaded and $block set, ahead of detailed routing.
set hook $::env(BLOCK_DIR)/route.tcl
if {[file exists $hook]} {
    source $hook
}

# Routing
file mkdir $run_dir/reports
detailed_route \
    -output_drc $run_dir/reports/route_drc.rpt \
    -droute_end_iter $::env(DETAILED_ROUTE_ITERATIONS) \
    -drc_report_iter_step 5 \
    -verbose 1

set violations 0
if {[file exists $run_dir/reports/route_drc.rpt]} {
    set file [open $run_dir/reports/route_drc.rpt]
    foreach line [split [read $file] "\n"] {
        if {[string match "violation type*" $line]} {
            incr violations
        }
    }
    close $file
}
puts "route: $violations violations left by the router"

# Antennas
# The ASAP7 technology LEF states no antenna rules, so this check finds nothing there.
# It runs all the same, for kits and abstracts that do state them.
check_antennas -report_file $run_dir/reports/route_antennas.rpt

# The routed block is saved ahead of fill, so that a failure from here on costs no
# second detailed route.
write_db $run_dir/route_unfilled.odb

# Fill
# Fillers only, no decaps: a decap placed after routing can break spacing to the wires.
# Each threshold flavor's implant layer needs fillers of its own flavor beside it
# (DPL-0050 with the first flavor's fillers alone).
set fillers {}
foreach vt $::env(VT_FLAVORS) {
    lappend fillers FILLER_ASAP7_75t_$vt FILLERxp5_ASAP7_75t_$vt
}
filler_placement $fillers
check_placement -verbose
global_connect

save_stage route
