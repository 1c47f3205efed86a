# Hand-off views of a block from one stage's database, one view or corner a session
source $::env(FLOW_DIR)/lib/setup.tcl

set stage $::env(VIEW_STAGE)
set part $::env(VIEW_PART)
# A stage before detailed routing gives its views placement estimates; a stage after
# the clock tree gives them the propagated tree.
set routed [expr {$stage in {route final}}]
set tree_built [expr {$stage ni {floorplan pdn global_place place}}]
file mkdir $run_dir/views

if {$part eq "abstract"} {
    read_db $run_dir/$stage.odb
    write_abstract_lef -bloat_occupied_layers $run_dir/views/$design.lef
    exit
}

# Netlist, constraints as read and, once routed, parasitics by corner
# ASAP7 has one set of extraction rules, so the corners' SPEF files are the same.
if {$part eq "netlist"} {
    set ::clock_tree_built $tree_built
    load_stage $stage
    set physical {}
    foreach lib [[ord::get_db] getLibs] {
        foreach master [$lib getMasters] {
            if {![$master isBlock] && [get_lib_cells -quiet */[$master getName]] eq ""} {
                lappend physical [$master getName]
            }
        }
    }
    write_verilog -remove_cells $physical $run_dir/views/$design.v
    write_sdc -no_timestamp $run_dir/views/$design.sdc
    if {$routed} {
        define_process_corner -ext_model_index 0 X
        extract_parasitics -ext_model_file $platform/rcx_patterns.rules
        foreach corner {slow typical fast} {
            write_spef $run_dir/views/${design}_$corner.spef
        }
    }
    exit
}

# Timing model of one corner
# The model would count the clock port's driving cell into every arc, so the SDC's
# drivers are skipped here. Source latency belongs to the top's tree, not to the view.
rename set_driving_cell flow_set_driving_cell
proc set_driving_cell {args} {}
set ::clock_tree_built $tree_built
load_stage $stage
rename set_driving_cell {}
rename flow_set_driving_cell set_driving_cell
set_clock_latency -source 0 [all_clocks]

if {$routed} {
    read_spef $run_dir/views/${design}_$part.spef
} else {
    estimate_parasitics -placement
}
write_timing_model -library_name ${design}_$part -cell_name $design $run_dir/views/${design}_$part.lib
