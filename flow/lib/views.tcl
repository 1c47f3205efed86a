# Abstract and timing views of a placed block, one corner a session
source $::env(FLOW_DIR)/lib/setup.tcl

file mkdir $run_dir/views
if {$::env(VIEW_CORNER) eq ""} {
    read_db $run_dir/place.odb
    write_abstract_lef -bloat_occupied_layers $run_dir/views/$design.lef
    exit
}

# The model would count the clock port's driving cell into every arc, so the SDC's
# drivers are skipped here. Source latency belongs to the top's tree, not to the view.
rename set_driving_cell flow_set_driving_cell
proc set_driving_cell {args} {}
load_stage place
rename set_driving_cell {}
rename flow_set_driving_cell set_driving_cell
set_clock_latency -source 0 [all_clocks]

estimate_parasitics -placement
write_timing_model -library_name ${design}_$::env(VIEW_CORNER) -cell_name $design \
    $run_dir/views/${design}_$::env(VIEW_CORNER).lib
