# Final stage: database, netlist and DEF for streaming, then timing on extracted parasitics
source $::env(FLOW_DIR)/lib/setup.tcl
source $::env(FLOW_DIR)/lib/report.tcl
source $::env(FLOW_DIR)/lib/clocks.tcl

set ::clock_tree_built 1
# The routed block: the ECO stage's, or the patch stage's where FINAL_FROM names it
load_stage $::env(FINAL_FROM)
set block [ord::get_db_block]

# Block hook: $BLOCK_DIR/final.tcl, when it exists, is sourced here at global level with
# the routed and filled block loaded and $block set, before anything is written. The
# extraction corner X is defined for it.
define_process_corner -ext_model_index 0 X
set hook $::env(BLOCK_DIR)/final.tcl
if {[file exists $hook]} {
    source $hook
}

# Nets named like instances
# A SPEF reader takes the node NAME:1 of such a net for pin 1 of the instance and drops
# the net's parasitics, so these nets get a suffix before anything is written.
set renamed 0
foreach net [$block getNets] {
    set name [$net getName]
    if {[$block findInst $name] ne "NULL"} {
        $net rename ${name}_net
        incr renamed
    }
}
puts "final: $renamed nets renamed apart from instances"

global_connect
save_stage final

# Netlist without fill and taps
set physical {}
foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
        if {![$master isBlock] && [get_lib_cells -quiet */[$master getName]] eq ""} {
            lappend physical [$master getName]
        }
    }
}
write_verilog -remove_cells $physical $run_dir/final.v

# DEF for the GDS, without routing obstructions
foreach obstruction [$block getObstructions] {
    odb::dbObstruction_destroy $obstruction
}
write_def $run_dir/final.def

# Timing on extracted parasitics
# ASAP7 has one set of extraction rules, so every corner reads the same SPEF.
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $run_dir/final.spef
foreach corner $::env(CORNERS) {
    read_spef -corner $corner $run_dir/final.spef
}
report_stage final
report_clock_tree final
